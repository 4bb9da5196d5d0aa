Layout runs
===========

Each run of the layout flow that decided something is listed here, with the
figures of the last stage it reached. All runs are at the SS corner with the
941 ps clock; hold is at the FF corner once the trees are built, and with ideal
clocks before that. Overflow is global placement's final density overflow,
and for a routed run the global router's overflow in tracks. For a routed run,
WNS and hold are on extracted parasitics, and DRC counts the router checker's
markers on the final layout. Area is the standard-cell area (logic, scan,
clock and repair cells) with the utilization of the core, macros and taps
included, before the fillers.

Each run has a short record, linked from the table. The runs marked "+ flow"
were made from the flow as edited on top of that commit, before the edits were
committed; part_cts_1 and top_place_2 also read partition RTL that was still
being written in the working tree.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2), utilization
     - commit
   * - `part_place_1 <part_place_1.rst>`_
     - ssb_part
     - placement
     - +15.0
     - 0
     - not reported
     - 0.099
     - not routed
     - 6078.5, 58.72 %
     - bb0810f
   * - `top_place_1 <top_place_1.rst>`_
     - ssb_top
     - placement
     - -505.6
     - -226608.6
     - not reported
     - 0.100
     - not routed
     - 1852.9, 74.04 %
     - bb0810f
   * - `part_place_2 <part_place_2.rst>`_
     - ssb_part
     - placement
     - +12.6
     - 0
     - -5.8 (ideal)
     - 0.099
     - not routed
     - 5753.7, 58.64 %
     - 8b9df6a + flow
   * - `part_cts_1 <part_cts_1.rst>`_
     - ssb_part
     - clock tree
     - -117.8
     - -9737.2
     - +10.0
     - not kept
     - not routed
     - 6126.2, 60.19 %
     - 4ec4f86 + flow
   * - `part_cts_2 <part_cts_1.rst>`_
     - ssb_part
     - clock tree
     - +28.3
     - 0
     - +10.1
     - 0.099
     - not routed
     - 5974.7, 60.13 %
     - 8b9df6a + flow
   * - `top_place_2 <top_place_2.rst>`_
     - ssb_top
     - placement
     - -454.6
     - -211504.5
     - -2.1 (ideal)
     - not kept
     - not routed
     - not kept, 73.45 %
     - 4ec4f86 + flow
   * - `top_place_3 <top_place_2.rst>`_
     - ssb_top
     - placement
     - -49.8
     - -2260.9
     - -2.5 (ideal)
     - 0.098
     - not routed
     - 1910.9, 73.01 %
     - 8b9df6a + flow
   * - `top_cts_1 <top_cts_1.rst>`_
     - ssb_top
     - clock tree
     - -32.5
     - -40.6
     - -37.0
     - 0.098
     - not routed
     - 2263.0, 73.21 %
     - 8b9df6a + flow
   * - `part_route_1 <part_route_1.rst>`_
     - ssb_part
     - routing
     - +18.3
     - 0
     - +9.4
     - 0 tracks
     - 2
     - 6070.7, 60.77 %
     - 416822c + flow
   * - `part_route_2 <part_route_1.rst>`_
     - ssb_part
     - routing
     - +23.0
     - 0
     - +7.2
     - 0 tracks
     - 2
     - 6064.4, 60.73 %
     - 416822c + flow
   * - `top_place_4 <top_cts_2.rst>`_
     - ssb_top
     - placement
     - -50.9
     - -902.6
     - -9.8 (ideal)
     - 0.099
     - not routed
     - 1843.2, 72.97 %
     - 2d7e47f + flow
   * - `top_cts_2 <top_cts_2.rst>`_
     - ssb_top
     - clock tree
     - 0.0
     - 0
     - +10.1
     - 0.099
     - not routed
     - 2083.4, 73.11 %
     - 2d7e47f + flow
   * - `top_route_1 <top_route_1.rst>`_
     - ssb_top
     - routing
     - 0.0
     - 0
     - +4.3
     - 0 tracks
     - 0
     - 2137.6, 73.14 %
     - 2d7e47f + flow
   * - `top_flat_1 <top_flat_1.rst>`_
     - chip, flat
     - flat timing, func
     - -6.5
     - -6.5
     - -11.9 (-25.7 at SS)
     - as top_route_1
     - as top_route_1
     - as top_route_1
     - 2d7e47f + flow
   * - `part_route_3 <part_signoff_2.rst>`_
     - ssb_part
     - routing
     - +19.1
     - 0
     - +9.3
     - 0 tracks
     - 0
     - 6110.0, 61.04 %
     - 57bdf98 + flow
   * - `part_route_4 <part_signoff_4.rst>`_
     - ssb_part
     - routing
     - +33.1
     - 0
     - +10.3
     - 0 tracks
     - 0
     - 6068.8, 60.76 %
     - 945e77f
   * - `top_route_2 <top_route_2.rst>`_
     - ssb_top
     - routing
     - 0.0
     - 0
     - +8.5
     - 0 tracks
     - 0
     - 2237.1, 73.2 %
     - 9899b8a
   * - `top_flat_2 <top_flat_2.rst>`_
     - chip, flat
     - flat timing, all modes
     - 0.0
     - 0
     - +7.7
     - as top_route_2
     - as top_route_2
     - as top_route_2
     - 9899b8a
   * - `part_route_5 <part_signoff_5.rst>`_
     - ssb_part
     - routing
     - +40.5
     - 0
     - +7.5
     - 0 tracks
     - 0
     - 6069.0, 60.76 %
     - 22afe54
   * - `top_route_3 <top_scan_1.rst>`_
     - ssb_top
     - routing
     - 0.0
     - 0
     - +12.2
     - 1 track
     - 0
     - not recorded
     - dfca660
   * - `top_route_4 <top_setup_1.rst>`_
     - ssb_top
     - routing
     - +86.8
     - 0
     - +11.6
     - 1 track
     - 0
     - 2142.0, 81.30 %
     - 3b52b80
   * - `top_flat_3 <top_signoff_2.rst>`_
     - chip, flat
     - flat timing, all modes
     - +40.5
     - 0
     - +10.2
     - as top_route_4
     - as top_route_4
     - as top_route_4
     - 3b52b80
   * - `top_route_5 <top_scan_2.rst>`_
     - ssb_top
     - routing
     - +84.4
     - 0
     - +10.7
     - 1 track
     - 0
     - 2040.6, 92.14 %
     - a8c9af6
   * - `top_flat_4 <top_scan_2.rst>`_
     - chip, flat
     - flat timing, all modes
     - +40.5
     - 0
     - +10.2
     - as top_route_5
     - as top_route_5
     - as top_route_5
     - ea05ae7
   * - `top_eco1_1 <top_eco1_1.rst>`_
     - ssb_top, ECO
     - release 1.2 ECO, routed
     - +84.4
     - 0
     - +12.1
     - incremental
     - 0
     - 2046.6, 92.14 %
     - 04c99f3
   * - `base_1_3 <base_1_3.rst>`_ (partition)
     - ssb_part
     - routed with spares, sign-off
     - +31.3
     - 0
     - +9.8
     - 0
     - 0
     - 6140.9, 61.2 %
     - 78088f4
   * - `base_1_3 <base_1_3.rst>`_ (top)
     - ssb_top
     - routed with spares, sign-off
     - +65.9
     - 0
     - +12.1
     - 0
     - 0
     - 2094.7, 81.3 %
     - a4fcd38
   * - `base_1_3 <base_1_3.rst>`_ (flat)
     - chip, flat
     - flat timing, all modes
     - +31.0
     - 0
     - +9.9
     - as the top
     - as the top
     - as the top
     - a4fcd38
   * - `top_eco2_1 <top_eco2_1.rst>`_
     - ssb_top, metal-only ECO
     - release 1.3 ECO, routed, sign-off
     - +20.0
     - 0
     - +12.0
     - incremental
     - 0
     - 2094.7, 81.3 %
     - 66f1e10
   * - `top_skew_2 <top_skew_2.rst>`_ (top)
     - ssb_top
     - ECO stages with the delay line trimmed, routed
     - +63.6
     - 0
     - +12.1
     - incremental
     - 0
     - 2104.4, 81.3 %
     - 1f5298d + flow
   * - `top_skew_2 <top_skew_2.rst>`_ (flat)
     - chip, flat
     - flat timing, all modes
     - +31.0
     - 0
     - +9.9
     - as the top
     - as the top
     - as the top
     - 1f5298d + flow
   * - `top_eco2_2 <top_eco2_2.rst>`_
     - ssb_top, metal-only ECO
     - release 1.3 ECO with the cones kept in their clusters, routed,
       sign-off timing alone
     - +66.0
     - 0
     - +11.4
     - incremental
     - 0
     - 2094.7, 81.3 %
     - 1f5298d + flow
   * - `top_eco2_3 <top_eco2_3.rst>`_
     - ssb_top, metal-only ECO
     - release 1.4 ECO on the power-recovered base, counter's clusters
       chosen together, routed, sign-off timing alone
     - +83.4
     - 0
     - +12.2
     - incremental
     - 0
     - as the base top
     - 9bac7d3 + flow
   * - `base_1_4 <base_1_4.rst>`_ (partition)
     - ssb_part
     - signed off whole
     - +43.6
     - 0
     - +9.4
     - 0
     - 0
     - 6173.7, 61.5 %
     - 9bac7d3
   * - `base_1_4 <base_1_4.rst>`_ (top)
     - ssb_top
     - signed off whole
     - +83.8
     - 0
     - +12.2
     - 0
     - 0
     - 2087.2
     - 9bac7d3
   * - `top_skew_3 <top_skew_3.rst>`_ (top)
     - ssb_top
     - ECO stages with the trim measured by the copies' registers, signed
       off whole
     - +81.5
     - 0
     - +12.3
     - 0
     - 0
     - 2091.4
     - fc904f4 + flow
   * - `top_skew_3 <top_skew_3.rst>`_ (ECO)
     - ssb_top, metal-only ECO
     - the ECO remade on the trimmed base, signed off whole
     - +81.4
     - 0
     - +12.3
     - incremental
     - 0
     - 2091.4
     - fc904f4 + flow
   * - `top_skew_3 <top_skew_3.rst>`_ (flat)
     - chip, flat
     - flat timing, all modes
     - +42.2
     - 0
     - +9.4
     - as the top
     - as the top
     - as the top
     - fc904f4 + flow
   * - `top_skew_4 <top_skew_4.rst>`_
     - ssb_top
     - ECO stages with the root trials, on a partition outline that had
       grown; judged by flat timing
     - +30.5 (flat)
     - 0
     - +9.2 (flat)
     - 0
     - 0
     - not recorded
     - a29b121
   * - `release_1_5 <release_1_5.rst>`_ (partition)
     - ssb_part
     - signed off whole, release bars
     - +36.0
     - 0
     - +10.6
     - 0
     - 0
     - 6178.9, 61.5 %
     - ae27e4f
   * - `release_1_5 <release_1_5.rst>`_ (top)
     - ssb_top
     - signed off whole, release bars
     - +58.4
     - 0
     - +12.2
     - 0
     - 0
     - 2109.3
     - ae27e4f
   * - `release_1_5 <release_1_5.rst>`_ (flat)
     - chip, flat
     - flat timing, all modes
     - +33.9
     - 0
     - +10.7
     - as the top
     - as the top
     - as the top
     - ae27e4f

