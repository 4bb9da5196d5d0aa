mutants_1: the surviving mutants of both benches
================================================

Release 1.0 left five mutants alive: mutants 0, 15 and 108 of the top's draw
and the control mutants 99 and 105 of the partition's. We ran the function
checks of both levels again on commit aa66a73 to read the exact changes, each
level into its own output folder::

    signoff run signoff/ssb_top.toml --only lock,design,bench,mutants -j 2
    signoff run signoff/ssb_part.toml --only lock,design,bench,mutants -j 2

The survivors were those of release 1.0, reported as follows.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change as the mutants check reports it
     - outcome
   * - top, 0 (all)
     - ``ssb_part_regs.sv:64``: the value after ``if (rst)`` inverted, in
       the logic of ``u_part_5.u_regs.peak_read_req``
     - caught by the top bench's later run ``+test=peak_reads +seed=9``,
       below
   * - top, 15 (all)
     - ``ssb_ring_writer.sv:41``: bit 6 of ``sample_index + 24'd1`` stuck at
       0, in the logic of ``u_part_6.u_search.u_ring_writer.restart_sample``
     - caught by the top bench's new run ``+test=restart +seed=7``
   * - top, 108 (control)
     - ``ssb_search.sv:313``: the case match for ``if (cap_req)`` stuck at
       1, in the logic of ``u_part_6.u_search.capture_inhibit``
     - equivalent, below
   * - partition, 99 (control)
     - ``ssb_dmrs.sv:157``: the case match for ``if (start)`` stuck at 1, in
       the logic of ``u_backend.u_dmrs.nid_q``
     - equivalent, below
   * - partition, 105 (control)
     - ``ssb_search.sv:356``: ``test_done`` stuck at 1 as the condition of
       ``if (last_test)``, in the logic of ``u_search.job_cfo``
     - equivalent, below

No RTL was changed.

Mutant 15 and the restart run
-----------------------------

With bit 6 of ``restart_sample`` held at 0, a ring that restarts at a sample
``m_r`` with ``m_r mod 256 = 64`` reports ``m_r - 64``. Block ``m_r / 256``
then starts at the reported restart and is searched, where the specification
skips every block with ``256q < m_r``. No top run restarted the ring at such
a sample, and the model cases are built so that their results do not depend
on the exact restart.

The new top run places the restart. It streams silence with
``CAPTURE_THRESHOLD`` at 0, so every copy captures the first candidate of
block 0 (``t`` 0, CFO bin -2, every metric 0, one known word a copy). The
stream rests after decimated sample 1,087, which arrives about 2,000 cycles
after the last sample of symbol 3, until every copy's ``STATUS`` shows that
the SSS search and the DMRS test have ended. The ring then restarts at
1,088 = 4 x 256 + 64, blocks 1 to 4 are skipped, and a window of five blocks
ends without another sample. The run checks the eight-word report,
``BLOCKS`` and ``CAPTURES`` of 1 in every copy and an idle sequencer. With
mutant 15 copy 6 waits for block 4's samples instead:

.. code-block:: text

    test restart, seed 7, clk 0.941 ns
    ERROR at 295580.333 ns: report did not end within 20000 ns (0 words so far)
    ERROR at 299486.369 ns: SEQ_STATUS 00400001 is not idle

The run simulates 280 us in 2.5 s under the sign-off command, and it passes
in the team's simulator as well, as do the other six top runs. The review
finding on the ring restart (DR6 of the design review) now names it.

Equivalent mutants
------------------

Mutant 108 lets the idle state's update of ``capture_inhibit`` act in every
state, so ``capture_inhibit`` can be set once ``window_active`` is high,
``cap_req`` low and ``next_block >= window_blocks``. Only ``capture_decision``
reads it, in ``CORRELATION``. In ``SPECTRUM`` and ``CORRELATION``
``next_block`` is the running block's index, which is below
``window_blocks``, because a block starts only from ``IDLE`` when
``next_block < window_blocks`` and both stay unchanged until the last test
leaves ``CORRELATION``. The extra set therefore happens only during a capture
of the window's last block. From then on no block can start, since
``next_block`` only grows and ``window_blocks`` only changes at ``win_start``,
which also clears ``capture_inhibit``. No later ``CORRELATION`` reads the
extra 1, so no port sequence of either level tells the mutant apart.

