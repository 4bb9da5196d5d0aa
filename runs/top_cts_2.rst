top_place_4 and top_cts_2: scan segments by placement, a trunk for the copies
==============================================================================

top_cts_1 missed setup on three copy entries, hold on 27 ``scan_out`` ports,
the hold buffer share (12.9 % against 8 %) and the scan wiring share (15.7 %
against 4 %). These two runs take out the causes one by one and judge each at
placement or behind the tree. Both are made from the flow as edited on top of
2d7e47f, with the partition's abstract from its clock tree (05:35) as it
stood; the partition has been routed since, and its new abstract is not in
these figures.

Scan segments
-------------

The segments were cut from the top's flops in x order over the whole die
height, so a segment zig-zagged between the south strip and the LLR stages at
the corridor height. Now the flops lie on one path (down the west row end,
along the strip in 3 um columns, up the east row end), and equal parts of it
go to the copies west to east. A copy has scan inputs at both of its ends, so
its parts go to its pins in x order. Each segment is ordered by a
nearest-neighbour walk back from its copy's pin, so it ends beside the pin,
and its ``scan_in`` port moves along the south edge to below the segment's
first flop. The copies' lockup latches are held at the pins while the
placement is improved, which would otherwise pull each one halfway to its
segment::

    scan: 2708 top flops in 144 segments of 18 19 flops, 296 lockup latches
    scan: 144 scan_in ports moved below their segments, 12991 um in all

The stitching also left two faults of top_cts_1 behind: the repeater that
timing-driven placement had put between a copy's ``scan_out`` pin and its port
stayed on the port beside the latch (32 ports with two drivers), and the
repeaters in front of the copies' ``scan_in`` pins stayed with no load (28 to
52 cells). Both are removed now.

The shares' floor is set by the floorplan: the 28 segments through the LLR
stages climb 110 um from the strip and back, and each ``scan_out`` net runs 32
um from the copy's pin to the south edge. That is about 11,000 um, or 3.5 %,
before any segment's own wiring, so 4 % is out of reach here.

Clock tree
----------

The copies' clock pins come off the tree builder's net: they get an H-tree of
BUFx12 stages at most 170 um apart along the strip, all eight at 418 to 420 ps
at SS, and the top's registers get their own tree behind a delay line that is
sized after the tree (three BUFx4 here, 744 ps against the copies' 773 ps,
10 ps of lead asked for). The tree for the registers alone was 720 ps deep
with BUFx4 to BUFx12, so the trunk gains little depth. Larger buffers
(BUFx16f, BUFx24) gave a 560 ps tree but more hold buffers, and were not kept.

- Entry latches on ``clk`` hang on their copy's tap. The latch opens on the
  falling edge some 350 ps before the copy's registers see the rising edge,
  so latch to copy is more than half a cycle in every mode::

      u_part_0/scan_in[17] (ssb_part)      1396.97 1151.62  245.36 (MET)

- Exit latches hang behind two BUFx4 of their own on their leaves, 144 pins
  on 16 leaves. The port's hold budget counts from one register near the mean,
  and derates on both branches took 40 to 60 ps; the port's setup keeps 229 ps::

      scan_out[141] (output)                939.13  960.03   20.90 (MET)

- Nets behind the clock gates (the LLR stages) had no tree when the tree was
  built on named nets only: 256 flops on one net with a 2.2 ns slew. The
  register tree is now built from the port, so the gates are balanced too.

Hold repair
-----------

Two things cut the hold buffers. The delay cells HB1xp67 to HB4xp67 are
allowed to hold repair (they give more delay for their area than BUFx2), and
the repair pads ends up to the 10 ps margin and no further
(``-hold_missed_only``); without that it also padded ends that already met
the margin. Most of the buffers left stand at ports, whose budgets count from
one register and carry the derates of the whole tree:

.. list-table::
   :header-rows: 1

   * - hold buffers from
     - top_cts_1
     - top_cts_2
   * - ``llr_in_data`` ports
     - 1,846 (186.5 um2)
     - 802 (69.7 um2)
   * - ``scan_in`` ports
     - 361 (30.9 um2)
     - 336 (30.7 um2)
   * - copies' ``llr_out_data``
     - 0
     - 411 (34.5 um2)
   * - exit latches to ``scan_out``
     - 362 (31.8 um2)
     - 0
   * - copies' ``scan_out`` into the exit latches
     - 0
     - 88 (7.8 um2)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top_cts_1
     - top_place_4
     - top_cts_2, tree
     - top_cts_2
   * - WNS (ps)
     - -32.5
     - -50.9
     - -103.2
     - 0.0
   * - TNS (ps)
     - -40.6
     - -902.6
     - -5515.1
     - 0
   * - hold WNS (ps)
     - -37.0
     - -9.8 (ideal)
     - -114.9
     - +10.1
   * - hold buffers, share of cell area
     - 3,116, 12.94 %
     - none
     - none
     - 1,827, 7.62 %
   * - scan wiring, share of signal wire
     - 54,703 um, 15.73 %
     - 30,309 um, 9.89 %
     - not measured
     - 30,482 um, 9.62 %
   * - clk, top registers (ps, SS)
     - 771.9, spread 46.0
     - ideal
     - 743.9, spread 33.0
     - 743.9, spread 33.0
   * - utilization
     - 73.21 %
     - 72.97 %
     - 73.00 %
     - 73.11 %

The hold buffer share came out between 7.3 and 8.1 % over the runs of this
series on the same settings, as the tree varies with small placement changes,
so it meets 8 % with little in hand. The trunk, the delay line and the exit
buffers (53 cells) are clock cells, not hold buffers. Not checked here: the test
modes, which the flow does not repair (shift and capture missed hold by up to
105 ps at the top alone, on the clk and ring_clk crossings and the reset
synchronizers, against 143 ps in top_cts_1).
