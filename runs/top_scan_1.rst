top_scan_1: the top's scan port plan and segments
=================================================

The top's chains took 8.69 % of its routed signal wirelength
(`top_route_2 <top_route_2.rst>`_), against the target of under 4 %. Each
chain is one top segment, a lockup latch at its copy's ``scan_in`` pin, the
copy's chain, a lockup latch at the copy's ``scan_out`` pin and the port.
The segments were cut from one path through all the top's flops (down the
west row end, along the strip in 3 um columns, up the east row end) and
handed to the copies west to east, with every ``scan_in`` and ``scan_out``
port on the south edge.

Where the wire went
-------------------

A scratch script split the chain wiring of the routed top (same measure as
``flow/metrics/shares.tcl``) by the load it serves:

.. list-table::
   :header-rows: 1

   * - part
     - top_route_2
     - this plan
   * - segment to the copy's pin (joins)
     - 12,743 um
     - 10,039 um
   * - ports to the first flop
     - 2,325 um
     - 445 um
   * - copy's ``scan_out`` to the port
     - 4,851 um
     - 2,334 um
   * - stitches in the LLR stages
     - 4,498 um
     - 778 um
   * - stitches in the strip
     - 2,639 um
     - 2,476 um
   * - all (share of signal wirelength)
     - 27,056 um (8.69 %)
     - 16,072 um (5.40 %)

Three causes stood out. Every chain crosses the 30 um strip twice. The 28
segments that held LLR flops climbed from a south port to the corridor,
110 um and more above the strip, and came back down. And the path handed the
copies flops in the order in which it met them, not the flops nearest their
pins.

Plan
----

- The south strip is 14 um instead of 30 (the copies' south edges at
  15.12 um). The top's cells fill 6 % of the old strip's rows, and global
  routing of the thinner strip had no overflow.
- Each LLR stage (257 flops) is cut by height into 12 segments of 21 or 22
  flops, which feed the 12 westmost (eastmost) ``scan_in`` pins of copy 0
  (copy 7). Their ``scan_in`` ports stand on the die's west (east) edge on M6
  beside the segment's first flop, so each comes down only once.
- The other 120 chains share the strip's flops by x: flops sorted by x go as
  consecutive runs to the chains sorted by their pin's x, at the least sum of
  horizontal distance from flop to pin (a dynamic program over run lengths of
  16 to 22, ``runs_by_x`` in ``flow/ssb_top/segments.tcl``). The chip's
  chains are then 421 to 428 flops, 1.66 % apart.
- Each segment is ordered from its port to the latch below its pin by the
  partition's 2-opt and or-opt, and its ``scan_in`` port moves below its
  first flop; ``scan_out`` ports sit below the exit latches.
- Every segment holds a flop of ``clk`` first (one that would not trades a
  flop with a neighbour), so no head latch is needed any more.

Floor before stitching
----------------------

The stitch step prints the least wire of the plan before any flop is placed
on a chain: each chain from its port to its copy's pin (an LLR port at its
flops' mean height) and from the copy's ``scan_out`` pin to the south edge.
On the final placement::

    scan: floor of the plan 8472 um (ports to pins, no flops)

which is 2.85 % of the final routed signal wirelength (297,593 um). That
floor leaves out the sideways travel to the pins. The strip's flops are far
from uniform: the sequencer, ring node, BIST controller, register file and
merge nodes put 980 flops between x = 320 and 480 um and 323 between 600 and
640, while copies 0 and 7 have 34 pins over strip with no flops below them
at all. Summed over the chains, the farthest flop of each segment lies
6,939 um from its pin (the assignment above, on this placement). Floor and
sideways travel together come to about 15,400 um, or 5.2 %, before any stitch
inside a segment, so no order of these flops reaches 4 %.

Placing the logic by data flow
------------------------------

The plan puts each merge node between its two inputs. Left to timing, the
placer drew the nodes toward the sequencer (node 0 at x = 187 um, node 4 at
339). Regions below each channel (``odb::dbRegion`` fences of 40 to 60 um)
for the seven nodes, below each copy for its command registers and below
each half row for its stream registers were tried at three strip heights:

.. list-table::
   :header-rows: 1

   * - strip
     - regions
     - global route
     - scan wiring
     - signal wirelength
   * - 14 um
     - nodes, commands, halves
     - 13,361 tracks over, 2,006 edges short
     - not routed
     - not routed
   * - 14 um
     - nodes
     - 8,151 tracks over, 1,884 edges short
     - not routed
     - not routed
   * - 17 um
     - nodes
     - 980 tracks over, no edge short
     - 14,951 um (4.31 %)
     - 347,188 um
   * - 17 um
     - none
     - routed
     - 16,987 um (5.72 %)
     - 296,890 um
   * - 14 um
     - none
     - 1 track over
     - 16,071 um (5.40 %)
     - 297,593 um

With the nodes in their regions the chains lost 2,000 um, but the functional
nets gained 50,000 um, the SLVT share rose from 5.3 to 9.5 % and the hold
buffers from 4.5 to 5.5 % of cell area: the share fell mostly because its
denominator grew. The regions were not kept, and the plan stays at a 14 um
strip with no regions.

Result and what is open
-----------------------

``make metrics-top`` on the final top (commit dfca660): scan chain wiring
5.40 % of signal wirelength (16,071 um of 297,593 um), all other chain checks
and the scan shift through 144 chains pass. The target stays open in
``signoff/pending``. This is the third approach to it (order by cost on one
path in top_route_2, this port plan, placement by data flow); each is
recorded with its figure, and none reached 4 %. Reaching it would need the
top's flops spread along the row in proportion to the copies' pins (logic
moved away from the sequencer, which the region trial priced), or fewer and
longer LLR segments, which the copies' equal chains forbid.

The whole sign-off run, made after the change of
`top_setup_1 <top_setup_1.rst>`_ (scan wiring 5.47 %), is
`top_signoff_2 <top_signoff_2.rst>`_.