part_route_1 went through the first whole sign-off, `part_signoff_1
<part_signoff_1.rst>`_ (excerpt in ``part_signoff_1.txt``).
part_route_3 went through the second, `part_signoff_2 <part_signoff_2.rst>`_
(excerpt in ``part_signoff_2.txt``).
The same layout then signed off, `part_signoff_3 <part_signoff_3.rst>`_
(excerpt in ``part_signoff_3.txt``), once the pending rows that the second run
had closed were removed.

The partition runs part_place_1 and part_cts_1 had 16 scan chains and 16 SSS
lanes; the later ones have 18 chains of 405 or 406 flops and 14 lanes, as the
package now sets them. The top runs before top_place_3 had 128 chains. The
top runs from top_place_4 on read the partition's abstract of its clock tree;
top_flat_1 times the routed top flat, with the routed partition in every copy.

part_route_4 (chains ordered by stitch cost) went through the fourth whole
sign-off, `part_signoff_4 <part_signoff_4.rst>`_, and top_route_2 through the
top's first, `top_signoff_1 <top_signoff_1.rst>`_. The top runs from
top_route_2 on read the partition's abstract of its routed layout.

part_route_5 (the peak list's grid at the core's strap width) went through
the fifth whole sign-off, `part_signoff_5 <part_signoff_5.rst>`_, and the
same layout, rebuilt from an empty build folder on another machine, through
the sixth (part_signoff_6, excerpt in ``part_signoff_6.txt``), whose figures
stand in ``signoff.csv``. top_route_3 is the top of the new scan plan
(`top_scan_1 <top_scan_1.rst>`_) with the hold re-pad of
`top_hold_1 <top_hold_1.rst>`_ and the latch clocks of
`top_clocks_1 <top_clocks_1.rst>`_. top_route_4 adds the entry latches'
move onto the exit lines (`top_setup_1 <top_setup_1.rst>`_) and went through
the top's second whole sign-off, `top_signoff_2 <top_signoff_2.rst>`_
(SIGNOFF PASS), with top_flat_3 on the same layouts. The top's utilization
counts the copies as macros.

