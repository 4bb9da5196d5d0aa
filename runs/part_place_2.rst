part_place_2: partition with 18 chains and 14 SSS lanes
=======================================================

The package now sets ``SCAN_CHAINS = 18`` and ``SSS_LANES = 14``. The flow
takes the chain count from the width of ``scan_in`` in the netlist
(``scan_chain_count`` in ``flow/lib/common.tcl``), at the partition, at the
top (from the partition's LEF) and in both floorplan checks, so no count is
written into the flow any more.

Synthesis gave 34,954 cells and 7,293 flops, and the stitcher made 18 chains
of 405 or 406 flops, so a chain with the top's 18 or 19 flops in front holds
at most 425. ``check_floorplan`` passes all 45 rules on the placed stage.

From ``reports/3_place.ends.txt``::

    worst setup slack 12.6 ps
    total negative setup slack 0.0 ps

Cause of the worst paths
------------------------

As in part_place_1, the worst ends are the FFT engine's multiplier stages and
the DMRS products, all logic depth at 15 to 20 cells. The 5 % bound
(WNS no worse than -47 ps) holds with 60 ps to spare.

.. list-table::
   :header-rows: 1

   * - figure
     - part_place_1
     - part_place_2
   * - cells after synthesis
     - 36,150
     - 34,954
   * - flops, chains
     - 7,819 in 16
     - 7,293 in 18
   * - longest chain
     - 489
     - 406
   * - WNS (ps)
     - +15.0
     - +12.6
   * - utilization
     - 58.72 %
     - 58.64 %
   * - core (um)
     - 108.648 x 141.480
     - 106.920 x 138.780
