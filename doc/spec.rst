Esja-SSB specification
======================

Esja-SSB finds 5G NR synchronization signal blocks (SSB) in the IQ stream of a
RedCap receiver. Eight identical partitions (``ssb_part``, instances
``u_part_0`` to ``u_part_7``) each search one GSCN raster position. The top
(``ssb_top``) feeds them the stream, sequences their search windows, merges
their candidates into one sorted report for the control processor, and holds
the IEEE 1149.1 TAP and the memory BIST controller. The design is built in
ASAP7 and runs at 1.0625 GHz (941 ps) at the SS corner, 0.63 V, 100 C.

Ports and registers are listed in the interface document (Esja-SSB interface).
This document says how the design works, with the sizes and margins derived.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - partition
     - ``ssb_part``
     - ``u_part_0`` to ``u_part_7``, west to east
     - 28,000
     - 4
   * - top
     - ``ssb_top``
     - one
     - 18,000 of its own
     - none of its own

The partition RTL is instantiated at the top with no parameter override, so
every constant that sizes it (the SSS lane count among them) sits in
``ssb_pkg``.

.. list-table::
   :header-rows: 1

   * - clock
     - func, bist
     - shift, capture
     - levels
   * - ``clk``
     - 941 ps
     - 10 ns
     - both
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - both
   * - ``tck``
     - 20 ns
     - 20 ns
     - top only

The three clocks are asynchronous to each other in ``func`` and ``bist``. In
``shift`` and ``capture`` the tester drives ``clk`` and ``ring_clk`` in phase
at 100 MHz. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every
clock, with 5% on-chip variation on cells and nets.

.. list-table::
   :header-rows: 1

   * - mode
     - held by case analysis
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select 0
     - all three, asynchronous
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``clk`` and ``ring_clk`` at 10 ns in phase, ``tck``
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - as in shift, but only one of ``clk`` and ``ring_clk`` pulses in a
       capture cycle
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select 1
     - all three, asynchronous

