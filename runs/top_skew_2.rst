top_skew_2: the delay line trimmed after routing
================================================

The base top of release 1.3 reads its registers 31.8 ps ahead of the copies'
at SS in flat timing, against the 10 ps of ``register_lead``
(`top_skew_1 <top_skew_1.rst>`_). The ECO's slow session now sets the delay
line on the routed layout, with sign-off's extraction, by the measure the
tree stage sizes the line with: the mean arrival at the copies' clock pins
plus the insertion of the slow abstract, less the mean arrival at the top's
registers.

This run rebuilt the four ECO stages (``6_1_func_slow`` to ``6_final``) from
release 1.3's ``5_3_fill`` of the top, with the release's partition, and then
ran ``make flat-timing``. The commands were ``ECO_THREADS=4 make eco-top -o
build/ssb_top/5_3_fill.odb`` and ``make flat-timing -o
build/ssb_top/5_3_fill.odb``. The build folder was a copy that was older than
the checkout's sources, and without ``-o`` make would have rebuilt the
partition's ECO and views, whose rules go by file times. The content stamps of
every stage up to routing matched. The ECO stages took 210 s and flat timing
169 s. A second run of both gave the same ``6_final.def`` (sha256
``e6af86de...``) and the same flat figures.

Direction of the change
-----------------------

The top's registers are early, so the line needs more delay, not less.
Routing made the top's branch faster than estimated, and a shorter line
would have moved the registers further ahead. top_skew_1's "Fix, not made"
has this the wrong way round, since dropping a stage would have moved the
registers another 33 ps ahead. A third stage of ``BUFx4_ASAP7_75t_R`` would
have added 32.6 ps and left a lead of 1.6 ps by the session's measure
(scratch session on the same timing, not in the repository).

Fix
---

``flow/ssb_top/eco.tcl`` tries every change at the line's last stage on the
extracted timing before the repairs. It resizes that stage to each buffer
and hold cell of the kit, drops it, or adds a stage of each of those cells
behind it (97 trials). It keeps the change whose lead comes nearest to
``register_lead``. The chosen change goes in with the other repairs, inside
the incremental global route. The wires of the nets it touches are taken
off, and the detailed route wires them again. The first stage stays as it
is, so the port's net, which also feeds the copies' trunk, keeps its wires.
The slow session's log now shows::

    eco: delay line of 2, 97 changes tried, best: add BUFx4_ASAP7_75t_L, lead 9.7 ps expected
    eco: register lead at SS 34.2 ps before, 10.4 ps after, aim 10.0 ps (clk_delay_3 BUFx4_ASAP7_75t_L added; nets rerouted: clk_delay_2_clk, clk_delay_3_clk)

The nearest trials lie close together, so the kit's cells give a step of
about 1 ps here. In the same scratch session, ``clk_delay_2`` resized to
``HB3xp67_ASAP7_75t_L`` gave 9.7 ps and to ``HB2xp67_ASAP7_75t_R`` 8.9 ps. The new ``clk_delay_3`` was placed
beside ``clk_delay_2``, at (487.674, 1.080) um. The router left no marker.

The ECO measures 2.4 ps more lead than flat timing, because the slow abstract
gives the copies 309.3 ps of insertion and the flat copies read 306.9 ps. A
lead of 10.4 ps in the session is therefore 7.9 ps in flat timing.

Results
-------

