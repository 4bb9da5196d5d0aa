Esja-SSB test program
=====================

Esja-SSB is tested through three features. An IEEE 1149.1 TAP on ``tck``
identifies the block and drives the memory BIST. The BIST tests the four SRAM
macros of all eight copies at once at the core clock and reports one fail bit
for each macro. Full scan covers every flop except the TAP's and the two reset
synchronizers', on 150 chains: 144 that run through the copies, some of them
with a few of the top's flops at their end, and 6 of the top's own flops. The logic behind all three is
described in the Esja-SSB specification (sections "TAP and BIST controller",
"BIST engine" and "Test structure"), and the ports in the Esja-SSB interface.

TAP
---

The instruction register is 4 bits long, and there is no boundary-scan
register, since the block's ports are inside the modem. ``tms`` and ``tdi``
are sampled on the rising edge of ``tck`` (20 ns), and ``tdo`` changes on the
falling edge and is 0 outside Shift-IR and Shift-DR. The registers shift
toward ``tdo`` least significant bit first. Capture-IR loads ``0001``, which an
instruction scan returns on ``tdo`` as 1, 0, 0, 0.

``trst_n`` low selects IDCODE and clears the BIST select and launch registers.
Hold it for at least two ``tck`` cycles with ``tck`` running, because the
TAP's synchronizer for the BIST done signal clears only on a ``tck`` edge.
Five ``tck`` cycles with ``tms`` high also select IDCODE and clear the select,
but leave the launch register as it was.

==========  ============  ======  ============================================  ==============================
code        instruction   length  Capture-DR loads                              Update-DR
==========  ============  ======  ============================================  ==============================
``0001``    IDCODE        32      the layout's version in bits 31:28, then      no effect
                                  ``0x55B_0001`` (see below)
``1000``    BIST_CTRL     2       bit 0 the current BIST select, bit 1 zero     sets the select from bit 0,
                                                                                and a 1 in bit 1 toggles the
                                                                                launch request
``1001``    BIST_STATUS   49      done, fail bits and count once done is        no effect
                                  seen, all zeros before
any other   BYPASS        1       0                                             no effect
==========  ============  ======  ============================================  ==============================

The IDCODE's version field tells the program which layout it holds. Each bit
comes from a pair of tie cells beside the IDCODE register, so a metal-only
change can set it.

=====================================  =======  ===============
layout                                 version  IDCODE
=====================================  =======  ===============
top of releases 1.0 and 1.1            1        ``0x155B_0001``
ECO'd top of release 1.2               1        ``0x155B_0001``
base top of release 1.3 (spares)       2        ``0x255B_0001``
metal-ECO'd top of release 1.3         3        ``0x355B_0001``
base top of release 1.4 (power)        2        ``0x255B_0001``
metal-ECO'd top of release 1.4         4        ``0x455B_0001``
top of release 1.5                     5        ``0x555B_0001``
=====================================  =======  ===============

Release 1.2's all-layer ECO changed no IDCODE bit, so its top reads release
1.1's version and a program cannot tell the two apart by IDCODE. Every later
layout that is shipped has a version of its own. The bases are never shipped
alone, so the bases of releases 1.3 and 1.4 both read version 2.

Any code not listed, ``1111`` among them, selects the 1-bit bypass register.

=====  ====================  =============================================
bits   IDCODE field          value
=====  ====================  =============================================
31:28  version               ``0x5`` (the layout table above)
27:12  part number           ``0x55B0``
11:1   manufacturer id       ``0x000``, left at zero
0      fixed                 1
=====  ====================  =============================================

A manufacturer id of zero is not an assigned JEDEC code. The program should
compare the whole word and not decode the field.

=====  ==================================================================
bits   BIST_STATUS field
=====  ==================================================================
0      done
32:1   fail bits, bit ``4i + 1 + k`` for macro ``k`` of copy ``i``
48:33  ``clk`` cycles from the launch to the end of the run, saturating at 65,535
=====  ==================================================================

===  ==========  ==================  ============
k    macro       instance in copy i  words x bits
===  ==========  ==================  ============
0    bank A      ``u_bank_a``        256 x 64
1    bank B      ``u_bank_b``        256 x 64
2    grid        ``u_grid``          256 x 128
3    peak list   ``u_peaks``         64 x 28
===  ==========  ==================  ============

Memory BIST
-----------

