top_eco1_1: the IQ overrun flag as a functional ECO on the signed-off top
=========================================================================

The ECO stage (``flow/ssb_top_eco1/``, ``make eco-top-eco1``) takes the
signed-off top of release 1.1 (``build/ssb_top/6_final.odb``, rebuilt by the
frozen scripts) and adds the IQ overrun flag of release 1.2. The patched RTL
(``eco/ssb_top_eco1/rtl.patch``) synthesizes with the frozen script to 9,277
cells, 7 registers more than release 1.1: ``u_iq_overrun.holdoff[4:0]``,
``u_iq_overrun.overrun`` and ``u_ring_node.reg_wdata[11]``, which release
1.1's synthesis had left out because nothing read it.

Patch
-----

``flow/ssb_top_eco1/cones.py`` takes the seven registers' fan-in cones from
the patched netlist, 38 cells, back to register outputs and ports. The patch
stage found 17 of them in the layout already (the reset mux behind
``u_rst_sync`` and its inverters, and the ring node's decode of
``reg_valid`` and ``reg_write`` among them) and copied 21. The status term at
``u_ring_node.read_data[2]/D`` is 6 cells (``reg_valid && !rst && reg_addr ==
0x03 && overrun`` ORed into the kept cone)::

    eco: 7 registers, 21 cells copied, 17 found in the layout
    eco: status term at u_ring_node.read_data\[2\]$_DFFE_PP_/D, 18 cells / 3
    eco: 4803 filler cells stepped aside, 190 of them under new cells
    eco: 34 cells placed, at most 1.5 um from their targets
    eco: chain 50, 411 to 412 flops: u_iq_overrun.holdoff[4]$_DFFE_PP_
    eco: chain 64, 409 to 413 flops: u_iq_overrun.holdoff[1]$_DFFE_PP_, u_iq_overrun.holdoff[2]$_DFFE_PP_, u_iq_overrun.overrun$_DFFE_PP_, u_ring_node.reg_wdata[11]$_DFFE_PP_
    eco: chain 66, 412 to 413 flops: u_iq_overrun.holdoff[3]$_DFFE_PP_
    eco: chain 67, 412 to 413 flops: u_iq_overrun.holdoff[0]$_DFFE_PP_
    eco: 34 cells and 34 nets added, 68 nets routed again

The new flops' clock pins joined the leaves ``clknet_leaf_54``, ``_56``,
``_62`` and ``_64`` of the top's ``clk`` tree, each the leaf of the nearest
ungated top flop, 1 to 5 um away.

Repair
------

Each repair session times one mode at one corner as sign-off does, with
sign-off's extractor (runs/top_correlation_1.rst). Fillers near each end
under a margin step aside first, because the first shift session found no
free site for its hold cell (``RSZ-9913``) while the strip was filled.

.. list-table::
   :header-rows: 1

   * - session
     - before (WNS, hold WNS)
     - cells added
     - after
   * - func, SS: slew and setup
     - +85.1, +32.6 ps
     - 2 slew buffers
     - +85.1, +32.6 ps
   * - func, FF: hold
     - +272.9, +10.4 ps
     - 9 hold buffers, one port buffer resized
     - +272.9, +12.0 ps
   * - shift, FF: hold
     - +800.9, -4.1 ps (``holdoff[4]/D``)
     - 2 hold buffers
     - +800.9, +12.1 ps
   * - capture, FF: hold
     - +800.9, +12.1 ps
     - none
     - +800.9, +12.1 ps

Nine of the eleven hold buffers are on signed-off paths that the correlated
timing reads between +10.4 and +12 ps at FF, under the ECO's 12 ps margin.
The resized cell is the output buffer ``output4132`` (BUFx2 to HB1xp67, in
place). Each session ended with no router marker.

Sign-off
--------

``signoff run signoff/ssb_top_eco1.toml -j 12 --record`` gave ``SIGNOFF PASS
ssb_top_eco1: 30 passed`` (excerpt in ``top_eco1_1.txt``), with 227.06 mW on
the workload and mutants and coverage on the patched bench. It judged the
layout against the locked top limits, with the frozen table on the signed-off
database::

    pass ports: 0 changes
    pass placement: 0 changes
    pass clock_tree: 0 changes
    note: clock_tree: frozen.except allows 7 changes
    figures: cells_added=47 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=99

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top (top_signoff_3)
     - ECO'd top
   * - setup, worst mode and corner
     - +84.4 ps
     - +84.4 ps
   * - hold, worst mode and corner
     - +10.7 ps
     - +12.1 ps
   * - cell area
     - 2,040.6 um2
     - 2,046.6 um2
   * - synthesized cells
     - 9,258
     - 9,269
   * - cells added, moved, rerouted nets (goals 150, 0, 400)
     -
     - 47, 0, 99

The first whole run (commit 5a4159d's bench) failed one check, ``levels``,
because the partition's GDS had been rebuilt with a newer commit's date
after its own sign-off run, and it took the power workload from the wrong
run: ``+test=overrun_gap +case=top_workload`` also matches the default
pattern, and its mostly idle copies gave 6.06 mW and 0.30 % of drop against
227 mW and 1.02 % on the release 1.1 top. The configuration now names the
workload run (commit 04c99f3), and the partition was signed off again on its
rebuilt GDS before the next whole run.

Project scripts on the ECO'd top
--------------------------------

``make flat-timing JUDGED_TOP=build/ssb_top_eco1``: every mode and corner
passes. Setup +40.5 ps (SS) and hold +10.2 ps (FF) inside and between the
levels, the top's ports +85.1 ps and +12.3 ps. clk skew is 73.7 ps at SS
(26.3 ps of margin) and 60.5 ps at FF, with the top's registers 14.6 ps
ahead of the copies'. Release 1.1 read 59.2 ps and 6.3 ps ahead, but its
SPEF came from the layout tool's extraction; this one comes from sign-off's,
which puts the copies' trunk taps 28 to 32 ps later (top_correlation_1).
The release 1.1 top was not run through flat timing with that extraction,
so how much of the 14.5 ps is the extraction and how much the ECO is not
measured; the ECO touched no clock buffer.

``make bist-netlist JUDGED_TOP=build/ssb_top_eco1``: 5,129 cycles, no fail
bit, with the launch in two scans and in one.

Not run or not checked
----------------------

- The whole ``make signoff`` from a clean checkout with the release bars
  (release 1.2) was not run in this session.
- The copies' ``scan_in`` delay cells of release 1.1 were kept; with the
  correlated timing, 6 of those pins would miss by up to 3.3 ps with plain
  port buffers (top_correlation_1).
