release_1_4: release 1.4 from a clean checkout
================================================

Release 1.4 is the power release: the partition with its SRAM and register
clock gates (``runs/base_1_4.rst``), and the top of the same base, with the
delay line trimmed by the copies' registers' insertion
(``runs/top_skew_3.rst``), after the metal-only ECO of the IQ overrun flag at
IDCODE version 4. It was built by ``make signoff SIGNOFF_RECORD=--release
SIGNOFF_JOBS=12`` in a fresh clone of commit 553494d with an empty build
folder. That one command rebuilt the partition, the base top and the
metal-ECO'd top from the committed files, ran ``signoff`` whole on all three
with the release bars (nothing may stand open, and the figures are held to
``runs/signoff.csv``), and then ran every project script on the partition,
on the base top and on the ECO'd top. It started at 12:02:08 UTC and ended
at 14:24:38 (142 minutes), and its log ends with::

    signoff: make signoff ends with exit status 0
    release14: make exit status 0

The first line is the recipe's own, and the second is the wrapper's, which
echoed ``$?`` after make returned. ``release_1_4.txt`` holds the lines that
decide the run. ``signoff/pending`` was empty at that commit.

Release 1.4 is signed off. The three whole runs gave ``SIGNOFF PASS`` with
the release bars, every project script passed on the same layouts, and every
figure below equals the one that the README gives. The partition's figures
are base_1_4's, and the tops' are top_skew_3's, byte for byte in the
layouts: the three ``6_final.def`` files have the same SHA-256 as the builds
that those records judged.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_part: 29 passed`` (setup +43.6 ps, hold +9.4 ps,
       IR drop 0.38 %, 15.17 mW against the goal of 24.74, die 15,105 um2,
       cell area 6,173.7 um2, 34,819 cells synthesized, coverage 98.5 % of
       lines and 96.7 % of branches, mutants 100 % and 85 %)
   * - base top, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_top: 30 passed``, levels and record among them
       (setup +81.5 ps, hold +12.3 ps, IR drop 0.56 %, 127.34 mW against the
       goal of 203.3, 9,452 cells synthesized, coverage 98.3 % and 96.4 %,
       mutants 100 % and 95 %)
   * - metal-ECO'd top, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_top_eco2: 31 passed``, frozen, goals, levels and
       record among them (setup +81.4 ps, hold +12.3 ps, IR drop 0.56 %,
       127.37 mW, coverage 98.3 % and 96.4 %, mutants 100 % and 95 %)
   * - ``make metrics-part``
     - 16 of 16 (18 chains of 405 to 406 flops, shift through all 18, SLVT
       5.4 %, hold buffers 3.24 %, spares 1.49 % with a reach of 28.5 um,
       utilization 54.18 % at the floorplan and 61.47 % routed, scan wiring
       2.83 %)
   * - ``make metrics-top``, base top
     - 17 of 17 (150 chains of 405 to 413 flops, 1.98 %, shift through all
       150, SLVT 7.1 %, hold buffers 4.72 % and 3.30 % chip-wide, spares
       1.92 % with a reach of 44.0 um, scan wiring 2.64 %)
   * - ``make metrics-top``, ECO'd top
     - 17 of 17 (as the base top, with the seven used spare flops on
       chains, reach 44.0 um to a free spare flop, scan wiring 2.81 %)
   * - ``make flat-timing``, base top
     - every mode and corner passes: setup +42.2 ps (SS, at least the 20 ps
       guard band), hold +9.4 ps (FF), the top's ports +81.9 ps and +11.6 ps,
       ``clk`` skew 52.4 ps (SS, 47.6 ps of margin) and 38.0 ps (FF) over
       59,766 registers, the top's registers 9.8 ps ahead of the copies' at
       SS and 7.2 ps at FF
   * - ``make flat-timing``, ECO'd top
     - every mode and corner passes: setup +42.2 ps, hold +9.4 ps, the top's
       ports +81.3 ps and +4.6 ps (``scan_out``, see top_skew_3), skew
       52.4 ps, lead 9.5 ps at SS and 7.1 ps at FF
   * - ``make bist-netlist``, both tops
     - 5,129 cycles and no fail bit, launched in two scans and in one; IDCODE
       ``0x255B_0001`` on the base and ``0x455B_0001`` on the ECO'd top
   * - ``make bist-netlist-fault``, both tops
     - a stuck cell planted in copy 5's bank B is reported as fail bit
       ``00200000`` alone, on each top
   * - hand-off
     - the partition's, the base top's and the ECO'd top's views, with their
       spare inventories (checksums below)

