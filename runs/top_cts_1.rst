top_cts_1: top clock trees
==========================

``make cts-top`` builds a tree for each of ``clk``, ``ring_clk`` and ``tck``
from the placed top. The copies' timing views carry their insertion delay as
clock tree paths, and the tree builder balances the top's registers against
them, so the copies' clock pins are reached early and the top's flops late::

    [INFO CTS-0901]  Latency 446.2 - 864.6 ps, skew 418.4 ps, largest slew at a register 44.8 ps, wire 8305 um
    [INFO CTS-0901]  Latency 194.7 - 196.8 ps, skew 2.1 ps, largest slew at a register 27.4 ps, wire 316 um

The skew that the builder reports for ``clk`` is that planned gap. Measured at
the SS corner (``reports/4_cts.clock.txt``), the top's registers sit at
771.9 ps on average, and the copies' registers at their pin's arrival plus
353.6 ps inside, between 740.9 and 763.3 ps, so the two levels are within
about 30 ps of each other.

.. list-table::
   :header-rows: 1

   * - clock
     - top registers, mean (ps)
     - spread (ps)
     - copies' registers (ps)
   * - clk
     - 771.9
     - 46.0
     - 740.9 to 763.3
   * - ring_clk
     - 629.8
     - 1.6
     - 586.9 to 622.3
   * - tck
     - 192.0
     - 1.4
     - none

After setup repair at SS and hold repair at FF::

    u_part_0/scan_in[17] (ssb_part)      1476.94 1509.40  -32.46 (VIOLATED)
    u_llr_west.llr_out_data[227]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1639.76 1639.95   -0.19 (VIOLATED)
    scan_out[68] (output)                1360.80 1323.79  -37.02 (VIOLATED)   (hold)

Causes
------

Both misses come from the depth of the tree, which the copies' 350 ps inside
force on the top. A 5 % derate on each side of some 770 ps of uncommon tree is
about 75 ps.

- Setup: three scan entries into the copies in the ``func`` mode, and one LLR
  register at -0.2 ps. The entry
  latch opens on the falling edge, so latch to copy is half a cycle, less the
  derate on both trees.
- Hold: 27 ``scan_out`` ports. The exit latch and the register that the
  port's budget counts from are on branches that part near the root.
- Hold repair added 3,095 buffers. Its worst end at the start was
  ``u_llr_west.llr_out_data[215]`` at -134 ps, a top register on the LLR
  bus at the west end of the row, next to the first copy.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - tree, before repair
     - after repair
   * - WNS (ps)
     - -49.8
     - -122.1
     - -32.5
   * - TNS (ps)
     - -2260.9
     - -9839.0
     - -40.6
   * - hold WNS (ps)
     - -2.5 (ideal)
     - -133.6
     - -37.0
   * - utilization
     - 73.01 %
     - 73.04 %
     - 73.21 %

Still to do: the entry latch is not needed where the segment and the copy's
chain share ``clk``, since both levels are balanced; taking it out there makes
the entry path a full cycle. The exit latches want their own leaf, balanced to
the mean, or a hold margin at ``scan_out``. A shallower trunk (fewer levels to
the copies' pins) would cut the derate loss on every path between the levels.
Not checked: flat timing across the levels, and routing.
