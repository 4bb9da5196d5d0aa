release_1_3: release 1.3 from a clean checkout
================================================

Release 1.3 is the partition with spare cells and the top of the same base
after the metal-only ECO of the IQ overrun flag (``runs/base_1_3.rst``,
``runs/top_eco2_1.rst``). It was built by ``make signoff
SIGNOFF_RECORD=--release SIGNOFF_JOBS=12`` in a fresh clone of commit 9877709
with an empty build folder. That one command rebuilt the partition, the base
top and the metal-ECO'd top from the committed files, ran ``signoff`` whole
on all three with the release bars (nothing may stand open, and the figures
are held to ``runs/signoff.csv``), and then ran every project script on the
partition, on the base top and on the ECO'd top. It started at 01:35:03 UTC
and ended at 03:59:59 (145 minutes), and its log ends with::

    signoff: make signoff ends with exit status 0
    release13: make exit status 0

The first line is the recipe's own, and the second is the wrapper's, which
echoed ``$?`` after make returned. ``release_1_3.txt`` holds the lines that
decide the run.

Release 1.3 is signed off. ``signoff/pending`` is empty, the three whole runs
gave ``SIGNOFF PASS``, and every project script passed on the same layouts.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_part: 29 passed`` (setup +31.3 ps, hold +9.8 ps,
       IR drop 0.42 %, 27.49 mW, die 15,105 um2, cell area 6,140.9 um2,
       coverage 98.5 % of lines and 97.5 % of branches, mutants 100 % and
       90 %), the figures of base_1_3
   * - base top, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_top: 30 passed`` (setup +65.9 ps, hold +12.1 ps, IR
       drop 1.01 %, 225.93 mW, 9,472 cells synthesized, coverage 98.3 % and
       96.9 %, mutants 100 % and 95 %), the figures of base_1_3
   * - metal-ECO'd top, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_top_eco2: 31 passed``, frozen, goals, levels and
       record among them (setup +20.0 ps, hold +12.0 ps, IR drop 1.01 %,
       225.96 mW, coverage 98.3 % and 97.0 %, mutants 100 % and 95 %), the
       figures of top_eco2_1
   * - ``make metrics-part``
     - 16 of 16 (18 chains of 405 to 406 flops, shift through all 18, SLVT
       4.6 %, hold buffers 3.46 %, spares 1.56 % with a reach of 26.4 um,
       utilization 54.1 % at the floorplan and 61.2 % routed, scan wiring
       2.62 %)
   * - ``make metrics-top``, base top
     - 17 of 17 (150 chains of 405 to 413 flops, 1.98 %, shift through all
       150, SLVT 4.0 %, hold buffers 4.18 % and 3.49 % chip-wide, spares
       1.92 % with a reach of 69.0 um, scan wiring 2.71 %)
   * - ``make metrics-top``, ECO'd top
     - 17 of 17 (as the base top, with the seven used spare flops on chains,
       reach 74.1 um to a free spare flop, scan wiring 2.90 %)
   * - ``make flat-timing``, base top
     - every mode and corner passes: setup +31.0 ps (SS), hold +9.9 ps (FF),
       the top's ports +66.4 ps and +9.1 ps, ``clk`` skew 87.8 ps (SS, 12.2 ps
       of margin) and 44.4 ps (FF) over 59,750 registers, the top's registers
       31.8 ps ahead of the copies' at SS (``runs/top_skew_1.rst``)
   * - ``make flat-timing``, ECO'd top
     - every mode and corner passes: setup +19.7 ps (SS), hold +9.9 ps (FF),
       the top's ports +63.1 ps and +8.9 ps, ``clk`` skew 88.4 ps (SS, 11.6 ps
       of margin) and 44.8 ps (FF) over 59,757 registers
   * - ``make bist-netlist``
     - both tops: PASS with the select and the launch in two scans and in
       one, no fail bit, 5,129 cycles; IDCODE ``0x255B_0001`` on the base top
       and ``0x355B_0001`` on the ECO'd top
   * - ``make bist-netlist-fault``, both tops
     - PASS, only fail bit ``0020_0000`` (copy 5, bank B)
   * - ``make handoff-part``, ``handoff-top``, ``handoff-top-eco2``
     - the views below

Every figure equals the one that base_1_3 and top_eco2_1 measured on their
own build, and the README's targets table now names this run. The record
check of each sign-off run held the figures within 2 % of
``runs/signoff.csv``, which the release bars do not rewrite.

The run's phases, from the files' times: the partition's flow took about 2
minutes and its sign-off 23, the top's flow about 5 and its sign-off 23, the
ECO stage about 3 and its sign-off 28, and the project scripts on the three
layouts 61.

The ECO's frozen figures
------------------------

The frozen table compares the ECO'd top with the base top that the same run
built and signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_3
     - goal
   * - cells_added
     - 0
     - at most 0
   * - cells_removed
     - 0
     - at most 0
   * - cells_moved
     - 0
     - at most 0
   * - cells_resized
     - 0
     - at most 0
   * - nets_rerouted
     - 118
     - at most 400

Ports, pins, pin order, outline, base layers, the clock tree and the layers
V7, M8, V8 and M9 all show 0 changes. The clock tree's ``except`` allows the
seven used spare flops, which join their leaves. As in top_eco2_1, the stage
used 61 spares for the change (7 flops, 54 gates, none farther than 65.5 um
from its target) and 2 spare buffers for slew::

    eco: 7 registers, 46 cells to map onto spares, 6 found in the layout, 1 nets of the clk side's reset taken from the layout
    eco: 61 spares used, at most 65.5 um from their targets

Views
-----

