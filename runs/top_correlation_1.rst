top_correlation_1: the top ECO's timing against sign-off's
===========================================================

The top's ECO stage times the routed layout with both corners in one
session, on a SPEF that the layout tool extracts once and reads into both.
On the release 1.1 layout it put copy 2's clock tap (``u_part_2/clk``) 28 ps
earlier at FF than sign-off did, and so read hold into copy 2's ``scan_in``
pins 18 ps better. The ECO covered that gap with a delay cell in place of the
port buffer on 140 of the 144 copy ``scan_in`` pins (record "top_scan_2: the
top's own scan chains", section "Hold at the copies' scan_in pins"). This
run finds the cause and sets the ECO's timing up so that it agrees with
sign-off.

Cause
-----

The two timers agree once they read the same wires. A layout tool session
at FF alone, reading sign-off's own ``parasitics/FF.spef`` of the release
run, put ``u_part_2/clk`` at 235.25 ps and read +11.55 ps from
``scan_in[37]`` to ``u_part_2/scan_in[1]``, where sign-off reports +11.57 ps
(and 235.2 ps at the tap in its run on the BUFx2 copy below, whose trunk is
the same). With the layout tool's extraction of the same layout the tap
comes at 207.4 ps. The gap is in the extraction, and it sits on the trunk
buffers' long straight wires.

Both extractors use the kit's ``rcx_patterns.rules`` and give the trunk nets
the same resistance and nearly the same capacitance (``clk_trunkw_1_clk``:
1,567 against 1,572 ohm, 17.9 against 19.2 fF). The layout tool cuts the
wire into pieces of 48.8 ohm and puts about 0.3 fF of coupling on each node::

    2 *16756:1 *16756:2 41.4049
    3 *16756:2 *16756:3 48.7917
    4 *16756:3 *16756:4 48.801
    ...                                  (32 pieces in all)

Sign-off's extractor keeps the straight run as one resistor and hangs all
9.30 fF of the net's coupling on its far node (``:20``)::

    2 *12892:8 *12892:18 42.6638
    3 *12892:18 *12892:20 1415.66
    4 *12892:20 *12892:32 43.0757

The coupling then sits behind the whole 1.4 kohm, which adds about
R x Cc / 2 to the wire's delay. Each trunk stage towards copy 2 comes out
4 to 9 ps slower in sign-off's timing (FF, hold's late clock)::

    layout tool  46.58  76.64 ^ clk_trunkw_1/Y    sign-off  53.65  83.51 ^ clk_trunkw_1/Y
                 45.32 121.97 ^ clk_trunkw_2/Y              54.05 137.57 ^ clk_trunkw_2/Y
                 52.51 174.47 ^ clk_trunkwe_1/Y             60.73 198.30 ^ clk_trunkwe_1/Y
                 31.99 206.47 ^ clk_trunkwew_1/Y            35.97 234.27 ^ clk_trunkwew_1/Y

The same holds at SS, where the tap moves from 370.2 to 402.1 ps. No option of
the layout tool that we tried gives sign-off's model (``-max_res`` 1,000 and
100,000, and the four older engine versions). With
``-max_res`` 100,000 the layout tool also keeps one resistor, but puts the
coupling on the driver's node, which reads the wire even faster.

A smaller part comes from the two corners in one session. The SDC's port
budgets count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks over all loaded corners, while sign-off loads one
corner a session and picks at that corner. On sign-off's SPEF, the ECO's
two-corner session read +9.9 ps on ``scan_in[37]`` against +11.55 ps with
FF alone.

The other suspects were ruled out:

- RC corners: sign-off's ``SS.spef``, ``FF.spef`` and ``TT.spef`` are the
  same file (one md5 sum), since the kit's rules hold one model.
- Copy views: both timers read ``ssb_part_fast.lib`` at FF. The tap came
  out the same with one corner or two loaded, on either SPEF.
- Derates (5 %) and port drivers (``BUFx2_ASAP7_75t_R``, 5 fF): both come
  from the SDC, which both timers read.
- Sign-off's copies of the SEQ libraries, without the clock gate's ``when``:
  the worst slack of every mode agrees within 0.6 ps without them.

Fix
---

``flow/ssb_top/eco_timing.tcl`` holds ``load_signoff_corners``, for a new
ECO stage to call after ``read_db``. It refuses a session with more than
one corner or with views of mixed corners, writes a DEF of the session and
has sign-off's extractor extract it with the kit's rules and the via
resistances of ``setRC.tcl``, then reads the SPEF, the mode's SDC (clocks
propagated) and the SPEF again, in sign-off's order. That extraction gave a
SPEF identical to sign-off's ``FF.spef`` apart from the date, in about 15 s.
The ECO stage therefore runs one corner a session. The released scripts are
unchanged.

