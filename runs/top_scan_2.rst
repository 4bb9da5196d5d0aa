top_scan_2: the top's own scan chains
=====================================

Release 1.0 missed one target: the top's chains took 5.47 % of its routed
signal wire against under 4 % (`release_1 <release_1.rst>`_). Three attempts
had kept the composition of the chains (a top segment, a lockup latch, one
copy chain and a latch on every chip chain), so every chain crossed the strip
twice and the top's flops, clustered between x = 320 and 640 um, travelled
sideways to 144 copy pins spread over 940 um (`top_scan_1 <top_scan_1.rst>`_).
This fourth attempt changes the composition.

Plan
----

The copies' 144 chains run from a ``scan_in`` port right below the copy's pin
to a ``scan_out`` port right below its ``scan_out`` pin. The top's 2,708 flops
form six chains of 413, the most that stays within 2 % of the copies' 405,
and the 230 flops left over sit in exit segments of up to 7 flops behind a
lockup latch at the end of some copy chains. The west and east chains begin
at the LLR stages, with their ports on the die's edges. The four others take
runs of the strip's flops in x, chosen with the leftovers by a dynamic
program that keeps the runs narrow (``runs_and_leftovers`` in
``flow/ssb_top/segments.tcl``). The leftovers go to the copies' ``scan_out``
pins nearest them in x (``share_to_pins``, 20 um charged for each segment
opened). The top's scan ports grow from 144 to 150 each.

A reviewer with no part in the plan worked it through before the build
(R4-1 to R4-6 in ``doc/design_review.rst``). The serious finding was that a
copy's chains 4 to 11 begin on ``ring_clk`` flops: taken from a port timed on
``clk``, their paths missed the func crossing bound by 86 ps at the tree
stage of the first build (``u_part_2/scan_in[4]``, -86.5 ps). Those 64
``scan_in`` ports are now timed on ``ring_clk``.

Floor before stitching
----------------------

The stitch step prints the least wire of the plan on the global placement,
before any flop is on a chain: each port to its copy's pin, the two LLR
stages' climbs to the strip and the width of each run::

    scan: floor of the plan 5064 um (ports to pins, LLR climbs, run widths)
    scan: 2708 top flops in 6 top chains of 413 flops and 34 exit segments of 4 5 6 7, 38 lockup latches

That is 1.77 % of the routed signal wire of the final top (285,916 um), and
the half-perimeter share after stitching, with the measure of
``flow/metrics/shares.tcl``, was 2.70 % at placement. The plan was kept.

Clock changes on the way
------------------------

- On the first build the 36 exit latches stayed on the port's net while the
  registers' tree was built, and the tree came out 60 ps longer (latency 695
  to 757 ps against 660 to 695). With the top's registers then behind the
  copies', hold buffers rose to 7.69 % of the top's cell area after
  routing. The latches now come off the net with the copies' clock pins
  before the tree is built, as the entry latches did before; hold buffers
  fell to 5.09 % at the same stage.
- The delay line's count is rounded to the nearest stage. Rounded down, it
  left the top's registers 28 ps ahead of the copies' in flat timing
  (top_flat_3), against an aim of 10 ps. One stage is about 32 ps, so the aim
  is met to within half of that: 6.3 ps ahead at SS and 7.5 ps at FF in flat
  timing.

Hold at the copies' scan_in pins
--------------------------------

An earlier whole run on this layout stopped in its timing checks, because
the SDC gave the 64 ``ring_clk`` ``scan_in`` ports a second input delay
against a reference pin, which sign-off's timer cannot replace::

    Error: constraints/ssb_top_common.sdc:125: scan_in[4] already has an input delay with a reference pin

Each ``scan_in`` port now takes one input delay (commit 698af9d), and the
layout did not change. The partition's whole run was repeated on the
rebuilt partition this session with the figures of part_signoff_6
(SIGNOFF PASS ssb_part, 29 checks).


The top's first whole run on this layout, with the release bars, failed two
checks::

    fail hold/func/FF: -0.00325 ns (at least 0), scan_in[37] to u_part_2/scan_in[1]; 6 of 8546 endpoints miss
    fail cell_area_um2: 2040.6, recorded as 2142 (within 42.8)

The second is the release bars' comparison with the figures of
``signoff.csv``, which still held release 1.0's layout; the top's third
whole run (top_signoff_3) records the new ones. The first is a path that
the ECO read at +14.3 ps: a port buffer and 15 um of wire into a copy's pin.
Sign-off put copy 2's trunk tap 28 ps later at FF than the ECO's timing did,
and all six misses were copy 2's pins. Counting the ports from the fast
corner's register during hold repair did not close the gap, and padded
``rpt_ready`` into the sequencer at a cost of 6 ps of setup at SS. The ECO
now replaces the port buffer of each copy ``scan_in`` pin under 30 ps of
hold by an ``HB2xp67`` delay cell (140 of 144), named ``hold_port_N`` so
that ``make metrics-top`` counts it with the hold buffers. Sign-off's slack
check then passed in every mode and corner: setup +84.4 ps, hold +10.7 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this layout
   * - scan wiring share, routed (``make metrics-top``)
     - 5.47 %
     - 2.54 %
   * - chains, flops
     - 144, 421 to 428 (1.66 %)
     - 150, 405 to 413 (1.98 %)
   * - lockup latches at the top
     - 306
     - 38
   * - hold buffers, top's cell area / chip-wide
     - 5.44 % / 3.83 %
     - 4.78 % / 3.80 % (4.28 % / 3.78 % before the delay cells)
   * - setup and hold after routing (flow, SS and FF)
     - +86.8 ps, +11.6 ps
     - +49.4 ps, +7.8 ps (ECO: +81.5 ps, +12.1 ps)
   * - setup and hold at sign-off, worst mode and corner
     - +88.1 ps, +3.3 ps
     - +84.4 ps, +10.7 ps
   * - flat clk skew, SS / FF
     - 84.3 / 53.7 ps
     - 59.2 / 47.6 ps
   * - flat hold at the top's ports, FF
     - -7.1 ps (against the copies' mean)
     - +12.3 ps (against the top's registers' mean)

``make metrics-top`` passed 15 of 15 on ``6_final``, with the scan shift
simulation through all 150 chains. The flat figures are from the layouts
before the delay cells (top_flat_4). Global routing ended with one track over
on one gcell edge, and detailed routing left no marker. ``make bist-netlist``
passed on the new netlists (5,129 cycles, no fail bit).

Checks seen to fail
-------------------

The chain trace now asks for a lockup latch only between flops of different
clocks or levels. On a scratch copy of ``6_final`` with the exit latch of
chain 20 taken out, it failed as it should::

    FAIL a lockup latch between flops of different clocks or levels (1: chain20 after u_part_1/u_results.cand_data\[14\]$_SDFFE_PP0P_)

Flat timing now judges the top's ports with every other path. With a
scratch copy of the constraints that gave the IQ ports a minimum input
delay of -200 ps, its func run at FF failed as it should::

    FAIL hold WNS 10.2 ps inside and between the levels, -183.1 ps at the top's ports (all paths TNS -5942.8 ps)

The GDS writer's new header dating stops on a file with no library header.
