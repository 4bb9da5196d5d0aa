top_eco2_3: the metal-only ECO on the power-recovered base
==========================================================

Release 1.4 rebuilt both levels for power, and the top's own placement
changed. The ECO stage of top_eco2_2 then failed on the new base. Its slow
session started at -398.3 ps of setup, and the slew repair ran out of spare
buffers::

    eco: round 1, 8 spare loads of _02721_ behind spare_06_BUFx2_0 (74.0 um from them)
    Error: repair.tcl, 116 eco: no free BUFx2_ASAP7_75t_R is left within the reach of 80.0 um

We changed the stage's mapping and its slew repair, with the spare plan of
the base as placed, and ran ``ECO_THREADS=4 make eco-top-eco2
gds-top-eco2`` on a copy of the new base build. It was then timed with
``signoff run signoff/ssb_top_eco2.toml --only timing,frozen,goals -j 4 -v``.

Cause
-----

The new base has its spare clusters in one row along the south edge. The
IQ valid pin register, which every bit of the holdoff counter reads, sits at
x = 483 um beside cluster 02 (476) and 06 (509). The ring node is at 321,
beside cluster 00 (326). The flag's cone weighs slightly more than the
counter's (1.07 against 1.06), so it was mapped first. It went to cluster 04
(388), between the ring node and the counter, and it took the counter's
whole decode with it, since the flag reads it too. The counter's bits then
went one cone at a time to the cluster nearest each anchor, which the flag's
flop and the reset's nets pulled west, so three bits went to 07 and two to
02. Each bit read the decode in 04, and the decode read the bits in 07 and
02. The worst path ran from a bit in 07 through five gates in 04, back to 07
and into the flag in 04, with x1 gates driving 16 to 19 fF at slews of 190
to 300 ps::

    spare_04_SDFHx1_1/D (SDFHx1_ASAP7_75t_R) 1577.59 1975.91 -398.31 (VIOLATED)
    spare_02_SDFHx1_1/D (SDFHx1_ASAP7_75t_R) 1564.04 1842.68 -278.64 (VIOLATED)
    spare_07_SDFHx1_0/D (SDFHx1_ASAP7_75t_R) 1568.87 1826.07 -257.20 (VIOLATED)

The IQ valid pin register's output reached 04, 07 and 02, and it missed
slew with other nets that ran between clusters. The repair put each net's
spare loads behind one buffer, and each cluster holds one. After four nets
the buffers within 80 um of the next were used up.

Fix
---

The mapping in ``flow/ssb_top_eco2/spares.tcl`` now has three new rules,
which the specification's ECO section gives:

- A register's cone waits until the cones of the patch flops that it reads
  are mapped. The status term, which has a layout load, still goes first.
- Flops whose cones read each other's outputs choose their clusters
  together, nearest the group's own layout sources, and the nearest cluster
  takes the shared gates.
- A gate whose inputs all come from one other cluster is made there.

The reset's nets no longer pull an anchor, since each spare pin takes the
reset from the tree net nearest it. The stage's log on the new base::

    eco: group of 5 flops (holdoff[2], [4], [0], [1], [3]) in clusters 02 (3, 7.0 um), 06 (2, 38.1 um), from its sources at (470.9 9.1)
    eco: cone of u_iq_overrun.holdoff[3]$_DFFE_PP_ (weight 1.05) in cluster 06, 27.0 um from its anchor (482.4 7.8): 11 gates, 8 of them shared, beside their inputs eco2_26 (02), eco2_27 (02), eco2_28 (02)
    eco: cone of u_ring_node.reg_wdata[11]$_DFFE_PP_ (weight 1.06) in cluster 00, 7.1 um from its anchor (319.3 6.4): 5 gates, 0 of them shared
    eco: cone of u_iq_overrun.overrun$_DFFE_PP_ (weight 1.07) in cluster 04, 0.9 um from its anchor (387.9 6.9): 20 gates, 9 of them shared, beside their inputs eco2_34 (00), eco2_35 (00), eco2_36 (00), eco2_41 (02)
    eco: 57 spares used, at most 89.2 um from their cones' anchors
    eco: 58 nets added, 113 nets routed again, no cell added, moved or resized

The slew repair in ``flow/ssb_top_eco2/repair.tcl`` now puts a net's spare
loads behind one buffer for each cluster, taken from that cluster where it
has one left. The cluster nearest the net's driver keeps its loads on the
net. With the new mapping no net missed slew, so the repair had nothing to
do. We also ran it on the old mapping, made again at 4 threads in a scratch
folder (-398.3 ps, as above). It still ran out, after taking 07's, 04's,
02's and 00's buffers for four nets. Three of those nets had their loads in
07, and a cluster has one buffer. So the repair cannot save a mapping that
spreads several nets over the same far clusters, and the mapping has to
avoid that.