Mutant 99 loads ``nid_q`` from ``nid`` whenever ``start`` is high, in any
state rather than only in ``IDLE``. ``start`` is the SSS search's ``done``,
which pulses once a search, and the backend starts a search only while it is
not busy. It stays busy from the search's start until ``dmrs_done``, the
cycle in which the DMRS test returns to ``IDLE``, so ``start`` is never high
outside ``IDLE``. ``nid_q`` thus holds exactly the values of the design in
every cycle.

Mutant 105 updates ``job_cfo`` in every cycle of ``CORRELATION`` as if the
test had just ended, except during the last test, where the design keeps it
too. ``job_cfo`` then takes the next test's CFO bin early, and the next
``test_done`` writes the same value. The FFT engine reads ``job_cfo`` only in
the cycle of ``job_start``, and every ``job_start`` of a correlation follows
the edge at which both versions wrote the new test's bin, before the mutant
can differ. Only a ``win_start`` in mid-correlation leaves the early value
behind, and the next job is then a spectrum, whose load and stages do not use
the CFO bin, or a capture, which writes ``job_cfo`` at its own start. So no
port sequence tells this mutant apart either, and no test was written for
these three.

Mutant 0 and the peak-read run
------------------------------

Mutant 0 is not equivalent. With the inverted value ``peak_read_req`` is high
in almost every cycle, so the peak list reads the entry at ``PEAK_INDEX`` over
and over and a ``PEAK_DATA`` access is answered at once from the last of
these reads. The answer differs from the design's only while the list
changes under it. An access that reaches the copy's ``clk`` side during an
insertion (at most 130 cycles at the end of a correlation) or in the few
cycles after START returns the entry from before the change, where the design
waits and returns the list after it. At first we took such a window to be out
of reach, because a ring access reaches the ``clk`` side through the
handshake's synchronizer at a cycle the ports do not show. The schedule turned
out to be steady enough to aim at.

The top bench's run ``+test=peak_reads +seed=9`` makes the insertions long
and aims reads into them. ``PEAK_THRESHOLD`` is 0, so every correlation offers
a peak, captures are off, and the window holds three blocks. The stream is
noise whose amplitude grows fourfold every 256 decimated samples. For this
stream the reference model gives metrics of 8 to 11, 16 to 18 and 24 to 27 in
blocks 0 to 2, so each peak of block ``q`` goes ahead of the ``15q`` entries
of the earlier blocks and every insertion from block 1 on moves entry 14. Every
copy has ``PEAK_INDEX`` at 14. For each of the 30 insertions of blocks 1 and 2
the run reads one copy's ``PEAK_DATA`` about 1,500 cycles before the
insertion, then into it, then right after it, taking the copies in turn, so
four aims fall on copy 5. The aimed read must equal the read after the
insertion, and that one must differ from the read before it.

The bench takes each insertion's start from the cycle of the input sample that
completes the block's window, and the arrival of a read from the falling
``ring_clk`` edge it is launched on. We measured both on the RTL with a
monitor bound into the copies, which was not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
   * - insertion length, block 1 (16 to 30 entries)
     - 33 to 44 cycles
   * - insertion length, block 2 (31 to 45 entries)
     - 63 to 85 cycles
   * - first insertion of a block, after the window's last input sample
     - 5,876 cycles
   * - insertions of a block
     - 2,927 or 2,929 cycles apart, 40,990 from the first to the fifteenth
   * - launch edge to the access in copy ``k``
     - 38.0 to 38.7 ns + 20 ns x ``k``
   * - aimed reads, cycles after the insertion's start, block 1
     - 13 to 22
   * - aimed reads, cycles after the insertion's start, block 2
     - 30 to 38