``make handoff-part`` and ``make handoff-top-eco2`` wrote the release 1.3
hand-off into ``build/handoff/ssb_part`` and ``build/handoff/ssb_top_eco2``,
each with its ``SHA256SUMS`` and its spare inventory (the partition 888
spares, all free; the ECO'd top 330 spares and 40 ties, of which 63 are
used). The base top's folder was written too. Against the views of the
base_1_3 build, made at earlier commits, only the GDS files differ (their
headers carry the commit's time) and the tops' SPEF files, whose ``*DATE``
line carries the time of extraction. Every other view is byte-identical.

Partition:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``ssb_part.gds``
     - ``4f940fae46f464276455a3fc56f93239d68d818e881d9166ba44f09477b1d48d``
   * - ``ssb_part.lef``
     - ``fe1cd6e005ba99bf9dfc4f5890ac04e13f03d8cca45fea972f84f674eafaa497``
   * - ``ssb_part.spef``
     - ``2c0eb11908eee46ed0e9d42950a79e8773250b4a3594107a2787c069e938b414``
   * - ``ssb_part.v``
     - ``75cc67d7178c4c4d8ec54c23d5c8f22afe0f28761c0dc50f9a2a31250fb4cf70``
   * - ``ssb_part_bist.sdc``
     - ``d29077e35f88ba1be4755f1109a9d566ae1ef7d15eeff6d60b99e997eb0b25b3``
   * - ``ssb_part_capture.sdc``
     - ``06651448dcdbfb0d99492cd2f9a3cbec52592ac2c73169661ca51da538899016``
   * - ``ssb_part_chains.txt``
     - ``88650b8d747a4e37cf8aff538924ccaaf387233e58c65c619295cf9a860f0845``
   * - ``ssb_part_fast.lib``
     - ``7dc2b9e68f565d22d8f5a8862f5f332ecfe65169710a3a69f8276253c6c0985f``
   * - ``ssb_part_func.sdc``
     - ``51b70b0c29c3de9686f1e96425b4652a161ce0fc14241bd6b89b2762d23bfc28``
   * - ``ssb_part_shift.sdc``
     - ``ae69ec719774378bef4d34dd3acfb84411bd72c03982fa61c30be66a2da52640``
   * - ``ssb_part_slow.lib``
     - ``a6a877747cd31837c6e9fd89561fd43b2dd2e63fb753d84ddb466f21978942fe``
   * - ``ssb_part_spares.txt``
     - ``f901505c1a29335fa081bc9cf218d7b16beb368d74ab1cb83089b74846cda40b``
   * - ``ssb_part_typical.lib``
     - ``76a4c25ba1db989144045319d1e57def4c4f35dc63a6e0562e2244bf4dbfc4fb``

Metal-ECO'd top:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``ssb_top.gds``
     - ``a26bcfaaa4785e207ca7f331e83cc3e181ad0f95d47c3fd83003625dad2e0467``
   * - ``ssb_top.lef``
     - ``2ed1cdc4f2e310da36ff523db570c3909305b54046c8f307f8070039cf5b27c4``
   * - ``ssb_top.spef``
     - ``344c151a3e192eee33ad31416c6cf99087107af69d008f825ab17982c99ca89e``
   * - ``ssb_top.v``
     - ``63b0dd84c7e1bd366e9cabd17bc337711510b1fd8f901900b0921d3ac0ff548b``
   * - ``ssb_top_bist.sdc``
     - ``e336353f4ae89dbb32941a6f0c551151a2e43a31c6c759754d0abba70f3fb54f``
   * - ``ssb_top_bist_netlist.txt``
     - ``0efcbe558ba75901de93c51db9f75803d20f58643ea80fcb572c98bf95cee1fb``
   * - ``ssb_top_capture.sdc``
     - ``3d0351007418685a8e4174987f3e067af1888eee82b470832f2e7dbdcdb9642e``
   * - ``ssb_top_chains.txt``
     - ``dcba720317961fb7702842acba97b5f53490e86d9ad4a43da1006632c1b95746``
   * - ``ssb_top_fast.lib``
     - ``35bf0eff729cc16f4cc6921281c073d9e51f3b74078c1bcf42cb6a0c22a521d7``
   * - ``ssb_top_func.sdc``
     - ``da5df749dfa3c03eebc6acf3a65735756410173ce2cc09ec75d2847756744f2a``
   * - ``ssb_top_shift.sdc``
     - ``dff255cfd6e30007fb59303a9593304b5ab3f8fa14ae9c537d9cec70c6543be0``
   * - ``ssb_top_slow.lib``
     - ``0d879cbc2827aede5daee9d11b0bb84d282919c068b22816287c9d93b543a10a``
   * - ``ssb_top_spares.txt``
     - ``5cedd691cfb952bfcb8bde7e9dc900a8719843353a09aeb1f18713b19c9261be``
   * - ``ssb_top_typical.lib``
     - ``b2bb023846f2fe376eaa11a9bfd84196dc113de6fa046e7aa630eacd5ff96019``

What failed or went unchecked
-----------------------------

Nothing failed. DRC ran on a sample of windows at each level (36 of 154 at
the partition, 317 of 1,584 at both tops), and the SRAM views are typical
only, so figures on SRAM paths are estimates. No scan pattern set was
generated, so fault coverage is not known. The GDS files were not rebuilt a
second time in this run. base_1_3 did that once for each level and got the
same bytes. No change was mapped onto the partition's spares. The top's
registers still lead the copies' by 31.8 ps at SS against the aim of 10 ps.
top_skew_1 traces that to the tree stage's wire estimates, and the fix it
describes was not made for this release. The top's bench took 43 s in the
base top's run, over sign-off's 40 s guideline, as sign-off notes. CI was not
run again beside this run. It passed on 9877709 when that commit landed.
