base_1_3: both levels rebuilt with spare cells and signed off
===============================================================

Both levels were rebuilt from the frozen RTL, whose only change is the
IDCODE's version field from tie cells (version 2), with the spare cell stage
in each placement (``runs/spares_1.rst``) and the top's post-route repair now
one mode and corner a session with sign-off's extraction. All stages ran in
one build folder (``/var/cache`` on this machine), from worktrees of the
commits below, and each level was signed off whole with ``--record``. The
excerpt is ``base_1_3.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - setup, hold (worst mode and corner)
     - IR drop, power
   * - ``signoff run signoff/ssb_part.toml -j 10 --record``
     - 78088f4
     - ``SIGNOFF PASS ssb_part: 28 passed``, 25 min
     - +31.3 ps, +9.8 ps
     - 0.42 %, 27.49 mW
   * - ``signoff run signoff/ssb_top.toml -j 12 --record``
     - a4fcd38
     - ``SIGNOFF PASS ssb_top: 29 passed``, 26 min
     - +65.9 ps, +12.1 ps
     - 1.01 %, 225.93 mW

Against release 1.1 (release_1_2's run of the same levels) the partition
lost 9.5 ps of setup (+40.8 to +31.3 ps), since its clusters take rows among
the datapath's cells, and the top lost 18.5 ps (+84.4 to +65.9 ps). The top's
synthesis with the IDCODE's tie cells chose another build (9,472 cells
against 9,258), so its placement differs throughout, not only by the spares.
The partition's cell area is 6,140.9 um2 with the spares (6,069.0 before),
and its utilization 61.2 % routed.

Project scripts
---------------

``make metrics-part``: 16 of 16 pass. Spares 1.56 % of the functional cells
(888 cells, 94.5 um2), reach 26.4 um, hold buffers 3.46 %, SLVT 4.6 %,
scan wiring 2.62 %, 18 chains of 405 to 406 with the 72 spare flops apart.

``make metrics-top``: 17 of 17 pass. Spares 1.92 % (370 cells, 39.4 um2),
reach 69.0 um, hold buffers 4.18 % (3.49 % chip-wide), SLVT 4.0 %, scan
wiring 2.71 %, 150 chains of 405 to 413 flops shifted through. Before the
cover rule (commit 2150127) the same script failed the top's reach at
84.0 um with 9 clusters.

``make flat-timing``, both levels extracted by sign-off's extractor: every
mode and corner passes. Setup +31.0 ps inside and between the levels (SS,
func), hold +9.9 ps (FF), the top's ports +66.4 and +9.1 ps. The clk skew is
87.8 ps at SS (12.2 ps of margin) and 44.4 ps at FF, with the top's registers
31.8 ps ahead of the copies' at SS and 10.7 ps at FF. On release 1.1's top
the same script read 72.1 ps at SS (the metrics change's own run, before
this build), so the new base is 15.7 ps worse there. Its cause was not
traced.

``make bist-netlist``: 5,129 cycles, no fail bit, with the launch in two
scans and in one, and IDCODE ``0x255B_0001``. ``make bist-netlist-fault``:
only fail bit ``00200000`` reported.

Hold at the copies' ``scan_in`` pins
-------------------------------------

Release 1.1 made the port buffer of 140 of the 144 copy ``scan_in`` pins a
delay cell, as a blanket cover for the gap between its ECO's timing and
sign-off's. The top's repair now times each mode and corner as sign-off
does, and pads only ends under its 12 ps margin. On the new base 71 of the
144 pins have hold cells on their path from the port, 94 cells in all, and
no delay cell stands in for a port buffer. The top's repair took out 1,654
hold buffers of the earlier stages and put back 1,056 at FF in ``func``,
none in ``shift`` and ``capture``. Sign-off's hold at FF is +12.1 ps.

GDS bytes
---------

Each level's GDS was written a second time by ``flow/gds.py`` from the same
DEF with the same header time, and gave the same SHA-256 as the first:

.. list-table::
   :header-rows: 1

   * - GDS
     - SHA-256 (first 16 digits), both builds
   * - partition
     - ``d1a2d05478e7b7c7``
   * - base top
     - ``28b86ac42952203e``
   * - metal-ECO'd top (top_eco2_1)
     - ``55b4556cc239916b``

What failed or was not run
--------------------------

- The runs were made with ``--record``, not with the release bars, and not
  from a clean checkout.
- The skew lead of 31.8 ps at SS was not investigated.