``flow/ssb_top/eco_timing_check.tcl`` loads a stage one mode and corner a
session with either setup (``CHECK_SETUP=signoff`` or ``eco``) and prints
the copies' clock taps, the worst hold into copy 2's ``scan_in`` pins, the
hold of all 144 copy ``scan_in`` pins and the worst slack of the mode. It
ran for both setups, FF and SS and all four modes on the release
``6_final``, and for func and shift on a scratch copy in which the 140
``hold_port_N`` cells were swapped back to ``BUFx2_ASAP7_75t_R`` (same
0.27 x 0.27 um footprint, not rerouted). Sign-off's figures for that copy
come from ``signoff run --only slack`` on a configuration copy pointing at it.

Results
-------

Clock taps at FF, late arrival (the capture clock of a hold check), in ps.
Sign-off's reports show only copy 2's capture tap, and copy 7's launch tap
at 191.4 ps early, which the new setup also gives.

.. list-table::
   :header-rows: 1

   * - setup
     - u_part_0
     - u_part_1
     - u_part_2
     - u_part_3
     - u_part_4
     - u_part_5
     - u_part_6
     - u_part_7
   * - ECO stage (two corners, the layout tool's extraction)
     - 198.2
     - 198.6
     - 207.4
     - 204.5
     - 213.1
     - 209.9
     - 202.8
     - 202.9
   * - ``load_signoff_corners``
     - 219.0
     - 219.0
     - 235.2
     - 231.3
     - 226.7
     - 224.0
     - 215.3
     - 215.6

Copy 2's tap and hold into its ``scan_in`` pins, in ps. Func and shift gave
the same figures, since these paths start from a minimum input delay of 0 in
both.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage
     - ``load_signoff_corners``
     - sign-off
   * - ``u_part_2/clk`` at FF
     - 207.4
     - 235.2
     - 235.2
   * - ``u_part_2/clk`` at SS
     - 370.2
     - 402.1
     - not reported
   * - ``scan_in[37]`` to ``u_part_2/scan_in[1]`` at FF, release (HB2xp67)
     - +29.7
     - +11.5
     - +11.6
   * - the same with BUFx2 port buffers
     - +14.3
     - -3.3
     - -3.3
   * - worst into copy 2 at SS, release
     - +93.7
     - +79.2
     - +79.6
   * - the same with BUFx2 port buffers
     - +67.3
     - +49.5
     - +49.8

Worst slack of each mode on the release layout, setup and hold, in ps.
Sign-off's figures are from the release run's reports.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - ECO stage
     - ``load_signoff_corners``
     - sign-off
   * - func and bist, FF
     - +274.5, +12.1
     - +272.9, +10.6
     - +273.0, +10.7
   * - shift and capture, FF
     - +798.9, +12.1
     - +801.0, +10.6
     - +801.3, +10.7
   * - func and bist, SS
     - +81.5, +34.4
     - +84.8, +32.6
     - +84.4, +32.5
   * - shift and capture, SS
     - +638.0, +34.4
     - +642.1, +32.6
     - +642.7, +32.5

The delay cells
---------------

With BUFx2 port buffers and the correlated timing, 6 of the 144 copy
``scan_in`` pins miss hold at FF, all of them copy 2's, by up to 3.3 ps.
38 lie under the ECO's hold margin of 12 ps (copy 2 to 5), and the other 106
have 12.2 ps or more. Sign-off's run on the same copy counted the same 6 misses
and 38 ends under 12 ps::

    fail hold/func/FF: -0.00325 ns (at least 0), scan_in[37] to u_part_2/scan_in[1]; 6 of 8546 endpoints miss, by 0.01209 ns in all

So the 140 delay cells are not needed as such. An ECO timed with
``load_signoff_corners`` sees these misses itself, and its ordinary hold
repair with the 12 ps margin would pad the 38 paths and leave the rest. The
blanket swap and its 30 ps margin stood in for the extraction gap. At SS
every copy ``scan_in`` pin has +49 ps or more with BUFx2 buffers.

What was not run
----------------

No ECO stage was run with ``load_signoff_corners``, so neither a hold repair
on the correlated timing nor the cell count it would reach was seen. The
BUFx2 copy was a master swap in the database, without legalisation,
rerouting or a new extraction of changed wires, and it got no GDS and no
sign-off checks other than slack. TT was not checked. Sign-off's release
figures were read from its reports, not rerun. The account of where sign-off's
extractor puts coupling is read from its SPEFs, not from its source.

The check was seen to fail on two bad inputs: a missing stage
(``check: cannot read build/ssb_top/6_missing.odb``) and a scratch copy with
``u_part_2/clk`` disconnected
(``check: no rising clk arrival in the report for u_part_2/clk``), each with
exit status 1.