.. list-table:: Before and after (the ECO's own sessions at SS, and
   sign-off's timing and frozen checks)
   :header-rows: 1

   * - figure
     - top_eco2_2's stage on the new base
     - this run
   * - setup at SS, slow session before repair (ps)
     - -398.3
     - +83.7 (a base path, ``llr_in_data[181]`` to ``u_llr_west``)
   * - worst path ending at a patch flop, SS (final layout, ps)
     - -398.3, ``holdoff[0]`` (07) to the flag (04)
     - +177.9, ``holdoff[0]`` (02) to the flag (04)
   * - worst path to ``read_data[2]``, SS (final layout, ps)
     - not reached
     - +192.0, from the reset synchronizer
   * - sign-off setup, func and bist at SS, TT, FF (ps)
     - not reached
     - +83.4, +208.0, +273.6
   * - sign-off setup, shift and capture at SS, TT, FF (ps)
     - not reached
     - +601.5, +719.8, +782.3
   * - sign-off hold at SS, TT, FF, every mode (ps)
     - not reached
     - +38.9, +21.7, +12.2
   * - cells added, removed, moved, resized (sign-off)
     - not reached
     - 0, 0, 0, 0
   * - nets rerouted, sign-off (goal 400)
     - not reached
     - 127
   * - spares used (patch, slew, hold)
     - 59 and 4 buffers, then stopped
     - 59 (57, 0, 2)
   * - used spares per cluster
     - 00: 8, 02: 10, 04: 24, 07: 17, then buffers in 02, 04, 06, 07
     - 00: 18, 02: 26, 04: 8, 06: 6, 07: 1
   * - clusters of the counter's bits
     - 07, 07, 07, 02, 02, decode in 04
     - 02, 02, 02, 06, 06, decode in 02

The flag stays in 04, between the counter and the ring node. Its path from
the counter crosses from 02 to 04 once, and the flag's output reaches the
status term in 00 over one net. The shift session put a spare hold cell in
front of ``holdoff[0]`` (02, +0.7 ps of hold before it) and ``holdoff[1]``
(06, +2.1 ps). One spare ``NAND2`` in cluster 07 is used, for a term of
``rst_n`` and the reset synchronizer that the rule above put beside them.

Threads and reproduction
------------------------

The stage ran at ``ECO_THREADS=4``. The copied build was newer than its
stamps in places, and a fresh worktree's files are newer than the build, so
``make`` was given ``-o build/ssb_top/6_final.odb -o build/ssb_part/6_final.odb
-o build/ssb_part/abstract/ssb_part_slow.lib -o
build/ssb_part/abstract/ssb_part.lef -o build/ssb_part/6_final.gds -o
build/ssb_top_eco2/synth_spares/ssb_top.v -o
build/ssb_top_eco2/part_chains.txt``. Without them it would rebuild both
levels from synthesis. The patched RTL's content stamp was checked by hand
and was unchanged. The ECO's own synthesis of the patched RTL
(``build/ssb_top_eco2/synth/ssb_top.v``) was missing from the copy and was
run once. The whole stage (patch, four repair sessions and GDS) took
2 min 16 s, of which the patch session takes about 17 s. Run twice, it gave
a ``7_1_patch.def``, ``6_final.def``, ``6_final.v`` and ``6_final.gds``
equal byte for byte.

Whole sign-off and scripts
--------------------------

The same stage was then run in the main build folder at the default six
threads and gave a ``6_final.def`` equal byte for byte to this run's. Signed
off whole there with ``signoff run signoff/ssb_top_eco2.toml -j 6 --record``
(commit 79fc706)::

    SIGNOFF PASS ssb_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Equivalence with the patched RTL, crossings, DRC and LVS passed among them.
Setup +83.4 ps, hold +12.2 ps, IR drop 0.56 %, 127.36 mW; cells added,
removed, moved and resized 0, nets rerouted 127. ``make metrics-top`` on it
passed 17 of 17 (scan wiring 2.81 %), and ``make flat-timing`` passed every
mode and corner (setup +42.2 ps at SS, hold +9.4 ps at FF, skew 60.0 ps).
``make bist-netlist JUDGED_TOP=build/ssb_top_eco2 IDCODE=455B0001``: 5,129
cycles, no fail bit, launched in two scans and in one, IDCODE
``0x455B_0001``, and the report's first line now names the judged layout
(``bist-netlist: ssb_part at 6_final, ssb_top_eco2 at 6_final``).
``make bist-netlist-fault`` with the same arguments: only fail bit
``00200000`` reported.

Not run or not checked
----------------------

- In the worktree run, sign-off apart from ``timing``, ``frozen`` and
  ``goals``; the whole run above covers it.
- The rule that counts spare buffers per cluster while mapping was not
  written. On this base no net needed a buffer.