`release_1 <release_1.rst>`_ is ``make signoff`` in a fresh clone of commit
4d3616b with an empty build folder: both whole runs passed again with the
same figures, every project script passed but the top's scan wiring share,
and ``make handoff`` wrote the views of release 1.0, whose checksums the
record lists (excerpt in ``release_1.txt``).

top_route_5 is the top with its own scan chains (`top_scan_2
<top_scan_2.rst>`_); its WNS and hold are sign-off's, from the top's third
whole run (top_signoff_3, excerpt in ``top_signoff_3.txt``), and its
utilization counts the copies as macros. top_flat_4 is flat timing on the
layouts before the ECO's scan_in delay cells, whose paths it passes anyway.
`release_1_1 <release_1_1.rst>`_ is ``make signoff`` with the release bars in
a fresh clone of the release 1.1 commit, with an empty build folder.
`release_1_2 <release_1_2.rst>`_ is the same for release 1.2, with the ECO'd
top signed off and judged beside the partition and the release 1.1 top. Its
first attempt failed because the recipe had not applied the bench patch.

`mutants_1 <mutants_1.rst>`_ takes up the mutants that survived release 1.0.
The top bench's new restart run catches one, three are shown equivalent, and
mutant 0 of the top's draw stays open.

`top_correlation_1 <top_correlation_1.rst>`_ finds why sign-off timed copy 2's
clock tap 28 ps later than the top's ECO did (the extractors place a long
wire's coupling differently), and gives the ECO stage sign-off's extractor.
`top_eco1_1 <top_eco1_1.rst>`_ is the release 1.2 ECO on the signed-off top,
with its whole sign-off run and the project's scripts on its layout.

