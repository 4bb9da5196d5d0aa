defects_1_5: three faults of release 1.4, their tests and their mends
======================================================================

Release 1.5 mends three faults of release 1.4 in the RTL: a ring restart
after a capture with no sample while the ring was stopped (partition), the
ring node's held frame cleared under the ring reset (both levels), and
BIST_STATUS cleared under ``rst_n`` while the TAP still saw done (top). Each
got a test that fails on release 1.4's RTL and passes on the mended RTL. The
runs below were made on the release 1.4 RTL (commit bc105cb with the
metal-only ECO's RTL patch applied, which is the RTL of the top that shipped)
and on the mended RTL of commits 3e47ec3, 766069d and 13d5804.

Ring restart after a capture
----------------------------

The ring writer wrote ``restart_sample`` only for a sample that arrived while
``stop`` was high. With none, it kept 0 from START, or the restart of an
earlier capture, and the search ran the blocks whose slots the capture had
overwritten. The writer now records the next sample's index in every cycle
in which ``stop`` is high, and its clock gate is enabled by ``stop`` as well.

The partition bench's ``+test=cases +cases=window_end +part_id=1`` run takes
``+stopped_input``, which adds two windows after the run's own case: decimated
samples 768 to 1023 at +/-8,192 in each part, a window of 2 blocks and the
input stopped after sample 1079; and a 7-block window of zeros with captures
at t 0 and 1,280, samples while the ring is stopped for the first and none
for the second. Release 1.4::

    ERROR case stopped_input: no offer within 150000 cycles after the input stopped
    case stopped_input: STATUS 00010f07 BLOCKS 2 CAPTURES 2 with no offer
    ERROR case stopped_input_second: no offer within 150000 cycles after the input stopped
    case stopped_input_second: STATUS 00020007 BLOCKS 3 CAPTURES 3 with no offer
    BENCH FAIL

Mended::

    case stopped_input: offer 11859 cycles after the last sample
    case stopped_input, window: word 0 6314a80000031480
    case stopped_input: BLOCKS 1 CAPTURES 1 PSS_CYCLES 46845 SSS_CYCLES 9180 DMRS_CYCLES 1264
    case stopped_input_second: offer 11863 cycles after the last sample
    BENCH PASS

The word is the reference model's for that input (N_ID 672, SSB index 0,
t 0, CFO bin -2). The samples come 32 cycles apart, the bench's own spacing;
the fault needs only that at most one sample arrives during the stop. The run took 3.3 s, against 1.2 s.

Ring frame under the ring reset
-------------------------------

The ring node cleared ``frame`` with ``held`` and ``request`` in one
``ring_clk`` edge, while ``request_sync``, which ``rst`` does not clear, stayed
high for two more ``clk`` edges. A write that ``rst_n`` held, with
``ring_rst_n`` asserted and ``rst_n`` ending close to the ring reset's edge,
was then copied from the cleared frame. The frame now loads only while the
ring is out of reset and no frame is held, and the ring reset leaves it.

The fault shows only at the node's ``clk``-side interface, which the
full-chip benches may not reach, so the node has a bench of its own
(``tb/unit/ssb_ring_node_tb.sv``, ``make node-bench``). It releases ``rst``
at 113 offsets 50 ps apart over +/-3 ``clk`` periods from the ``ring_clk``
edge at which ``ring_rst`` acts, with a write waiting, and requires every
access carried out to be the frame sent. Release 1.4::

    ERROR rst released -473 ps from the ring_rst edge: clk side carried out read of 00 with 00000000, frame sent was write of b5 with 133eee08
    sweep: 113 points, 28 lost the access, 50 carried it out whole, 35 carried out another access
    UNIT FAIL ssb_ring_node

Mended::

    sweep: 113 points, 28 lost the access, 85 carried it out whole, 0 carried out another access
    UNIT PASS ssb_ring_node

The bad accesses of release 1.4 fell between -473 and +1,727 ps, wider than
the 500 ps of a release just after a ``clk`` edge, because the bench releases ``rst`` at any time
and the first ``clk`` edge out of reset can be either of the two at which
the synchronized request is still high. Each offset meets another phase of
the two clocks; no offset was run at several fixed phases.

BIST_STATUS under rst_n
-----------------------

The BIST controller cleared done, the fail bits and the count in one ``clk``
edge under ``rst``, while the TAP's ``done_sync`` stayed high for two more
``tck`` edges. A launch or ``rst`` now clears done alone, and the fail bits
and count are written only at a run's end.

The top bench's ``+test=bist_launch +seed=8`` run ends with 18 BIST runs,
each followed by a BIST_STATUS scan with ``rst_n`` falling from 6 ns after to
62 ns before Capture-DR in 4 ns steps and held 20 ``clk`` cycles. Release
1.4 (with only release 1.4's controller in the mended RTL, since the bench
also expects IDCODE version 5)::

    ERROR at 34507.700 ns: BIST_STATUS captured 0000000000001 with rst_n falling 2 ns before Capture-DR, expected 0281200000001 or zeros
    BIST_STATUS across rst_n: 18 captures, 2 held, 6 cleared, 10 wrong
    BENCH FAIL

Mended::

    BIST_STATUS across rst_n: 18 captures, 12 held, 6 cleared, 0 wrong
    BENCH PASS

Ten captures went wrong, where a ``tck`` cycle of 26 ns gives 12 or 13,
because this bench's ``tck`` period is 20 ns. The run took
about 5 s, against 0.25 s.

Other runs
----------

Every other run of both benches passed on the mended RTL under
``signoff run --only lock,design,bench``, and the four-state reset check
(``tools/xcheck.sh``) passed at both levels. The frame and the BIST results
lose their reset, so their state after power-up is unknown until loaded; the
four-state check found no control output unknown after reset.

A build of the top bench that took the kit's Verilog model of the
clock-gate cell, in place of the model that sign-off builds, failed the
``overrun_reset`` run with the bench of release 1.4 and with the new one
alike. Under sign-off's build that run passes. It was not traced further.
