bist_netlist_1: TAP and BIST on the routed netlists
===================================================

``make bist-netlist`` simulates the routed top with the eight copies of the
routed partition and the SRAM models of ``rtl/sram_models``. Both netlists are
written from the newest routed stage of each level (``flow/metrics/netlist.tcl``),
and the bench ``tb/netlist/bist_tap_tb.sv`` runs in the simulator with the flop
models of ``flow/metrics/flop_models.v`` and the kit's latches, clock gates and
logic, as the scan shift simulation does. The bench holds ``rst_n`` for 16
``clk`` cycles, ``ring_rst_n`` for 8 ``ring_clk`` cycles and ``trst_n`` for 2
``tck`` cycles, checks the TAP, then selects and launches BIST through
BIST_CTRL and polls BIST_STATUS until done. It passes when the fail bits equal
the expected vector (0 unless ``+expect_fail`` says otherwise) and the count is
between 5,120 and 39,999. ``tdo`` is checked at every rising ``tck`` edge
outside Shift-IR and Shift-DR.

The run took ``ssb_part`` at 6_final and ``ssb_top`` at 5_3_fill, the newest
routed stages of the two levels. The partition's layout is newer than the
top's, and its netlist connects to the top's instances by port name. The figures below are from this report
(``build/ssb_top/reports/bist_netlist.txt``):

::

    bist-netlist: ssb_part at 6_final, ssb_top at 5_3_fill
    wrote build/bist/pass/ssb_part.v sha256=edc285c51d4a6fbddedfd168e4f3183e8621eb90752d4bc52d93a51878e220e0
    wrote build/bist/pass/ssb_top.v sha256=9740150defae79a65d98482f9734ca48f1c9094cea3284662910d30e4497f12b
    bist_tap_tb: BIST done after 6 polls, fail 00000000, expected 00000000, 5129 cycles
    FIGURE bist_cycles 5129
    PASS bist_tap: TAP checks and BIST run (fail 00000000, 5129 cycles)

The count is the same in a run of this bench on the RTL: 5,120 cycles of March C- on the 256-word macros
and 9 cycles of launch and read pipeline.

Failing input
-------------

``make bist-netlist-fault`` builds the same bench with
``tb/netlist/faulty_sram/fakeram_256x64.sv`` in place of the project's model.
In the instance named by ``+sram_fault`` (copy 5's bank B by default), bit 17
of word 0x5A is stuck at 1. The first run expects no fail bits and must fail,
and the second expects bit 21 (copy 5, bank B) alone and must pass:

::

    fakeram_256x64: bist_tap_tb.dut.u_part_5.u_bank_b.u_mem has bit 17 of word 5a stuck at 1
    bist_tap_tb: error at 11070.3 ns: BIST fail bits 00200000, expected 00000000
    FAIL bist_tap: 1 errors
    PASS bist_tap: TAP checks and BIST run (fail 00200000, 5129 cycles)
    PASS bist fault: only fail bits 00200000 were reported

The same build with ``+sram_fault=dut.u_part_0.u_bank_a.u_mem
+expect_fail=00000001`` also passed, so the fail bits follow the faulty copy
and macro.

.. list-table::
   :header-rows: 1

   * - figure
     - project's models
     - stuck cell in copy 5, bank B
   * - BIST_STATUS fail bits
     - 0000_0000
     - 0020_0000
   * - ``bist_cycles``
     - 5,129
     - 5,129
   * - status polls until done
     - 6
     - 6
   * - verdict with no fail bits expected
     - PASS
     - FAIL

A build takes about 10 minutes with 4 jobs (12 minutes for both targets side by side
with 2 jobs each), and a run about 3 s.

Not checked
-----------

The simulation has zero delay, so it says nothing about the timing of the TAP
or the BIST paths. Only the 256x64 model (banks A and B) was made faulty, with
a stuck-at-1 cell. Faults in the grid and peak-list macros, a ``trst_n`` in the
middle of a run and the saturation of the 16-bit count were not simulated on
the netlists. The make targets run one random start state (seed 7), and seeds
1 to 3 also passed on the same build.
