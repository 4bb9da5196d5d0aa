top_route_2: the top to GDS, judged by partial sign-off runs
==========================================================

top_route_1 was routed on the partition's abstract from its clock tree and had
no ECO stage, no GDS and no sign-off run. This session rebuilt it on the
abstract of the routed partition (one corner a session, written without port
drivers), added an ECO stage (``flow/ssb_top/eco.tcl``) and the GDS merge with
the partition's own GDS, and judged each layout with ``signoff run
signoff/ssb_top.toml --only`` on every group except the function group, drc
and lvs. The whole flow from synthesis to GDS takes about 80 s here, so each
fix below was a full rebuild. Five such partial runs were made (A to E); the
final layout (below) went into the whole run `top_signoff_1 <top_signoff_1.rst>`_.

Run A
-----

The first run failed nine groups. Four were configuration: no ``[[allow]]``
for the 298 lockup latches, no ``[[inserted]]`` for the stitched scan (2,708
registers "differ" from the RTL in ``equiv`` and ``rtl``), and 2,380
crossings with no ``[[crossing]]`` entry. The others were real::

    fail drop/VDD: 4.0274 % (at most 1.8), 28.2 mV at u_part_1 (193.536, 101.337)
    fail port_buffers: 241 ports meet logic with no buffer or pad between: iq_data[0], ...
    fail removal/shift/SS: -0.12951 ns (at least 0), rst_n to u_rst_sync.u_stage1/RESETN
    fail hold/shift/SS: -0.044494 ns (at least 0), u_ring_node.request$_DFFE_PP_/QN to u_ring_node.u_request_sync.stage1$_DFF_P_/D
    fail port_skew/func/SS/clk: 0.14462 ns (at most 0.04705), scan_lockup_out_123/CLK at 0.7651, mean 0.6205

Causes and fixes:

- IR drop. Sign-off takes M7 to M9 at 0.4 ohm a square, and the grid had
  1.6 um M8 and M9 straps at a 50 um pitch, so a bump's 8 mA ran through
  about 12 ohm of strap. The deck allows M8 and M9 no wider than 2 um, so the
  straps are now 2 um at a 6 um pitch (two thirds of each layer), and M7
  doubles to a pair every 5.4 um. The bumps sit on a 50 um grid centred on
  the die, VDD and VSS alternating, and each feeds the M9 straps of its rail
  under its 16 um pad at three points (``flow/ssb_top/bumps.tcl`` writes them
  to ``signoff/ssb_top.bumps.toml`` as sign-off's supply sources).
- Port buffers. The top flow buffered no port; ``buffer_ports`` now runs
  after stitching, and any port that still meets a non-buffer gets one.
- Test-mode timing of the reset synchronizers and the top's ring node. In
  shift and capture ``test_mode`` bypasses the synchronizers, so the paths
  into them are false there, and the top's ring node takes the same
  capture-rule exceptions as each copy's (``constraints/ssb_ring_node_test.sdc``,
  now shared by both levels and the flat timing).
- Port skew. The exit latches at the copies' ``scan_out`` pins hung behind
  two extra buffers (a hold fix from top_cts_2), 145 ps after the mean.

Runs B to E
-----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - B
     - grid, port buffers, test-mode exceptions, crossings listed, exit
       latches without their extra buffers
     - IR passes; hold -1.1 ps at FF on ``scan_in[5]``; one synchronizer's
       first stage feeds a lockup latch; port skew 86.1 ps (147 over)
   * - C
     - the tree stage's hold buffers taken out before the global-route
       repair; exit latches on the leaf nearest the mean (rising edge)
     - every group passes but ``clocks``: 414 port registers over, 270 of
       them the east LLR stage (48 ps late) and the 144 exit latches (87 ps)
   * - D
     - new partition (chains by cost, ``runs/part_signoff_4.rst``); exit
       latches chosen by their falling edge; east stage's gate moved
     - port skew 91.3 ps (35 over); the request synchronizer still ended a
       clock run in a segment; ``exceptions`` failed on an SDC that was being
       edited while the run read it
   * - E
     - BIST select registers of the row halves held in func and bist;
       synchronizer first stages traded into slices with a flop of their
       clock
     - ``crossings``, ``exceptions``, ``slack`` pass; port skew 91.6 ps (40
       of 877 port registers over, all exit latches)

Two findings shaped the last runs. First, the tree-stage hold buffers were
sized on placement estimates, and the global-route repair padded ends that
they already covered: taking them out first cut the hold buffers from 2,266
to 1,536 on the same layout (8.85 % to 6.40 % of cell area). Second, every top
port path pays the derates of two whole clock branches, because its budget
counts from one register near the mean with no common path to the capture
register: about 70 ps at SS on each ``llr_in_data`` bit, so those 257 bits
alone take some 700 hold buffers wherever the LLR stage is clocked.

The exit latches open on the falling edge, which reaches them about 50 ps
after the rising edge on the same branch, and sign-off counts that edge for
port skew. Moving them to earlier nets of the tree brought most of them within
the limit, but the nets with a suitable estimate came out up to 25 ps later
once routed and loaded, and near the ends of the row there is no such net
within reach. Three such settings were tried after E. By the flow's own
measure the best left one latch 90 ps behind the mean, and the whole run made
on it read 106 ps, with 98.5 ps of clock slew at TT on latches that hung on
far nets. So the latches now take a line of buffers of their own off each
copy's trunk tap, sized at SS like the delay line so that their falling edge
meets the registers' mean (7 BUFx4, the latches within 12 ps of the mean by
the flow's measure).

The same whole run read -7.3 ps of hold at FF on 54 port paths where the flow
had read +5.6 ps, and -6.0 ps at SS in shift on ``ring_rst_n``, which the flow
had never repaired because func takes it for an asynchronous input. The port
budgets count from a register that the SDC picks when it is read, and every
stage read the SDC before its parasitics. The ECO stage now runs once for each
of func, shift and capture, reads the SDC again on the extracted wires, and
repairs hold to 8 ps in each mode. That run is not recorded further: its
``power``, ``ir`` and ``levels`` checks could not read the partition's report,
whose folder had been emptied by a partition run started by mistake.

Figures of the final top layout
-------------------------------

From ``make eco-top`` and ``flow/metrics/shares.tcl`` at commit 9899b8a:

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_1
     - top_route_2
   * - setup WNS at SS, hold WNS at FF (extracted, func)
     - 0.0, +4.3 ps
     - 0.0, +8.5 ps
   * - router markers
     - 0
     - 0
   * - standard-cell area, utilization
     - 2137.6 um2, 73.14 %
     - 2237.1 um2, 73.2 %
   * - hold buffers, share of cell area
     - 7.82 %
     - 2,219, 8.83 %
   * - scan wiring share, routed
     - 9.42 %
     - 8.69 %
   * - SLVT share
     - 5.2 %
     - 4.1 %

Not checked here: the function group, drc and lvs, which only the whole run
`top_signoff_1 <top_signoff_1.rst>`_ ran.
