top_skew_3: the delay-line trim measured as flat timing measures
================================================================

On release 1.4's new base (``runs/base_1_4.rst``) the top's registers led the
copies' by 18.3 ps at SS in flat timing, against an aim of 10 ps within 5 ps.
The post-route trim had read 13.4 ps and kept a line of no stage, because
every stage it could add took the lead further from the aim by its own
measure. This run finds why the measure read 4.9 ps low, fixes it, and
rebuilds the top's ECO stages and the metal-only ECO on the same base.

Cause
-----

The trim adds the copy's insertion from its slow view to the arrival at each
copy's ``clk`` pin. The view gives the least and the largest path of the
copy's tree, and the trim took their mean at the sharpest edge of the table,
311.9 ps. Flat timing takes the mean over the copy's 7,145 registers at the
slew that the trunk really delivers, 15 to 27 ps at the eight pins. A
session on the partition alone, with sign-off's extraction and the same
register set as flat timing, gives::

    insertion: clk slew  0.0 ps, mean over 7145 registers 310.14 ps (303.59 to 319.65)
    insertion: clk slew 10.0 ps, mean over 7145 registers 313.69 ps (307.14 to 323.20)
    insertion: clk slew 20.0 ps, mean over 7145 registers 317.38 ps (310.82 to 326.88)
    insertion: clk slew 30.0 ps, mean over 7145 registers 321.30 ps (314.75 to 330.81)
    insertion: clk slew 40.0 ps, mean over 7145 registers 325.15 ps (318.60 to 334.66)

At the pins' slews this is about 317 ps, 5 ps above the view's figure, and
the registers' mean is 1.8 ps under the mean of least and largest at the same
slew. The copies' mean pin arrival in the ECO's slow session on base_1_4's
layout was 367.4 ps, so the table gives 684.4 ps for the copies' registers,
where flat timing read 684.3 ps.

Fix
---

``flow/ssb_part/insertion.tcl`` writes that table into the partition's
abstract folder (``ssb_part_insertion_slow.tcl``), and the top's ECO slow
session reads it. The lead is now the mean over the copies of the pin's
arrival plus the table's value at that pin's slew, less the mean arrival at
the top's registers. Nothing else in the trim changed. The slow session's
log::

    eco: delay line of 0, 49 changes tried, best: add BUFx6f_ASAP7_75t_SL, lead 9.9 ps expected
    eco: register lead at SS 18.7 ps before, 10.1 ps after, aim 10.0 ps (clk_delay_1 BUFx6f_ASAP7_75t_SL added; nets rerouted: clk, clk_delay_1_clk)

The line had no stage, so the new one hangs on the port's net, whose wires
were routed again. That net also feeds the copies' trunk, which moved the
copies' mean by 2.2 ps in flat timing.

The metal-only ECO on the trimmed base then stopped in its first fast
session on ``scan_out[110]``, whose hold slack was +4.6 ps against the stage's
5 ps margin. An output's hold budget counts from the top's register nearest
the mean clock arrival. The patch's seven flops moved that choice from
``u_llr_east.llr_out_data[119]`` (24.8 ps of common clock path with the
launching flop) to ``u_sequencer.seq_arg[14]`` (7.1 ps), and the spares are
not padded in at ports, so the stage stopped with an error from a lookup
that found no cell. ``flow/ssb_top_eco2/repair.tcl`` now reports such a port
and stops only when a port misses::

    eco: port scan_out[110] holds with 4.6 ps, under the margin of 5 ps and not padded
    eco: port scan_out[101] holds with 4.7 ps, under the margin of 5 ps and not padded

Runs
----

``make eco-top`` at commit fc904f4 with the two edits (``ECO_THREADS=4``),
then ``make eco-top-eco2 gds-top-eco2``, ``make flat-timing`` and ``make
metrics-top`` on the base top. The four ECO stages of the top were run again
at 6 threads in a scratch folder and wrote the same DEF at each stage
(``6_final.def`` sha256 ``67a1eb7f...``), so the default thread count of
``make`` gives this layout too.

.. list-table:: The base top, before (base_1_4) and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - lead at SS, flat (top ahead of the copies)
     - 18.3 ps
     - 9.8 ps
   * - lead at FF, flat
     - 13.7 ps
     - 7.2 ps
   * - lead at SS, the trim's own measure
     - 13.4 ps (slow view)
     - 18.7 ps before, 10.1 ps after (table)
   * - clk skew at SS / FF, flat
     - 60.0 / 42.8 ps
     - 52.4 / 38.0 ps
   * - setup WNS at SS, flat, inside / top's ports
     - +42.2 / +84.2 ps
     - +42.2 / +81.9 ps
   * - hold WNS at FF, flat, inside / top's ports
     - +9.4 / +12.2 ps
     - +9.4 / +11.6 ps
   * - hold buffers after the fast sessions
     - not recorded
     - 1,119
   * - hold buffer share of the top / chip-wide (``make metrics-top``)
     - 4.53 % / 3.29 %
     - 4.72 % / 3.30 %

``make flat-timing`` passed in all four modes at both corners, and ``make
metrics-top`` passed 17 of 17. The worst setup path in flat timing lies
inside a copy and did not move.

The base top was then signed off whole with ``--record`` (``signoff run
signoff/ssb_top.toml -j 8 --record``), and its figures replaced base_1_4's
in ``runs/signoff.csv``::

    SIGNOFF PASS ssb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The base top alone, sign-off's figures
   :header-rows: 1

   * - figure
     - base_1_4
     - this run
   * - setup WNS at SS / hold WNS at FF
     - +83.8 / +12.2 ps
     - +81.5 / +12.3 ps
   * - clock skew, port skew (the top alone)
     - not recorded
     - 76.1 ps, 15.5 ps
   * - power on the workload run
     - 127.33 mW
     - 127.34 mW
   * - IR drop
     - 0.56 %
     - 0.56 %
   * - cell area
     - 2,087.2 um2
     - 2,091.4 um2

The metal-only ECO on this base was signed off whole with ``--record`` too
(``signoff run signoff/ssb_top_eco2.toml -j 8 --record``)::

    SIGNOFF PASS ssb_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: The metal-ECO'd top, sign-off's figures and flat timing
   :header-rows: 1

   * - figure
     - top_eco2_3
     - this run
   * - setup WNS at SS / hold WNS at FF
     - +83.4 / +12.2 ps
     - +81.4 / +12.3 ps
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (goal 400)
     - 127
     - 121
   * - power on the workload run
     - 127.36 mW
     - 127.37 mW
   * - flat: setup at SS inside / top's ports
     - not recorded
     - +42.2 / +81.3 ps
   * - flat: hold at FF inside / top's ports
     - not recorded
     - +9.4 / +4.6 ps
   * - flat: lead at SS / FF, skew at SS / FF
     - not recorded
     - 9.5 / 7.1 ps, 52.4 / 38.0 ps

The +4.6 ps at the top's ports in flat timing is the ``scan_out`` hold that
the ECO's repair now reports. Sign-off's own run of the ECO'd top reads
+12.3 ps as its worst hold, so its port reference is another register than
the ECO session's and flat timing's. Both pass.

CI (``.ci/run`` in a fresh clone of d773202 with an empty ``HOME``) gave
``ci: 5 passed`` and exit 0 in 25:15, running beside the ECO's whole
sign-off at 8 jobs.

Unchecked
---------

- The table is read at the slow corner only. The FF lead follows from the
  same stage and was read in flat timing, not trimmed.
- The nearest trials other than the chosen one were not printed, so the
  line's finest step here is not stated. The lead ends 0.2 ps from the aim.
