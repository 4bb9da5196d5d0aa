Esja-SSB interface
==================

This document lists what is seen at the ports and registers of both levels.
The behaviour behind them is in the Esja-SSB specification, whose formats
(the result word, the peak-list entry and the ring frame) are used here.

Partition ports
---------------

All ports are on the south edge except ``llr_in_`` (west) and ``llr_out_``
(east), which sit at the same height on both edges. Every ``clk`` input is
registered at the pin, and every output comes from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns
   * - ``rst_n``
     - in
     - 1
     - clk
     - synchronous reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - synchronous ring reset, active low
   * - ``part_id``
     - in
     - 3
     - static
     - copy number, tied at the top
   * - ``iq_data``
     - in
     - 32
     - clk
     - I in bits 31:16, Q in bits 15:0
   * - ``iq_valid``
     - in
     - 1
     - clk
     - sample valid, at least 32 cycles apart
   * - ``seq_valid``
     - in
     - 1
     - clk
     - command valid for one cycle
   * - ``seq_op``
     - in
     - 2
     - clk
     - 0 START, 1 CAPTURE, 2 REPORT, 3 ignored
   * - ``seq_arg``
     - in
     - 16
     - clk
     - START: window blocks in 15:7, NCO step in 6:0; CAPTURE: entry in 5:0
   * - ``seq_busy``
     - out
     - 1
     - clk
     - a command is in progress, up to the last word of its offer
   * - ``cand_data``
     - out
     - 64
     - clk
     - result word
   * - ``cand_valid``
     - out
     - 1
     - clk
     - word offered
   * - ``cand_ready``
     - in
     - 1
     - clk
     - word taken in a cycle with both high
   * - ``cand_last``
     - out
     - 1
     - clk
     - last word of the offer
   * - ``llr_in_data``
     - in
     - 256
     - clk
     - LLR beat from the west neighbour
   * - ``llr_in_valid``
     - in
     - 1
     - clk
     - beat valid
   * - ``llr_out_data``
     - out
     - 256
     - clk
     - beat to the east neighbour, one cycle later
   * - ``llr_out_valid``
     - out
     - 1
     - clk
     - beat valid
   * - ``ring_in_data``
     - in
     - 48
     - ring_clk
     - ring frame from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - frame valid
   * - ``ring_out_data``
     - out
     - 48
     - ring_clk
     - ring frame to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - frame valid
   * - ``bist_en``
     - in
     - 1
     - clk, static
     - BIST select: the engine owns the macros
   * - ``bist_start``
     - in
     - 1
     - clk
     - one-cycle launch
   * - ``bist_done``
     - out
     - 1
     - clk
     - run finished, until the next launch or until ``bist_en`` falls
   * - ``bist_fail``
     - out
     - 4
     - clk
     - sticky per macro: bank A, bank B, grid, peak list
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - shift
   * - ``scan_in``
     - in
     - 18
     - clk, ring_clk
     - chain inputs; chains 4 to 11 begin on ``ring_clk`` flops
   * - ``scan_out``
     - out
     - 18
     - clk
     - chain outputs; tied low in the RTL, driven once chains are stitched

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``, ``ring_clk``, ``tck``
     - in
     - 1 each
     -
     - clocks
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, synchronized inside
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, synchronized inside
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - TAP reset
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - tck
     - TAP inputs, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - tck
     - TAP output, changes on the falling edge; 0 outside Shift-IR and
       Shift-DR
   * - ``iq_data``, ``iq_valid``
     - in
     - 32, 1
     - clk
     - as at the partition
   * - ``rpt_data``
     - out
     - 64
     - clk
     - report word
   * - ``rpt_valid``, ``rpt_last``
     - out
     - 1 each
     - clk
     - word offered, last word of the report
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - word taken in a cycle with both high
   * - ``llr_in_data``, ``llr_in_valid``
     - in
     - 256, 1
     - clk
     - west edge
   * - ``llr_out_data``, ``llr_out_valid``
     - out
     - 256, 1
     - clk
     - east edge, ten cycles later
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 48, 1
     - ring_clk
     - frames from the control processor
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 48, 1
     - ring_clk
     - frames back to the control processor
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - as at the partition
   * - ``scan_in``, ``scan_out``
     - in, out
     - 150 each
     - clk, ring_clk
     - chains of the chip; 0 to 143 through the copies, 144 to 149 of the
       top's own flops. ``scan_in[18c + k]`` for ``k`` of 4 to 11 is on
       ``ring_clk``, every other port on ``clk``. ``scan_in[144]`` and
       ``scan_in[149]`` are on the west and east edges, the rest on the south
       edge