The "before" column is release 1.3's build, and the "after" column is this
run. Flat figures come from ``make flat-timing`` in func mode. The leads,
skews and hold slacks are the same in all four modes. The top's own figures come from ``signoff run signoff/ssb_top.toml
--only slack,clocks,electrical,placement,routing,parasitics`` on this run.
All six of those checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lead at SS, flat (top ahead of the copies)
     - 31.8 ps
     - 7.9 ps
   * - lead at FF, flat
     - 10.7 ps
     - -3.3 ps
   * - lead at SS, ECO session (abstract insertion)
     - 34.2 ps
     - 10.4 ps
   * - clk skew at SS, flat
     - 87.8 ps
     - 63.9 ps
   * - clk skew at FF, flat
     - 44.4 ps
     - 40.9 ps
   * - setup WNS at SS, flat, inside / top's ports
     - +31.0 / +66.4 ps
     - +31.0 / +63.7 ps
   * - hold WNS at FF, flat, inside / top's ports
     - +9.9 / +9.1 ps
     - +9.9 / +11.7 ps
   * - hold WNS at SS, flat, inside / top's ports
     - +27.7 / +35.4 ps
     - +27.7 / +41.0 ps
   * - top alone: setup / hold WNS (sign-off's figures)
     - +65.9 / +12.1 ps
     - +63.6 / +12.1 ps
   * - top alone: clock skew, port skew (sign-off's figures)
     - not in runs/signoff.csv
     - 67.8 ps, 19.0 ps
   * - hold buffers after the fast sessions
     - 1,056
     - 1,115
   * - hold buffer share of the top's functional cell area (``make metrics-top``)
     - 4.18 %
     - 4.64 %
   * - chip-wide hold buffer share (``make metrics-top``)
     - 3.49 %
     - 3.51 %
   * - top cell area
     - 2,094.7 um2
     - 2,104.4 um2

``make metrics-top`` passed all 17 of its targets on this run, the scan
shift through all 150 chains among them.

The worst setup path in flat timing still lies inside the copies, so it did
not move. The top's port paths lost 2.7 ps. Hold at FF is the same as before.
The fast sessions needed 59 more hold buffers because the copies' paths into
the top's registers now see a later capture clock.

Why FF reads less lead than SS
------------------------------

We split each side's mean arrival into cell delay and wire delay. Each
register's clock path was traced back to the port, in ECO-style sessions
(sign-off's extraction, one corner, the abstract of the same corner) on
release 1.3's ``6_final``. The port's own driver (about 10 ps at SS and 5 ps
at FF) is common to both sides and is left out.

.. list-table:: Mean clock arrival, release 1.3 (ps)
   :header-rows: 1

   * - part
     - SS
     - FF
     - FF / SS
   * - top's registers, cells (12.4 stages, with the line)
     - 545.1
     - 281.5
     - 0.52
   * - top's registers, wire
     - 79.7
     - 76.2
     - 0.96
   * - copies' clock pins, cells (5 trunk stages)
     - 286.5
     - 140.8
     - 0.49
   * - copies' clock pins, wire
     - 62.7
     - 60.0
     - 0.96
   * - insertion inside a copy (abstract)
     - 309.3
     - 170.1
     - 0.55

The lead has two parts. The cells and the copies' insertion give the copies'
side 50.7 ps more at SS. That part shrinks with the cells and is 29.4 ps at
FF. The wire gives the top's side 17.0 ps more at SS and 16.2 ps at FF. This
part hardly changes, because the kit has one set of RC rules and only the
sharper edges at FF make wires slightly faster. With 0.4 ps from the port's
driver (0.3 ps at FF), the lead is 34.1 ps at SS and 13.5 ps at FF by the
abstract. Flat
timing reads 31.8 and 10.7 ps. The top's longer wires, about 6,100 um of
registers' tree against the trunk's 1,500 um, hold the FF lead down.

A delay line made of cells cannot set both corners. The added stage gave
23.9 ps at SS and 14.1 ps at FF, so the FF lead fell with the SS lead and the
top now trails the copies by 3.3 ps at FF. The gap between the corners
closed from 21.1 to 11.2 ps, because the cell part, which is what shrinks at
FF, is now smaller (26.8 ps at SS by the abstract).

Unchecked
---------

- Only these six sign-off checks ran on the new top. DRC, LVS, antennas, IR,
  the benches on the netlist, and the levels and record checks were not run.
  The top's setup figure (63.6 ps) is 3.4 % from its row in
  ``runs/signoff.csv``, so the ``record`` check will need a new recorded run.
- The metal-only ECO (``ssb_top_eco2``) was not rebuilt on this base top.
- TT was not looked at.
