top_clocks_1: clocks of the top's lockup latches
================================================

`top_signoff_1 <top_signoff_1.rst>`_ failed its ``clocks`` check on two
items, both on lockup latches that open on the falling edge::

    fail port_skew/func/SS/clk: 0.074595 ns (at most 0.04705), scan_lockup_head_37/CLK at 0.7463, mean 0.6717; 1 of 877 port registers over
    fail slew/func/TT: 63.946 ps (at most 60), scan_lockup_out_53/CLK; 77 of 3075 pins over

Causes
------

- The head latches (``scan_lockup_head_j``, between a ``scan_in`` port and a
  segment that began with a ``ring_clk`` flop) hung on leaves of the top's
  register tree. Sign-off holds a port register within 47 ps of the mean
  arrival of its clock's registers at its active edge. For a latch that edge
  is the falling one, which comes about 50 ps after the rising edge on the
  same branch, so a latch on a leaf that was already late for the rising
  edge ended 74.6 ps after the mean.
- Each copy's 18 exit latches (``scan_lockup_out_j``) hung on one BUFx4 at
  the end of a line of buffers off the copy's trunk tap. That buffer drove
  18 latches spread over the copy's 108 um, and the slew at the far latches
  was 63.9 ps at TT.

Structure
---------

- No head latches. Every top segment now begins with a ``clk`` flop (the
  segment planner trades a flop with a neighbour where one would not), so
  ``scan_in`` is entered by a flop on the register tree, like any other port
  register (commit dfca660, `top_scan_1 <top_scan_1.rst>`_).
- Each copy's exit line ends in one BUFx4 for each group of up to six latches
  in x order, placed at the group's centre, instead of one buffer for all of
  them (``set_exit_lines``, group size 6). Since
  `top_setup_1 <top_setup_1.rst>`_ the copy's entry latches on ``clk`` join
  the same groups, so each copy has up to six such leaves. The line's number
  of stages is sized at SS so that the latches' falling edge meets the mean
  of the top's registers, as before.

The line hangs off the copy's own tap of the H-tree, so its timing does not
depend on where the copy sits in the row. The H-tree gives every copy the
same number of BUFx12 stages and the same tap load, and the leaves are at
most about 18 um from their latches, so the row's ends see what the middle
sees. Measured on the extracted top (scratch ``report_arrival`` on
``6_final`` after top_setup_1's change):

.. list-table::
   :header-rows: 1

   * - copy
     - tap at SS (ps)
     - exit latches' falling edge at SS (ps)
     - tap at FF (ps)
     - exit latches' falling edge at FF (ps)
   * - 0 (west end)
     - 343.7
     - 627.1 to 634.1
     - 192.1
     - 325.1 to 329.5
   * - 2
     - 352.9
     - 639.8 to 652.2
     - 198.5
     - 333.5 to 340.9
   * - 4
     - 347.4
     - 633.5 to 639.8
     - 195.9
     - 330.1 to 334.0
   * - 7 (east end)
     - 335.9
     - 617.5 to 624.7
     - 187.5
     - 318.9 to 323.4

Over all eight copies the exit latches fall between 617.5 and 652.2 ps at
SS. Sign-off's mean of the ``clk`` registers is 640.9 ps, so the worst latch
is 30.5 ps off it against the limit of 47.05 ps, and the spread across the
row is 35 ps.

Result
------

From ``signoff run signoff/ssb_top.toml --only clocks,slack,electrical`` on
the top after top_setup_1's change, which passed all three checks (clocks 44
of 44):

.. list-table::
   :header-rows: 1

   * - item
     - top_signoff_1
     - now
   * - port skew of ``clk``, SS (limit 47.05 ps)
     - 74.6 ps (``scan_lockup_head_37``)
     - 30.5 ps (``scan_lockup_out_53``)
   * - port skew of ``clk``, TT
     - within the limit
     - 14.2 ps
   * - port skew of ``clk``, FF
     - within the limit
     - 13.7 ps (``u_llr_west.llr_out_data[213]``)
   * - clock slew at TT (limit 60 ps)
     - 63.9 ps, 77 pins over
     - 31.9 ps (``scan_lockup_out_53``), none over
   * - hold buffers, share of the top's cell area
     - 8.83 %
     - 5.44 %

The hold buffers stayed well under their target: the fix for them is in
`top_hold_1 <top_hold_1.rst>`_, and the exit lines add none. The margin at SS
rests on the line's stage count, which is rounded to whole BUFx4 stages of
about 39 ps at SS (six stages reach 682.6 ps and nine 798.6 ps in the flow's
estimate), so the rounding alone can move the latches by up to 20 ps. A later
change to the top's tree must be checked again by
sign-off's ``clocks``.
