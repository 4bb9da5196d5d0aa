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
     - still survives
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

Mutant 0, still open
--------------------

Mutant 0 is not equivalent. With the inverted value ``peak_read_req`` is high
in almost every cycle, so the peak list reads the entry at ``PEAK_INDEX`` over
and over and a ``PEAK_DATA`` access is answered at once from the last of
these reads. The answer differs from the design's only while the list
changes under it. An access that reaches the copy's ``clk`` side during an
insertion (at most 130 cycles at the end of a correlation) or in the few
cycles after START returns the entry from before the change, where the design
waits and returns the list after it. The bench cannot place a ring access in
such a window, because a ring access reaches the ``clk`` side through the
handshake's synchronizer at a cycle the ports do not show, and the insertions
follow the engine's schedule. A check on the answers alone cannot tell the
two apart, since either value is right for an access a few cycles earlier or
later. We found no port test that catches it for certain and wrote none.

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
   * - top, all
     - 28 of 30 (93.3 %), 2 proved equivalent
     - 29 of 30 (96.7 %), 2 proved equivalent
   * - top, control
     - 19 of 20 (95 %)
     - 19 of 20 (95 %), mutant 108 left as equivalent
   * - partition, all
     - 30 of 30 (100 %), 1 proved equivalent, 1 set aside
     - 30 of 30 (100 %), the same
   * - partition, control
     - 18 of 20 (90 %), 2 proved equivalent
     - 18 of 20 (90 %), the same
   * - top coverage, lines and branches
     - 98.288 % and 96.919 %
     - 98.288 % and 96.919 %, the same 26 points uncovered
   * - partition coverage, lines and branches
     - not run
     - 98.465 % and 97.463 %
   * - top bench check, runs and time
     - 11 items, 178 s
     - 12 items, 137 s
   * - mutants check, top and partition
     - 2,222 s and 648 s
     - 1,567 s and 693 s

The runs on aa66a73 and the partition's rerun took two jobs each and the
top's rerun three, on a machine shared with other runs. A first top rerun
with two jobs stopped without a verdict during its mutants check, after its
bench and coverage checks had passed, and was started again.
