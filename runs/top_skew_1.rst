top_skew_1: why the top's registers lead the copies' by 31.8 ps
=================================================================

On the base top of release 1.3 (base_1_3), ``make flat-timing`` reads the
top's registers 31.8 ps ahead of the copies' at SS, against the 10 ps that
the delay line is sized for (``register_lead`` in ``flow/ssb_top/setup.tcl``).
The tree stage had sized the line of two buffers to 6.2 ps ahead::

    clock: delay line of 2, registers at 699.3 ps, copies' registers at 705.5 ps

We measured the mean clock arrival of each side at SS on the databases of
base_1_3's build, one stage and one kind of parasitics at a time, in
sessions of the layout tool that only read the databases. The copies'
registers are their clock pins' mean arrival plus the partition's insertion
(the slow abstract's figure, or the mean inside the copies where both levels
were loaded flat). The scripts were scratch work and are not in the
repository.

.. list-table:: Mean clock arrival at SS (ps)
   :header-rows: 1

   * - stage and parasitics
     - top's registers
     - copies' clock pins
     - insertion
     - top ahead
   * - tree stage, when the line was sized
     - 699.3
     - 396.2
     - 309.3 (abstract)
     - 6.2
   * - end of the tree stage (placement estimate)
     - 699.3
     - 390.4
     - 309.3 (abstract)
     - 0.4
   * - global route estimate
     - 741.4
     - 441.1
     - 309.3 (abstract)
     - 9.0
   * - routed, the layout tool's extraction
     - 615.0
     - 338.7
     - 306.5 (flat)
     - 30.3
   * - routed, sign-off's extraction (``make flat-timing``)
     - 634.6
     - 359.5
     - 306.9 (flat)
     - 31.8

Cause
-----

The gap opens between the estimates and the routed layout, not between the
two extractors (1.2 ps) or in the abstract's insertion (2.4 ps). The exit
lines, added after the delay line is sized, take 5.8 ps off the taps'
arrival. Routing takes the rest. Both branches come out 9 to 15 % faster
when routed than the tree stage estimated them. The long clock nets read
about 20 ps of wire each at the tree stage, against 11 to 14 ps extracted,
and the router puts most of them on M6 (96 % of the trunk's 1,541 um and 45 %
of the registers' tree's 6,146 um). The top's branch has 587 ps of such
estimated delay below its root, while the copies' side has only 327 ps of
trunk ahead of the fixed 309 ps inside the copy. The same fraction off
unequal depths leaves the top's registers 32 ps earlier than sized, which is
about one stage of the delay line.

The tree stage's ``set_wire_rc -clock -layer M5`` does not change this. The
layout tool prices clock trunks by the layers it expects to route them on
(``tools/logs/top_cts_estimate.log``), and M4, M5 and M6 gave the same
699.3 and 390.4 ps. No estimate tried at the tree stage came within half a
stage of the routed lead: clock layers M4 to M7 gave 15.5 ps ahead, and the
extraction rules gave 45.1 ps.

Fix, not made
-------------

The lead can be set where it is measured: trim the delay line in the
post-route repair's slow session, which already times on sign-off's
extraction, by the same figure the tree stage computes. The two delay
buffers sit beside the clock port, so a change there stays local. Dropping
a whole stage (about 35 ps) would leave the top some 3 ps behind the copies
by this table's figures, which was worked out and not run, so a cell of a
smaller delay is the likelier change. Release 1.3 keeps the layout as
signed off. The skew at SS is 87.8 ps, inside the 100 ps target.

Correction: the direction above is wrong. The top's registers are early, so
the line needs more delay, and dropping a stage would have moved them about
33 ps further ahead. top_skew_2 made the fix with a stage added.

Only SS was traced. TT and FF were not looked at, and the FF lead (10.7 ps)
was not explained. Release 1.1 read 6.3 ps with the layout tool's
extraction, and its build no longer exists, so why it came out nearer the
aim was not traced. This build reads 30.3 ps with that same extraction, so
the extractor is not the reason.
