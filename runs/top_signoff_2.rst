top_signoff_2: the top signed off
=================================

The run is on the top of commit 43bda25, with the changes of
`top_hold_1 <top_hold_1.rst>`_, `top_scan_1 <top_scan_1.rst>`_,
`top_clocks_1 <top_clocks_1.rst>`_ and `top_setup_1 <top_setup_1.rst>`_, and
the eight copies as the partition of part_signoff_6, which the run's
``levels`` check read. Both levels were rebuilt from an empty build folder::

    signoff run signoff/ssb_top.toml -j 8 --record --out build/signoff/ssb_top

It took 35 minutes, most of it in DRC, and ended in ``SIGNOFF PASS ssb_top:
29 passed`` (``top_signoff_2.txt``). A first start of this run on commit
c3c0ea8 had passed every check it reached when the machine stopped, before
``drc`` and ``mutants``; it left no report.

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_1 (9899b8a)
     - top_signoff_2 (43bda25)
   * - verdict
     - FAIL: clocks, drc
     - PASS, 29 checks
   * - setup slack, worst mode and corner
     - 0.0 ps
     - +88.1 ps
   * - hold slack, worst mode and corner
     - +1.0 ps
     - +3.3 ps (``iq_data_half[35]`` to ``scan_lockup_in_89``, FF)
   * - port skew of ``clk``, worst corner (limit 47.05 ps)
     - 74.6 ps
     - 30.5 ps
   * - clock slew at TT (limit 60 ps)
     - 63.9 ps
     - 31.9 ps
   * - DRC, judged rules
     - 1,251 M4.W.3
     - none (317 of 1,584 windows)
   * - IR drop, VDD and VSS (limit 1.8 % at the top)
     - 0.98 %
     - 1.02 % and 1.02 % (7.12 mV at ``u_part_6``)
   * - power at the workload
     - 227.9 mW
     - 227.9 mW
   * - die
     - 981.29 x 172.80 um
     - 981.29 x 155.52 um (152,610 um2)
   * - top cells, synthesized and placed
     - 9,470 and 16,242 (routed, top_route_2)
     - 9,113 and 15,246
   * - top cell area
     - 2,237.1 um2
     - 2,142.0 um2
   * - signal wirelength
     - 311,146 um
     - 295,864 um
   * - mutants, all and control draws
     - passed (counts not kept in its record)
     - 27 of 30 (90 %) and 18 of 20 (90 %)

The IR drop of both levels adds to 1.44 % at the workload's power (0.42 % in
a copy, part_signoff_6). Scaled to 1.25 times that power, as the target is
stated, it is 1.80 % against 3 %. The top's share rose from 0.98 to 1.02 %
with the thinner strip, which has three rows of bumps instead of four.

The deck's sample held no M4.W.3 marker, and its violation list holds none
either. The sample covers about a fifth of the die, so the proof that the
rule is met in the copies' macro grids is the table of via masters in
`part_signoff_5 <part_signoff_5.rst>`_, not this sample.

Flat timing
-----------

``make flat-timing`` on the same layouts passed in all four modes at both
corners. The ten worst setup ends of each path group are in
``build/ssb_top/flat/MODE_CORNER.txt``; those of func and bist at SS are the
same:

.. list-table::
   :header-rows: 1

   * - path group
     - worst ends at SS, func and bist
     - slack
   * - ``clk``, inside and between the levels
     - ``u_backend.u_dmrs.product_cross[15]`` of every copy, then
       ``u_front.product[31]`` of copies 2 and 7
     - +40.5 ps, +41.1 ps
   * - top ports (judged by the top's own run)
     - ``u_llr_west.llr_out_data`` bits 208, 65, 206, 204, 17, 186, 23, 190,
       213 and 159
     - +57.0 to +62.8 ps
   * - path delay (the bounded crossings)
     - ``u_part_1/iq_data_q[20]``, ``u_part_2/iq_data_q[20]``, then
       ``u_ring_node.reg_addr[2]`` and the peak lists' ``held`` bits
     - +622.0 ps and more

.. list-table::
   :header-rows: 1

   * - figure
     - top_flat_2 (9899b8a)
     - this run
   * - setup WNS inside and between the levels, SS
     - 0.0 ps
     - +40.5 ps
   * - hold WNS inside and between the levels, FF
     - +8.5 ps
     - +10.2 ps
   * - ``clk`` skew over 59,750 registers, SS and FF
     - 60.3 ps and 36.7 ps
     - 84.3 ps and 53.7 ps

The skew grew because the top's registers now sit 28 ps before the copies'
mean at SS (631.8 against 659.7 ps), where the delay line aims them 10 ps
before; it stays under the 100 ps target. The top's port paths read -7.1 ps
of hold at FF in the flat run, whose mean clock includes the copies'
registers. The top's own run, which sets the port budgets from the top's
registers as the specification does, reads +3.3 ps on its worst path.

Mutant survivors
----------------

The mutants check passed its bars, but five mutants survived the top's
bench, all in the copies' logic: the reset value of ``peak_read_req``
(``ssb_part_regs``), bit 6 of the ring writer's ``restart_sample``, the
copy controller's ``start_ahead`` arm, the search's ``capture_inhibit`` on
``cap_req``, and the reset value of the SSS unit's ``grid_ce``. Two new
checks of the top's bench caught the third and the fifth; what is left is in
`release_1 <release_1.rst>`_.
