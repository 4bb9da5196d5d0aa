spares_1: the spare cell mix and the first metal-only ECO trials
==================================================================

The base of release 1.3 carries spare clusters at both levels
(``flow/lib/spares.tcl``, placed by each level's placement stage after the
chains are stitched), and the metal-only ECO (``flow/ssb_top_eco2/``) makes
release 1.2's overrun flag from them. The plan's first mix was taken from the
kinds of release 1.2's cones. The ECO synthesizes its cones onto the spare
kinds alone, and that synthesis leans on other kinds, so the mix was set
again from what the ECO needed. Every trial rebuilt both levels (about two
minutes for the partition and five for the top) and ran the ECO's patch stage
on the new top.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - mix (beyond one each of the other kinds)
     - top clusters
     - outcome of the patch stage
   * - 1
     - 3 inverters, 2 ``NAND2xp5``, 1 ``NOR2xp33``, 3 flops
     - 10
     - not run: the cones on these kinds held 17 inverters, 13 ``NAND2`` and
       9 ``NOR2`` among 58 cells, more than the nearest clusters hold
   * - 2
     - 4 inverters, 4 ``NAND2xp5``, 3 ``NOR2xp33``, 2 ``OR2``
     - 13 (places joined within 20 um)
     - 65 spares used, at most 52.9 um from their targets, but setup
       missed by 720.2 ps at SS, with 23 slew misses: ten stages of xp33 and
       xp5 gates on 7 to 14 fF, 120 to 300 ps each
   * - 3
     - ``NAND2x1`` and ``NOR2x1`` in place of the xp cells
     - 9 (joined within 30 um, for the 2 % share)
     - stopped: the nearest free ``AND2`` lay 121.9 um from its target
   * - 4
     - 2 ``AND2``
     - 9
     - stopped: the nearest free inverter lay 86.5 um from its target
   * - 5
     - 6 inverters, 2 ``AND3``
     - 9
     - stopped: the cones now held five ``AOI21``, and the fourth lay
       113.8 um away

Each rebuild changes the partition's views a little, so the top's synthesis
onto spare kinds gives a slightly different cone each time (24 or 18
inverters, 3 or 5 ``AOI21``). A fixed mix therefore cannot follow one cone,
and the ECO stage got two general means instead:

- Where no spare of a kind is left within the 80 um reach, the cell is made
  of other spare kinds, first a larger gate with inputs joined (an ``AND2``
  as an ``AND3`` with two inputs on one net, an ``OR2`` as an ``AO32``, a
  ``NOR2`` as an ``AOI21``), then two or three gates.
- The cones rebuild the ``clk`` side's reset from ``rst_n``, ``test_mode``
  and the synchronizer. Every cone net that depends on those three alone is
  compared with the layout's reset mux by its 8-bit truth table, and the
  mux's net (or one spare inverter on it) stands in. Cells that nothing reads
  afterwards are dropped.

With mix 5 and both means the patch stage used 53 spares, at most 57.8 um
from their targets, and made one ``AOI21`` of other kinds. Timed as sign-off
times it, the patched top read -105.3 ps of setup at SS before the reset
was taken from the layout, -53.8 ps once the reset's nets were compared but
while an inverter that the layout already had gave no truth table, and
+17.8 ps after that fix. The worst path then ran from ``u_rst_sync.u_stage2``
through the reset mux and seven spare gates to the ``holdoff`` flop
(``spare_06_SDFHx1_2``).

Hold in ``shift`` at FF then missed by 57.5 ps at the overrun flop's ``D``
(``spare_03_SDFHx1_1``), on the reset path from the ``rst_n`` port, which the
test modes time from 0 ns. The repair stage put three spare hold cells in
front of it, two from the same cluster and one 40.3 um away, and hold came to
+12.1 ps in every mode.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - clusters (the placement log's ``spares:`` lines)
     - 24
     - 9, then 10
   * - spare cells with ties
     - 888
     - 333, then 370 with the cover rule (10 clusters)
   * - share of the functional cells (``make metrics-part``, ``metrics-top``)
     - 1.56 %, 94.5 um2
     - 1.92 %, 39.4 um2
   * - reach to the nearest free spare flop
     - 26.4 um
     - 84.0 um with 9 clusters (a fail), 69.0 um with 10
   * - setup after the post-route repair (release 1.1: +40.5 ps in the flow,
       +40.8 and +84.4 ps at sign-off)
     - +27.8 ps in the flow, +31.3 ps at sign-off
     - +65.9 ps at sign-off (base_1_3)

The partition's setup margin fell from +40.5 ps to between +25.8 and +30.4 ps
in the flow's own timing over the trials: the clusters take rows among the
FFT's and the DMRS test's cells and the placement around them changes. Its
worst path stayed in the DMRS test and the PSS peak test.

The top's first base with this mix had 9 clusters, and ``make metrics-top``
failed its reach at 84.0 um (``iq_data_half[47]``, on the strip between the
IQ fan-out's cluster and merge node 3's). The top's placement now adds a
cluster beside the farthest flop while any flop lies more than 75 um from
every place, which gave one more cluster at 567.5 um and a reach of 69.0 um.

What was not run
----------------

- The trials were judged on the patch stage and one timing session each; only
  the last mix went on to repair, GDS and sign-off.
- No ECO was tried on the partition's spares. The plan's reach of 30 um is
  measured, but no partition change was mapped onto them.
