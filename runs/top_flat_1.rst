top_flat_1: flat timing of the routed top with the routed partition
====================================================================

``make flat-timing`` times the chip flat: the top's routed netlist and SPEF
(top_route_1, ``5_3_fill``), linked with the partition's netlist written from
its newest routed database (``6_final`` of 06:55) in all eight copies, each
copy reading the partition's SPEF under its own path. Each mode and corner is
a session of its own (``flow/flat_timing.tcl``), with the committed SDC of the
mode read after the parasitics and the clocks propagated through both levels.
Port budgets then count from a register near the mean of all 59,750 ``clk``
registers, which is a copy's register, where the top's own timing counts from
a top register. The skew is the spread of the rising edge's arrival (midway
between early and late) at the clock pins of every ``clk`` register of the top
and of the copies. The eight sessions take 100 s.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS, TNS (ps)
     - hold WNS, TNS (ps)
     - clk skew (ps)
   * - func, bist
     - slow
     - -6.5, -6.5
     - -25.7, -897.7
     - 83.2 (PASS)
   * - func, bist
     - fast
     - 0.0, 0
     - -11.9, -408.1
     - 36.9 (PASS)
   * - shift, capture
     - slow
     - +653.3, 0
     - -111.8, -27981.9
     - 83.2 (PASS)
   * - shift, capture
     - fast
     - +808.0, 0
     - -67.6, -18640.9
     - 36.9 (PASS)

At the slow corner the top's registers sit at 648.7 ps on average and the
copies' at 686.3 ps. On extracted wires the trunk came out faster than the
estimate that the delay line was sized on, and the top's tree too, by
different amounts.

Causes
------

- Setup, func: ``u_part_0/bist_en_q`` at -6.5 ps. The routed partition has a
  port buffer behind ``bist_en`` (90 ps at SS) that the abstract from its clock
  tree does not have, so the top's repair never saw that part of the path.
  The partition's new abstract will show it to the top's repair.
- Hold, func: ``rpt_data`` outputs, at most -25.7 ps (slow) and -11.9 ps
  (fast). In the top's own timing their budget counts from a top register; here
  it counts from a copy's register, whose clock runs down the trunk and the
  copy's tree, with no branch in common with the merge nodes' registers, so
  the derates of both whole branches count.
- Hold, shift and capture: the ``ring_clk`` to ``clk`` synchronizer in
  every copy (``u_ring_node.u_request_sync``, -111.8 ps slow, -67.6 ps fast)
  and the top's reset synchronizers (``rst_n`` and ``ring_rst_n`` are timed
  as inputs in the test modes, -75.4 ps slow). The tester drives both clocks
  in step, and the flow of neither level repairs hold in the test modes.

Bad input
---------

The same session with the partition's SPEF cut to its first 20,000 of 42,255
nets fails, and so does a session with a SPEF that is not there::

    FAIL every loaded net annotated from a SPEF (171768 without, u_part_0/_37212_/Y ...)
    FAIL clk skew 135.9 ps over 59750 registers (572.1 to 708.0 ps; ...), under 100 ps
    flat timing func slow: 4 failures
    Error: flat_timing.tcl, 19 flat timing: PART_SPEF build/ssb_top/flat/none.spef is not readable

Not checked: the typical corner, the partition's routed timing against its
abstract pin by pin, and ``ring_clk`` skew across the levels.