In ``capture`` the tester pulses either ``clk`` or ``ring_clk`` in a capture
cycle, never both. A functional path from a ``clk`` flop to a ``ring_clk``
flop (the ring's handshake, for example) is then never launched and captured
by two separately delivered edges, so tester skew between the two clock pins
cannot corrupt a pattern. The chain definitions state this rule for the test
program. Shift may pulse both, because lockup latches protect every chain
crossing between the clocks.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - at the top
     - at a partition
     - minimum length
   * - ``rst_n``
     - ``clk``
     - asynchronous assertion, two-flop synchronizer
     - synchronous input, registered once at the pin
     - 16 ``clk`` cycles
   * - ``ring_rst_n``
     - ``ring_clk``
     - asynchronous assertion, two-flop synchronizer
     - synchronous input, registered once at the pin
     - 8 ``ring_clk`` cycles
   * - ``trst_n``
     - ``tck``
     - asynchronous TAP reset
     - none
     - 2 ``tck`` cycles

Every flop other than the synchronizers' and the TAP's resets synchronously,
because no ASAP7 scan flop has an asynchronous clear. The partition's pin
registers (and its registered copies of ``rst_n`` and ``ring_rst_n``) have no
reset: the logic behind them sees the internal reset in the same cycle as their
contents, so it ignores every transfer made during reset and takes the first
one after it. The LLR stages have no reset either. The synchronizers use
the asynchronous-set and -clear flop, stay out of the scan chains, and
``test_mode`` bypasses them so the tester drives the reset from its pin.

The minimum ``rst_n`` length counts the top's synchronizer (2 cycles), the
top's pipeline to the partitions (2 cycles), the partition's pin register
(1 cycle), and one cycle for the clock-gate wrappers, which OR the reset into
their enable so that every gated flop sees an edge while reset is held. The
longest chain of state that reset clears through a pipeline (the report merge
tree's three node levels and the partition's result offer) needs fewer than
8 more cycles. We round the sum up to 16. The ``ring_rst_n`` length counts
the synchronizer (2), the partition's pin register (1) and the frame hop
register behind it (1), doubled. ``trst_n`` acts asynchronously on every TAP
flop but the two flops that bring the BIST done flag into ``tck``, which
clear on a ``tck`` edge while it is low. Two ``tck`` cycles clear them and
leave margin for the removal of the others.

A reset of one domain alone does the following.

- ``rst_n`` alone returns the sequencer, the merge tree and every partition's
  search to idle, clears peak lists and result tables, and sets the
  ``clk``-side registers to their reset values. The ring keeps running. A ring
  access to a ``clk``-side register waits in its node until ``rst_n`` has
  ended and is then carried out on the reset state. The LLR stages have no
  reset and pass every beat. The BIST controller returns to idle, but the
  BIST select stays as the TAP left it, because it is a TAP register.
- ``ring_rst_n`` alone drops the frame held in every ring hop and returns the
  ring side of every node to idle. A ``clk``-side access that was already
  requested completes on the ``clk`` side, and its answer is dropped. The
  search is not disturbed.
- ``trst_n`` alone puts the TAP into Test-Logic-Reset with IDCODE selected,
  and clears the BIST select and launch registers. A BIST run in progress
  then stops and the memories return to functional use.

No port accepts a transfer while the logic behind it is in reset. In
``rst_n`` reset ``cand_valid``, ``rpt_valid`` and ``seq_busy`` are low (the
copy also ignores ``seq_valid``) and ``iq_valid`` is ignored. A ring node in
``ring_rst_n`` reset drops incoming frames. The LLR bus has no reset and
always accepts, as the decoder's traffic needs.

Partition datapath
------------------

Numbers
~~~~~~~

All samples are complex with 16-bit two's-complement parts, I in the upper
half of a 32-bit word. The following helpers define every rounding.

- ``r(x, n)`` is ``(x + 2^(n-1)) >> n`` with an arithmetic shift (round half
  up), and ``r(x, 0) = x``.
- ``sat16(x)`` clamps to -32,768 .. 32,767.
- ``W^e`` for ``e`` in 0..511 is ``exp(-j 2 pi e / 512)``. The table
  ``TWIDDLE[e]`` for ``e`` in 0..255 holds ``c = round(16384 cos(2 pi e/512))``
  and ``s = round(16384 sin(2 pi e/512))``, rounding half up, so
  ``W^e = c - j s``. For ``e`` of 256 and more, both table values are negated
  first: ``W^e = -(c - j s)`` of ``e - 256``.
- ``mulw(x, e, n)`` is the complex product of ``x`` and ``W^e`` with the
  table values (negated where ``e >= 256``): real part
  ``r(xr c + xi s, n)``, imaginary part ``r(xi c - xr s, n)``.
- ``L6(v)`` of an unsigned ``v`` is 0 for ``v`` below 2, and otherwise
  ``2e + f``, where ``e`` is the position of the leading one and ``f`` the
  bit below it, capped at 63 (``log_metric6`` in ``ssb_pkg``).
- ``M16(v)`` of an unsigned ``v`` is 0 for ``v`` below 2, and otherwise
  ``{e[5:0], m[9:0]}``, where ``e`` is the position of the leading one and
  ``m`` the ten bits below it, padded with zeros on the right. It keeps the
  order of ``v``.

The constants ``FWD512_SCALE``, ``INV512_SCALE``, ``FWD256_SCALE`` and
``TEMPLATE_SHIFT`` of ``ssb_pkg``, and the tables of ``ssb_rom_pkg`` that
``model/ssb_tables.py`` generates, complete the arithmetic.
``FWD512_SCALE`` and ``FWD256_SCALE`` halve at every stage, ``INV512_SCALE``
at stages 5 to 8, and ``TEMPLATE_SHIFT`` is 5. The reference
model (``model/``) imports the same values.

Input, raster NCO and decimator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples arrive at ``iq_`` at 30.72 MS/s with ``iq_valid`` and no ready, on
average every 34.6 cycles. The design must take a sample in any cycle as long
as two valid cycles are at least 32 cycles apart. ``iq_`` is registered at
the pin.

A START command sets the NCO's phase step ``step`` (7 bits) and clears the NCO
phase, the decimator's state and its phase counter. START reaches the front end
two cycles after it is at the partition's pins, so input sample 0 is the first
with ``iq_valid`` at the pins two or more cycles after the START cycle. Input sample ``n`` after
START (counting from 0) is mixed by ``y = sat16(mulw(x, 4 p_n mod 512, 14))``,
with ``p_0 = 0`` and ``p_(n+1) = (p_n + step) mod 128``. GSCN positions below
3 GHz lie 1.2 MHz apart, which is 5/128 of the input rate, so every raster
offset is an exact step (``step = 5k mod 128`` for an offset of ``k`` raster
positions above the stream's centre).

The decimator is a third-order CIC filter, decimating by 8 with differential
delay 1. Its integrators run on every input sample with wrap-around 25-bit
arithmetic, ``i1 += y``, ``i2 += i1``, ``i3 += i2``, in that order within one
sample, so ``i2`` takes the new ``i1``. After input samples ``8m + 7`` the comb
section takes ``i3`` and forms ``c1 = i3 - i3'``, ``c2 = c1 - c1'``,
``c3 = c2 - c2'``, where the primed values are those of the previous output
(0 after START). Decimated sample ``m`` is ``sat16(r(c3, 9))`` for each part.
The CIC's gain is exactly 512, so the output has the input's scale. Its droop
at the PSS edge (0.95 MHz) is 2.7 dB, which the detection tolerates, and it
needs no multiplier.

The decimated sample index ``m`` counts from 0 at START and is the time base
of the partition. Timings in peaks and results are values of ``m``.

Input ring and grid
~~~~~~~~~~~~~~~~~~~

The grid (``u_grid``, 256 words of 128 bits) holds four samples a word,
sample ``j`` of a word in bits ``[32j+31:32j]``. During the search its lower
half (words 0 to 127) is the input ring, which holds the last 512 decimated
samples: sample ``m`` goes to ring slot ``m mod 512``, word
``(m mod 512) / 4``. A word is written when its fourth sample arrives, so
sample ``m`` is in the ring once sample ``m | 3`` has arrived. The grid's
upper half (words 128 to 255) holds the spectrum ``X`` of the current PSS
block.

PSS block
~~~~~~~~~

PSS block ``q`` (from 0) correlates the window of samples ``256q`` to
``256q + 511`` and covers PSS starts ``t = 256q + l`` for lags ``l`` of 0 to
255. It begins when sample ``256q + 511`` is in the ring. A search window of
``W`` blocks (1 to 300) covers blocks 0 to ``W - 1``, so it tests every PSS
start from 0 to ``256W - 1``. With ``W = 300`` that is 76,800 starts, one
20 ms frame. A PSS start is the first sample of the PSS symbol after its
cyclic prefix.

A block does the following with the FFT engine.

1. Load: copy the window from the ring into bank A in natural order.
2. Forward transform: a 512-point decimation-in-frequency transform scaled by
   ``FWD512_SCALE``. Its last stage writes ``X`` to the grid's upper half in
   bit-reversed order: position ``p`` (word ``128 + p/4``, sample ``p mod 4``)
   holds ``X[bitrev9(p)]``.
3. Fifteen correlations, for sequence ``u`` from 0 to 2 and, within each, CFO
   bin ``c`` from -2 to 2. A CFO bin is a frequency offset of ``c`` times
   7.5 kHz, which is the decimated rate over 512, so it shifts ``X`` by
   exactly ``c`` bins. Each correlation:

   a. Load: ``Y[b] = sat16(r(X[(b + c) mod 512] * conj(T_u[b]), TEMPLATE_SHIFT))``
      for ``b`` of 0 to 511, written in bit-reversed order (position ``p``
      holds ``Y[bitrev9(p)]``).
   b. Inverse transform: a 512-point decimation-in-time transform with
      bit-reversed input and natural output, scaled by ``INV512_SCALE``.
   c. Peak test on outputs ``z[l]`` for ``l`` of 0 to 255 (the lags that do
      not wrap), ``mag2 = zr^2 + zi^2`` (32 bits unsigned).

``T_u`` is the 512-point DFT of the useful part of PSS ``u`` (256 samples,
with the sequence of TS 38.211, section 7.4.2.2, on subcarriers 56 to 182 of
the SSB, the SSB's subcarrier 120 at DC), zero-padded to 512 and scaled to
6-bit parts. One scale serves all three templates, so that the largest part
of the three is 31, and parts are rounded half up. The inverse transform's
output is then ``z[l] = sum_n x[n + l] conj(p_u[n])`` for the window ``x``,
with the scaling of the stages.

The transforms
~~~~~~~~~~~~~~

The engine computes constant-geometry radix-2 transforms of ``N`` = 512 or
256 points (``L`` = 9 or 8 stages) in the ping-pong banks. Each stage reads
one bank and writes the other. Stage ``s`` of a forward transform takes
``u = a[k]`` and ``v = a[k + N/2]`` for ``k`` of 0 to ``N/2 - 1`` and writes

- ``b[2k] = sat16(r(u + v, 1))`` and
  ``b[2k+1] = sat16(mulw(u - v, e, 15))`` where stage ``s`` halves, or
- ``b[2k] = sat16(u + v)`` and ``b[2k+1] = sat16(mulw(u - v, e, 14))``
  where it does not,

with ``e = ((k >> s) << s) * 512 / N``. The input is in natural order and the
output in bit-reversed order. Stage ``s`` of an inverse transform takes
``u = a[2k]`` and ``v = a[2k+1]`` and forms ``t = mulw(v, (512 - e) mod 512, 14)``
(so ``t = v W^-e``, 17 bits) with
``e = ((k >> (L-1-s)) << (L-1-s)) * 512 / N``, then writes
``b[k] = sat16(r(u + t, 1))`` and ``b[k + N/2] = sat16(r(u - t, 1))`` where
the stage halves, or the same without ``r`` where it does not. Its input is in
bit-reversed order and its output in natural order, so the products are taken
in bit-reversed order and nothing is reordered.

A bank word holds two samples. For a forward stage the word ``k`` holds
``a[k]`` and ``a[k + N/2]``, so one read gives one butterfly. The engine
processes butterflies ``k`` and ``k + N/4`` back to back and writes words
``2k`` and ``2k + 1`` of the next layout from their four outputs. An inverse
stage keeps ``a[2k]`` and ``a[2k+1]`` in word ``k`` and writes words ``m`` and
``m + N/4`` from butterflies ``2m`` and ``2m + 1``. A single-port bank is
therefore read or written once a cycle. The RTL may choose another layout
that gives the same values.

The datapath is pipelined for 941 ps. The bank's read data is registered
before any arithmetic (the macro's access takes 218 ps, 240 ps with the 10%
derate of its typical-only view), and the twiddle multiply has its own
pipeline stages after that register.

Budget of a PSS block
~~~~~~~~~~~~~~~~~~~~~

At the fastest input (one sample every 32 cycles) a block of 256 decimated
samples arrives in 65,536 cycles, and at the nominal rate in 70,833 cycles,
which is the real-time budget. The work is 16 transforms of 9 stages of 256
butterflies (36,864 cycles), 16 loads of 512 samples at one sample a cycle
(8,192 cycles), and pipeline flushes between stages of about 16 cycles
(2,304 cycles), about 47,400 cycles in all, 67% of the nominal budget and 72%
of the fastest. The bench measures it as ``FIGURE pss_block_cycles`` (the
``PSS_CYCLES`` register, from a block's start to its last peak test).

Peak test and peak list
~~~~~~~~~~~~~~~~~~~~~~~

Each correlation keeps its largest ``mag2`` over the 256 lags, the first
one on a tie. If that value is at least ``PEAK_THRESHOLD``, the correlation
offers a peak with timing ``t = 256q + l``, sequence ``u``, CFO bin ``c`` and
metric ``L6(mag2)`` to the peak list. The block also keeps the largest of the
fifteen maxima (the first on a tie, in correlation order) as its capture
candidate.

The reset values of the thresholds suit an input near -12 dBFS, where the
model gives a PSS peak a ``mag2`` of about 3.3 million and its neighbours in
lag and CFO bin about 0.4 of that.

The peak list (``u_peaks``, 64 words of 28 bits) holds PSS peaks only, in
order of metric, largest first, and among equal metrics the older first.

.. list-table:: Peak-list entry
   :header-rows: 1

   * - bits
     - field
   * - 27:22
     - metric, ``L6(mag2)``
   * - 21:5
     - timing ``t``, 17 bits
   * - 4:3
     - sequence ``u`` (``N_ID2``)
   * - 2:0
     - CFO bin ``c``, two's complement, -2 to 2

A new peak is inserted behind every entry whose metric is equal or larger.
When the list holds 64 entries, a new peak with a larger metric than the last
entry replaces it, and any other is dropped. An insertion shifts the entries
behind it by one word, two accesses a word, so it takes at most 130 cycles
and ends long before the next correlation's peak. START empties the list.

SSB capture
~~~~~~~~~~~

After the fifteenth correlation of a block, the copy captures on the block's
candidate if its ``mag2`` is at least ``CAPTURE_THRESHOLD``. A
``CAPTURE_THRESHOLD`` of ``0xFFFF_FFFF`` turns automatic captures off. Waiting for the whole block costs nothing against the deadline
below and means that the strongest of the fifteen hypotheses is used, not the
first that crossed the threshold. The copy stops the PSS search and records
the candidate's start ``t``, sequence ``u`` and CFO bin ``c``.

Symbols 1 to 3 of the SSB follow the PSS at intervals of 274 samples (256
samples and an 18-sample cyclic prefix), so symbol ``k`` is samples
``t + 274k`` to ``t + 274k + 255``, and symbol 3 ends at ``t + 1077``. A
symbol stays in the ring until sample ``t + 274k + 512`` overwrites its first
sample, 257 samples after it ends, so the ring keeps running and no sample is
copied. The copy transforms symbol ``k`` as soon as sample
``(t + 274k + 255) | 3`` is in the ring, at once if it already is. The
decision comes at most about 190 samples after the block's end (sample
``256q + 511``), while ``t`` is at least ``256q``, so the ring still holds
the first sample of symbol 1, and a symbol that has partly or wholly landed
by then loses nothing.

A capture transform loads the symbol from the ring into bank A, correcting
the CFO on the way: sample ``i`` becomes
``sat16(mulw(x[t + 274k + i], (c (274k + i)) mod 512, 14))``. It then runs a
256-point forward transform scaled by ``FWD256_SCALE`` and writes the 256
bins in bit-reversed order to the symbol's quarter of the grid: symbol 1 to
words 128 to 191, symbol 2 to words 192 to 255, and symbol 3 to words 0 to 63.
Bin ``b`` of a quarter with base ``B`` is at word ``B + bitrev8(b)/4``, sample
``bitrev8(b) mod 4``. The SSB's subcarrier ``k`` (0 to 239) is bin
``(k - 120) mod 256``.

The upper half is free once the block's correlations are done. The ring
takes new samples until symbol 3 is complete and is loaded, and then stops
until the SSS search and the DMRS test have finished, so symbol 3's bins can
take quarter 0. Samples that arrive while the ring is stopped are counted but
not stored. The ring restarts at sample ``m_r``, the first sample to arrive
after the DMRS test has finished, whether or not any sample arrived while it
was stopped. The PSS search then skips
every block ``q`` with ``256q < m_r``, so it takes no peak until two fresh
blocks have filled the ring. A requested capture (below) uses the same
sequence with the entry's timing, sequence and CFO bin.

SSS search
~~~~~~~~~~

The SSS sits on subcarriers 56 to 182 of symbol 2, so its element ``n`` (0 to
126) is bin ``(n - 64) mod 256`` of quarter 3. The search tests all 1008
identities ``N_ID = 3 N_ID1 + N_ID2`` with the sequences of TS 38.211,
section 7.4.2.3: ``d(n) = (1 - 2 x0((n + m0) mod 127)) (1 - 2 x1((n + m1) mod 127))``,
``m0 = 15 floor(N_ID1/112) + 5 N_ID2`` and ``m1 = N_ID1 mod 112``.

``SSS_LANES`` lanes (14, a divisor of 112 between 8 and 32) each accumulate
one identity, ``acc += d(n) Y[n]`` with adds and subtracts only, while the
grid broadcasts one element a cycle through a register and a buffer tree of
its own. Identities are taken in the order ``i = 0`` to 1007 with
``N_ID2 = i / 336``, ``g = (i / 112) mod 3``, ``m1 = i mod 112`` and
``N_ID1 = 112g + m1``, ``SSS_LANES`` at a time. All lanes of a round share
``m0`` and take consecutive ``m1``, so one generator for ``x0`` and one
shifted window of ``x1`` serve every lane. A search takes
``1008 x 127 / SSS_LANES`` cycles of accumulation, 9,144 at 14 lanes, and the
bench measures it as ``FIGURE sss_cycles`` (the ``SSS_CYCLES`` register, from
the first element read to the last lane's result) with ``FIGURE sss_lanes``.

The result is the identity with the largest ``|acc|^2``, the first in search
order on a tie, and its ``|acc|^2`` as the SSS metric.

The lane count sets most of the partition's size, and the plan asks for the
count nearest the estimate of 28,000 cells. Eight lanes would bring the first
synthesis from about 36,000 cells to about 31,000, but they need 16,002 cycles
of accumulation alone, which is the goal's whole allowance, so the pipeline's
latency of a few dozen cycles breaks it. Fourteen is the smallest divisor of
112 that meets both goals (9,180 cycles measured, 128,520 lane cycles against
130,576), and we build with it. The partition is therefore above the cell
estimate at its sizing parameter, by about a quarter.

PBCH DMRS test
~~~~~~~~~~~~~~

With ``nu = N_ID mod 4``, the DMRS of TS 38.211, section 7.4.1.4, sits on
subcarriers ``4i + nu``: 60 elements in symbol 1 (``m`` of 0 to 59), 12 below
subcarrier 48 and 12 from subcarrier 192 in symbol 2 (``m`` of 60 to 83) and
60 in symbol 3 (``m`` of 84 to 143). For each of the 8 hypotheses ``ibar``
(0 to 7), the Gold sequence ``c(n)`` starts from
``c_init = 2^11 (ibar + 1)(floor(N_ID/4) + 1) + 2^6 (ibar + 1) + nu``, and
``s0 = 1 - 2c(2m)``, ``s1 = 1 - 2c(2m + 1)``. The test sums
``Yr s0 + Yi s1 + j (Yi s0 - Yr s1)`` (the product with the conjugate of the
unscaled reference) separately over symbol 1, symbol 2 and symbol 3 and takes
``metric = |S1|^2 + |S2|^2 + |S3|^2``. The result is the hypothesis with the
largest metric, the first on a tie, and ``L6(metric >> 16)`` as the DMRS
metric. The test must end within 4,000 cycles.

Result table and candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result table is four 64-bit words of flops, in descending order of the
word as an unsigned number. It is the only source of ``cand_``.

.. list-table:: Result word (also ``cand_data`` and ``rpt_data``)
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - SSS metric, ``M16(|acc|^2)``
   * - 47:38
     - ``N_ID``
   * - 37:35
     - ``ibar``, the SSB-index hypothesis
   * - 34:18
     - PSS timing ``t``
   * - 17:15
     - CFO bin ``c``
   * - 14:12
     - ``part_id`` of the copy
   * - 11:6
     - DMRS metric
   * - 5:1
     - zero
   * - 0
     - empty: 1 only in the empty word, which is ``64'h1``

A new result is inserted in order. When the table is full, the smallest of
the five words is dropped. START empties the table.

When the copy has finished a window or a request, it offers the table at
``cand_`` largest first and marks the last word with ``cand_last``. A copy with
no result sends the empty word with ``cand_last``. The table is frozen from
the first offer until the last word is taken. ``cand_data`` and
``cand_last`` hold while ``cand_valid`` is high and ``cand_ready`` low.

Commands and search windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sequencer sends commands at ``seq_``. A copy takes a command in a
cycle with ``seq_valid`` high and ``seq_busy`` low at its pins. ``seq_busy``
rises two cycles later (the pin register and the state flop) and falls two
cycles after the last word of the command's offer has been taken, so the
sequencer sends a command only when every copy's ``seq_busy`` has been low for
two cycles.
A command that arrives while ``seq_busy`` is high is ignored and counted in
``IGNORED``.

- START (``seq_arg[15:7]`` = ``W``, ``seq_arg[6:0]`` = NCO step) clears the
  peak list, the result table, the sample counter and the decimator, and
  searches blocks 0 to ``W - 1``, capturing as above. When the last block has
  been searched or skipped and any capture, SSS search and DMRS test that it
  started have ended, the copy offers its table. Results of SSBs that start
  late in the window, up to PSS start ``256W - 1``, are therefore in the
  report. A ``W`` of 0 counts as 1, and one above 300 as 300.
- CAPTURE (``seq_arg[5:0]`` = entry) captures the SSB of peak-list entry
  ``e`` at its next occurrence and then offers the table. The copy reads the
  entry's timing ``t``, sequence ``u`` and CFO bin ``c`` and takes the first
  start ``t' = t + j P`` (``j`` from 0, ``P`` the ``PERIOD`` register, 76,800
  after reset, which is the 20 ms SSB period) that is greater than the number
  of samples taken since START. A start that is the next sample to arrive
  therefore waits one ``PERIOD``. The result reports ``t``. If the entry does not exist, or no such
  start exists (a ``PERIOD`` of 0 and an entry whose start has passed), the
  copy sets ``STATUS.missed`` and offers the table without a capture.
- REPORT offers the table as it stands.

The sequencer sends a command to all copies in the same cycle, through the
same number of register stages, so their sample counters agree.

Memory schedule
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - bank A, bank B
     - grid lower half
     - grid upper half
     - peak list
   * - PSS search
     - ping-pong stages
     - input ring
     - ``X`` of the block
     - insertions
   * - capture
     - ping-pong stages of each symbol
     - input ring, then symbol 3's bins in quarter 0
     - bins of symbols 1 and 2
     - reads of a requested entry
   * - SSS, DMRS
     - idle
     - read, ring stopped
     - read
     - idle

The grid has one port. Ring writes come at most once every 1,024 cycles (a
word every four decimated samples) and wait for a free cycle behind the
engine's accesses in a pending register, which the engine's pass boundaries
always provide. ``PEAK_DATA`` reads from the ring
wait for a cycle with no insertion.

Register ring
~~~~~~~~~~~~~

The ring runs on ``ring_clk`` from ``ring_in_`` through the top's node, then
through ``u_part_0`` to ``u_part_7``, and back to ``ring_out_``, one register
a hop. A frame is 48 bits.

.. list-table:: Ring frame
   :header-rows: 1

   * - bits
     - field
   * - 47
     - write
   * - 46
     - acknowledge, set by the node that took the access
   * - 45:42
     - node: 0 for the top, 8 + ``part_id`` for a copy
   * - 41:40
     - zero
   * - 39:32
     - register address
   * - 31:0
     - data: written, or returned by a read

In a copy a frame passes through the pin register and the hop register, two
``ring_clk`` cycles, and in the top's node through one. A node that is holding
a frame for its ``clk`` side drops a second frame addressed to it, which the
one-frame rule below avoids. A node that
matches holds the frame, raises a request to its ``clk`` side through a
two-flop synchronizer, and the ``clk`` side carries out the read or write in
one cycle and answers with a level acknowledge back through a two-flop
synchronizer (a four-phase handshake). The node then sends the frame on with
bit 46 set and, for a read, the register's value in the data field. The
processor has one frame in the ring at a time and waits for it at
``ring_out_``. At the rated clocks a frame comes back after 21 ``ring_clk``
cycles, 17 for the hops and about 4 for the handshake, and later while
``rst_n`` holds the ``clk`` side or a ``PEAK_DATA`` read waits for an
insertion. A frame for a node that does not exist comes back after 17 cycles
with bit 46 clear.

A read returns the register as it stood in the ``clk`` cycle of the access.
A write in the same cycle as the core's own update of that register wins over
the update. Registers are listed in the interface document.

``rst_n`` does not clear the ``clk`` side's acknowledge or the value that a
read returns while the acknowledge is high. An access that was carried out
before ``rst_n`` therefore finishes with its own value, and one that was not
waits and is carried out on the reset state. The request synchronizer is not
reset by ``rst_n`` either, so that the acknowledge can finish its four-phase
fall. The ring reset clears a node's held flag and request but leaves the
held frame as it is, so the ``clk`` side only ever copies the frame that was
sent. When ``ring_rst_n`` drops a request that ``rst_n`` holds, the access is
lost, or it is carried out whole with its answer dropped if the ``clk`` side
takes the request as ``rst_n`` ends, which is what ``ring_rst_n`` alone does
to a request in flight.

LLR pass-through
~~~~~~~~~~~~~~~~

Each copy has one ``clk`` register stage on ``llr_in_data`` and
``llr_in_valid`` and drives ``llr_out_``. The stage has no reset. The data
register loads only when ``llr_in_valid`` is high, through a clock gate, and
the valid register loads every cycle. Its latency is one cycle at the
partition and ten at the top (a stage at each end of the die and one in each
copy), against the limit of 11.

BIST engine
~~~~~~~~~~~

Each copy's engine tests its four macros in parallel with March C-, for a
solid background (all zeros) and then a checkerboard (bit ``i`` of word
``w`` is ``(i + w) mod 2``). For background ``D`` the elements are:
write ``D`` ascending, read ``D`` and write ``~D`` ascending, read ``~D`` and
write ``D`` ascending, read ``D`` and write ``~D`` descending, read ``~D``
and write ``D`` descending, and read ``D`` in any order, 10 operations an
address. Each operation takes one cycle, so the 256-word macros take
``2 x 10 x 256 = 5,120`` cycles and the peak list 1,280, with a few cycles of
read pipeline. The engine runs while ``bist_en`` is high, starts on a
``bist_start`` pulse, compares every read in the cycle after the data is
registered, sets a sticky fail bit per macro and raises ``bist_done`` at the
end. While ``bist_en`` is high the macro wrappers give the engine the
memories and the functional logic loses its accesses. A BIST run destroys
memory contents, so the copy must get a new START afterwards.

Top
---

IQ fan-out
~~~~~~~~~~

The top registers ``iq_`` at its pins, registers the stream again in one
stage for each half of the row (copies 0 to 3 and 4 to 7), and each copy
registers it again at its pin. All copies see a sample in the same cycle.
The sequencer's commands take the same path.

IQ overrun flag
~~~~~~~~~~~~~~~

A copy takes one input sample at most every 32 ``clk`` cycles. A 30.72 MS/s
stream is exactly 32 cycles apart at a core clock of 983 MHz, so a device
clocked lower, or a front end that bunches its samples, loses samples. The
top tells the control processor so with a sticky flag,
``SEQ_STATUS.iq_overrun`` (bit 2).

The flag watches ``iq_valid`` as the top's pin register takes it. A
five-bit counter is loaded with 31 by every valid cycle that the register
takes and counts down to zero. A valid cycle that finds the counter above
zero came fewer than 32 cycles after the one before, and sets the flag.
Samples 32 cycles apart therefore never set it, and samples 31 apart do.
The pin register takes nothing while the top's ``clk`` side is in reset,
which ends two ``clk`` cycles after ``rst_n`` rises (the synchronizer).
``rst_n`` clears the counter and the flag, so the first sample that the
register takes after a reset never sets the flag, and a sample at the pin
during reset does not count as a previous one.

A ``SEQ_COMMAND`` write with bit 11 (``clear_overrun``) set clears the flag.
The bit acts in every state of the sequencer, alone or together with any
command bit. Only the start and capture bits make a command, so a write with
bit 11 alone is never counted as ignored, and one with the start bit while
the sequencer is busy clears the flag and counts one ignored command. When a clear and an overrun meet in one cycle
the overrun wins and the flag stays set, so no overrun is lost. The clear
reaches the ``clk`` side through the ring node's handshake like every other
register write, as ``reg_wdata[11]``. ``ring_rst_n`` and ``trst_n`` leave
the flag alone. Nothing else changes: the copies still ignore a sample that
arrives while they are busy with the one before.

In the test modes the counter and the flag are ordinary scanned registers on
``clk``.

Report merge
~~~~~~~~~~~~

A tree of seven two-way merge nodes along the south strip joins the copies'
``cand_`` streams into ``rpt_``. A node passes on the larger head only when
each input holds a head or has ended, and ends its own output after both
inputs have. The empty word ends an input without being passed on, except
when both inputs end empty, when the node passes one empty word with ``last``.
The report is therefore all results of all copies in descending order, with
``rpt_last`` on the last, or the single empty word with ``rpt_last`` when no
copy found anything. Each node registers its output, and ``rpt_`` holds
while ``rpt_valid`` is high and ``rpt_ready`` low.

Hypothesis sequencer
~~~~~~~~~~~~~~~~~~~~

The sequencer assigns each copy its raster step (``RASTER_STEP``) and runs
search windows and capture requests. A write of ``SEQ_COMMAND.start`` sends
START with ``SEQ_CONTROL.window_blocks`` and each copy's step to all copies.
``SEQ_COMMAND.capture`` sends CAPTURE of the given entry to the given copy
and REPORT to the others. The sequencer then waits for ``rpt_last`` to be
taken before it accepts another command. With ``SEQ_CONTROL.continuous`` set
it sends the next START itself when a window's report has ended. A command
written while the sequencer is busy is ignored and counted.

TAP and BIST controller
~~~~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary-scan register, since the block's ports are inside the modem.

.. list-table:: TAP instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - IDCODE (after reset)
     - 32 bits, version in bits 31:28, then ``28'h55B_0001``
   * - 1000
     - BIST_CTRL
     - 2 bits: bit 0 BIST select, bit 1 launch
   * - 1001
     - BIST_STATUS
     - 49 bits: bit 0 done, bits 32:1 fail, bits 48:33 cycles
   * - 1111 and all others
     - BYPASS
     - 1 bit

The instruction register captures ``0001``. Update-DR of BIST_CTRL sets the
BIST select from bit 0, and a 1 in bit 1 launches a run. A launch is taken
only while the select is 1, so ``11`` (or ``01`` and then ``11``) starts a
run and ``10`` is ignored. The select reaches
the ``clk`` domain through a two-flop synchronizer and is static during a
run (the ``bist`` mode holds it at 1 by case analysis). A launch toggles a
request that the BIST controller synchronizes, and the controller sends a
one-cycle ``bist_start`` to all copies at once, counts ``clk`` cycles until
every ``bist_done`` is high, and then holds done, the 32 fail bits (bit ``4i + 1 + k`` is
copy ``i``'s ``bist_fail[k]``, with ``k`` of 0 for bank A, 1 for bank B, 2 for
the grid and 3 for the peak list) and the
16-bit cycle count, which saturates. A launch or ``rst_n`` clears done alone, and the fail bits and the count
are written only at a run's end. Done reaches ``tck`` through a two-flop
synchronizer, so the fail bits and count are stable while it is high, and a
BIST_STATUS capture around ``rst_n`` reads either the held status or zeros. The
bench measures ``FIGURE bist_cycles`` from the count read through the TAP.
The manufacturer field of the IDCODE is left at zero.

The IDCODE's version field tells a tester which layout it holds. Each of its
four bits comes from a pair of tie cells (``ssb_version_bit``), one high and
one low, placed side by side beside the IDCODE register, and only one of the
pair drives the bit. A metal-only change therefore sets any version without
touching the base layers. The top of release 1.5 reads version 5
(``32'h555B_0001``), and the test program lists the version of every layout
that has shipped.

Test structure
--------------

Every flop is a scan flop except the TAP's and the reset synchronizers'. Each
copy has 18 chains (``SCAN_CHAINS``) of 405 or 406 flops. The chip has 150
chains (``TOP_SCAN_CHAINS``): 144 that run through the copies and 6 of the
top's own flops (``TOP_CHAINS``).

Chain ``j`` below 144 enters at top ``scan_in[j]``, a port on the south edge
right below copy ``j / 18``'s ``scan_in[j mod 18]`` pin, which it reaches
through the port buffer alone. It runs through that copy's chain
``j mod 18`` and leaves at top ``scan_out[j]``, a port right below the
copy's ``scan_out[j mod 18]`` pin. Most copy chains go straight to that
port. Some end in an exit segment instead: a lockup latch at the copy's
``scan_out`` pin, on the copy's clock, and up to 7 top flops below it, with
the port below the last of them. Chains 144 to 149 hold the rest of the
top's flops, west to east. An exit segment holds at most 413 flops less the
length of its copy chain, so 7 behind a chain of 406 and 8 behind one of 405. Chain 144 begins at a port on the die's west edge
beside the west LLR stage, runs down the stage and on through the strip's
westmost flops, and chain 149 does the same from the east edge. Chains 145 to
148 take the strip's flops between them, and their ports sit on the south
edge below their first and last flops. Chains are stitched by placement
after the first global placement, and clock gates take ``scan_en`` at their
test enable, so gated flops shift.

A lockup latch, transparent while the launching flop's clock is low, sits
wherever a chain passes from a flop of one level or clock to a flop of
another. That is the head of every exit segment, on the copy's ``clk``, and
each clock change in a top chain that holds the ring node's ``ring_clk``
flops. Such a chain holds them between two runs of ``clk`` flops (the three
``clk`` flops nearest them go after them), so every top chain begins and
ends on a ``clk`` flop and its ports are timed on ``clk``. A port is not a
flop. ``scan_in`` into a copy's first flop and a copy's last flop out to
``scan_out`` are timed against the scan port budgets below, so no latch
stands between a port and a copy. A copy's chains 4 to 11 begin on its
``ring_clk`` flops, and their ``scan_in`` ports are timed on ``ring_clk``.
No chain, and no clock run inside one, ends on a synchronizer's first stage,
and no exit segment holds one.

The 2 % rule sets the lengths. With copy chains of 405 and 406 flops, every
chain must hold 405 to 413 flops, since 413 is the most that stays within
2 % of 405. The top has 2,715 scan flops (2,611 on ``clk``, 104 on
``ring_clk``, 514 of them in the two LLR stages). Six top chains of 413 take
2,478 of them, and the other 237 go into exit segments of at most 7 flops on
at least 34 copy chains (35 in release 1.5's layout), which then hold up to
413. Seven top chains would
need at least 2,835 flops, so the count is six. The longest chain sets the
shift length, 413 cycles or 4.13 us at 100 MHz. The flow derives the top
chains and the exit segments from the flop count and stops if they do not
fit. The chain file of the hand-off lists each chain's ports and cells in
order.

The number of copy chains was set at the first synthesis, which gave about
7,800 flops in a copy and 2,400 at the top. Sixteen chains a copy, each with
an eighth of the top's share, would have held about 507 flops, so we chose
18. A copy now holds 7,299 scan flops.

Floorplan
---------

A partition is 1.3 times as high as it is wide. Its outline is sized for 54%
utilization (cells, taps and macros over the core) at the first synthesis.
The four macros cover ``2 x 16.72 x 42.0 + 16.72 x 84.0 + 14.63 x 6.0`` =
2,897 um2. With the planned 28,000 cells at an average of 0.30 um2 (about
8,400 um2), the core needs ``(8,400 + 2,897) / 0.54`` = 20,900 um2, or
127 um by 165 um at 1.3:1. The first synthesis replaces the planned cell area
by the measured one, and the flow derives the outline from it.

The RTL is frozen at the commit named in the README. At freeze the partition
synthesizes to 34,780 cells (6,110 um2 placed with scan, tree and repair
cells), and its outline is a die of 108.00 um by 139.86 um (15,105 um2) with
a core of 106.92 um by 138.78 um (14,838 um2), 54% utilized at the floorplan
and 61% once routed. The outline is held from here on.

.. list-table::
   :header-rows: 1

   * - band
     - contents
   * - north, about 30 um
     - the LLR corridor and its 257-flop stage in the middle, no macros
   * - middle
     - the banks stacked at the west edge (mirrored, pins east), the grid at
       the east edge (pins west), the FFT datapath beside the banks and the
       SSS lanes and PBCH beside the grid
   * - south, about 20 um
     - port registers, NCO and decimator, ring node, BIST engine, result
       table, ``cand_`` and ``seq_`` logic, and the peak list at the east end
       with its pins toward that logic

The macros' pins all face the spine between the two columns, so the FFT's
read path and the grid's broadcast never share tracks with the LLR bus. Each
macro is flush with the core edge and keeps a channel for its pins' hold
buffers. The LLR pins sit at the same height on the west and east edges, so
copies line up across the channels with straight wires. All other pins are
on the south edge. The partition routes on M1 to M6, with its supply pins on
M6.

The top die holds the row of eight copies along its north side with channels
of at most 12 um, a south strip of 14 um for the top's logic, and 20 um
beyond each end of the row for the top's LLR stages at the corridor's height.
The strip was planned at 30 um. The top's cells fill 6 % of that area, and
every chain crosses the strip twice, so it was cut to 14 um. Global routing
of the final top ends with one track over on one gcell edge, and detailed
routing leaves no marker (``runs/top_scan_1.rst``).
Top signals route up to M7. M8 and M9 carry the supply from bumps on a 50 um
grid, and M7 straps join the partitions' M6 pins.

Clock structure
---------------

Each partition builds its own tree from ``clk`` at the middle of its south
edge, with each SRAM clock pin behind its own gate on the register tree, and
records its insertion delay. The top drives the eight ``clk`` pins from a balanced trunk
along the south strip and delays its own flops by the partition's insertion
delay, so that skew across the hierarchy stays under 100 ps, measured by
flat timing. ``ring_clk`` has a small tree of its own in each level.

The lockup latches at the head of the exit segments open on the falling edge.
Each copy's exit latches hang on a short line of buffers off the copy's own
trunk tap, whose last stage has one buffer for each group of up to six
latches. The line is sized at the slow corner so that the latches' falling
edge arrives at the mean rising arrival of the top's registers. A latch on
the line opens half a cycle after the copy launches into it and passes its
bit on half a cycle before the top's first flop of the segment takes it.
The latches are outside the 100 ps skew target, since each sits on a timed
half-cycle path, and the target is measured over the edge-triggered
registers of both levels.

Power
-----

Release 1.4 brings the power of a copy and of the top down by at least 10 %
from release 1.3 (27.49 mW a copy, 225.93 mW for the top) on the same
workload runs, at the same clock and with every target kept. The goals are
24.74 mW for the partition and 203.3 mW for the top. The top's figure is its
own cells plus eight times the copy's, so most of the top's saving comes from
the copy.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown of release 1.3 is in ``runs/power_1.rst``, made by
``flow/power_breakdown.py`` from sign-off's power table. Sign-off's
``macro_power_mw`` of a copy is 19.06 mW. Of that, 7.1 mW is the fixed SRAM
estimate of the requirements, and 11.96 mW is what the SRAMs' own Liberty
views give: each view charges 1.345 pJ on each rising and each falling clock
edge, whatever the chip enable, so every macro draws 2.86 mW while its clock
runs, and 0.13 mW of leakage. The cells draw the other 8.43 mW, of which the
clock tree's buffers take 2.11 mW, the registers 4.80 mW and the
combinational cells 1.52 mW (sign-off leaves glitch power out). Cell leakage
is 0.03 mW.

At the top the cells draw 6.02 mW. The clock tree takes 2.12 mW, and the
seven merge nodes' registers 1.80 mW, although the merge only works at the
end of a search window.

Measures
~~~~~~~~

Every measure gates a clock through the clock-gate wrapper, whose enable is
ORed with its domain's reset and whose test enable is ``scan_en``. A gated
register is clocked in every cycle in which its ungated version would have
taken a new value, so the function at the ports is unchanged. In practice each
stage's enable comes from the valid of its input or from its engine's job,
held until the pipeline has drained, pulse flops (valids and dones) stay on
the free-running clock, and state that must follow an input in every cycle
(an edge detector, a toggle's last value) is never gated. The BIST engine
registers each macro's read data itself, so BIST reads pass through no
functional register's gate. The expected savings come from the breakdown and
from the enables' duty on the workload run, read from sign-off's activity of
release 1.3.

.. list-table:: Gates of release 1.4, with release 1.3's figures (mW)
   :header-rows: 1

   * - measure
     - gated
     - enable
     - breakdown figure
     - expected saving
   * - SRAM clock gates
     - the clock pin of each of the four macros, in its wrapper
     - the chip enable after the BIST multiplexer
     - 11.44 (clock-pin energy); chip enables high 25.6 % (bank A), 20.6 % (bank B), 6.9 % (grid), under 0.01 % (peak list)
     - 9.9 (estimate, from the SRAM views)
   * - result table
     - the entries and count; the offer's word, index and valid
     - an insertion or a clear; an offer or a word on offer
     - 0.42
     - 0.42
   * - ring writer
     - the word assembly, the pending word and the fill levels
     - a sample, a pending word, a restart, the ring stopped
     - 0.36
     - 0.36
   * - peak test
     - the square and magnitude stages; the maximum, peak entry and candidate
     - the engine's output running, one and two cycles late; a magnitude, a test's end or start, a block start
     - 0.33
     - 0.27
   * - FFT engine
     - the job's words; the pipeline's valids, items and read registers
     - a job start; a job running, starting or aborting
     - 0.20
     - 0.15
   * - front end
     - the NCO and sample words, multiplier operands, mixer, integrators and combs
     - an input sample or a start, and the multiplier sequence's steps for each group
     - 0.47
     - 0.38
   * - search control
     - the sample count and the window and capture records
     - a decimated sample, a window start, a capture request, a test's or job's end
     - 0.21
     - 0.21
   * - register file, copy control, peak list
     - the configuration and peak readout, the held command words, the whole list
     - a ring access or peak read, a command or the back end's end, a list operation
     - 0.53
     - 0.52

The partition's cell measures come to 17 gates over 2,314 flops, with 2.3 mW
expected a copy. The leaf buffers behind each new gate stop with it, which
adds to this, and the new gates draw about 1.4 uW each. The cell measures
alone would bring a copy to about 25 mW, just over its goal, so the goal is
met on sign-off's count with the SRAM clock gates, whose figure rests on the
macros' views. Those are abstract models, so the SRAM part of every power
figure is an estimate. Registers that change in nearly every cycle of a
search (the DMRS and SSS best metrics, the block cycle counter, the FFT's
read addresses, which keep moving for up to three cycles after an abort)
stay on the free-running clock.

The top's own registers stay on the free-running clock too. Gates on the
merge nodes' registers, the sequencer, the BIST controller and the register
file (25 gates, 2.1 mW expected) were built and taken out again. The tree
builder hung each gate's subtree about 100 ps behind the ungated leaves along
the 980 um strip, and with 5 % OCV on branches that no longer share a path
the merge nodes' outputs missed setup by 35 ps after routing. The top's goal
is met by the copies alone.

We do not take three candidates. Operand isolation ahead of the multipliers
and wide adders gains little, because their operands come from registers that
the measures above already hold still while idle, and the combinational cells
draw only 1.52 mW in all. A higher threshold voltage gains nothing, because
cell leakage is 0.03 mW. Downsizing on the routed database would spend slack
that the guard band below keeps.

Guard band
~~~~~~~~~~

No worst setup slack may end below +20 ps at SS (about 2 % of
the 941 ps period), at either level and in flat timing, so that the margin
that timing closure bought is kept for the tree's and extraction's spread
between builds. Sign-off holds each configuration to it by a goal on
``setup_slack_ns``, and ``make flat-timing`` fails below it. Hold keeps its
own margins.

Each SRAM's clock now arrives one gate after its registers' leaf. Every
macro's read data enters a register before any arithmetic or compare (the
FFT's and the BIST engine's read registers, the grid word of the back end and
the peak list's read register), so the read paths keep several hundred
picoseconds. The later clock lands on hold at the macros' 322 input pins,
whose hold cells count toward the 8 % target like any other. The skew target
is measured over the edge-triggered registers, so the macros' clock pins are
not part of it.

Clock lead
~~~~~~~~~~

The top's registers are meant to lead the copies' by 10 ps at SS. The tree
stage sizes the delay line on estimated clock wires, which can leave the
lead 20 ps or more off the aim after routing (``runs/top_skew_1.rst``). So
the post-route repair's slow session, which times with sign-off's
extraction, trims the line so that the lead at SS ends within 5 ps of the
aim, or within the finest step of the line's cells, which the run record
states. It tries each change at the line's last stage after the first and
each size of the registers' root buffer, and keeps the one nearest the aim.
The first stage stays, so the port's net, which also feeds the copies'
trunk, keeps its wires, and the root's sizes give a line of one stage its
fine step (``runs/top_skew_4.rst``). The fast sessions that follow the trim
repair hold on the paths between the levels, and flat timing checks the
lead.

The session sees each copy through its slow view, which gives only the
least and the largest path of the copy's tree. Their mean sat 4.9 ps under
the mean over the copy's 7,145 registers that flat timing reads, and it
ignores the slew at the copy's clock pin, which adds about 0.37 ps of
insertion for each picosecond. So the partition's flow writes a small table
of its registers' mean insertion against the slew at ``clk`` (0 to 40 ps,
sign-off's extraction, SS), and the trim adds to each copy's pin arrival the
table's value at that pin's slew.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a fix
after tape-out can be made in metal alone. A spare's inputs are tied low and
its outputs are open until a metal change uses it.

Every cluster holds the same mix. Release 1.2's overrun flag
(``runs/top_eco1_1.rst``) placed 7 flops and 27 gates, among them inverters,
``AND2`` to ``AND5``, ``OR2``, ``NOR2``, ``AOI21``, ``AO32``, ``AO331``,
``OA331`` and ``XNOR2``. A metal-only ECO synthesizes its cones onto the
spare kinds alone, and that synthesis leans on inverters, ``AND2``, ``OR2``
and the two-input ``NAND`` and ``NOR``. On the final base its overrun cones
came to 53 gates and 7 flops, among them 18 inverters, 7 ``AND2``, 6 ``OR2``
and 5 ``AOI21`` (6 gates found in the layout, and the reset's cells taken
from it, ``runs/top_eco2_1.rst``). The mix holds the kinds of both, in
counts that let the three or four clusters nearest to a unit of a few
hundred flops take such a change. ``NAND2`` and ``NOR2`` are x1, because a
spare drives wires between clusters: an xp33 ``NOR2`` on 7 fF gave 190 to
300 ps a stage in the first trial.

.. list-table:: One spare cluster
   :header-rows: 1

   * - cells
     - count
     - use
   * - ``SDFHx1``
     - 3
     - flops, on a chain once used
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``
     - 6, 4, 3
     - any logic
   * - ``AND2x2``, ``AND3x1``, ``OR2x2``, ``AO32x1``
     - 2 each
     - the kinds that cones use most
   * - ``AND4x1``, ``AOI21x1``, ``AO331x1``, ``OA222x2``, ``OA331x1``,
       ``XNOR2x2``
     - 1 each
     - the other kinds of release 1.2's cones (an ``AND5`` is made of two)
   * - ``BUFx2``, ``HB1xp67``
     - 1, 2
     - slew and hold repair
   * - ``TIELOx1``
     - 4
     - each holds up to 24 spare inputs low

A cluster is 33 spare cells and 4 ties, 3.94 um2, all RVT. The clusters
follow the data flow. After global placement the flow groups each level's
flops by unit and puts a cluster at the centre of each unit's flops, one
cluster for every 300 flops in the partition and every 200 at the top (a
unit gets at least one). The partition's units are the front end, the FFT
engine, the ring writer, the PSS peak test, the search control, the SSS
lanes, the DMRS test, the rest of the back end, the result table, the peak
list, the ring node, the registers, the copy controller, the BIST engine, the
LLR stage and the port registers. The top's are the two LLR stages, the IQ pin
registers, the IQ and command fan-out, the sequencer, the ring node, the
registers, each merge node, and the TAP with the BIST controller. Places
closer than 10 um in the partition, or 30 um at the top, join at their mean,
and the clusters are legalized with the other cells, so each stays within a
few rows of its place. At the top, where a flop then lies more than 75 um
from every place (a stretch of the strip between units), one more cluster
goes beside the farthest such flop, until none does. The placement log lists
every cluster with its place.

.. list-table:: What the spares cost (runs/spares_1.rst)
   :header-rows: 1

   * - level
     - clusters
     - spare area
     - share of the level's cells
     - reach
   * - partition
     - 24
     - 94.5 um2
     - 1.5 % of about 6,100 um2, 0.6 points of utilization
     - 30 um at most
   * - top
     - 10
     - 39.4 um2
     - 1.9 % of about 2,060 um2
     - 80 um at most

The reach is the greatest Manhattan distance from any flop of the level to
the nearest spare flop. An x1 spare driving 80 um takes about 100 ps more
than driving its neighbour, so a change whose logic is a few gates deep meets
941 ps across one such hop, and the ECO takes no spare farther than the reach
from its target. 1 to 2 % of the cell area is the usual share, and the top
merges its places at 30 um to stay under 2 %. The partition stays in its locked outline, at about 62 % utilization once
routed. Spare hold cells and buffers are not counted as hold buffers, spare
flops are not counted as chain flops, and every target of the
requirements is measured on the functional cells.

Spare flops stay off the chains and off the clock tree in the base: their
clock, data, scan input and scan enable pins are tied low, and their state
is never read. They are the one exception to full scan, and the floorplan
check leaves out exactly the spare flops whose clock is tied. Gates and ties are ``dont_touch``, so that no repair sizes or
removes them. The flops are not, because a ``dont_touch`` flop stops the
tree builder, and nothing else in the flow touches an unloaded flop. The
placement stage adds the clusters after the chains are stitched, and moves
the unconnected tie of each IDCODE version pair beside its partner. Both
ties of a pair are ``dont_touch`` as well, so no repair removes the one that
drives nothing.

A metal-only change uses spares as follows:

- A gate's inputs are lifted off their tie and joined to the new nets, and
  its output drives the new net.
- A flop's clock pin joins the leaf net of the tree that clocks the nearest
  flop whose clock is the ``clk`` port itself, so it is never on a gated leaf.
  One sink more on a leaf of about 20 sinks moves that leaf's arrival by
  about 0.5 ps. At the LLR ends the nearest such flop is alone on a small
  leaf, which one sink more moves by up to 2 ps. Its scan enable joins the ``scan_en`` net of that same flop.
- A used flop joins the nearest chain with room, behind the chain's last
  flop and ahead of its ``scan_out`` port buffer, so that every chain still
  holds 405 to 413 flops. At the top the chains with room are those that end
  in an exit segment, as in release 1.2.
- Timing is repaired with the cluster's own buffer and hold cells only, timed
  as sign-off times each mode and corner.
- Wires are routed with every base layer held, and the ECO's sign-off
  configuration holds M8 and M9, the supply layers, as well. Signal layers M1
  to M7 may change, since a spare's pins are on M1 and the router reaches
  them from above.

Port budgets
------------

The top's budgets are the specification's: ``iq_`` input 420 ps, ``rpt_``
380 ps, ``llr_`` 470 ps at both ends, ring 4 ns, TAP 8 ns. A partition port
is registered at its pin on both sides, so its path is a flop in one level,
a wire and a flop in the other. We give each side half of the period less
the uncertainty and a margin for skew between the levels:
``(941 - 30 - 100) / 2`` = 405 ps, so the partition's ``clk`` inputs and
outputs have an external delay of 400 ps. The LLR ports between neighbors
cross a channel of at most 12 um, and use the same 400 ps. ``ring_`` ports
have 4 ns of the 10 ns ring period, and a partition's ``scan_`` ports 4 ns of
the 10 ns shift period in the test modes and 400 ps in ``func`` and ``bist``.
The top's ``scan_`` ports have 3.8 ns and 300 ps, so that what the top
delivers at a copy's scan pins stays inside the copy's own budgets. That
leaves 200 ps in the test modes and, after the 10 to 30 ps by which the top's
registers lead the copies' (10 ps on the mean, as the delay line sets it), about 70 ps in ``func`` and ``bist`` for the port
buffer and the 15 um between a port and its pin. The copy's chains that begin
on its ``ring_clk`` flops (4 to 11 in release 1.5's layout) count their
``scan_in`` ports from ``ring_clk`` and the others
from ``clk``. The chains follow the placement, so the partition's abstract
stage lists those chains for the top's SDC, and the constraint check compares
the list with the copy's timing view. Every top port budget counts from the mean arrival of the clock at
the top's own registers, which the delay line puts 10 ps before the copies'
registers. ``rst_n`` and ``ring_rst_n`` are synchronous inputs
at the partition with the same budgets as data.

Earlier releases
----------------

Releases 1.2 to 1.4 shipped the IQ overrun flag as a change to a top built
without it: release 1.2 as an ECO on every layer, and releases 1.3 and 1.4 as
a metal-only ECO on the spare cells (IDCODE versions 3 and 4). From release
1.5 the flag is in the RTL and the top is built with it, so no ECO stage
runs. The metal-only ECO's patch (``eco/ssb_top_eco2``), stage
(``flow/ssb_top_eco2``), constraints (``constraints/ssb_top_eco2_*.sdc``)
and sign-off configuration (``signoff/ssb_top_eco2.toml``) stay in the tree,
outside the build and CI, and run at the commit that the README names. The
run records ``runs/top_eco2_1.rst`` to ``runs/top_eco2_3.rst`` describe the
method and its figures.

Figures measured by the benches
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - source
   * - ``pss_block_cycles``
     - 70,833
     - ``PSS_CYCLES``
   * - ``sss_cycles``
     - 16,002, and 130,576 as ``sss_cycles`` x ``sss_lanes``
     - ``SSS_CYCLES``
   * - ``sss_lanes``
     - 8 to 32
     - ``LANES``
   * - ``llr_latency_cycles``
     - 1 at the partition, 11 at the top
     - bench, pin to pin
   * - ``bist_cycles``
     - 40,000
     - BIST_STATUS through the TAP, or ``bist_start`` to ``bist_done`` at the
       partition