BIST runs with ``test_mode`` and ``scan_en`` low, ``clk`` at its functional
941 ps, and ``rst_n`` and ``ring_rst_n`` released after their minimum lengths
(Esja-SSB interface, "Resets as seen at the ports"). Each scan below starts and
ends in Run-Test/Idle. An instruction scan takes ``tms`` 1, 1, 0, 0, then the
four bits with ``tms`` high on the last, then 1, 0. A data scan takes ``tms``
1, 0, 0, then the bits with ``tms`` high on the last, then 1, 0. This is the
sequence of both benches and of the routed-netlist bench.

====  ========================================  ==========  ===============  ==================================
step  scan                                      ``tdi``     ``tdo``          effect
====  ========================================  ==========  ===============  ==================================
1     ``trst_n`` low for two ``tck`` cycles,                                 IDCODE selected, BIST select 0
      then ``tms`` low for one
2     data, 32 bits                             zeros       ``0x555B_0001``  identity check
3     instruction ``1000``                      0, 0, 0, 1  1, 0, 0, 0       BIST_CTRL selected
4     data ``01``                               1, 0        bit 0 is 0       BIST select 1, so the engines own
                                                                             the macros
5     data ``11``                               1, 1        bit 0 is 1       launch, the copies' engines start
                                                                             in the same cycle
6     instruction ``1001``                      1, 0, 0, 1  1, 0, 0, 0       BIST_STATUS selected
7     data, 49 bits, repeated until bit 0 is 1  zeros       status           result
8     instruction ``1000``, then data ``00``                                 BIST select 0, the macros return
                                                                             to the core
====  ========================================  ==========  ===============  ==================================

The ``tdi`` and ``tdo`` columns list bits in shift order, first bit first.

A 1 in bit 1 with bit 0 at 0 is lost, because the controller acts on a launch
only while the select is 1. The controller also takes a launch written
together with the select (``11`` in one scan, step 5 straight after step 3).
The top bench's run ``+test=bist_launch +seed=8`` launches that way and reads
5,129 cycles with no fail bit. ``make bist-netlist`` runs the routed-netlist bench
both ways, and on the release 1.5 layouts the one-scan launch also read
5,129 cycles with no fail bit (release_1_5). The done
bit reaches ``tck`` through a two-flop synchronizer, and until it is seen the
whole register captures zeros, so a poll with bit 0 at 0 says nothing about
failures. A run takes 5,129 ``clk`` cycles, about 4.8 us at 1.0625 GHz. A
program can wait that long and read the status once, or poll. A further ``11`` starts a
new run and clears done, so the status reads zeros until that run ends.
Done, the fail bits and the count hold until the next launch or ``rst_n``;
``trst_n`` and Test-Logic-Reset leave them. ``trst_n`` stops a run, and
``rst_n`` returns the controller to idle but keeps the select, which is a TAP
register. A capture of BIST_STATUS as ``rst_n`` falls reads the held status
or zeros. Each copy needs a new START afterwards, because BIST overwrites the
macros and a search in progress loses its accesses (Esja-SSB interface,
"Where requests meet").

Cycle count
~~~~~~~~~~~

The count is 5,120 cycles of March C- on the 256-word macros (two backgrounds,
ten operations a word) and 9 cycles of launch and read pipeline. It is counted
in ``clk`` cycles from the launch and does not depend on ``tck``. A good
device reads 5,129 with all fail bits 0. The benches accept 5,120 to 39,999
against the limit of 40,000.

===================================================================  ======  ================
``bist_cycles``                                                      cycles  run
===================================================================  ======  ================
top bench on the RTL, BIST_STATUS through the TAP                    5,129   release_1_5
partition bench on the RTL, ``bist_start`` to ``bist_done`` at pins  5,126   release_1_5
routed top with eight routed copies, through the TAP                 5,129   release_1_5
===================================================================  ======  ================

Failing cells
~~~~~~~~~~~~~

Each engine keeps one sticky fail bit for each of its macros. The fail field
(BIST_STATUS bits 32:1) names the copy and the macro, with bit ``4i + k`` of
the field for copy ``i`` and macro ``k``. The address and the bit of a failing
cell are not stored and cannot be read out. A failing device is therefore
located to one macro of one copy and no further.

``make bist-netlist-fault`` runs the routed-netlist bench with a faulty model
of the 256 x 64 macro, in which bit 17 of word ``0x5A`` of copy 5's bank B
(``u_part_5.u_bank_b.u_mem``) is stuck at 1. The run that expects no fail
bits must fail, and the run that expects field bit 21 alone must pass. Both
did on the final netlists of release_1_5.

