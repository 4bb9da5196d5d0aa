part_signoff_2: second whole sign-off of the routed partition
==============================================================

This run is on part_route_3, which is the partition rebuilt from the
floorplan to GDS by the flow as edited for the five misses of
`part_signoff_1 <part_signoff_1.rst>`_. The run was::

    signoff run signoff/ssb_part.toml --record --out build/signoff/ssb_part -j 6

It took 33 minutes of wall time. Every check that failed before now passes,
and the verdict is still ``SIGNOFF FAIL``, only because the seven
``ssb_part:`` rows of ``signoff/pending`` no longer match a failure ("nothing
fails under the pending row ... remove the row"). 23 checks passed, and
routing, ir, slack, clocks, electrical and record failed on those rows alone.
``--record`` wrote the run's 19 figures to ``runs/signoff.csv``.
``part_signoff_2.txt`` holds an excerpt of the output.

Causes and fixes
----------------

Routing marker. The two banks were stacked with no gap, so ``rd_out[0]`` of
``u_bank_b`` sat 48 nm from the obstruction of ``u_bank_a`` and their M4
supply bars nearly touched. ``floorplan.tcl`` now leaves a gap of two macro
halos, rounded up to whole rows (2.16 um, 8 rows), and centres the taller
stack (86.16 um) in the middle band (88.78 um). Both banks stay flush with the
west core edge, mirrored with their pins east, and the outline is unchanged.
``check_floorplan`` passes with no failures.

Hold in shift and capture. The tester drives ``clk`` and ``ring_clk`` in phase
in both modes, so the ring node's crossings got a hold check there, and the
``ring_clk`` tree is far shorter than the ``clk`` tree. A capture cycle pulses
only one of the two clocks, and shift does not use the functional D inputs, so
the common SDC now bounds those crossings in shift and capture as in func, by
``set_max_delay 941 -ignore_clock_latency`` with ``set_false_path -hold``. The
exceptions name the launching registers (``request``, ``ack``, ``frame``,
``read_data``) and the D pins of the synchronizers' first stages and of the
registers that take the held words. The chain crossings through the lockup
latch stay timed. The 43rd failing end was ``bist_en_q``, whose input is held
by case analysis in func and bist, so the flow never repaired its hold. The
route stage now frees ``bist_en`` after the normal hold repair and repairs its
path with the test modes' input budget, 40 ps early, because sign-off counts
the budget from a different register at the tree's mean than the flow does.

Scan enable slew. Every mode holds ``scan_en`` by case analysis, which hides
its tree from the flow's repair. The route stage and the ECO stage now lift
that case for their ``repair_design`` and set it again afterwards. The ECO
stage writes ``reports/6_final.slew.txt`` at SS with ``scan_en`` free. There
the worst pin is ``rebuffer115/A`` at 227.2 ps against 320.

Clock pin slew at TT. The four leaves that take the SRAM clock pins carried
the worst clock slew (the pins are 16 to 39 um from their leaf drivers). The
tree stage now sizes every such leaf driver to ``BUFx12``. In this build the
tree builder had already chosen ``BUFx12`` for all four, so the rule changed
nothing here. The worst clock pin is now 53.4 ps at TT.

IR drop. The voltage maps of part_signoff_1 showed that the drop was local to
the peak list. Everywhere else it stayed under 2.2 mV (0.31 %), while
``u_peaks.u_mem`` had 9.9 mV. That macro is only 6 um high, so one pair of M6
straps crosses it, and the core's M5 straps at a 5.4 um pitch reached its M4
bars at two or three places each. Nearly all of its 5 mA went through a few
V4 and V5 arrays. ``pdn.tcl`` gives it a macro grid of its own, with M5 straps
0.216 um wide at a 1.08 um pitch, joined to its M4 bars and to the M6
straps. The other macros keep the old grid, supply pins are still on M6 only,
and no strap was added above M6. A first try with 0.12 um straps at that
pitch gave 0.64 % in a replay of the sign-off's VDD analysis on the new
layout, so the straps were widened.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - check, item
     - part_signoff_1 (part_route_2 where rechecked)
     - part_signoff_2
   * - routing, ``rules/Metal_Spacing/M4``
     - 1 marker
     - 0 violations
   * - electrical, ``slew`` at SS
     - 0.3262 ns on 10 pins (limit 0.32)
     - 0.2244 ns at ``rebuffer115/A``, 0 pins over
   * - clocks, ``slew`` at TT
     - 60.212 ps (limit 60)
     - 53.434 ps at ``u_backend.u_dmrs.c_init[28]/CLK``
   * - slack, hold in shift and capture at SS, TT, FF (ps)
     - -114.6, -91.0, -76.3, 43 ends
     - +25.4, +14.9, +9.6
   * - hold of ``bist_en_q`` in shift at SS (ps)
     - -34.4
     - +159.5
   * - ir, ``drop/VDD`` and ``drop/VSS``
     - 1.42 % and 1.43 % (limit 0.6 %)
     - 0.401 % (2.81 mV) and 0.314 % (2.20 mV), both at ``u_peaks.u_mem``
   * - crossings
     - fail, 84 unlisted (pass in the first partial run)
     - pass, 10 of 10
   * - record, ``run``
     - no row in ``runs/signoff.csv``
     - 19 figures written
   * - setup slack, func at SS (ps)
     - +24.0 (+32.4 on part_route_2)
     - +26.3
   * - worst hold slack, every mode (ps)
     - -117.4
     - +9.6 (FF)
   * - exceptions, excepted endpoints
     - 16, 380
     - 24, 680
   * - cell area (um2), wire length (um), power (mW)
     - 6070.7, 232,310, 27.85
     - 6110.0, 231,688, 27.73

Some lines of the reports::

    PASS  routing ... rules: 0 violations
    drop/VDD: 0.40143 % (at most 0.6), 2.81 mV at u_peaks.u_mem (100.145, 3.696)
    drop/VSS: 0.314 % (at most 0.6), 2.2 mV at u_peaks.u_mem (100.145, 3.312)
    slew/func/SS: 0 pins over; worst rebuffer115/A 0.2244 ns (at most 0.32)
    slew/func/TT: 53.434 ps (at most 60), u_backend.u_dmrs.c_init[28]$_SDFFE_PP0P_/CLK; 0 of 7294 pins over
    hold/func/SS: 0.025383 ns (at least 0), u_search.u_fft_engine.o_first[27]$_SDFF_PP0_/QN to u_search.u_fft_engine.p1_aux_re[11]$_SDFF_PP0_/SI

The flow's own figures on the extracted final layout were +19.1 ps of setup
slack at SS and +9.3 ps of hold slack at FF, with 0 router markers before and
after the ECO.

Open points
-----------

The seven ``ssb_part:`` rows of ``signoff/pending`` must be removed before the
partition can pass. The run read the working tree, in which other benches and
test cases were being edited at the same time, and the partition's bench
passed 16 of 16. The clock slew rule for the SRAM leaves has not yet changed
a layout. The worst leaf at TT in the flow's own timer is the one of
``u_bank_b``, at 57.6 ps, and a leaf with a more distant SRAM pin would need a
buffer of its own.
