Esja-SSB integration
====================

Esja-SSB is placed in the modem as one hard block, ``ssb_top``. It holds
eight hardened copies of the partition ``ssb_part`` (``u_part_0`` to
``u_part_7``) in one row along its north side, and the top's own logic (IQ
fan-out, report merge, sequencer, ring node, TAP and BIST controller) in a
strip below the row and in the two row ends. The 257-bit LLR bus from the
demapper to the LDPC decoder enters on the west edge, passes one register
stage at each end of the die and one in each copy, and leaves on the east
edge. Every other port is on the south edge. The block runs at 1.0625 GHz
(941 ps) at the SS corner, 0.63 V, 100 C.

Both levels carry spare cells, so that a later fix can be made in metal
alone (the Esja-SSB specification, Spare cells), and each copy clocks its
SRAMs only in the cycles that access them and gates its idle register banks
(the specification, Power). Release 1.5 lays out both levels afresh from RTL
that mends three faults of release 1.4 (a ring restart after a capture, the
ring node's frame under the ring reset, and BIST_STATUS under ``rst_n``) and
builds the IQ overrun flag (``SEQ_STATUS`` bit 2, cleared by ``SEQ_COMMAND``
bit 11) from the RTL, where releases 1.2 to 1.4 added it by an ECO. Its
IDCODE is ``0x555B_0001``. Its ports, outline, LLR pins, scan pins and
``clk`` pin lie where release 1.1's did, and the pin placer spreads the other
south-edge pins within the strip of their interface, so those move by a few
um between layouts (see Pins). Its hand-off views are
in ``build/handoff/ssb_top`` and the partition's in ``build/handoff/ssb_part``.

The ports are described in the Esja-SSB interface document and the design in
the Esja-SSB specification. Every figure here names the run that gave it.

Outline and the row
-------------------

.. image:: images/ssb_top_routed.png
   :width: 700
   :alt: the routed top, with the eight copies' cells and wires

The copies are placed unmirrored (R0) from west to east, flush with the north
core edge. Their corners sit on a grid of 0.432 um by 2.16 um from the die's
origin, so that their pins fall on the top's routing tracks (top_place_2).
The channels between copies hold no rows, so no cell is placed there and the
wires between neighbours cross them unbuffered. The top's two LLR stages sit
in the row ends at the height of the copies' LLR corridor.

The outline follows from the copy's size, a 10.8 um channel, a 14 um strip
and 20 um row ends, each rounded up to that grid. The strip was cut from
30 um in top_scan_1.

=================================  ==========================  ==============
item                               size (um)                   run
=================================  ==========================  ==============
copy (``ssb_part``)                108.00 x 139.86             part_signoff_5
die                                981.288 x 155.520           top_signoff_2
core, 0.54 in from the die         980.208 x 154.440           top_signoff_2
copy pitch, channel                118.800, 10.800             top_signoff_2
die's south edge to the copies     15.120                      top_signoff_2
row ends, west and east            20.736, 20.952              top_signoff_2
lower left corner of ``u_part_k``  (20.736 + 118.8 k, 15.120)  top_signoff_2
=================================  ==========================  ==============

The die is 152,610 um2, of which the copies take 79 % (top_signoff_2).

Pins
----

Offsets are in um from the die's south-west corner along the edge, y on the
west and east edges and x on the south edge. They were read from the routed
layouts of release_1_5. The floorplan fixes the LLR pins, the ``clk`` pin
and the scan pins, which follow the chain stitching. The other south-edge
pins are spread by the pin placer within their interface's strip, with at
least 0.096 um (two M5 tracks) between neighbours and no regular pitch, and
they move by a few um between layouts, so the hand-off LEF is the reference
for them.

========================================================  =====  =====  =================================================  =====  =====
top ports                                                 edge   layer  offsets (um)                                       pitch  count
========================================================  =====  =====  =================================================  =====  =====
``llr_in_data``, ``llr_in_valid``                         west   M4     bit ``i`` at 127.164 + 0.096 ``i``, valid 151.740  0.096  257
``llr_out_data``, ``llr_out_valid``                       east   M4     as ``llr_in_``                                     0.096  257
``scan_in[0]`` to ``[143]`` (copies' chains)              south  M5     25.788 to 939.372, 18 below each copy              free   144
``scan_out[0]`` to ``[143]``                              south  M5     33.996 to 952.572, 18 below each copy              free   144
``scan_in[144]``, ``scan_in[149]`` (LLR stages' chains)   west,  M6     149.328, 136.464                                          2
                                                          east
``scan_`` of chains 144 to 149, the other 10              south  M5     182.652 to 741.948, below the chains' ends         free   10
``ring_in_data``, ``ring_in_valid``                       south  M5     378.300 to 390.588                                 free   49
``rpt_data``, ``rpt_valid``, ``rpt_last``, ``rpt_ready``  south  M5     417.564 to 522.492                                 free   67
``iq_data``, ``iq_valid``                                 south  M5     399.516 to 498.012                                 free   33
``ring_out_data``, ``ring_out_valid``                     south  M5     889.020 to 911.580, below ``u_part_7``             free   49
``tms``, ``tdi``, ``tdo``, ``trst_n``, ``tck``            south  M5     499.068 to 526.908                                 free   5
``clk``, ``ring_clk``                                     south  M5     490.668, 389.628                                          2
``rst_n``, ``ring_rst_n``                                 south  M5     398.076, 398.172                                          2
``scan_en``, ``test_mode``                                south  M5     493.116, 504.060                                          2
========================================================  =====  =====  =================================================  =====  =====

That is 1,023 signal pins, with ``VDD`` and ``VSS`` on M9. Bit ``i`` of the
LLR bus lies 112.044 + 0.096 ``i`` um above a copy's south edge on both of its
sides, which is 127.164 + 0.096 ``i`` in the die, so the bus runs on one M4
track a bit from the west pin through every copy and channel to the east pin.
The copies' 784 signal pins are listed below for reviews of the channels.

==============================================  ==========  =====  =================================================  ========
partition ports                                 edge        layer  offsets from the copy's corner (um)                count
==============================================  ==========  =====  =================================================  ========
``llr_in_``, ``llr_out_``                       west, east  M4     bit ``i`` at 112.044 + 0.096 ``i``, valid 136.620  257 each
``scan_in``, ``scan_out``                       south       M5     5.052 to 87.036, 13.260 to 100.236                 18 each
``cand_``                                       south       M5     17.436 to 34.140                                   67
``ring_``, ``part_id``                          south       M5     35.580 to 60.156                                   103
``seq_``, ``bist_``                             south       M5     28.092 to 68.988                                   27
``iq_``                                         south       M5     78.012 to 87.132                                   33
``clk``, ``scan_en``, ``rst_n``, ``test_mode``  south       M5     54.012, 57.468, 43.452, 107.196                    4
==============================================  ==========  =====  =================================================  ========

Supplies
--------

The chip feeds the block from bumps on a 50 um grid centred on the die, VDD
and VSS alternating (VDD where column plus row is even). On the present
outline of top_signoff_2 that is 20 columns by 3 rows, 30 bumps of each rail,
the first at (15.644, 27.760). Each bump lands on every M9 strap of its rail
under its 16 um pad, and sign-off's IR analysis takes it as an ideal source
at three points along the pad. The drop in the package and the bumps is the
chip's.

Inside the block the current runs down these levels:

- M9 (the block's supply pins) and M8 straps of 2 um, the widest the rule
  deck allows, at a 6 um pitch, two thirds of each layer (top_route_2).
- M7 straps of 0.544 um over the whole die, a VDD and VSS pair every 5.4 um
  (top_route_2), which cross the copies and join their M6 supply pins at
  every crossing.
- The copy's supply pins are its M6 straps, 0.288 um wide at a 5.4 um pitch
  across its core (26 of each rail, part_signoff_5). Below them each copy has
  M5 straps, macro grids onto the SRAMs' M4 bars, and M1 and M2 rails. The
  strip has the same straps and rails.

The limit of 3 % per rail applies at 1.25 times the full-search power. Each
level's own drop is held at sign-off against its share at the workload's
power (all copies searching), and the shares add to 2.4 %, which is 3 % at
1.25 times that power. The partition's analysis starts from ideal supplies at
its M6 pins. The top's runs from the bumps to those pins and to the strip's
cells, with every copy's current drawn.

========================================  =====  ===================  ==============
level                                     limit  measured (estimate)  run
========================================  =====  ===================  ==============
partition, M6 pins to cells               0.6 %  0.33 % (2.28 mV)     release_1_5
top, bumps to the copies' pins and cells  1.8 %  0.56 % (3.93 mV)     release_1_5
both, at the workload's power             2.4 %  0.89 %               release_1_5
both, at 1.25 times that power            3.0 %  1.11 %               release_1_5
========================================  =====  ===================  ==============

The workload's power is 15.20 mW a copy and 127.55 mW for the block
(release_1_5), against 27.49 and 225.93 mW in release 1.3. Both are
estimates, because the SRAMs' part rests on their abstract views.

Clocks
------

``clk`` enters at the middle of the south edge. A trunk of BUFx12 stages at
most 170 um apart (top_cts_2) runs along the strip, 10 um above the die's
edge, and halves toward the copies as an H-tree, so every copy's ``clk`` pin
is the same run of wire and buffers from the port. Each copy builds its own tree
from that pin, with the SRAM clock pins on its register leaves. The top's own
registers hang on a tree behind a delay line, which the tree stage sizes
and the post-route repair trims, so that their mean arrival meets the
copies' registers' mean less a lead of 10 ps. In release 1.5 the line is one
BUFx4 stage and the trim gave the registers' root buffer the size BUFx6f
(LVT), and flat timing reads the lead at 10.1 ps at SS and 11.7 ps at FF
(top_skew_4). The lockup latches at the head of the exit
segments, below the copies' ``scan_out`` pins, hang on short lines of
buffers off each copy's trunk tap. ``ring_clk`` has a small tree in each level, and
``tck`` stays in the top.

============  ====================  ====================================  ==================================
clock         top pin               copy pin                              period
============  ====================  ====================================  ==================================
``clk``       490.668               54.012, the middle of its south edge  941 ps, 10 ns in shift and capture
``ring_clk``  389.628               47.580                                10 ns
``tck``       499.068               none                                  20 ns
============  ====================  ====================================  ==================================

The pin offsets are in um along the south edge, from the layouts of
release_1_5.

Every port budget of the top counts from the mean clock arrival at the top's
own port registers, not counting the copies' registers, in the top's own
sign-off run and in flat timing alike (flat timing names the top register
nearest that mean as the reference of each clock). The modem's flops on the
other side should be clocked in step with that arrival, or the difference
comes out of the budget. The Liberty views carry the insertion as clock-tree
arcs on the clock pins.

=================================================  ===================  ===================  ===================  ==============
figure                                             SS (ps)              TT (ps)              FF (ps)              run
=================================================  ===================  ===================  ===================  ==============
copy, ``clk`` pin to its port registers, mean      343.7                242.1                183.8                release_1_5
copy, ``ring_clk`` pin to its port registers       150.5                104.7                78.3                 release_1_5
top ``clk`` port to the top's port registers       681.4                485.5                372.2                release_1_5
top ``ring_clk`` port to the top's port registers  592.8                413.8                311.3                release_1_5
top ``tck`` port to the TAP's port registers       360.3                251.9                189.3                release_1_5
``clk`` registers of both levels, flat             660.5 to 711.6       not measured         361.0 to 396.9       release_1_5
``clk`` skew over both levels, flat                51.1                 not measured         35.9                 release_1_5
=================================================  ===================  ===================  ===================  ==============

The skew limit through the hierarchy is 100 ps, counted over the
edge-triggered registers of both levels (59,773). The lockup latches at the
copies' scan pins open on the falling edge and stand outside it. Sign-off
also holds the clock of every port register within 47.05 ps of the mean at
its active edge (5 % of the period); the worst was the west LLR stage's
``llr_out_data[105]`` at 23.7 ps at SS, and the worst clock slew was 30.9 ps
against 60 ps (release_1_5). The mean rows are sign-off's means over the port
registers of each clock, and flat timing read the top's registers at
681.2 ps (SS) and 372.4 ps (FF) against the copies' 691.3 and 384.1 ps
(release_1_5).

Modes and constraints
---------------------

=======  =============  ===========  ===========  ===================================================
mode     ``test_mode``  ``scan_en``  BIST select  clocks
=======  =============  ===========  ===========  ===================================================
func     0              0            0            ``clk`` 941 ps, ``ring_clk`` 10 ns, ``tck`` 20 ns
bist     0              0            1            as in func
shift    1              1            free         ``clk``, ``ring_clk`` 10 ns in phase, ``tck`` 20 ns
capture  1              0            free         as in shift, one clock pulse a capture cycle
=======  =============  ===========  ===========  ===================================================

In func and bist the BIST select is held by case analysis on the TAP's
register, its synchronized copy and the two registers that carry it to the
halves of the row. Every clock has 30 ps of setup and 8 ps of hold
uncertainty and 5 % on-chip variation, 10 % on the SRAM cells. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF. The crossings between
``clk`` and ``ring_clk`` in func and bist, and between ``tck`` and ``clk`` in
every mode, pass two-flop synchronizers and are bounded to 941 ps with no
hold check.

The test program must keep the capture rule. In shift and capture
the tester drives ``clk`` and ``ring_clk`` in phase at 100 MHz, and a capture
cycle pulses exactly one of them, never both (the specification, section
"Levels and clocks"). The ring nodes' functional crossings are then never
launched and captured by two separately delivered edges, so the SDC bounds
them as in func, with no hold check. The chains' crossings through lockup
latches stay timed, and shift may pulse both clocks. The chain files state
the rule in their header.

===================================================================  ============  ==========================  ==============
top ports (max budget, every min is 0)                               clock         func, bist                  shift, capture
===================================================================  ============  ==========================  ==============
``iq_data``, ``iq_valid`` (in)                                       ``clk``       420 ps                      420 ps
``rpt_ready`` (in), ``rpt_data``, ``rpt_valid``, ``rpt_last`` (out)  ``clk``       380 ps                      380 ps
``llr_in_`` (in), ``llr_out_`` (out)                                 ``clk``       470 ps                      470 ps
``ring_in_`` (in), ``ring_out_`` (out)                               ``ring_clk``  4 ns                        4 ns
``tms``, ``tdi`` (in), ``tdo`` (out)                                 ``tck``       8 ns                        8 ns
``scan_in`` (in), ``scan_out`` (out)                                 ``clk``       300 ps                      3.8 ns
``rst_n``, ``ring_rst_n`` (in)                                       own clock     asynchronous, 941 ps bound  4 ns
``trst_n`` (in)                                                      none          941 ps bound, no hold       as in func
``test_mode``, ``scan_en`` (in)                                      static        case analysis               case analysis
===================================================================  ============  ==========================  ==============

Between the top and a copy every ``clk`` port is registered at its pin on
both sides. Each side gets half the period less the uncertainty and a skew
margin, ``(941 - 30 - 100) / 2`` = 405 ps, rounded to 400 ps (the
specification, section "Port budgets"). The copies' ``ring_`` ports take
4 ns, their ``scan_`` ports 400 ps in func and bist and 4 ns in shift and
capture, and the top's scan ports, which join the copies' scan pins through
a port buffer alone, keep inside those budgets. The ``scan_in`` ports of a
copy's chains 4 to 11 (``scan_in[18c + k]``) are timed on ``ring_clk``,
because those chains begin on the copy's ``ring_clk`` flops. ``part_id``,
which the top ties, is bounded to 941 ps with no hold check.

================================================  =====================  ==============
figure                                            value                  run
================================================  =====================  ==============
partition, setup and hold, worst mode and corner  +36.0 ps, +10.6 ps     release_1_5
top alone, setup and hold, worst mode and corner  +58.4 ps, +12.2 ps     release_1_5
flat, func and bist, SS, setup and hold           +33.9 ps, +28.0 ps     release_1_5
flat, func and bist, FF, setup and hold           +304.1 ps, +10.7 ps    release_1_5
flat, shift and capture, SS, setup and hold       +4,622.5 ps, +28.0 ps  release_1_5
flat, shift and capture, FF, setup and hold       +4,807.8 ps, +10.7 ps  release_1_5
LLR latency, top pins to top pins (limit 11)      10 cycles              release_1_5
================================================  =====================  ==============

The slack figures are estimates wherever a path touches an SRAM. Flat timing
judges the paths inside and between the levels; the top's ports are judged
by the top's own run, whose budgets count from the top's registers (flat
timing reads the ports' hold at -7.1 ps at FF, against a mean that includes
the copies' registers).

Resets
------

==============  ============  =====================  ===========================================
reset           domain        minimum                in the block
==============  ============  =====================  ===========================================
``rst_n``       ``clk``       16 ``clk`` cycles      two-flop synchronizer, two register stages,
                                                     then each copy's pin register
``ring_rst_n``  ``ring_clk``  8 ``ring_clk`` cycles  two-flop synchronizer, then each copy's pin
                                                     register
``trst_n``      ``tck``       2 ``tck`` cycles       asynchronous clear of every TAP flop
==============  ============  =====================  ===========================================

The synchronizers assert at once and release two edges after the pin. Every
other flop but the TAP's resets synchronously, so a domain's clock must run
for the whole minimum length. The resets need no order, and each domain
resets as it does alone whether or not the others are in reset (the
interface document, section "Resets as seen at the ports"). The first access
after a reset ends is taken normally. The LLR
stages have no reset and pass every beat, also while ``rst_n`` is low.
``trst_n`` clears the BIST select and launch, which stops a BIST run in
progress. A BIST run destroys the memories' contents, so the sequencer must
send a new START afterwards. In shift and capture ``test_mode`` bypasses the
synchronizers, and the tester drives ``rst_n`` and ``ring_rst_n`` as
synchronous inputs with the 4 ns budget above.

Register ring
-------------

The register ring is a daisy chain on ``ring_clk``. A frame (48 bits and a
valid) enters at ``ring_in_``, passes the top's node and then ``u_part_0`` to
``u_part_7``, and leaves at ``ring_out_`` straight from the hop register of
``u_part_7``. Between neighbours it runs along the strip from one copy's
``ring_out_`` pins to the next copy's ``ring_in_`` pins.

============  =========  =====================================
node          ring node  ``ring_clk`` registers a frame passes
============  =========  =====================================
top           0          1
``u_part_k``  8 + k      2 (pin register and hop register)
whole ring               17
============  =========  =====================================

At the rated clocks a frame comes back after 21 ``ring_clk`` cycles, 17 for
the hops and about 4 for the handshake of the node that takes it, and later
while ``rst_n`` holds the ``clk`` side or a ``PEAK_DATA`` read waits for an
insertion. A frame for a node that does not exist comes back after 17 cycles
with bit 46 clear. The processor keeps one frame in the ring at a time,
because a second frame can be dropped.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts,
one folder a level with a checksum list. The partition's files are named
like the top's. The views of release 1.5 were written by its release run
(release_1_5), whose record lists their SHA-256.

=======  =======================================================  ====================================================
view     files                                                    notes
=======  =======================================================  ====================================================
GDS      ``ssb_top.gds``                                          the copies' GDS merged in, SRAMs as empty cells
LEF      ``ssb_top.lef``                                          each layer that the level uses blocked whole
Liberty  ``ssb_top_slow.lib``, ``_typical.lib``, ``_fast.lib``    SS, TT and FF, one session a corner, no port drivers
netlist  ``ssb_top.v``                                            the final routed netlist
SPEF     ``ssb_top.spef``                                         one extraction of the final layout
SDC      ``ssb_top_func.sdc``, and likewise bist, shift, capture  as resolved on the final layout
chains   ``ssb_top_chains.txt``                                   each chain's ports and cells in order, the
                                                                  shift conditions and the capture rule
BIST     ``ssb_top_bist_netlist.txt``                             top only, BIST and TAP run on routed netlists
spares   ``ssb_top_spares.txt``                                   every spare's instance, cell, place and state (free,
                                                                  used or tie)
=======  =======================================================  ====================================================

A spare flop is on no chain until a metal change uses it, and the spare
inventories mark every spare free or tie.

The top's chain file holds the chip's 150 chains of 405 to 413 flops: 144
through one chain of a copy each, 35 of them with an exit segment of top
flops, and 6 of the top's own flops (release_1_5). On the routed
netlists BIST takes 5,129 core cycles with no fail bit, and a stuck cell in
copy 5's bank B is reported as that bit alone (release_1_5).

What was not checked
--------------------

- Nothing has been measured on silicon.
- The SRAM views have one corner only, so every Liberty view and slack figure
  rests on the typical SRAM timing (under a 10 % derate in the timing runs),
  and the power and IR drop on the specification's SRAM power. Such figures
  are marked as estimates above. The SRAMs have no layout either, so DRC and
  LVS stop at their LEF pins (part_route_1).
- DRC draws a sample of windows at each level (317 of the top's 1,584 in
  top_signoff_2), and the kit has no antenna rules. That rule M4.W.3 is met
  in the copies' macro grids rests on the list of via masters in
  part_signoff_5, not on the sample.
- Flat timing did not cover the typical corner or ``ring_clk`` skew across
  the levels (release_1_5).
- No change has been mapped onto the partition's spares; their share and
  reach are measured (``make metrics-part``), their use only planned.
- ``part_id`` is taken as static by the crossing check, not verified
  (part_signoff_1).
- The BIST netlist simulation has zero delay (release_1).