The synchronizer accounts for the 0.7 ns spread of the access delay, under one
``clk`` cycle. The wider spread of the aims comes from the ring: a read can
only be launched on a ``ring_clk`` edge, 10.6 ``clk`` cycles apart, so the
bench picks the edge nearest the wanted arrival. It aims 4 cycles past the
middle of the shortest insertion a block can hold (``2 x 15q + 3`` cycles),
since a read that lands before the insertion returns the old entry and fails
the design, while one that lands after it only misses the mutant. The grid
writes of the stream shift a correlation by two cycles now and then, so the
stream runs on until the report ends, and every block keeps the same pattern.

The run passes on the RTL in the simulator and under the sign-off command
(300 us of simulated time in 5.1 to 5.8 s). With mutant 0 the sign-off
command's run fails on all four aims at copy 5:

.. code-block:: text

    test peak_reads, seed 9, clk 0.941 ns
    ERROR at 210722.543 ns: copy 5 PEAK_DATA in insertion 5 of block 1 reads 02401d77, then 02401ab6 after it
    ERROR at 232762.543 ns: copy 5 PEAK_DATA in insertion 13 of block 1 reads 02801fe0, then 02c01f87 after it
    ERROR at 275162.543 ns: copy 5 PEAK_DATA in insertion 6 of block 2 reads 04403a71, then 04403a76 after it
    ERROR at 297202.543 ns: copy 5 PEAK_DATA in insertion 14 of block 2 reads 04803e06, then 0600566a after it

A copy of the mutant made by hand in the simulator, with the reset value of
``peak_read_req`` inverted in copy 5 alone, failed in the same four places.

Results
-------

The reruns took the same commands with ``coverage`` added, the top with the
new run. The partition's sources and bench are unchanged, and its second run
gave the same mutants and verdicts.

.. list-table::
   :header-rows: 1

   * - level, draw
     - aa66a73
     - with the restart run
     - with the bist_launch and peak_reads runs
   * - top, all
     - 28 of 30 (93.3 %), 2 proved equivalent
     - 29 of 30 (96.7 %), 2 proved equivalent
     - 30 of 30 (100 %), 2 proved equivalent
   * - top, control
     - 19 of 20 (95 %)
     - 19 of 20 (95 %), mutant 108 left as equivalent
     - 19 of 20 (95 %), mutant 108 left as equivalent
   * - partition, all
     - 30 of 30 (100 %), 1 proved equivalent, 1 set aside
     - 30 of 30 (100 %), the same
     - not run
   * - partition, control
     - 18 of 20 (90 %), 2 proved equivalent
     - 18 of 20 (90 %), the same
     - not run
   * - top coverage, lines and branches
     - 98.288 % and 96.919 %
     - 98.288 % and 96.919 %, the same 26 points uncovered
     - not run
   * - partition coverage, lines and branches
     - not run
     - 98.465 % and 97.463 %
     - not run
   * - top bench check, runs and time
     - 11 items, 178 s
     - 12 items, 137 s
     - 14 items, 100 s (the runs 53 s in all)
   * - mutants check, top and partition
     - 2,222 s and 648 s
     - 1,567 s and 693 s
     - 1,271 s, partition not run

The runs on aa66a73 and the partition's rerun took two jobs each and the
top's rerun three, on a machine shared with other runs. A first top rerun
with two jobs stopped without a verdict during its mutants check, after its
bench and coverage checks had passed, and was started again.

The third column is the top alone, after the two runs were added to its
bench, with four jobs and an output folder of its own::

    signoff run signoff/ssb_top.toml --only lock,design,bench,mutants -j 4

Mutant 0 fell to ``+test=peak_reads +seed=9``, and the other 29 of the draw
were caught as before. The bench check notes that its runs took 53 s in all,
over the 40 s that keeps the gate and mutant runs quick. The seven earlier
runs took 47.6 s of that, against 36 s in the logs of release 1.1, and the two
new ones 5.9 s (``peak_reads`` 5.8 s), on a machine loaded by other runs.
Coverage and the partition were not rerun.
