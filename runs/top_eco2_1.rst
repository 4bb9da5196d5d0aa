top_eco2_1: the IQ overrun flag as a metal-only ECO on the base with spares
=============================================================================

The ECO stage (``flow/ssb_top_eco2/``, ``make eco-top-eco2``) takes the
signed-off base top of release 1.3 (base_1_3) and makes release 1.2's IQ
overrun flag and IDCODE version 3 from its spare cells. The patched RTL
(``eco/ssb_top_eco2/rtl.patch``) synthesizes with the frozen script to 9,439
cells for equivalence, and to 11,400 on the spare kinds alone for the cones.

Patch
-----

The cones of the seven new registers hold 53 gates. Six were found in the
layout, one cone net was the layout's reset mux (by truth table), and one cell
that nothing read afterwards was dropped. With the eight cells of the status
term at ``read_data[2]`` and one ``AOI21`` made of two other kinds, 61 spares
were used, none farther than 65.5 um from its target::

    eco: 7 registers, 46 cells to map onto spares, 6 found in the layout, 1 nets of the clk side's reset taken from the layout
    eco: 1 cells made of other spare kinds: eco2_27 (AOI21)
    eco: 61 spares used, at most 65.5 um from their targets
    eco: u_tap.u_version_0 moved from u_tap.u_version_0.u_tie_low to u_tap.u_version_0.u_tie_high
    eco: chain 45, 410 to 412 flops: u_ring_node.reg_wdata[11]$_DFFE_PP_ (spare_03_SDFHx1_0), u_iq_overrun.overrun$_DFFE_PP_ (spare_03_SDFHx1_1)
    eco: 63 nets added, 107 nets routed again, no cell added, moved or resized

The holdoff counter's flops went to the cluster at the IQ pin registers
(``spare_06``, three) and the one at the sequencer (``spare_04``, two), the
flag and the clear bit to the ring node's (``spare_03``). Chains 66 to 70 took
one flop each (412 to 413 flops) and chain 45 two (410 to 412). The repair
stage put the patch's loads on two nets behind the clusters' spare buffers
(a ``reg_addr`` output that the status term loaded 33 um away missed slew by
15 to 19 ps) and needed no hold cell.

Used spares by cluster, from the hand-off's spare inventory: ``spare_03`` 23,
``spare_04`` 18, ``spare_06`` 18, ``spare_01`` 4. By kind: 13 inverters, 9
``NOR2``, 7 ``AND2``, 7 ``OR2``, 7 flops, 6 ``NAND2``, 4 ``AND3``, 3 ``AO32``,
3 ``AOI21``, 2 ``AND4`` and 2 buffers, 63 in all. 267 spares stay free. (This
record first gave 66 used and 264 free, a miscount that the release run's
inventory corrected.)

Failed attempts
---------------

The first whole sign-off run of the ECO (commit a4fcd38's stage) stopped on ``files.synth``, which ``make eco-top-eco2`` did not build,
and on ``structure``: ``u_ring_node.read_data[2]/D`` was undriven, because the
sweep of unread patch cells had dropped the whole status term before its
output was joined. The second (commit 9b329e7) failed three checks::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.frame[11] (ring_clk) to spare_03_SDFHx1_0 (clk)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    fail setup/func/SS: -0.21921 ns (at least 0), u_rst_sync.u_stage2/QN to spare_03_SDFHx1_0/D

The clear bit's flop has a spare's name, so the ring node's test-mode
exception on the frame copies, which names the copies, missed it. The shift
session then repaired a hold miss of 40.5 ps on its ``D`` with three spare
hold cells, one of them 38 um away, and those cost 219 ps in ``func``. The
ECO now has its own shift and capture SDCs with the same exception for the
spare flops (``constraints/ssb_top_eco2_ring.sdc``), its crossing entry names
them, and patch inputs from ports come through the port buffers (commit
8e874c3). A third run at that commit failed only its goals, with one cell
counted as removed: the IDCODE pair's low tie, which the version change had
left with no connection. Commit 66f1e10 swaps the pair's nets instead.

Sign-off
--------

``signoff run signoff/ssb_top_eco2.toml -j 10 --record`` at commit 66f1e10
gave ``SIGNOFF PASS ssb_top_eco2: 30 passed`` in 45 minutes (excerpt in
``top_eco2_1.txt``), with the locked top limits and the frozen table on the
signed-off base::

    PASS  frozen       11 of 11 items passed
            note: clock_tree: frozen.except allows 7 changes
    figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=118

Base layers, the clock tree (but the seven used spare flops) and the layers
V7, M8, V8 and M9 have no change. Setup is +20.0 ps and hold +12.0 ps in the
worst mode and corner, IR drop 1.01 % and power 225.96 mW on the workload.
Coverage is 98.3 % of lines and 97.0 % of branches, mutants 100 % and 95 %.
The commits after 66f1e10 change the ECO's ring SDC so that it also reads on
the patched RTL's netlist (the same exception on the layout), flat timing and
the hand-off views, which read the ECO's own SDCs; the ECO's layout was not
built again after them.

Project scripts on the ECO'd top (metrics and BIST at 66f1e10, flat timing
at aae3765, the hand-off at 4944377):

- ``make metrics-top JUDGED_TOP=build/ssb_top_eco2``: 17 of 17 pass. The
  seven used spare flops are on chains (150 chains of 405 to 413), scan wiring
  2.90 %, hold buffers 4.18 % (3.49 % chip-wide), spares 1.92 %, and the reach
  to a free spare flop 74.1 um.
- ``make flat-timing JUDGED_TOP=build/ssb_top_eco2``: every mode and corner
  passes. Setup +19.7 ps (SS), hold +9.9 ps (FF), ports +63.1 and +8.9 ps,
  clk skew 88.4 ps at SS and 44.8 ps at FF. Its first run read the top's own
  shift SDC and failed hold by 40.5 ps on the clear bit's frame copy, so flat
  timing now reads an ECO's own mode SDCs.
- ``make bist-netlist`` with ``IDCODE=355B0001``: 5,129 cycles and no fail
  bit with the launch in two scans and in one, and the IDCODE of version 3;
  ``make bist-netlist-fault``: only fail bit ``00200000``.
- ``make handoff-top-eco2`` wrote the views with the spare inventory (63
  spares used, 267 free, 40 ties).

Against the all-layer ECO
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (top_eco1_1, on release 1.1)
     - release 1.3 (this run, on the base with spares)
   * - cells added, removed, moved, resized
     - 47, 0, 0, 1
     - 0, 0, 0, 0
   * - cells of logic and flops for the change
     - 34 placed (7 flops, 27 gates)
     - 61 spares (7 flops, 54 gates)
   * - repair cells
     - 11 hold buffers, 2 slew buffers, one resize
     - 2 spare buffers
   * - nets rerouted
     - 99
     - 118 (goal 400)
   * - setup, hold (worst mode and corner)
     - +84.4 ps, +12.1 ps
     - +20.0 ps, +12.0 ps

The spare-kind synthesis needs more gates than release 1.2's, since it has
no ``AND5``, no ``OA21`` and only x1 drives, and the cones could not reuse
the layout's own decode as the all-layer ECO did.

Not run or not checked
----------------------

- The release run with the release bars from a clean checkout.
- The setup margin is +20.0 ps against +84.4 ps for the all-layer ECO: the
  reset and counter logic runs over seven to nine spare gates between
  clusters 40 to 60 um apart.
- No change was mapped onto the partition's spares.
