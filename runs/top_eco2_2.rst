top_eco2_2: the metal-only ECO's cones kept in their clusters
=============================================================

Release 1.3's metal-only ECO (top_eco2_1) signed off at +20.0 ps of setup,
against +65.9 ps for its base. We rebuilt the ECO stage on a copy of release
1.3's build, with the base top and the partition as released, and timed it
with ``signoff run signoff/ssb_top_eco2.toml --only timing,frozen,goals -j 4``
before and after. ``goals`` fails in both runs only on the bench figures,
which such a partial run does not measure.

Cause
-----

The worst path was not in the new registers' cones. It was the base's own
next state of ``read_data[2]``, which now runs through the status term's
``OR2``::

    pass setup/func/SS: 0.01995 ns (at least 0), u_ring_node.reg_addr[4]$_DFFE_PP_/QN to u_ring_node.read_data[2]$_DFFE_PP_/D

The cones were mapped first, so they had taken cluster 03's two ``OR2``, and
the term's ``OR2`` went to cluster 01, 40 um from ``read_data[2]``. The
base's ``AO32`` then drove 10.1 fF out to it (123 ps) and the ``OR2`` drove
10.4 fF back (105 ps). The holdoff counter came next at +22.1 ps. Its
gates had each taken the nearest spare of their kind from a target between
their neighbours, so ``holdoff[1]``'s path from the reset mux went
04, 04, 04, 06, 06, 04 before reaching its flop in 06. Its first three
spare gates rebuilt the clk side's reset, which the layout already has. The
stage had matched the net ahead of them to the reset mux's inverter by truth
table, but it kept no table for that stand-in, so the nets behind it were
never compared.

Fix
---

The ECO stage (``flow/ssb_top_eco2/``) now maps a cone at a time, as the
specification's ECO section describes. The stand-ins keep their truth
tables, which takes 9 cone nets from the layout instead of 1. Each cone goes
to the cluster nearest the weighted mean of its sources and loads, and the
status term goes first because the kept next state arrives late (weight
2.13). A gate shared with a cone of another cluster is read from there unless
all its inputs are at hand. Spare pins take the reset from a strong net of
the reset tree, not from the mux::

    eco: cone of eco2_status_next into u_ring_node.read_data\[2\]$_DFFE_PP_ (weight 2.13) in cluster 03, 4.2 um from its anchor (365.8 5.3): 8 gates, 0 of them shared
    eco: reset taps net2291 (6), net2337 (2), _09596_ (4)
    eco: 56 spares used, at most 77.3 um from their cones' anchors
    eco: 57 nets added, 105 nets routed again, no cell added, moved or resized

.. list-table:: Before and after (sign-off's timing; spread from the final DEF)
   :header-rows: 1

   * - figure
     - release 1.3 (top_eco2_1's layout)
     - this run
   * - setup, func and bist at SS, TT, FF (ps)
     - +19.95, +211.9, +281.6
     - +65.97, +213.9, +281.6
   * - setup, shift and capture at SS, TT, FF (ps)
     - +625.7, +735.0, +793.1
     - +607.9, +727.6, +792.1
   * - hold at SS, TT, FF, every mode (ps)
     - +38.7, +23.9, +12.0
     - +38.7, +23.0, +11.4
   * - worst setup path at SS
     - ``reg_addr[4]`` to ``read_data[2]``, through cluster 01's ``OR2``
     - ``rpt_ready`` to ``u_sequencer.windows_done[3]``, a base path
   * - worst path ending at a patch flop, SS (stage timing)
     - +22.1 ps, ``holdoff[1]``
     - +75.8 ps, ``holdoff[2]`` from ``holdoff[3]``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (goal 400)
     - 118
     - 115
   * - spares used (patch, slew, hold)
     - 63 (61, 2, 0)
     - 58 (56, 1, 1)
   * - clusters used per cone, ``holdoff[0..2]``, ``holdoff[3..4]``
     - 2, 2
     - 1, 2
   * - clusters used by the flag, the clear bit and the status term
     - 3, 3, 3
     - 3, 2, 1
   * - widest cone (um between its cells)
     - 124.4 (the flag)
     - 108.2 (the flag)
   * - nets between clusters (of them between 04 and 06)
     - 28 (17)
     - 20 (7)

``holdoff[3]`` and ``holdoff[4]`` sit in cluster 06, since cluster 04 has
three flops. They read the counter's shared gates in 04 over five nets,
and 04 reads their two outputs. Their own paths run from 06 to 04 and back
at most once, with +134 ps and more. The flag's cone reads the counter's
decode from 04 and one ``AND4`` from 01, since cluster 03's only ``AND4``
went to the status term. The hold cell that the shift session puts in front
of ``holdoff[2]``'s ``D`` (hold +0.7 ps before it) costs that path about
43 ps at SS, which leaves it +75.8 ps. Hold at FF
lost 0.6 ps on the base's ``scan_in[57]`` path into copy 3, which the patch
does not touch. The rerouted neighbours' coupling is the likely cause, but
we did not trace it.

Failed attempts
---------------

A first version gave each cone the nearest cluster that held it whole,
with its own copy of every shared gate. It ran out of ``AOI21`` within the
reach for the flag's cone. With the truth-table fix it put the flag in
cluster 01, 77 um from its anchor. The slew repair then ran out of spare
buffers, because the holdoff outputs reached three clusters. Reading shared
gates across clusters without the truth-table fix gave -176.5 ps at SS, since
the spare reset gates in 04 fed every cluster. With the fix but the reset
taken straight from the mux (an ``OA222x2``) and its ``INVx2``, the patch's
loads slowed the base's reset tree, and the worst path became the base's
reset to ``iq_data_pin[16]`` at +63.9 ps.

Threads and reproduction
------------------------

The stage ran at ``ECO_THREADS=4`` (the release ran at the default of 6).
Release 1.3's stage run again at 4 threads on the same base gave a
``7_1_patch.def``, ``6_final.def`` and ``6_final.v`` equal byte for byte to
the release's. ``make eco-top-eco2 gds-top-eco2`` was given ``-o`` for the
base top's and the partition's databases, views and GDS and for the ECO's
two syntheses and chain file. A fresh checkout's scripts are newer than the
copied build, and the rules of the partition's ECO stage and views, the base
top's ECO sessions and the ECO's syntheses compare file times, so without
``-o`` make runs all of those again (``make -n`` lists them). The content
stamps of the other stages would hold only if those runs gave the same bytes.

Not run or not checked
----------------------

- Sign-off apart from ``timing``, ``frozen`` and ``goals``: equivalence, rtl,
  structure, crossings, gatesim, routing, drc, lvs, power, ir and the rest.
  The mapping's copies, substitutes and reset taps are not proved equal to
  the patched RTL.
- The project scripts (metrics, flat timing, BIST on the netlist, hand-off)
  on this layout. The README's targets still give release 1.3's figures.