The top bench took 65 s in the base top's run and 59 s in the ECO'd top's,
against sign-off's guideline of 40 s, and sign-off notes it. ``tb/`` is
locked, so this stays a note.

Power before and after
----------------------

Sign-off's figures on the workload runs, release_1_3 against this run. The
groups behind them are in ``runs/power_2.rst``, from base_1_4, whose
partition is this one. At the top, ``macro`` is the eight copies.

.. list-table:: Power (mW)
   :header-rows: 1

   * - figure
     - ssb_part 1.3
     - ssb_part 1.4
     - ssb_top 1.3
     - ssb_top 1.4
   * - ``power_mw``
     - 27.49
     - 15.17
     - 225.93
     - 127.34
   * - internal
     - 17.41
     - 5.07
     - 4.20
     - 4.32
   * - switching
     - 2.44
     - 2.45
     - 1.81
     - 1.66
   * - leakage
     - 0.55
     - 0.55
     - 0.01
     - 0.02
   * - clock
     - 2.11
     - 1.33
     - 2.13
     - 2.21
   * - sequential
     - 4.80
     - 2.52
     - 3.27
     - 3.26
   * - combinational
     - 1.52
     - 2.17
     - 0.62
     - 0.53
   * - macro
     - 19.06
     - 9.14
     - 219.91
     - 121.33

The partition falls by 44.8 % and the top by 43.6 %, against the 10 % that
release 1.4 set out to save. The top's own cells draw 6.00 mW against 6.02 mW
in release 1.3: the top has no register gates of its own (base_1_4), and its
share of the saving is its copies'. The ECO'd top draws 127.37 mW.

The ECO's frozen figures
------------------------

``frozen`` passed 11 of 11 items. Ports, pins, pin order, outline, base
layers, clock tree (with the seven used spare flops as its listed
exception), V7, M8, V8 and M9 show no change. Cells added, removed, moved
and resized are all 0, and 121 nets were rerouted against a goal of 400.

Time
----

The run took 142 minutes with ``SIGNOFF_JOBS=12``, against 145 for release
1.3. The run does not time its steps. Read from the log while it was
written, the partition had passed by 12:34, the base top by 13:14 and the
ECO'd top by 13:50, so the project scripts and the hand-off took about the
last 35 minutes.

Hand-off
--------