====================================  ================  ==================================
figure                                project's models  stuck cell in copy 5, bank B
====================================  ================  ==================================
fail field (BIST_STATUS 32:1)         ``0000_0000``     ``0020_0000``, bit 21 (4 x 5 + 1)
``bist_cycles``                       5,129             5,129
status scans until done               6                 6
verdict with no fail bits expected    PASS              FAIL
====================================  ================  ==================================

Field bit 21 is BIST_STATUS bit 22. Only the fault model's message names
word ``0x5A`` and bit 17. The same build with the fault in copy 0's bank A
read ``0000_0001``. No fault in the grid or the peak list was simulated.

Scan
----

In both scan modes the tester drives ``clk`` and ``ring_clk`` in phase at
100 MHz (10 ns) through the functional clock trees, the top's trunk and the
copies' trees. There is no separate scan clock. With the two reset
synchronizers bypassed by ``test_mode``, ``rst_n`` and ``ring_rst_n`` reach
the synchronous resets straight from their pins and are ordinary pattern
inputs, timed like ``scan_in``. The clock gates take ``scan_en`` at their test
enable. Gated flops therefore shift, and in capture the gates follow their
functional enables.

=======  ===========  =========  ===============================================
mode     test_mode    scan_en    clocks in a cycle
=======  ===========  =========  ===============================================
shift    1            1          ``clk`` and ``ring_clk`` together
capture  1            0          exactly one of ``clk`` and ``ring_clk``, never both
=======  ===========  =========  ===============================================

The capture rule comes from the ring nodes. Their handshakes cross between
``clk`` and ``ring_clk`` flops, and in the test modes those paths are bounded
in delay but not checked for hold. If both clocks pulsed in one cycle, skew
between the tester's two clock channels could corrupt a captured bit
(Esja-SSB specification, "Levels and clocks", and Design review, finding
R2-4). Shift pulses both, because lockup latches sit at the chains' clock
crossings. ``test_mode`` and ``scan_en`` are held constant in each mode's
timing, and their propagation is not timed. We change ``scan_en`` with
both clocks stopped and allow for its tree, whose delay is not measured.

The TAP is on no chain. Hold ``trst_n`` low through scan. The TAP then stays
in Test-Logic-Reset, and its select and launch outputs, which scanned
synchronizers in the BIST controller capture, stay at 0.

Each scan port has 3.8 ns of the 10 ns period outside the chip, counted from
the mean clock arrival at the top's registers (Esja-SSB integration notes,
"Clocks"). ``scan_in`` is timed to the rising edge of ``clk``.
Each ``scan_out`` is driven by an exit latch that opens on the falling edge,
and it is timed from that edge. A new bit is guaranteed 6 ns after a falling
edge and holds until the next one. With an even duty cycle, ``scan_out`` is
therefore strobed in the high phase of ``clk``, at least 1 ns after the rising
edge. The zero-delay shift simulation reads 1 ns before each rising edge,
which gives the same bit there.

``scan_out[j]`` shows the bit shifted into ``scan_in[j]`` as many cycles
earlier as chain ``j`` has flops, complemented where the chain file gives an
inversion of 1. The lockup latches add no cycle. A pattern shifts for the
longest chain, and the shorter chains take filler bits at the front.

Chains
~~~~~~

Chain ``j`` below 144 enters at ``scan_in[j]``, runs through copy
``j / 18``'s chain ``j mod 18`` and leaves at ``scan_out[j]``. Both ports sit
on the south edge right below the copy's pins. Chains 144 to 149 hold the
top's own flops, west to east. A copy's chain holds 405 or 406 flops, and
every chain of the chip holds 405 to 413.

.. list-table::
   :header-rows: 1

   * - chains j
     - path
     - ``scan_in``
     - length
   * - 0 to 143
     - copy ``j / 18``, its chain ``j mod 18``, and on 35 of them an exit
       segment of 4 to 7 top flops
     - south edge, below the copy's pin; on ``ring_clk`` for ``j mod 18``
       of 4 to 11
     - 405 to 413
   * - 144
     - west LLR stage, then the strip's westmost flops
     - west edge, beside the stage
     - 413
   * - 145 to 148
     - runs of the strip's flops in x
     - south edge, below the first flop
     - 413
   * - 149
     - east LLR stage, then the strip's eastmost flops
     - east edge, beside the stage
     - 413

An exit segment begins with the lockup latch ``scan_lockup_out_j`` below the
copy's ``scan_out`` pin and holds the top flops nearest that pin, with the
port below its last flop. On the final top the exit segments sit on chains 2
to 12 and 17 of ``u_part_1``, 7 to 14 and 17 of ``u_part_2``, 10 to 13 of
``u_part_3`` and 8 to 16 of ``u_part_4``. The chain file gives each chain's
length and cells, and the shift simulation passed on all 150 chains
(top_scan_2).

