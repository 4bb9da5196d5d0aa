top_setup_1: setup margin at the top
====================================

The top's runs read 0.0 ps of setup slack at SS in func and bist, and the
repair never moved it. We rebuilt the top of commit 2f44844 from a clean
build folder and read the worst ends of each path group on its extracted
wires (a scratch ``report_checks -group_path_count 400 -format end`` at SS on
``6_final``).

Cause
-----

Every end at 0.0 ps was the D pin of an entry lockup latch
(``scan_lockup_in_j``, 124 of them in the ``clk`` group), and every one was
borrowing time::

    Startpoint: seq_arg_half[11]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_lockup_in_12 (negative level-sensitive latch clocked by clk)
                          672.2  672.2   clock network delay (propagated)
         2    7.0  118.1  131.8  804.1 ^ seq_arg_half[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                  118.3    2.7  806.8 ^ scan_lockup_in_12/D (DLLx1_ASAP7_75t_R)
                         470.5  470.5   clock clk (fall edge)
                         346.3  816.8   clock network delay (propagated)
                          20.0  806.8   time borrowed from endpoint
                                  0.0   slack (MET)

The entry latches hung on their copy's trunk tap, 346 ps into the tree,
while the top's registers sit behind the delay line at 672 ps. A latch that
is transparent while its clock is low therefore opened 326 ps before the
segment's last flop launched, and the data came through it while it was
open. The timer reports a borrowing path at zero slack, so no repair could
raise it. The borrowed time came out of the latch's path into the copy, which
still had 436 ps (``scan_lockup_in_12`` to ``u_part_0/scan_in[12]``). The
worst end that was not a latch was ``u_merge_3.out_data[48]`` at +59.3 ps.

Fix
---

The entry latches on ``clk`` now hang on their copy's exit lines, beside
the exit latches (``set_exit_lines`` in ``flow/ssb_top/trunk.tcl``). The
lines are sized so that their falling edge meets the mean of the top's
registers at SS, so each entry latch opens about half a cycle after the
segment's last flop launches, and its path into the copy keeps the other
half. The lines' last stage has one buffer for each group of up to six
latches, now six groups a copy instead of three, and the count of stages is
sized again with the added load (six stages, as before). The entry latches
of ``ring_clk`` segments stay on the ``ring_clk`` tree.

Result
------

Extracted timing of the rebuilt top at SS, from the same scratch report and
from ``signoff run signoff/ssb_top.toml --only clocks,slack,electrical``
(all three passed):

.. list-table::
   :header-rows: 1

   * - figure
     - commit 2f44844
     - this change
   * - setup WNS, func and bist, SS
     - 0.0 ps (124 latches borrowing)
     - +87.2 ps (sign-off: +88.1 ps)
   * - worst path into an entry latch
     - 0.0 ps, 20.0 ps borrowed
     - +118.6 ps (``scan_lockup_in_27``)
   * - worst path from an entry latch into a copy
     - +435.7 ps
     - +111.6 ps (``u_part_5/scan_in[17]``)
   * - hold WNS, every mode, FF (sign-off)
     - not measured
     - +3.3 ps (``iq_data_half[35]`` to ``scan_lockup_in_89``)
   * - port skew of ``clk``, SS (limit 47.05 ps)
     - not measured
     - 30.5 ps (``scan_lockup_out_53``)
   * - clock slew at TT (limit 60 ps)
     - not measured
     - 31.9 ps (``scan_lockup_out_53``)
   * - hold buffers, share of the top's cell area
     - 5.13 % (top_hold_1)
     - 5.44 %

The worst ten setup ends in func at SS are now the west LLR stage's output
registers (``u_llr_west.llr_out_data[208]`` +87.2 ps, then bits 65, 206, 204
and their neighbours up to +90 ps), each fed from copy 0's LLR outputs. In
bist the ``clk`` group is the same, and the BIST controller's
``run_count[4]`` from its reset input is next at +166.6 ps. The flat run's
ten worst ends of each mode are in `top_signoff_2 <top_signoff_2.rst>`_.

The entry latches now close on the same rising edge as the top's flops
launch, so the paths into them need hold buffers where they did not before:
the top's hold buffers went from 1,220 (108.5 um2) to 1,350 (116.6 um2), and
the worst hold end is now on an entry latch. The share stays under the 8 % target. Moving the
latches to a stage midway along the line would split the margin between hold
and setup, and was not tried.
