part_signoff_5: M4.W.3 in the partition's macro grid
=====================================================

The top's first whole run (`top_signoff_1 <top_signoff_1.rst>`_) failed DRC
rule M4.W.3 ("M4 vertical width may not be an even integer multiple of its
minimum width") with 1,251 markers, all in ``via4_5_216_96_2_1_250_58``
inside the copies::

    fail rule/M4.W.3: 1251 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

Cause
-----

The peak list's macro grid had its own M5 straps, 0.216 um wide at a pitch of
1.08 um, to carry the 6 um high macro to the M6 straps. On a 216 nm strap the
router's via rule for M4 to M5 (a generated rule for exactly that width)
fills the whole overlap with the macro's M4 supply bar, and the kit's LEF
draws those bars 96 nm high. The via's M4 part was therefore 216 x 96 nm,
and 96 nm is four times M4's 24 nm width. The macros themselves have no
layout in the GDS, so the via's M4 piece stands alone and the deck sees its
96 nm edges. Limiting the via to one row of cuts did not help: the rule then
widened the enclosure to 36 nm and the M4 part stayed 96 nm high (tried on the
floorplan database, ``via4_5_216_96_1_1_250_58``).

The partition's own run (part_signoff_4) drew 36 of the die's 154 windows and
none of them held the peak list, so it passed.

Fix
---

The peak list's straps now keep the core's width of 0.12 um, at a pitch of
0.54 um (``flow/ssb_part/pdn.tcl``), so the M4 to M5 connection uses the
kit's fixed via ``VIA45_1_2_58_58``, as over the banks and the grid. The metal
over the macro is about the same (0.24 um of each 0.54 um against 0.43 of
1.08), and the cut area per bar is lower, so the drop at the peak list was
checked again in this run.

Via masters at macro and block edges
------------------------------------

The deck samples windows, so a clean sample proves little about a geometry
that repeats. Each via master that the grids place, with its metal shapes,
was read from the routed DEFs of both levels (``6_final.def``) and held
against the width rules of the layers it touches: W.3 (no even multiple of
the minimum width across the wire: M4 and M5 24 nm, M6 and M7 32 nm), W.1
(minimum width), W.2 and M8/M9 W.5 (maximum width), and W.5 on M4 to M7
(minimum length of 44 nm).

.. list-table::
   :header-rows: 1

   * - via
     - where
     - metal shapes (nm)
     - against the width rules
   * - ``VIA45_1_2_58_58`` (kit)
     - core M5 straps onto the banks', the grid's and now the peak list's M4
       bars; core stacks from the rails
     - M4 104 x 24, M5 120 x 46
     - M4 24 high (once the minimum), 104 long; M5 120 wide (five times
       24), inside the 120 nm strap
   * - ``VIA34_1_2_58_52``, ``VIA23_1_3_36_36`` (kit)
     - core stacks from the M2 rails
     - M3 80 x 34 and 90 x 28, M4 92 x 24, M2 100 x 18
     - M4 24 high; M2 and M3 have no W.3 rule
   * - ``VIA56_4_2_66_58`` (kit)
     - the peak list's M5 straps onto the M6 strap across it
     - M5 120 x 252, M6 104 x 266
     - M5 120 wide; the M6 part lies inside the 288 nm strap (nine times
       32), so the merged shape is the strap
   * - ``via5_6_120_288_1_2_58_322``
     - core M5 straps onto the M6 straps
     - M5 120 wide, M6 288 high
     - both inside their straps, 5 x 24 and 9 x 32
   * - ``via6_7_544_288_4_7_78_78`` (top)
     - top M7 straps onto the copies' M6 supply pins (block edge) and the
       top's own M6 straps
     - M6 522 x 288, M7 544 x 288
     - M6 288 high (9 x 32), M7 544 wide (17 x 32), 288 long
   * - ``via7_8_544_2000_26_7_78_78``, ``via8_9_2000_2000_17_18_114_114``
       (top)
     - M7 to the 2 um M8 straps, M8 to the M9 straps
     - M7 544 wide, M8 and M9 2,000 wide
     - M8 and M9 have no W.3 rule; 2,000 nm is their maximum
   * - ``via1_2_*`` (rails)
     - M1 to M2 rails along the rows
     - M2 18 high
     - M2 has no W.3 rule

Taken out by the fix: ``via4_5_216_96_2_1_250_58`` (M4 216 x 96, the
failing shape), ``via5_6_216_288_1_4_58_322`` and
``via5_6_110_288_1_2_58_322`` (M5 216 and 110 wide; 216 is nine times 24, and
110 no multiple, so neither broke the rule). No other master draws an M4 to
M7 shape whose width across the wire is an even multiple of the minimum.

Run
---

The partition was rebuilt from its floorplan and signed off whole::

    signoff run signoff/ssb_part.toml -j 8 --record --out build/signoff/ssb_part

It ended in ``SIGNOFF PASS ssb_part: 28 passed`` after 27 minutes
(``part_signoff_5.txt``), with the outline now a goal
(``die_area_um2`` 15,105 um2, goals 11 of 11). Its ``--record`` figures were
discarded from ``runs/signoff.csv`` by a checkout made while committing. The
partition's rows there now come from part_signoff_6, the same run on the same
layout rebuilt from an empty build folder on another machine (commit
2f44844), which also ended in ``SIGNOFF PASS ssb_part: 28 passed`` with the
same setup and hold slack (``part_signoff_6.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - part_signoff_4
     - part_signoff_5
   * - M4 to M5 vias on the peak list
     - 217 ``via4_5_216_96``
     - 424 ``VIA45_1_2_58_58``
   * - IR drop, VDD (limit 0.6 %), worst at the peak list
     - 0.40 %
     - 0.42 % (2.97 mV)
   * - setup slack, worst mode and corner
     - +38.3 ps
     - +40.8 ps
   * - hold slack, worst mode and corner
     - +10.0 ps
     - +9.9 ps
   * - power at the workload
     - 27.63 mW
     - 27.63 mW
   * - signal wirelength
     - 216,357 um
     - 216,380 um
   * - ``make metrics-part``
     - 14 of 14
     - 14 of 14 (scan wiring 2.54 %, hold buffers 3.76 %)

The partition's DRC again drew 36 of 154 windows. Whether the top's run, which
draws windows over all eight copies, finds M4.W.3 again is in
`top_signoff_2 <top_signoff_2.rst>`_.
