top_signoff_1: first whole sign-off run of the top
==================================================

The run is on top_route_2 (commit 9899b8a), with the eight copies as the
partition of part_signoff_4, whose whole run had passed on the same GDS and
RTL::

    signoff run signoff/ssb_top.toml -j 10 --record --out build/signoff/ssb_top

It took 30 minutes and ended in ``SIGNOFF FAIL ssb_top: 27 passed; failed:
clocks; open: drc``. ``--record`` wrote the top's figures to
``runs/signoff.csv``, and ``top_signoff_1.txt`` holds the check lines. Every
check of the function, logic, layout and timing groups passed but two:

::

    FAIL  clocks       38 of 44 items passed, 1043 s
        fail port_skew/func/SS/clk: 0.074595 ns (at most 0.04705), scan_lockup_head_37/CLK at 0.7463, mean 0.6717; 1 of 877 port registers over
        fail slew/func/TT: 63.946 ps (at most 60), scan_lockup_out_53/CLK; 77 of 3075 pins over
    FAIL  drc          3 of 4 items passed, 2310 s
        fail rule/M4.W.3: 1251 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - 0.0 ps
   * - hold slack, worst mode and corner
     - +1.0 ps
   * - power at the workload, all copies searching
     - 227.9 mW (each copy 27.63 mW from its own run)
   * - IR drop (limit 1.8 % at the top)
     - 0.98 % (6.83 mV), from the bumps on their 50 um grid
   * - cells of both levels
     - 287,548
   * - top cell area
     - 2,237.1 um2
   * - die
     - 981.29 um by 172.80 um (169,567 um2)

The IR drop of the two levels adds to 1.38 % at the workload's power. Scaled to
1.25 times that power, as the target is stated, it is 1.73 % against 3 %.

Causes of the misses
--------------------

- DRC, M4.W.3. All markers are in vias ``via4_5_216_96`` inside the copies,
  where the partition's macro grids join the SRAMs' M4 supply bars to M5. The
  kit's LEF draws those bars 96 nm high, and the vias' M4 part takes that
  height, an even multiple of M4's 24 nm width, which the deck forbids. The
  partition's own DRC drew 36 of its 154 windows and missed them. The fix is a
  via whose M4 part has an odd multiple of the width, in the partition's grid,
  followed by the partition's and the top's whole runs again.
- Port skew. One head latch (``scan_lockup_head_37``, at ``scan_in[37]``),
  which opens on the falling edge like the exit latches, hangs on a late leaf
  of the register tree, 74.6 ps after the mean.
- Clock slew at TT. Each copy's exit latches hang on a line of BUFx4 off the
  copy's tap (top_route_2), and the last buffer drives 18 latches across the
  copy's width: 63.9 ps against 60 ps on 77 pins.

A flow with a BUFx12 at the end of each line and the head latches on the
lines was built after this run, but it raised the top's hold buffers from
8.83 % to 9.33 % of the cell area and had no sign-off run, so it was not kept.
The three misses stand in ``signoff/pending`` with these figures, so a run
of this layout now ends in SIGNOFF OPEN at best; it was not run again.

Not covered by this run: the drc windows that the deck did not draw (it drew
a sample of the die's 1,782), and flat timing, which
`top_flat_2 <top_flat_2.rst>`_ covers.
