part_place_1: first partition placement
=======================================

The first placement of ``ssb_part`` through the Makefile: 36,150 cells after
synthesis, 7,819 flops swapped to scan flops and stitched into 16 chains of 488
or 489, core 108.648 x 141.480 um sized for 54 % and 58.72 % after placement.

From ``reports/3_place.ends.txt``::

    u_search.u_fft_engine.m1_rs_high[23]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  870.67  855.65   15.02 (MET)
    u_search.u_fft_engine.m1_rc_low[24]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  869.88  850.92   18.97 (MET)
    u_backend.u_dmrs.term_im[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  869.97  850.80   19.17 (MET)

Cause
-----

The worst paths are logic depth, not wire: the FFT engine's first multiplier
stage runs 17 cells from ``a_d_re[13]`` through a fan-out of 24 and two full
adders, and the DMRS products are alike. The placement met the clock with
15 ps, which left the tree to decide the partition.

What it decided
---------------

The floorplan and the placement settings stood, and the next step was the
clock tree. Two things were wrong that this run did not show: 16 chains of 489
flops, with the top's 17 or 18 flops in front of each, are over the 500-flop
limit, and the flow held the chain count at 16 in ``setup.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - floorplan
     - placement
   * - WNS (ps)
     - +63.3
     - +15.0
   * - TNS (ps)
     - 0
     - 0
   * - logic area (um2)
     - 5345.9
     - 6078.5
   * - utilization
     - 53.96 %
     - 58.72 %

Hold was not reported at this stage, and nothing was routed.
