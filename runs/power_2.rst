power_2: release 1.4's base against release 1.3
=================================================

Both levels were rebuilt with the power plan (see Power in the
specification): a clock gate in front of each SRAM, clocked only in the
cycles that access it, and 17 register clock gates in the partition. The
figures come from the whole sign-off runs of the new base (base_1_4, sign-off
with ``--record``) and are compared with release_1_3 by
``flow/power_breakdown.py``. Both runs use the same workload runs of the
locked benches, at the same clock.

Sign-off's figures
------------------

.. list-table:: Power check (mW)
   :header-rows: 1

   * - figure
     - ssb_part 1.3
     - ssb_part 1.4
     - ssb_top 1.3
     - ssb_top 1.4
   * - ``power_mw``
     - 27.49
     - 15.17
     - 225.93
     - 127.33
   * - goal
     - 
     - at most 24.74
     - 
     - at most 203.3
   * - internal
     - 17.41
     - 5.07
     - 4.20
     - 4.31
   * - switching
     - 2.44
     - 2.45
     - 1.81
     - 1.66
   * - leakage
     - 0.54
     - 0.55
     - 0.01
     - 0.02
   * - clock
     - 2.11
     - 1.33
     - 2.13
     - 2.21
   * - sequential
     - 4.80
     - 2.52
     - 3.27
     - 3.26
   * - combinational
     - 1.52
     - 2.17
     - 0.62
     - 0.52
   * - macro
     - 19.06
     - 9.14
     - 219.91
     - 121.33

A copy draws 12.32 mW less (44.8 %). Of that, 9.92 mW comes from the SRAM
clock gates, which the macros' views price at 2.86 mW a macro while clocked,
so that part is an estimate. The cells alone went from 8.43 to 6.03 mW
(2.40 mW, 28 %), which alone would have left the copy at 25.09 mW, 0.35 mW
over its goal. An intermediate build with the SRAM gates and no register
gates read 17.66 mW (``signoff run --only power`` on that layout, not
recorded).

Where it changed
----------------

.. list-table:: ssb_part groups (mW), release_1_3 against base_1_4
   :header-rows: 1

   * - group
     - 1.3
     - 1.4
   * - macros ``u_bank_a``, ``u_bank_b``, ``u_grid``, ``u_peaks``
     - 2.996, 2.990, 2.988, 2.988
     - 0.866, 0.719, 0.327, 0.129
   * - clock tree buffers
     - 2.103
     - 1.316
   * - registers of the FFT engine
     - 0.983
     - 0.830
   * - registers of the front end
     - 0.480
     - 0.119
   * - registers of the result table, ring writer, peak list, register
       file and copy control
     - 1.345
     - 0.039
   * - registers of the peak test and the search control
     - 0.685
     - 0.234
   * - combinational cells
     - 0.991
     - 1.284
   * - repair, port and hold buffers
     - 0.527
     - 0.886

Each SRAM now draws its leakage (0.13 mW) and its clock-pin energy in the
cycles that access it. The FFT engine's registers saved 0.15 mW, as
expected, since its multiplier pipelines run in every cycle of a transform. The combinational and buffer groups grew by 0.65 mW.
The LLR outputs now drive the 20 fF of the next copy's pin and channel (see
base_1_4), which puts 0.22 mW in the port buffers on the workload's LLR
traffic, and the new build has more repair buffers. The combinational logic
itself reads 0.29 mW more with the same function, which we did not trace.

The top
-------

The top draws 98.60 mW less (43.6 %), all of it in the eight copies
(121.33 mW against 219.91 mW). The top's own cells draw 5.99 mW against
6.02 mW, since its registers stay on the free-running clock: the clock tree
takes 2.20 mW and the merge nodes' registers 1.80 mW, as before. Gates on
the merge nodes and the top's control were built and taken out again for
timing (base_1_4), so that 1.8 mW stays for a later release, which would
first have to place each gate's subtree level with the ungated leaves.

Unchecked
---------

Sign-off leaves glitch power out, and the SRAM part of every figure rests on
the macros' abstract views. The workload is the locked benches' run, so a
workload that keeps the SRAMs busier gains less.