All lockup latches are ``DLLx1``, transparent while the clock is low, on the
clock of the flop that launches into them. A latch opens on the falling edge
and closes on the rising edge, holding a bit for the half cycle in which the
next flop, on another clock branch, captures.

==========================  ==========================================  ==========
latch                       where                                       clock
==========================  ==========================================  ==========
``scan_lockup_out_j``       below the copy's ``scan_out`` pin, at the   ``clk``
                            head of an exit segment
``scan_lockup_top_j_n``     in top chain ``j``, from ``clk`` flops to   launching
                            the ring node's ``ring_clk`` flops and      flop's
                            back (chains 145 and 146)
``scan_lockup_k_n``, copy   in copy chain ``k``, after the copy's       ``ring_clk``
                            ``ring_clk`` flops, which lead it
==========================  ==========================================  ==========

No latch stands at a port. A copy's chains 4 to 11 begin on its ``ring_clk``
flops, so their ``scan_in`` ports are timed on ``ring_clk``. Every other
port is timed on ``clk``, and every top chain begins and ends on a ``clk``
flop. The exit latches of a copy hang on a line of buffers off the copy's
trunk tap, sized so that their falling edge meets the mean arrival at the
top's registers, and the line's last stage drives groups of up to six
latches. The chain file gives the clock of each latch.

Chain file
~~~~~~~~~~

``make handoff`` traces the final layouts of both levels and writes
``ssb_top_chains.txt`` and ``ssb_part_chains.txt`` into the hand-off folders,
beside a checksum list of each folder. The top's file is the one for the
test program. It lists each copy's cells in place, under the copy's instance
name, with their clocks mapped to the top's clock ports. The partition's file
is needed only to test a copy alone. The checksums of both files are in the
release record, and a program is built only from files that match them.

A program is built from the chain file of the layout that it tests, since
each layout's placement sets its chains' cells, lengths and inversions. The
chain files list no spare flop, because a spare flop is on no chain until a
metal change uses it.

The file is plain text with one record a line and fields separated by spaces.
Its first line is a comment saying that it is generated, and the header
records follow.

================  ===============================================================
record            contents
================  ===============================================================
``design``        ``ssb_top`` or ``ssb_part``
``stage``         the layout stage traced, ``6_final``
``shift``         ``test_mode=1 scan_en=1 clk=10ns ring_clk=10ns in_phase``
``capture_rule``  a capture cycle pulses exactly one of ``clk`` and ``ring_clk``, never both
``chains``        the number of chains, 150 at the top and 18 in a copy
================  ===============================================================

Each chain is a ``chain`` record followed by one ``cell`` record for each
cell on its path, in shift order from ``scan_in``::

    chain chain0 in scan_in[0] out scan_out[0] length <flops> inversion <0 or 1> cells <count>
    cell 28 latch ssb_top scan_lockup_in_0 DLLx1_ASAP7_75t_R clk 0 1
    cell 29 buffer u_part_0 hold3839 BUFx4_ASAP7_75t_R - 0 1

=====================  ===========================================================
field                  meaning
=====================  ===========================================================
``length``             scan flops on the chain, which is its shift length, or -1
                       with a last word ``broken`` for a chain that could not be
                       traced
``inversion``          1 if ``scan_out`` shows the complement of the bit shifted in
``cells``              flops, latches, buffers and inverters on the path
cell position          from 1 at ``scan_in``
kind                   ``flop``, ``latch`` or ``buffer`` (a buffer or an inverter)
level                  ``ssb_top`` for the top's cells, the copy's instance name
                       for a copy's
instance, master       as in the layout database, with its escapes
clock                  the clock port behind the clock pin, ``~`` in front if
                       inverted, ``-`` for a buffer
invert                 1 if the output is the complement of the input, as for
                       a scan flop (which has only QN) or an inverter
parity                 inversions between ``scan_in`` and the cell's input,
                       modulo 2, so a flop loads the ``scan_in`` bit
                       exclusive-or this value
=====================  ===========================================================

Not measured
------------

No scan pattern set has been generated, and fault coverage is not known. The
strobe window of ``scan_out`` at the tester and the delay of the ``scan_en``
tree are not measured. BIST was not
simulated on the netlists with a ``trst_n`` in the middle of a run, nor with
the count saturating.
