release_1_5: release 1.5 from a clean checkout
================================================

Release 1.5 mends three faults of release 1.4 in the RTL
(``runs/defects_1_5.rst``) and lays out both levels afresh from it, with the
IQ overrun flag built from the RTL at IDCODE version 5, the partition's
outline held at its RTL-freeze size, the clock lead trimmed by the size of
the registers' root buffer (``runs/top_skew_4.rst``) and the top's port nets
kept out of the repairs. It was built by ``make signoff
SIGNOFF_RECORD=--release SIGNOFF_JOBS=12`` in a fresh clone of commit
ae27e4f with an empty build folder and an empty home folder. That one
command rebuilt both levels from the committed files, ran ``signoff`` whole
on each with the release bars (nothing may stand open, and the figures are
held to ``runs/signoff.csv``), and then ran every project script. It started
at 03:37:18 UTC and ended at 05:51:10 (134 minutes), beside a CI run for its
first 28 minutes, and its log ends with::

    signoff: make signoff ends with exit status 0
    release15: make exit status 0

The first line is the recipe's own, and the second is the wrapper's, which
echoed ``$?`` after make returned. ``release_1_5.txt`` holds the lines that
decide the run. ``signoff/pending`` was empty at that commit.

Release 1.5 is signed off. Both whole runs gave ``SIGNOFF PASS`` with the
release bars, every project script passed on the same layouts, and every
figure below equals the one that the README gives. The layouts are those of
the working build that recorded ``runs/signoff.csv``: both ``6_final.def``
files have the same SHA-256 (``b2f3d0bf...`` for the partition,
``581861f3...`` for the top).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_part: 29 passed`` (setup +36.0 ps, hold +10.6 ps,
       IR drop 0.33 %, 15.20 mW against the goal of 24.74, die 15,105 um2,
       cell area 6,178.9 um2, 35,099 cells synthesized, coverage 98.5 % of
       lines and 96.7 % of branches, mutants 100 % and 85 %)
   * - top, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_top: 30 passed``, levels and record among them
       (setup +58.4 ps, hold +12.2 ps, IR drop 0.56 %, 127.55 mW against the
       goal of 203.3, 9,365 cells synthesized, coverage 98.3 % and 96.4 %,
       mutants 100 % and 95 %)
   * - ``make node-bench``
     - ``UNIT PASS ssb_ring_node`` (113 sweep points: 28 lost, 85 carried out
       whole, 0 other)
   * - ``make metrics-part``
     - 16 of 16 (18 chains of 405 to 406 flops, shift through all 18, SLVT
       5.1 %, hold buffers 3.24 %, spares 1.49 % with a reach of 28.6 um,
       utilization 54.21 % at the floorplan and 61.50 % routed, scan wiring
       2.78 %)
   * - ``make metrics-top``
     - 17 of 17 (150 chains of 405 to 413 flops, 1.98 %, shift through all
       150, SLVT 4.0 %, hold buffers 5.03 % and 3.31 % chip-wide, spares
       1.90 % with a reach of 72.8 um, scan wiring 2.65 %)
   * - ``make flat-timing``
     - every mode and corner passes: setup +33.9 ps (SS, at least the 20 ps
       guard band), hold +10.7 ps (FF), the top's ports +58.4 ps and +11.1 ps,
       ``clk`` skew 51.1 ps (SS, 48.9 ps of margin) and 35.9 ps (FF) over
       59,773 registers, the top's registers 10.1 ps ahead of the copies' at
       SS and 11.7 ps at FF
   * - ``make bist-netlist``
     - 5,129 cycles and no fail bit, launched in two scans and in one;
       IDCODE ``0x555B_0001`` after ``trst_n`` and after five TMS=1 clocks
   * - ``make bist-netlist-fault``
     - a stuck cell planted in copy 5's bank B is reported as fail bit
       ``00200000`` alone
   * - hand-off
     - the partition's and the top's views, with their spare inventories
       (checksums below)

The top bench's runs took 79 s in the top's run against sign-off's
guideline of 40 s, and sign-off notes it. The mutant survivors (partition
98, 104 and 112, top 105) are listed in ``doc/design_review.rst``.

Power against release 1.4
-------------------------

Sign-off's figures on the workload runs, release_1_4 against this run. At
the top, ``macro`` is the eight copies.

.. list-table:: Power (mW)
   :header-rows: 1

   * - figure
     - ssb_part 1.4
     - ssb_part 1.5
     - ssb_top 1.4
     - ssb_top 1.5
   * - ``power_mw``
     - 15.17
     - 15.20
     - 127.34
     - 127.55
   * - internal, switching, leakage
     - 5.07, 2.45, 0.55
     - 5.12, 2.43, 0.55
     - 4.32, 1.66, 0.02
     - 4.25, 1.72, 0.01
   * - clock, sequential, combinational
     - 1.33, 2.52, 2.17
     - 1.38, 2.54, 2.14
     - 2.21, 3.26, 0.53
     - 2.18, 3.28, 0.53
   * - macro
     - 9.14
     - 9.14
     - 121.33
     - 121.56

The ring writer's gate now also runs while the ring is stopped, and the top
holds the overrun flag's six flops and ``reg_wdata[11]``; both change the
totals by well under 1 %.

Hand-off
--------