The release hands off the partition and the metal-ECO'd top. Their views,
as ``make handoff`` wrote them in ``build/handoff/`` (``SHA256SUMS`` of each
folder)::

    ssb_part/
    9917abae4261294281aba47602951cc85bdc76179ef0ce33d1d2fc08aff20d80  ssb_part.gds
    eb8212283bf60bba6e225052981a4df90001c5ecb06bff7d86e3ce632234d8a3  ssb_part.lef
    b2dd6a7b1bb3f216d30a29fcc35d9959a93a6e759fead775f4144f3a0c91f3e2  ssb_part.spef
    951b9f5e5ddc17c2daa39377aa9cf438ddfd8f56c902722f95d92b1af931501c  ssb_part.v
    231d32382fe2d2cc5d69fc365c918dcaadb9652891f07517e6938fd765b6ce85  ssb_part_bist.sdc
    98d502953a5a9fe9397c5c969d17b336cf9d4ad8dbf36efc0074ea5df5545bc5  ssb_part_capture.sdc
    733d704e78b1a4c5ccc3552e2397b75e5d0dfc32274918588849780622964dac  ssb_part_chains.txt
    60ebd91417a9361ba1a01ecfae5acefcd6626ccd5ad32cb47901aa4fc8dea722  ssb_part_fast.lib
    fb6f6cb7e270a4d2d4906038b598016ba499f6ffefd556cdb678cddb85bd08a4  ssb_part_func.sdc
    9affa5b3f8772f2376110f6bea097462be88b7199aaec34fcc7a29058248129d  ssb_part_shift.sdc
    7f0a17d125ca2fd2237b6ff9d432bd89fc24888b7ab273c1a25df04c2a5ea3f4  ssb_part_slow.lib
    f8017bfedb1c94b391bb0ee56a1900d65d9368037c1e43ddddbaeb5f8a832082  ssb_part_spares.txt
    84fdb2b2918782662227c3da0bdeddb2686d146460a24cf8de77dd912b907171  ssb_part_typical.lib

    ssb_top_eco2/
    afd30235b948e4c5910c02a64a7ab5668f2bef800a2ec2f2be91c6e0de2d9f12  ssb_top.gds
    ad27654e71edbc5dc9237d3e0f8c4de7d71a411c74a6e2a3b80b1fabebea0ea7  ssb_top.lef
    acc7ea3724b6a964546ef9ac1be31b7317bec08732b9f49bff3f51b194be7d59  ssb_top.spef
    9085160ef3f52679e847c6695dd47868b995cdb31044492e80da7bf2a9603d87  ssb_top.v
    846869814db6e1ef04074b4ac864b2ede6bbea6f1af1899966935a7fcd9af70c  ssb_top_bist.sdc
    3af2ced48c58279ce9bc7635b868e20cf9219942cb6fa1287191064176e26ce4  ssb_top_bist_netlist.txt
    3d369f1ce56e8825148998f0585ed8bc7030bef8ba58164bd0656f08ede12620  ssb_top_capture.sdc
    01bf552f88b17dafc80f35105ba9ce8e5ae7eecafe2600ddc641bab0a98fd71e  ssb_top_chains.txt
    2d68a2314462a2e8338f2dabe0cdf23fa1673a1f723c2e1eff01b97335e8ede0  ssb_top_fast.lib
    d3681b898b375f40d16a68790f1d588f4ca1a88fd3921efc941f5e857ce76e61  ssb_top_func.sdc
    185c16f80d939316a59de31263ceaf830e9e4a48c93e4c4186505eb329915e73  ssb_top_shift.sdc
    8dd86691209f26163028db384f70e68b6d6ec80c3069b047a268346d726c4fe8  ssb_top_slow.lib
    418c5729838dc2c8bbb652af828ee7c25c7b619ae55515959f6994f1ef607998  ssb_top_spares.txt
    a1b12f9ffcebaf19b656485740bc98be642ea8224775da810236a6b41d165181  ssb_top_typical.lib

The base top's views were written too (``build/handoff/ssb_top``), and are
not handed off. Its ``ssb_top.gds`` has the SHA-256 ``6c4bcdcc...``.

One rebuild's byte compare
--------------------------

The working build of this session holds the same three layouts, built stage
by stage in the working checkout (``runs/top_skew_3.rst``): its three
``6_final.def`` files have the same SHA-256 as the release run's.
Its hand-off views were written again by ``make handoff-part handoff-top
handoff-top-eco2``, and its three GDS files again by ``make gds-part gds-top
gds-top-eco2 GDS_TIME=2026-12-25T12:02:06Z`` (the release commit's time).
Every view of the three folders then had the same SHA-256 as the release
run's: GDS, LEF, the three Liberty views, netlist, SPEF, the four SDC files,
the chain file and the spare inventory. The BIST reports were not compared,
since the working build had not run the BIST simulation again on the
trimmed tops. That showed a fault of the Makefile: the hand-off copied a
BIST report older than the layout. It now stops on such a report (commit
dd20147), and was seen to stop on the working build.

What failed or went unchecked
-----------------------------

Nothing failed in this run. Before it, in this session:

- The top's delay-line trim read the lead 4.9 ps low, from the slow view's
  tree paths, and kept a line of no stage on the first base of release 1.4
  (18.3 ps at SS). ``runs/top_skew_3.rst`` has the cause and the fix.
- The metal-only ECO's first fast session on the trimmed base stopped on an
  output port under its 5 ps margin (+4.6 ps), which the spares cannot pad.
  It now reports such a port and stops only on a port that misses.

Unchecked, as in release 1.3:

- DRC draws 36 of the partition's 154 windows and 317 of the top's 1,584.
- The SRAM views are typical only, so every figure on an SRAM path, and the
  SRAMs' share of the power, is an estimate.
- No scan pattern set was generated, and BIST reports the failing macro, not
  the cell.
- The GDS was built once in this run. The second build above used the same
  commit's time, and gave the same bytes.
- The mutants that the locked bench does not catch (partition 99, 105 and
  113, top 105) are listed in ``doc/design_review.rst``.
