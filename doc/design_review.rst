Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it, working concrete cases through it. Each fault below was shown with a
failing case, and the specification (Esja-SSB specification) carries the fix.
The last column names the bench run, model case or flow run that covers it.
Bench runs are named by their plusargs (``tb/ssb_part_runs.txt`` and
``tb/ssb_top_runs.txt``) and model cases by their folder in ``tests/cases``.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Only ``u_part_3`` finds a cell and ``u_part_2`` never raises
       ``cand_valid``. A merge node that waits for both heads never passes
       the result on. One that does not wait can emit 900 and later 950.
       With ``rpt_ready`` low, a new peak at the head can repeat an entry.
     - serious
     - ``cand_last`` and ``rpt_last``, the empty word from a copy with no
       result, a node passes the larger head only when each input holds a
       head or has ended, a copy freezes its table from the first offer to
       the last word, and the sequencer starts the next window only after
       ``rpt_last``.
     - top bench ``+test=tap +case=top_empty`` (every copy empty),
       ``+test=capture +case=top_request`` (one copy with results),
       ``+test=resets +case=top_lists`` (lists of zero, one and two words,
       ``rpt_ready`` held low while peaks arrive); each checks order,
       completeness and a single end
   * - DR2
     - A result needs 33 bits before any metric, more than a 28-bit
       peak-list word, and a cell with 8 SSBs a burst gives 72 peaks in
       5 ms, more than 64 entries.
     - serious
     - the peak list holds PSS peaks only; results go to a result table of
       flops that alone feeds ``cand_``; a full list replaces its weakest
       entry with a stronger peak
     - partition bench ``+test=cases +cases=many_peaks``, which checks the
       result and every entry's format
   * - DR3
     - The SSB spans 1,096 samples. At detection symbols 2 and 3 have not
       arrived, and a frozen ring leaves 768 bins for a 512-sample half.
     - serious
     - capture from the same burst. The ring keeps running, each symbol stays
       in it for 257 samples after its end, and each is transformed once it
       is complete, so nothing is copied. Symbol 0 is not kept.
     - partition bench ``+test=cases +cases=lag_first,lag_last``
   * - DR4
     - ``rst_n`` in mid-traffic drops the beats held in the ten LLR stages
       and refuses those that arrive during reset.
     - serious
     - the LLR stages have no reset and follow ``llr_in_valid``
     - ``+test=llr`` of both benches (``rst_n``, then ``ring_rst_n``, in mid
       LLR traffic, every beat in order at the stated latency); the
       four-state reset check for ``llr_out_valid``
   * - DR5
     - Flops behind a clock gate that a controller closes see no edge while
       reset is held, so ``cand_valid`` is unknown after power-up and stale
       entries are offered after a reset in mid-search.
     - serious
     - the clock-gate wrapper ORs its domain's reset into the enable, and the
       minimum reset length counts from there
     - partition bench ``+test=reset_search +case=cfo_p1``; the four-state
       reset check
   * - DR6
     - After a capture the ring holds SSB bins, so the first resumed block is
       wrong and can carry the strong SSB's energy into false peaks.
     - moderate
     - the ring stops once symbol 3 is loaded and restarts when the SSS search
       and the DMRS test end; blocks that hold samples from before the
       restart are skipped
     - partition bench ``+test=workload +case=second_during_capture``; top
       bench ``+test=restart +seed=7`` (a restart at sample 4 x 256 + 64);
       partition bench ``+test=cases +cases=window_end +stopped_input`` (no
       sample while the ring is stopped, after one capture and after the
       second of two)
   * - DR7
     - A 7.5 kHz CFO bin is half a subcarrier at 256 points. Bin 1 loses
       3.9 dB and bin 2 moves the SSS one subcarrier.
     - moderate
     - the CFO bins are whole multiples of the decimated rate over 512, and
       each capture transform's load removes the bin's CFO with the twiddle
       multiplier
     - partition bench runs with the cases ``cfo_m2``, ``cfo_m1``, ``cfo_0``,
       ``cfo_p1`` and ``cfo_p2``
   * - DR8
     - The grid (84.0 um) and the peak list (6.0 um) stack to 90 um in an
       85 um middle band.
     - moderate
     - the peak list sits at the east end of the south band, pins toward the
       result and ``cand_`` logic
     - ``flow/check_floorplan.tcl`` on the placed partition
   * - DR9
     - The die was the row alone, and the top's LLR end stages had no place at
       the corridor's height.
     - moderate
     - the die reaches 20 um beyond each end of the row, and the end stages
       sit there beside the ``llr_`` ports
     - the top's floorplan check (``flow/check_floorplan_top.tcl``), and the
       ``llr_`` ports' timing in every mode and corner in the top's sign-off
       run (``runs/top_signoff_1.rst``) and in flat timing
       (``runs/top_flat_2.rst``)

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A PSS at ``T - 512`` is found at about ``T + 145``. By then 109
       samples of symbol 2 have landed, and a capture that copies only
       symbol 1 leaves 43% of the SSS stale. Symbol 1's last sample has
       landed too, so its transform trigger never comes.
     - serious
     - the capture copies nothing: symbols stay in the running ring, and a
       symbol that is already complete at the decision is transformed at once
     - partition bench ``+test=cases +cases=lag_first,lag_last``
   * - R2-2
     - The first correlation above the capture threshold (CFO bin -2 of a
       strong cell at bin 0) starts the capture, and the SSB is corrected
       by the wrong CFO.
     - serious
     - the copy finishes all fifteen correlations of a block and captures on
       the strongest if it is above the threshold
     - partition bench runs with the five ``cfo_`` cases, which check the
       reported bin
   * - R2-3
     - A capture requested at 8 ms for a peak seen at 3 ms finds only noise,
       because the ring holds 133 us, and the request names no peak.
     - moderate
     - CAPTURE names a peak-list entry; the copy waits for that timing in the
       next SSB period (``PERIOD``), captures with the entry's sequence and
       CFO bin, and offers its table afterwards
     - partition bench ``+test=cases +cases=request,request_missed``; top
       bench ``+test=capture +case=top_request``
   * - R2-4
     - In capture mode ``clk`` and ``ring_clk`` pulse together from separate
       tester channels. A short ``clk`` to ``ring_clk`` path repaired to just
       meet 8 ps of hold fails when ``ring_clk`` comes 200 ps late.
     - moderate
     - a capture cycle pulses only one of the two clocks; the chain
       definitions carry the rule to the test program; shift keeps both,
       protected by lockup latches
     - not built yet: the chain-definition file comes with the scan
       stitching
   * - R2-5
     - An SSB whose PSS starts in the last 1,078 samples of the window ends
       after the window, and the table is offered without it.
     - moderate
     - the window is defined by PSS start; the copy offers its table after
       the last block has been searched and any capture, SSS search and DMRS
       test that it started have ended
     - partition bench ``+test=cases +cases=window_end`` (with
       ``+stopped_input``, a window whose last blocks are skipped after a
       capture while the input has stopped)