`spares_1 <spares_1.rst>`_ records the trials that set the spare cells' mix
against the metal-only ECO's cones. `base_1_3 <base_1_3.rst>`_ is both
levels rebuilt with spares and signed off whole with ``--record``, with the
project's scripts on them (excerpt in ``base_1_3.txt``), and `top_eco2_1
<top_eco2_1.rst>`_ the release 1.3 ECO made in metal alone on that base, with
its failed sign-off runs, its passing one and the scripts on its layout
(excerpt in ``top_eco2_1.txt``). The utilization of both tops counts the
copies as macros.

`top_eco2_2 <top_eco2_2.rst>`_ maps the same ECO again a cone at a time, each
in one cluster where its kinds allow, on a copy of release 1.3's build, and
was judged by sign-off's timing, frozen and goals checks alone.

`top_eco2_3 <top_eco2_3.rst>`_ makes the same ECO on the power-recovered
base, where top_eco2_2's stage failed, with the holdoff counter's clusters
chosen together. It was judged by sign-off's timing, frozen and goals checks
alone.

`top_skew_1 <top_skew_1.rst>`_ traces the base top's 31.8 ps lead of its
registers on the copies' at SS to the tree stage's wire estimates, and is no
run of the flow.

`top_skew_2 <top_skew_2.rst>`_ rebuilds the base top's ECO stages with the
delay line set on the routed layout. The lead at SS is 7.9 ps in flat
timing, and it was judged by flat timing and six of sign-off's checks.

`release_1_3 <release_1_3.rst>`_ is ``make signoff`` with the release bars in
a fresh clone of the release 1.3 commit with an empty build folder: the
partition, the base top and the metal-ECO'd top each passed whole, and every
project script passed on all three (excerpt in ``release_1_3.txt``).

`power_1 <power_1.rst>`_ breaks release 1.3's sign-off power down by unit,
clock tree and macro at both levels, as the basis of release 1.4's power
plan, and is no run of the flow.

`base_1_4 <base_1_4.rst>`_ rebuilds both levels with release 1.4's power
plan and signs each off whole with ``--record``; it also records four builds
that failed on the way (LLR output drive, a copy chain's clock, gates at the
top, the ECO). `power_2 <power_2.rst>`_ compares its power with release 1.3
group by group.

`top_skew_3 <top_skew_3.rst>`_ gives the delay-line trim the copies'
registers' mean insertion at their pins' slew, which brings the base top's
lead to 9.8 ps at SS in flat timing, and remakes the metal-only ECO on it.
Both tops were signed off whole with ``--record``.

`release_1_4 <release_1_4.rst>`_ is ``make signoff`` with the release bars in
a fresh clone of the release 1.4 commit with an empty build folder: the
partition, the base top and the metal-ECO'd top each passed whole, and every
project script passed on all three (excerpt in ``release_1_4.txt``). Its
layouts are those of base_1_4 (partition) and top_skew_3 (both tops).

`defects_1_5 <defects_1_5.rst>`_ records the three faults of release 1.4
that release 1.5 mends, each with its test's output on release 1.4's RTL and
on the mended RTL, and is no run of the flow. `top_skew_4 <top_skew_4.rst>`_
gives the clock lead trim the sizes of the registers' root buffer, for a
delay line of one stage, on a first layout of release 1.5 whose partition
outline had grown, and again on the release's layout.

`release_1_5 <release_1_5.rst>`_ is ``make signoff`` with the release bars in
a fresh clone of the release 1.5 commit with an empty build folder: the
partition and the top each passed whole, and every project script passed on
them (excerpt in ``release_1_5.txt``).