The release hands off the partition and the top. Their views were written
by the release run into ``build/handoff/ssb_part`` and
``build/handoff/ssb_top``, each with a checksum list (``SHA256SUMS``)::

    4bec36546512fe9d8c6bd65686df445f1b30724c519192c0afbcd45f59b862a7  ssb_part/ssb_part.gds
    6249cdfd9ac18a2ebf7a051f054c669ad1b42bd0743968fdcd2b2205d6df6601  ssb_part/ssb_part.lef
    381241a8a91dfb823547b98785ce91cf1276f43d28bab1dd96ad5efd78435a1d  ssb_part/ssb_part.spef
    ab861776c3008cabfe26ebfe2b68dff4c855bad11584dd309afcaba48ab80f66  ssb_part/ssb_part.v
    366780652496d46d77fdb7e084f5bc346b17d0dd38bb4eb618fe98df78e2c74c  ssb_part/ssb_part_bist.sdc
    956e646f930f82f996b4ae0de101958c527aaeba01ffd903845f2daba40159c8  ssb_part/ssb_part_capture.sdc
    8da4d042986b7e84c9cf1a0330da49b5802c2dacbfe1a74ca417288aa013329a  ssb_part/ssb_part_chains.txt
    792ff2b02fcc9d00749e358f47e216a4afb89ed465974e9b71149cd7c0374081  ssb_part/ssb_part_fast.lib
    3df1ea9c1ccb482605eb5752ffc8305814086f415186ef0aff95eca6aa1ee65e  ssb_part/ssb_part_func.sdc
    e68703365e3c78dc63a2e6db8ebe59d8b79b6ddd5d910f9c2706fd6b359e9009  ssb_part/ssb_part_shift.sdc
    7e33b87cc3271344499e0e43f0cf4a83c23fe5d054cec5cc91783de45c176a37  ssb_part/ssb_part_slow.lib
    48dfcbc0a2478d992a175f2601a21ed18057441e18da45c9fe78daa21abf2d4e  ssb_part/ssb_part_spares.txt
    30d5d028014334aa8a071640e14942796aa63aeb41c2a93196ae4f2940987a40  ssb_part/ssb_part_typical.lib
    4aad3a97918ed45a54057afcbbe78162d8f655837d82b029c1a91039e1c2431c  ssb_top/ssb_top.gds
    01eccc087cfeb52bc59adc434634ed423412e94ff00ea4f790d12ab108f2bd08  ssb_top/ssb_top.lef
    89690e673092a9c6bb156ceaa1e30c026f9ff42f7a18c9afc01096b298ba8954  ssb_top/ssb_top.spef
    4cbdb4f6c6e8c4016707e2fbb696726e0630fcec527ad2bf4862b46e5e049e32  ssb_top/ssb_top.v
    4127876c0103df82db869e4b39c979c9da1b305a60bbe7d5c936a0feca0e166e  ssb_top/ssb_top_bist.sdc
    f1c9600794a01f32a9134317f59d1b0cf9c085b331d61fc5feeace22290cc587  ssb_top/ssb_top_bist_netlist.txt
    fbe9fdaf24d293c00b285b25984fc82a44546561ebe1dbd5e537beea290ee018  ssb_top/ssb_top_capture.sdc
    68b1fe82f34dc5d3dc055b02ca159f33d870224378b9fc398837e86bd9a61a39  ssb_top/ssb_top_chains.txt
    eab5acaccbe8606459f22e4c9d85777120818c62004215e492c4edfcbc3c0128  ssb_top/ssb_top_fast.lib
    da2b726110d80a02e0710afb6e4e409a7cbeb01655de88223dddc4c950407ff7  ssb_top/ssb_top_func.sdc
    bdbf62f0e82e3b1a9d7501b480a14546872e56564133ccb3b190c5435ea29d58  ssb_top/ssb_top_shift.sdc
    167adc6fe06013c9fc58c72f0484565293b1e29ac9fbc65e97f57c23045f6b05  ssb_top/ssb_top_slow.lib
    a41734a7710cb0fcca17c9fa595c6fc1e916b49fd016c29fbc2d500ca5a12151  ssb_top/ssb_top_spares.txt
    de38552fa96ec53189ed112e0d68a30330f7fe011e1664fc552e4506197c73e5  ssb_top/ssb_top_typical.lib

The GDS headers carry the commit's time (2026-12-26 03:37:18 UTC), so a
rebuild of the same commit writes the same bytes. No second rebuild of the
GDS was made in this release.

Time
----

The run took 134 minutes with ``SIGNOFF_JOBS=12``. CI ran beside it for
its first 28 minutes.

What failed or went unchecked
-----------------------------

Nothing failed in this run. Before it, in this session's working build:

- The first layout of the mended RTL grew the partition's outline to
  15,194 um2, and its whole sign-off failed the outline goal (at most
  15,120 um2). The floorplan now keeps the RTL-freeze core (commit 44a4fff).
- The top's first whole run on the kept outline failed ``port_buffers``:
  ``trst_n`` met three of the TAP's flops with no buffer after the tree
  stage's repair. The top's port nets are now ``dont_touch`` once buffered
  (36bde6e).
- The top's whole run after that started while the partition's run was
  still writing its report, so its power, IR drop, levels and goals checks
  found no partition report. Those checks were run again with ``--record``
  once the partition's run had passed; the release run then passed them all.

Unchecked, as before: DRC on a sample of windows at each level, the SRAMs'
typical-only views (power, IR drop and SRAM paths are estimates), no scan
pattern set, and no change mapped onto the partition's spares.
