top_place_1: first top placement
================================

The first placement of ``ssb_top`` with eight copies of the partition's
abstract, 2,302 top flops cut into 128 segments and 276 lockup latches. It
missed the clock by 506 ps.

From ``reports/3_place.ends.txt`` and the worst path::

    u_merge_5.out_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  869.67 1375.29 -505.63 (VIOLATED)
    u_merge_6.out_last$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  870.90 1376.29 -505.39 (VIOLATED)

         1    0.6   22.7   28.6  647.8 v _12622_/Y (OA332x1_ASAP7_75t_SL)
         ...
                                1375.3   data arrival time
                                -505.6   slack (VIOLATED)

Cause
-----

The path runs from ``u_merge_5.out_data[0]`` through about 40 cells, most of
them ``OA332x1`` in a row: the 64-bit compare of the merge node was built as a
ripple chain. Wire is a small share of it. Synthesis had reported the clock
out of reach (its note is in ``tools/logs/top_place_synthesis.log``) and then
built for area. The same note went away in
top_place_3, on the same constraints, once the delay limits from the reset
ports were left out of synthesis, and the compare then met the clock.

The merge nodes were changed to register their inputs beside each node after
this run. That shortened the wires into the compare, but the compare itself
stayed a ripple chain until synthesis was mended.

.. list-table::
   :header-rows: 1

   * - figure
     - floorplan
     - placement
   * - WNS (ps)
     - -1460.6
     - -505.6
   * - TNS (ps)
     - -647488.8
     - -226608.6
   * - logic area (um2)
     - 1284.2
     - 1852.9
   * - utilization (copies included)
     - 73.71 %
     - 74.04 %

Hold was not reported, and the clock tree and routing were not run.