Handshakes
----------

``cand_`` and ``rpt_`` are valid/ready streams. A word moves in a cycle in
which valid and ready are both high. Data and last hold while valid is high
and ready low. Valid does not wait for ready. ``iq_`` and ``llr_`` have no
ready and move a beat in every cycle with valid high. ``seq_`` moves one
command in a cycle with ``seq_valid`` high and ``seq_busy`` low.

The processor sends one ring frame and waits for it at ``ring_out_`` before
it sends the next. A frame sent while another is in the ring may be dropped
by a node that holds a frame for its ``clk`` side.

Copy registers
--------------

The copy's ring node is ``8 + part_id``. Registers are 32 bits. Unused bits
read 0, writes to read-only registers are ignored, and an unused address
reads 0. Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - ``0x55B1_0000 + part_id``
     - identification
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - bit 0 busy, 1 searching (a window in progress, through its captures),
       2 capturing, 3 SSS or DMRS, 4 offering, 5 waiting for a requested
       capture, 6 missed (the last CAPTURE found no start: no such entry, or
       ``PERIOD`` 0 and its start passed), 14:8 peak count, 18:16 result count
   * - 0x02
     - ``PEAK_THRESHOLD``
     - RW
     - ``0x0008_0000``
     - a correlation's maximum ``mag2`` at least this makes a peak
   * - 0x03
     - ``CAPTURE_THRESHOLD``
     - RW
     - ``0x0020_0000``
     - a block's candidate at least this starts a capture
   * - 0x04
     - ``PEAK_INDEX``
     - RW
     - 0
     - bits 5:0, entry that ``PEAK_DATA`` returns
   * - 0x05
     - ``PEAK_DATA``
     - RO
     - 0
     - bits 27:0, the entry at ``PEAK_INDEX``, or 0 past the count
   * - 0x06
     - ``BLOCKS``
     - RO
     - 0
     - PSS blocks correlated since START, 16 bits
   * - 0x07
     - ``CAPTURES``
     - RO
     - 0
     - captures since START, 16 bits
   * - 0x08
     - ``PSS_CYCLES``
     - RO
     - 0
     - cycles of the last PSS block, from its load to its last peak test
   * - 0x09
     - ``SSS_CYCLES``
     - RO
     - 0
     - cycles of the last SSS search
   * - 0x0A
     - ``DMRS_CYCLES``
     - RO
     - 0
     - cycles of the last DMRS test
   * - 0x0B
     - ``IGNORED``
     - RO
     - 0
     - commands ignored while busy, 16 bits, saturating
   * - 0x0C
     - ``LANES``
     - RO
     - ``SSS_LANES``
     - SSS lane count
   * - 0x0D
     - ``PERIOD``
     - RW
     - 76,800
     - bits 16:0, SSB period in decimated samples for requested captures

Top registers
-------------

