top_place_2 and top_place_3: top placement after the merge node change
======================================================================

The merge nodes now register their inputs beside each node. top_place_2 ran on
that RTL with the partition's abstract from its clock tree, and still missed
by 455 ps; top_place_3 followed the fixes below.

top_place_2
-----------

Synthesis reported the clock out of reach and named the latest path from
``u_merge_3.u_a_reg.out_data[2]`` to ``u_merge_3.out_last`` (its notes are in
``tools/logs/top_place_synthesis.log``). After placement::

    u_merge_3.out_last$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  871.33 1325.94 -454.61 (VIOLATED)

The path now starts at the node's own input register, and it is the same
ripple compare as in top_place_1: about 40 cells, most of them ``OA332x1``.
Synthesis builds for area once it takes the clock for out of reach, and its
estimate showed why it did::

    Path from rst_n to u_regs.raster_step[5]$_DFFE_PP_/D: starts at 18710.643, arrives at 18881.100,
    is needed at 18672.311, slack -208.788

The resets are bounded by ``set_max_delay 941 -ignore_clock_latency`` from
ports without an input delay. Synthesis times such a path from an edge far
from the constraint and misses it by construction.

Fixes
-----

- Synthesis unsets the delay limits that start at input ports
  (``tools/synth.tcl``). Layout still times them against the real bound, where
  they have 180 ps and more to spare.
- At the top, synthesis gives each clock that reaches the copies the copies'
  insertion delay as an ideal latency, and the copies' clock pins none, as the
  balanced tree will have it (325 ps for ``clk``, read from the partition's SS
  view).
- The copies now sit on a 0.432 x 2.16 um grid from the die's origin. Before,
  they were placed 20 um from the core's edge, which put their pins 0.012 um
  off the top's M5 tracks and 0.024 um off its M4 tracks. The new top floorplan
  check (``make check-floorplan-top``, 64 rules) found it.
- ``clk`` is at the middle of the south edge, as at the partition.
- Top scan segments begin with their ``clk`` flops, and a segment of
  ``ring_clk`` flops only is entered through a lockup latch on ``clk``.
  Otherwise ``scan_in``, timed on ``clk``, fed a ``ring_clk`` register under
  the crossing bound, which missed by 399 ps once the input delay counted from
  the tree's mean arrival.
- The lockup latches at the copies' scan pins are placed at those pins, not
  beside the segment's last flop. The latch-to-copy path is half a cycle, and
  with the latch far away six buffers of wire made it miss by 157 ps.

top_place_3
-----------

Synthesis now meets the clock but for one estimate: 9,298 cells, 2,778 of
them registers, and the clock missed by 144 ps on the path from ``scan_in[17]``
to ``u_part_0/scan_in[17]`` (``tools/logs/top_place_synthesis.log``).

That path exists only before stitching, since the top segments later stand
between the port and the copy. After placement the worst ends are the scan
entries into the copies (about -50 ps at ideal clocks) and the merge compare
meets the clock.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_1
     - top_place_2
     - top_place_3
   * - cells after synthesis
     - 9,019
     - 11,058
     - 9,298
   * - WNS (ps)
     - -505.6
     - -454.6
     - -49.8
   * - TNS (ps)
     - -226608.6
     - -211504.5
     - -2260.9
   * - hold WNS (ps, ideal)
     - not reported
     - -2.1
     - -2.5
   * - utilization
     - 74.04 %
     - 73.45 %
     - 73.01 %

Not checked: whether the merge compare holds the clock after routing, and the
reset bounds were not compared with synthesis's own figures.
