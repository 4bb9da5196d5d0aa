base_1_4: both levels rebuilt with the power plan and signed off
==================================================================

Both levels were rebuilt from synthesis with release 1.4's power plan (see
Power in the specification) and signed off whole with ``--record``. The
partition carries a clock gate in front of each SRAM and 17 register clock
gates. The top keeps release 1.3's RTL. All stages ran in one build folder,
from the commits named below, with the tb/ folder unchanged against the lock.
The power figures are compared in ``runs/power_2.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - setup, hold (worst mode and corner)
     - IR drop, power
   * - ``signoff run signoff/ssb_part.toml -j 8 --record``
     - 9bac7d3 (sources of the run as committed there)
     - ``SIGNOFF PASS ssb_part: 28 passed``, 33 min
     - +43.6 ps, +9.4 ps
     - 0.38 %, 15.17 mW (goal 24.74)
   * - ``signoff run signoff/ssb_top.toml -j 8 --record``
     - 9bac7d3
     - ``SIGNOFF PASS ssb_top: 29 passed``, 36 min
     - +83.8 ps, +12.2 ps
     - 0.56 %, 127.33 mW (goal 203.3)

Each configuration now has a goal on ``power_mw`` and one on
``setup_slack_ns`` of at least 0.020 ns, the guard band, and both passed.
Coverage is 98.5 % of lines and 96.7 % of branches at the partition, 98.3 %
and 96.4 % at the top. Mutants are 30 of 30 and 17 of 20 at the partition,
30 of 30 and 19 of 20 at the top (survivors in ``doc/design_review.rst``).
The top bench took 48 s in all, over sign-off's 40 s guideline, as its note
says.

The partition's cell area is 6,173.7 um2 (6,140.9 um2 in release 1.3) and
its utilization 61.5 % routed. Its tree reaches the registers at 361.5 ps
mean at SS at the tree stage (333.5 ps in release 1.3) with a spread of
10.9 ps (44.1 ps), since the SRAMs now hang behind their own gates instead
of on the nearest register leaf.

What failed on the way
----------------------

Four builds failed before these, each at a check that the flow or a project
script makes.

#. LLR outputs too weak for the next copy. The first partition build with
   the gates drove 100 of its 256 ``llr_out_data`` pins from ``INVx1`` cells
   (release 1.3: ``INVx2`` on every bit), since the SDC gave every output
   5 fF. Across the channel each drives the next copy's ``llr_in`` pin (up
   to 16 fF in its view) and wire, and the top's post-route report read::

       u_part_4/llr_in_data[244]             295.20  344.36  -49.16 (VIOLATED)

   The partition can't be helped from the top, whose channels hold no
   cells. The SDC now loads the LLR outputs with 20 fF, and the partition's
   sign-off judges them at that load. The rebuilt partition drives them
   with ``INVx2`` and ``INVx3`` cells and a few buffers.

#. A copy's chain on the wrong clock. The rebuilt partition's chains are
   stitched by placement, and its chain 12 came to begin on a ``ring_clk``
   flop, where the top's SDC listed chains 4 to 11. The top's global route
   then stopped at -158.5 ps on the eight ``u_part_*/scan_in[12]`` pins,
   timed as a crossing. The constraint check now compares the SDC's list
   with the copy's view, and it stopped the next build on its own: with the
   LLR load the chains moved again, to 9 to 16::

       FAIL the SDC times 72 scan_in ports on ring_clk, the copy's view wants chains 9 10 11 12 13 14 15 16 of each copy (64 ports)

   The partition's abstract stage now lists those chains for the top's SDC
   (``build/ssb_part/abstract/ssb_part_scan_clocks.tcl``, generated), so the
   SDC follows each build.

#. Gates at the top. The top was first built with 25 register clock gates
   (merge nodes, sequencer, BIST controller, register file, 2.1 mW
   expected). The tree builder hung each gate's subtree about 100 ps behind
   the ungated leaves, and after routing the merge node outputs missed setup
   by 35.1 ps (+54.7 ps in release 1.3 at the same stage)::

       clock network delay at launch (u_merge_6.u_b_reg.out_data[19]) 781.7 ps
       clock network delay at capture (u_merge_6.out_data[62], early)  647.9 ps

   With 5 % OCV on branches that no longer share a path, the loss is beyond
   what repair can take back with the guard band kept, and the top's goal is
   met by the copies alone. The gates were taken out again (commit
   f8a7670), and a try with the tree builder's level balancing moved the
   whole tree 37 ps later and gave the same slack at the tree stage.

#. The metal-only ECO on the new base, see ``runs/top_eco2_3.rst``.

The base top
------------

The top was synthesized against the new partition's slow view. With the
copies' insertion at 324 ps, the tree stage sized the delay line to no
stage (registers at 704.2 ps, copies' registers at 708.7 ps). After routing
the post-route repair's slow session read the lead at 13.4 ps by its own
measure. Its line has no stage to resize or drop, and every stage it could
add overshot the aim by more, so it kept the line::

    eco: delay line of 0, 49 changes tried, best: keep, lead 13.4 ps expected

Flat timing reads the lead at 18.3 ps at SS and 13.7 ps at FF, 8.3 ps from
the 10 ps aim at SS, outside the 5 ps band that was asked for. The trim's
measure takes the copies' insertion from the slow view, and here it reads
the lead 4.9 ps lower than flat timing does. Whether an added stage would
have come nearer in flat timing was not tried. This stays open.

``make flat-timing`` with sign-off's extraction at both levels passes every
mode and corner: setup +42.2 ps at SS in ``func`` (at least the 20 ps guard
band), the top's ports +84.2 ps, hold +9.4 ps at FF, and clk skew 60.0 ps at
SS (40.0 ps of margin, 87.8 ps in release 1.3) and 42.8 ps at FF.

Project scripts
---------------

``make metrics-part``: 16 of 16 pass. Spares 1.49 % of the functional cells
(851 cells, 90.5 um2), reach 28.5 um, hold buffers 3.24 %, SLVT 5.4 %, scan
wiring 2.83 %, 18 chains of 405 to 406, each shifted through, utilization
54.18 % at the floorplan and 61.47 % routed.

``make metrics-top``: 17 of 17 pass. Spares 1.92 % (370 cells), reach
44.0 um, hold buffers 4.53 % of the top and 3.29 % chip-wide, SLVT 7.1 %,
scan wiring 2.64 %, 150 chains of 405 to 413 flops (1.98 %), each shifted
through.

``make flat-timing``: every mode and corner passes, with the figures above.
With ``SETUP_BAND_PS=60`` the same session on the same layout fails, as a
check of the guard band should::

    FAIL setup WNS 42.2 ps inside and between the levels, 84.2 ps at the top's ports, at least 60 ps (all paths TNS 0.0 ps)

``make bist-netlist`` on the routed base top with its eight routed copies:
5,129 cycles and no fail bit, with the launch in two scans and in one,
IDCODE ``0x255B_0001``. ``make bist-netlist-fault``: only fail bit
``00200000`` reported, as planted. The BIST engine reads each SRAM through
its new clock gate, whose enable is the BIST multiplexer's chip enable.

The hand-off views (``make handoff``) of the partition and the base top were
written twice, the second time into empty folders, and their checksum lists
were equal. The top's last repair session was also run a second time from
the same database, and wrote the same ``6_final.spef``, ``6_final.def`` and
``6_final.v`` byte for byte, its SPEF's ``*DATE`` now empty.

Unchecked
---------

The release run (``make signoff`` from a clean checkout with the release
bars) has not been made on these commits.