The top's ring node is 0. It decodes all 8 address bits. Addresses not
listed read 0, writes to them and to read-only registers are ignored, and a
read of the write-only ``SEQ_COMMAND`` returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - ``0x55B0_0000``
     - identification
   * - 0x01
     - ``SEQ_CONTROL``
     - RW
     - 300
     - bits 8:0 window blocks, bit 9 continuous
   * - 0x02
     - ``SEQ_COMMAND``
     - WO
     -
     - bit 0 start a window; bit 1 capture, with the copy in bits 4:2 and the
       entry in bits 10:5; bit 11 clear the IQ overrun flag (from release
       1.2); bit 31 clears ``SEQ_CONTROL.continuous``, so continuous windows
       stop after the current one. With bits 0 and 1 both set, the start bit
       acts and the capture bit is dropped, not counted.
   * - 0x03
     - ``SEQ_STATUS``
     - RO
     - 0
     - bit 0 busy, bit 1 report in progress, bit 2 IQ overrun (sticky,
       from release 1.2), 15:8 windows completed (wrapping), 23:16 copies
       busy, 31:24 commands ignored (saturating)
   * - 0x08 to 0x0F
     - ``RASTER_STEP``
     - RW
     - 0
     - bits 6:0, NCO step of copy 0 to 7

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring write to a register that the core updates in the same cycle
     - the write wins; the core's update of that cycle is lost
   * - ring read of a register that the core updates
     - the value before or after the update, as of the cycle of the access
   * - ring read of ``PEAK_DATA`` during an insertion
     - the read waits until the insertion ends and returns the list after it
   * - ``seq_`` command while ``seq_busy`` is high (a START during a capture,
       for example)
     - ignored and counted in ``IGNORED``; the copy goes on
   * - ``SEQ_COMMAND`` start or capture while the sequencer is busy
     - ignored and counted once in ``SEQ_STATUS``; bits 11 and 31 of the
       same write act in every state and are not counted
   * - BIST launch during a search
     - the engine takes the macros at once; the search goes on with lost
       accesses and its results are invalid. A new START is needed after
       BIST.
   * - ``rpt_ready`` held low while copies find new SSBs
     - copies keep their tables frozen from their first offer; results of a
       later command wait for that command's offer; the report stays sorted
       and ends once
   * - ``iq_valid`` closer than 32 cycles
     - not supported; samples may be lost. From release 1.2 the valid cycle
       that comes 31 cycles or fewer after the previous one sets
       ``SEQ_STATUS.iq_overrun``; 32 cycles apart never sets it, nor does
       the first valid cycle after ``rst_n``
   * - ``SEQ_COMMAND.clear_overrun`` in the cycle of an overrun (from
       release 1.2)
     - the overrun wins and the flag stays set
   * - ring read of ``SEQ_STATUS`` in the cycle that sets the flag
     - the value before or after, as for any register that the core
       updates
   * - ``rst_n`` and ``ring_rst_n`` together, in any order
     - each domain resets as it does alone. An access that ``rst_n`` holds
       when ``ring_rst_n`` drops its request is lost, or is carried out whole
       with its answer dropped if the ``clk`` side takes it as ``rst_n``
       ends
   * - ``rst_n`` while a ring access is in flight
     - an access already carried out finishes with its own value; one not
       yet carried out waits and is carried out on the reset state

Resets as seen at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - ports during and after
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``rpt_valid``, ``cand_valid``, ``seq_busy`` and ``bist_done`` low
       (``rpt_valid`` is low from the first ``clk`` edge after ``rst_n``
       falls);
       ``iq_`` and ``seq_`` ignored; the IQ overrun flag cleared; ring
       accesses to ``clk`` registers wait; ``llr_`` unaffected. The reset
       ends at the top two ``clk`` cycles after ``rst_n`` rises (its
       synchronizer), so ``iq_valid`` in the cycle in which ``rst_n`` rises
       and in the next is ignored and not counted by the overrun flag.
       The first sample and the first access after that are taken normally.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ``ring_out_valid`` low (from the second ``ring_clk`` edge after
       ``ring_rst_n`` falls); frames in the ring and arriving are dropped;
       the search and ``llr_`` unaffected. The reset ends at the top two
       ``ring_clk`` cycles after ``ring_rst_n`` rises (its synchronizer), so
       a frame presented at ``ring_in_`` in the cycle in which ``ring_rst_n``
       rises or in the next is dropped, and one presented in the cycle after
       those is taken normally. The processor waits those two cycles.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - TAP in Test-Logic-Reset, IDCODE selected, ``tdo`` low, BIST select 0