Findings on the top's clock and scan plan
-----------------------------------------

The plan of the top's lockup latches, trunk and scan segments changed after
the top's first whole sign-off run (head latches taken out, exit lines ending
in groups of six, segments drawn from the strip flops nearest each copy's
pin, LLR-stage segments entered from the die's west and east edges, a 14 um
strip). A reviewer with no part in the change worked these cases through it
before its whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Scan wiring. Before any stitch the plan needs 8,472 um from each
       port to its copy's pin and from each ``scan_out`` pin to the edge
       (2.85 % of 297,593 um), and the farthest flop of each segment lies
       6,939 um in all from its pin, about 5.2 % together. No stitch order
       reaches the 4 % target; the routed top reads 5.40 %.
     - serious
     - none inside this plan; a fourth attempt changed the chains'
       composition (R4), and the top's chains now take 2.54 %
     - ``make metrics-top`` (``runs/top_scan_1.rst``,
       ``runs/top_scan_2.rst``)
   * - R3-2
     - The exit lines were described as aiming the latches' falling edge
       50 ps before the registers' mean. With a limit of 47.05 ps every
       exit latch would be 3 ps over before any variation.
     - moderate
     - the lines aim at the mean; the 50 ps is the fall-minus-rise offset
       that the sizing subtracts, and the specification now says so
     - the top's sign-off ``clocks`` check: 30.5 ps at SS
       (``runs/top_clocks_1.rst``)
   * - R3-3
     - The flow sizes the lines against the mean of the rising-edge
       registers, while sign-off also counts the entry latches on the taps,
       275 ps early, which pulls its mean 14 ps earlier. With 20 ps of
       rounding to whole stages and the 28 ps drift seen from estimated to
       extracted wires, latches could end 62 ps off the mean.
     - moderate
     - the entry latches on ``clk`` moved onto the exit lines, where they
       sit at the mean and no longer pull it; every top layout gets
       sign-off's ``clocks`` check before its whole run
     - ``runs/top_setup_1.rst`` and ``runs/top_clocks_1.rst`` (exit
       latches 617.5 to 652.2 ps at SS against a mean of 640.9 ps)
   * - R3-4
     - In shift a copy's ``scan_in`` changes when its entry latch opens on
       the falling edge, about 5 ns after the copy's clock, while the
       specification gave ``scan_`` ports 4 ns.
     - minor
     - the specification's port budgets stated it at first; since the
       chains were recomposed (R4) no latch drives a copy's ``scan_in``, and
       the top's 3.8 ns budget delivers within the copy's 4 ns
     - the top's sign-off ``slack`` check in shift and ``make flat-timing``
   * - R3-5
     - The specification said that global routing takes the 14 um strip
       without overflow, but the kept layout read one track over.
     - minor
     - the specification quotes the measured overflow (one track on one
       gcell edge) and that detailed routing leaves no marker
     - the router's marker count in the top's ECO stage and sign-off's
       ``routing`` check
   * - R3-6
     - The entry latches see the rising edge about 325 ps before the top's
       flops. If the 100 ps skew target counted every ``clk`` sink, the
       plan would miss it.
     - minor
     - the specification states that the lockup latches are outside the
       skew target, since each sits on a timed half-cycle path; since
       top_setup_1 the entry latches sit at the registers' mean anyway
     - ``make flat-timing`` (skew over the edge-triggered registers)

