part_cts_1 and part_cts_2: partition clock trees
================================================

``make cts-part`` builds the partition's trees from the placed stage:

- ``clk`` enters at the middle of the south edge. The four SRAM clock pins
  leave the ``clk`` net before the build and each goes onto the register leaf
  whose driver is nearest after it, so the SRAMs are clocked with their
  registers rather than from a macro tree of their own.
- ``ring_clk`` gets its own tree of 155 sinks.
- Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), and the
  skew is bounded at 30 ps.
- The SDC is read again after ``set clock_tree_built 1``, so the port budgets
  count from the registers' mean arrival. Setup is repaired at SS and hold at
  FF, both corners loaded, with 10 ps of hold in hand for flat timing at the
  top.
- The insertion delay goes to ``reports/4_cts.clock.txt``.

part_cts_1
----------

The first tree missed by 118 ps, on the bound from ``part_id`` into the ring
node's ``ring_clk`` registers::

    Startpoint: part_id[1] (input port clocked by clk)
    Endpoint: u_ring_node.ring_out_data[32]$_SDFFE_PP0P_
                          400.0  781.8 ^ input external delay
                               1035.1   data arrival time
                          941.0  941.0   max_delay
                                -117.8   slack (VIOLATED)

``part_id`` was a ``clk`` input with a 400 ps budget. Behind the tree that
budget counts from the mean ``clk`` arrival (382 ps here), but the crossing
bound into ``ring_clk`` (``set_max_delay 941 -ignore_clock_latency``) takes
off no latency at a port, so the tree's latency was charged to the wire.
``part_id`` is tied to the copy's number at the top and never changes, so it
now has no input delay, only the 941 ps bound from the pin and no hold check,
as the top's resets have. The early sign-off notes it as timed by
``set_max_delay`` alone, and ``check_sdc`` accepts an endpoint that only such
a bound reaches.

part_cts_2
----------

With that constraint, and the package at 18 chains and 14 lanes, the tree
met setup and hold::

    [INFO CTS-0901]  Latency 351.5 - 359.6 ps, skew 8.1 ps, largest slew at a register 38.0 ps, wire 10060 um
    [INFO CTS-0901]  Latency 172.7 - 173.5 ps, skew 0.8 ps, largest slew at a register 28.0 ps, wire 268 um
    clock: u_bank_a.u_mem/clk on clknet_leaf_70_clk, 22.2 um from its driver
    [INFO RSZ-0032] Inserted 1692 hold buffers.

Insertion delay at the register clock pins, from ``reports/4_cts.clock.txt``
(the spread takes in the registers behind clock gates):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - least (ps)
     - mean (ps)
     - largest (ps)
     - spread (ps)
   * - clk
     - SS
     - 344.7
     - 346.9
     - 384.4
     - 39.7
   * - clk
     - FF
     - 183.1
     - 187.8
     - 217.6
     - 34.5
   * - ring_clk
     - SS
     - 169.4
     - 169.8
     - 170.1
     - 0.7
   * - ring_clk
     - FF
     - 86.9
     - 87.5
     - 87.8
     - 0.9

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - tree, before repair
     - part_cts_2
   * - WNS (ps)
     - +12.6
     - -15.4
     - +28.3
   * - TNS (ps)
     - 0
     - -20.6
     - 0
   * - hold WNS (ps)
     - -5.8 (ideal)
     - -92.2
     - +10.1
   * - utilization
     - 58.64 %
     - 59.16 %
     - 60.13 %

Hold repair added 1,692 buffers (1.6 % of area). Its worst end at the start
was ``iq_data_q[8]``, a register at an input port, whose hold counts from the
mean arrival with a -min of 0. The abstract (``make abstract-part``) is written from this stage: one LEF, and a
Liberty view for each of SS, TT and FF, each in a session of its own and from
the SDC without ``set_driving_cell``. Its ``clk`` pin carries a clock tree path
of 299 to 351 ps at SS. Not checked yet: the views against flat timing, and
anything after routing.