The reviewer also worked the cases that held: chain lengths of 421 to 428
flops (1.66 % apart), hold at both stitches in every mode, the symmetry of
the H-tree's taps across the row, the leaves' slew, the pin counts on the
south, west and east edges, and the strip's area.

Findings on the top's own scan chains
-------------------------------------

The top's chains were recomposed after release 1.0, whose scan wiring missed
the 4 % target (5.47 %): the copies' chains now run from port to port, some
with an exit segment of top flops, and the top's other flops form six chains
of their own (the specification, section "Test structure"). A reviewer with
no part in the change worked these cases through the changed plan and the
placement of the top before stitching.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - A copy's chains 4 to 11 begin on ``ring_clk`` flops, so 64 chip
       chains enter a ``ring_clk`` flop straight from a port timed on
       ``clk``. In func the 941 ps crossing bound then counts the port's
       reference latency, and the path misses by about 22 to 84 ps.
     - serious
     - those 64 ``scan_in`` ports are timed on ``ring_clk``; the interface
       and the chain file give each chain's clock
     - the top's flow (the miss was seen at the tree stage, -86 ps, before
       the fix) and the top's sign-off ``slack`` check in every mode
       (top_scan_2)
   * - R4-2
     - The interface still listed 144 scan ports on ``clk`` with 24 on the
       west and east edges.
     - moderate
     - the top's port table gives 150 of each, their clocks and edges
     - doc/interface.rst, doc/integration.rst (pin table)
   * - R4-3
     - The ring node's 104 ``ring_clk`` flops span 593 strip flops in x, so
       no run of 413 holds them all; they fall into two top chains, with
       four latches. The plan also put the register file on ``ring_clk``.
     - minor
     - the specification speaks of the top chains that hold them, and the
       register file is on ``clk``
     - ``make metrics-top``: chains 145 and 146 hold two latches each
   * - R4-4
     - The func scan budgets did not add up: with the top's registers
       leading the copies' by 10 to 28 ps, 350 ps at the top left 22 to
       40 ps for buffer and wire against the copy's 400 ps, less than a
       port buffer takes.
     - minor
     - 300 ps at the top's scan ports in func and bist
     - the top's sign-off port budgets (``timing.port``)
   * - R4-5
     - The plan did not say on which clock the latches between ``clk`` and
       ``ring_clk`` flops sit. On the capturing clock one bit would be lost.
     - minor
     - on the launching flop's clock, transparent while it is low
     - ``make metrics-top`` (every lockup latch low-transparent on the
       launching clock)
   * - R4-6
     - No rule kept a synchronizer's first stage off the end of a chain or
       clock run, and two of them lie inside the strip's runs.
     - minor
     - the rule is in the specification; exit segments take none, and the
       flow keeps them off the end of a clock run
     - ``make metrics-top`` (no chain ends on a synchronizer's first stage)
       and sign-off's ``crossings`` check

The reviewer also worked the cases that held: chain lengths of 405 to 413
(1.98 % apart, and a chain of 414 would fail), hold from a ``scan_in`` port
into a copy's first flop and from a copy's last flop to ``scan_out`` at the
fast corner (about +50 ps and +7 ps by estimate, before repair), the exit
latch against the copy's launch, the copy's ``scan_in`` budget (the top now
delivers at about 3.86 ns against the copy's 4 ns in shift), pin room below
the copies (0.288 um between their closest scan pins, 507 ports on the south
edge) and an estimate of the wiring of about 2.7 % of the signal wire.

Findings during implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I-1
     - With 32 SSS lanes, a round of identities straddles two values of
       ``floor(N_ID1/112)``, so lanes need different ``x0`` shifts.
     - minor
     - the lane count must divide 112 (8, 14, 16 or 28 within the accepted
       8 to 32); 16 is planned
     - the package constant and the bench figure ``sss_lanes``
   * - I-2
     - After a capture the search skips about four blocks. A second cell
       whose PSS always falls in them is never searched while the first is
       captured in every window, because both repeat every 20 ms.
     - moderate
     - the sequencer can run a window with ``CAPTURE_THRESHOLD`` at its
       largest value, which searches every start and only fills the peak
       list, and then request captures by entry
     - not covered yet: a top bench case with two cells at that spacing
   * - I-3
     - A unit starts on a pulse that also opens its clock gate. The kit's
       gate passes the first edge in silicon, but the simulator that runs
       the benches misses it, so a back-to-back SSS search started on stale
       lane state.
     - minor
     - clock-gate enables come from flops only, and no gated flop needs the
       cycle in which its gate opens
     - the partition bench's back-to-back captures, in the simulator and in
       the four-state simulator
   * - I-4
     - The two FFT banks were stacked with no gap, so a bank pin sits 48 nm
       from the other bank's obstruction and their M4 supply bars are too
       close; the router keeps one marker.
     - minor
     - a gap of a few rows between the banks in the floorplan
     - the partition's routing and its sign-off routing check

Findings on the release 1.2 change
----------------------------------

A fresh reviewer read the requirements, the specification and the interface
with the IQ overrun flag and the ECO plan, and worked the cases through them.
The first two findings were faults of the documents, not of the design,
which already behaved as the fixed text says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - A clear alone written while the sequencer is busy: the interface
       said a ``SEQ_COMMAND`` write while busy is ignored and counted, the
       specification that the clear acts and is never counted, so a bench
       from one fails the RTL from the other.
     - serious
     - only the start and capture bits make a command; bits 11 and 31 act
       in every state and are not counted; a clear with START while busy
       clears and counts one
     - ECO bench ``+test=overrun_clear``
   * - R5-2
     - ``rst_n`` asserted while a ring read is finishing: with every flop
       reset synchronously the read value and the acknowledge would clear,
       and the frame would return 0 or a write run twice.
     - serious
     - none in the design, which keeps the acknowledge and the read value
       through ``rst_n`` while the acknowledge is high; the specification
       now says so (Register ring), and the interface gives the outcome
     - top bench ``+test=sweep`` (``rst_n`` swept over a ring write and a
       ring read, one cycle at a time)
   * - R5-3
     - Chain 64 (a copy chain of 405 with a 4-flop exit segment) taking four
       new flops makes an exit segment of 8, against "up to 7".
     - moderate
     - the rule is the 413-flop chain, so an exit segment holds 413 less
       its copy chain (8 behind 405); the specification says so
     - ECO stage (chains 50, 64, 66, 67 end at 412 or 413) and
       ``make metrics-top`` on the ECO'd top
   * - R5-4
     - A sample in the first cycle after ``rst_n`` rises is not taken, and
       the interface gave no latency for either reset at the pins, so the
       overrun rule and "the first access is taken" could not be checked.
     - moderate
     - each reset ends at the top two cycles of its synchronizer after the
       pin rises; the interface states what is dropped and what is taken
     - ECO bench ``+test=overrun_reset`` (both resets' ends, each checked
       one cycle on either side)
   * - R5-5
     - ``rst_n`` holds a requested access, then ``ring_rst_n`` drops the
       request: the access is lost, where the interface said each domain
       resets as it does alone.
     - moderate
     - the interface and the specification state the loss
     - top bench ``+test=sweep`` (a held write at the top and at copy 0,
       with either reset ending first)
   * - R5-6
     - ``reg_wdata[11]`` is a new flop fed from the ``ring_clk`` frame,
       where the plan said the clear adds no crossing.
     - moderate
     - it is a ``clk`` flop loaded with the other ``reg_wdata`` bits under
       the existing qualified crossing and test-mode constraints
     - the ECO's sign-off ``crossings`` and ``exceptions`` checks
   * - R5-7
     - Fillers giving way to new cells are removed start cells, and could
       push the cells added over the bound.
     - moderate
     - fillers are not signed-off logic: only those under a new cell stay
       out; sign-off counts neither their removal nor new ones
     - the ECO's sign-off ``frozen`` check and ``cells_added``
   * - R5-8
     - The top's register map had no rule for unlisted addresses, so the
       status term could not be checked for every address.
     - moderate
     - all 8 address bits are decoded, unlisted addresses read 0 and writes
       to them are ignored
     - top bench ``+test=tap`` (twelve unlisted addresses, each one bit
       from a listed one); the ECO's sign-off ``equiv`` and ``rtl`` checks
   * - R5-9
     - A chain that gains an odd number of flops changes its unload
       polarity.
     - minor
     - none needed: the chain file gives each cell's inversion and the
       shift simulation follows it
     - ``make metrics-top`` on the ECO'd top
   * - R5-10
     - The top's lead on the copies was given as 10 ps and as 10 to 30 ps.
     - minor
     - 10 ps on the mean, as the delay line sets it
     - ``make flat-timing``
   * - R5-11
     - The nearest flop's clock leaf could be a gated one.
     - minor
     - the ECO takes the leaf of the nearest top flop whose clock is the
       ``clk`` port itself
     - ECO stage log and the ECO's sign-off ``clocks`` check

The reviewer also worked the cases that held: gaps of 1, 30, 31, 32 and 33
cycles and a long gap, a clear and an overrun in one cycle, a clear with
START while idle, a ``SEQ_STATUS`` read in the cycle the flag sets,
``ring_rst_n`` or ``trst_n`` alone, a sample just before ``rst_n`` and one
just after, the chain lengths against the 2 % rule and 500 flops, the new
flops' skew, hold on the new stitches, and about 41 cells and 100 nets
against the ECO's bounds.

Findings on the spare cell plan (release 1.3)
---------------------------------------------

A fresh reviewer read the requirements and the specification with the spare
cell plan, the IDCODE version field and the metal-only ECO, and worked the
overrun cones, stitches, clock leaves, chains, ties, equivalence and fill
through them on release 1.1's placement.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - Release 1.2's 27 placed gates held five ``AND3`` and an ``AND5``; with
       one ``AND3`` a cluster, the sixth lands 154 um from its target and
       the ECO stops, and the plan did not say how the ``read_data[2]``
       term is built.
     - serious
     - the mix was derived again from the cones that the synthesis onto the
       spare kinds gives (two ``AND2``, two ``OR2``, four ``NAND2``, three
       ``NOR2``, four inverters a cluster), and the status term is written
       out in the specification from spare kinds
     - ECO stage log (every cell within the 80 um reach) and the ECO's
       sign-off ``equiv``
   * - R6-2
     - Each new flop connects only to new cone cells, so "the mean place of
       the cells that it connects to" has no start, and release 1.2's
       fallback to ``read_data[2]`` puts the holdoff flops 85 um from
       ``iq_valid_pin``.
     - moderate
     - every patch cell is anchored at its cone's fixed ends (the driver
       alone for a net of many pins), relaxed over its patch neighbours,
       and then takes the nearest spare
     - ECO stage log (distance of each spare from its target)
   * - R6-3
     - With the ECO's 12 ps hold margin, eight east LLR ends at +10.8 ps
       would each need a hold cell, and the east cluster holds two.
     - moderate
     - the spare repair mends only ends under 5 ps in the correlated
       timing, so the base's own ends (repaired to 12 ps) are left alone
     - ECO repair logs and the ECO's sign-off ``slack``
   * - R6-4
     - "80 um of wire costs less than 20 ps" counts the wire alone; an x1
       spare driving 80 um takes about 100 ps more.
     - minor
     - the specification gives about 100 ps a hop from an x1 spare, and the
       ``NAND2`` and ``NOR2`` spares are x1, not the weaker xp5 and xp33
     - the ECO's sign-off ``slack`` and ``electrical``
   * - R6-5
     - At the LLR ends the nearest ``clk`` flop is alone on a BUFx4 leaf, so
       one more sink moves it about 1.5 ps at SS, not well under 1 ps.
     - minor
     - the bound is stated as 2 ps, with that case named
     - ``make flat-timing`` on the ECO'd top
   * - R6-6
     - Full scan says every flop but the TAP's and the synchronizers' is on a
       chain, and the partition's floorplan check at ``3_place`` counted the
       72 spare flops as strays.
     - moderate
     - spare flops with their clock tied low are named as the exception;
       the check leaves out exactly those and counts them
     - ``make check-floorplan-part``, ``make metrics-part`` and
       ``make metrics-top``
   * - R6-7
     - The synthesis "with every cell barred but the spare kinds" cannot map
       the synchronizers, the clock gates, ties or plain flops.
     - minor
     - the specification lists the kinds that the synthesis may use and
       says that each plain flop takes a spare scan flop
     - ECO stage log
   * - R6-8
     - The lists of clusters did not follow the rule (five FFT clusters, not
       four; the sequencer and merge node 6 are 21.8 um apart).
     - minor
     - the specification gives the rule and the counts that the flow's own
       run reports, not a list by hand
     - placement log of each level (``spares:`` lines)
   * - R6-9
     - The release 1.3 section did not say that the ECO writes its own chain
       file, though a chain that gains an odd number of flops flips its
       inversion.
     - minor
     - the section says so
     - ``make handoff-top-eco2`` and ``make metrics-top`` on the ECO'd top

The reviewer also worked the cases that held: shift hold on a new stitch at
FF (two spare hold cells give about 32 ps, and the ``scan_out`` budget starts
at 0), the leaf rule against gated leaves, the 35 free places in the exit
segments against 7 flops, ties and antennas (the kit's LEFs carry no antenna
rules), equivalence and LVS with open outputs and the free tie of each
version pair, fill under a metal-only change, the cluster area and shares,
the reach figures (27.2 um and 74.0 um on release 1.1's placement) and about
125 rerouted nets against the bound of 400.

Findings on the power plan (release 1.4)
----------------------------------------

A fresh reviewer read the requirements and the specification with its new
Power section, and worked the cases that the section had to survive: a gated
bank read in the cycle after its enable rises, scan shift and capture through
every new gate, BIST on gated banks and gated SRAM clocks, each reset alone
and in mid-search, hold at FF across the new leaves and at the SRAM inputs,
the guard band, skew through the hierarchy, and the savings' arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R7-1
     - Read as written, the FFT row gates the banks' read registers by the
       engine's job, which is low during BIST, so BIST would compare stale
       words and fail a good part.
     - serious
     - the BIST engine registers each macro's read data itself, and the
       section says so and states the rule that a gate's enable covers every
       cycle in which the ungated register would take a new value
     - partition bench ``+test=bist +cases=cfo_m1 +part_id=4``, top bench
       ``+test=bist_launch +seed=8``, ``make bist-netlist`` on both tops
   * - R7-2
     - The section did not say from which RTL the new base is built, nor
       which IDCODE and chain files the shipped top carries.
     - serious
     - the base is built from ``rtl/`` with release 1.3's base function and
       IDCODE version 2 (never shipped alone), the shipped top is the ECO
       made again on it at version 4, and each build writes its own chain
       files
     - top bench ``+test=tap +case=top_empty +seed=2`` (IDCODE), the ECO's
       patched bench, ``make metrics-top``
   * - R7-3
     - Enables named by unit ("the input sample's valid", "a write of the
       ring") would freeze a pipeline stage one sample behind, hold a valid
       flop high, or freeze butterflies still in the multiplier.
     - moderate
     - each stage's enable is its own input's valid, valid and control flops
       stay ungated, an engine's enable stays high until its pipeline drains
     - every partition bench run, unchanged, and the four-state check
       (``tools/xcheck.sh``)
   * - R7-4
     - A BIST controller gated by the BIST select keeps a stale copy of the
       launch toggle after ``trst_n``, and a later write of 01 would start a
       run.
     - moderate
     - state that must follow an input in every cycle (edge detectors, a
       toggle's last value) is never gated; the top's gates, this one among
       them, were later taken out for timing (see Power in the
       specification), so the controller is as in release 1.3
     - top bench ``+test=bist_launch +seed=8`` and ``+test=resets
       +case=top_lists +seed=5``
   * - R7-5
     - The SRAM clock one gate late adds hold at 322 macro input pins a copy,
       with no figure against the 8 % target, and the Clock structure
       section still put the SRAM pins on the register tree.
     - moderate
     - the hold cells count toward the 8 % like any other, the skew target
       is over the edge-triggered registers, and Clock structure says that
       each SRAM pin sits behind its own gate
     - ``make metrics-part`` (hold buffers), ``make flat-timing`` (skew)
   * - R7-6
     - The cell measures' rows add up to 1.65 mW a copy, short of the
       2.75 mW needed, so the goal rests on the SRAM views.
     - moderate
     - the section says so, and the record reports the saving of the cells
       and of the SRAM gates apart, with the SRAM part as an estimate
     - release 1.4's power record
   * - R7-7
     - 4 x 2.86 mW is 11.43 mW, not the 11.96 mW stated, and the cells'
       parts did not add up.
     - minor
     - the 0.13 mW of each macro's leakage is named, and the cells' parts
       are given to two places as sign-off prints them
     - ``runs/power_1.rst``
   * - R7-8
     - Sign-off passes at 0 ps, so nothing held the +20 ps guard band, and
       trimming the delay line lowers hold on the paths from the copies.
     - minor
     - a goal on ``setup_slack_ns`` of at least 0.020 ns in each sign-off
       configuration, ``make flat-timing`` fails below +20 ps at SS, the
       fast sessions after the trim repair hold, and the record states the
       line's step
     - sign-off's goals check at each level, ``make flat-timing``
   * - R7-9
     - The read paths' spare time was shown only for the banks.
     - minor
     - the section names the register behind each macro's read data
     - sign-off's timing check at SS

Mutants that the benches do not catch (release 1.5)
----------------------------------------------------

These are the survivors of release 1.5's sign-off runs. Each level's draw
passes its bars. Release 1.5 changed the benches only for the three faults
that it mends, so the two survivors that were not traced stay open here.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - level, mutant
     - change
     - why the bench does not see it
   * - partition 98
     - ``ssb_dmrs.sv:157``, the match of ``if (start)`` stuck at 1 in the
       logic of ``nid_q``
     - shown equivalent at the ports in ``runs/mutants_1.rst``: ``start``
       is never high outside ``IDLE``
   * - partition 104
     - ``ssb_search.sv:341``, ``test_done`` stuck at 1 as the condition of
       ``if (last_test)`` for ``job_cfo``
     - shown equivalent at the ports in ``runs/mutants_1.rst``: the FFT
       engine reads ``job_cfo`` only at a job's start
   * - partition 112
     - ``ssb_bist_engine.sv:90``, bit 2 of the drain count's start value
       inverted, so the drain after the last read ends 4 cycles early
     - not traced to the ports. The bench accepts any BIST length from 5,120
       cycles, and no RTL bench can plant a cell fault to see whether the
       last reads are still compared before done; the routed-netlist fault
       run plants one in the middle of the array
   * - top 105
     - ``ssb_search.sv:464`` (in copy 6), the match of ``if (test_done &&
       last_test)`` stuck at 1 in the logic of ``blocks_count``
     - not traced; on the same line the partition's draw holds a mutant in
       ``capture_cfo``'s logic, which sign-off proved equivalent

A clock gate whose enable is stuck open changes only power, so no bench can
see it. The draws hold one such mutant (partition 97, ``u_ctrl``'s words
gate), and sign-off proved it equivalent and replaced it, as it does for a
power-saving enable.
