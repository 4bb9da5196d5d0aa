release_1_1: release 1.1 from a clean checkout
================================================

Release 1.1 is the layouts and views that ``make signoff
SIGNOFF_RECORD=--release`` built in a fresh clone of commit 6e241d4, with
an empty build folder. Both whole sign-off runs applied the release bars
(``--release``), under which nothing may stand open and each level's
figures are compared with ``runs/signoff.csv``. The run took 110 minutes
(6,632 s) and ended with exit 0 (``release_1_1.txt`` holds the lines that
decide it). The design is signed off: ``signoff/pending`` is empty, both
levels gave ``SIGNOFF PASS``, and every project script passed on the same
layouts.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_part: 29 passed`` (setup +40.8 ps, hold +9.9 ps,
       IR drop 0.42 %, 27.6 mW, 15,105 um2, mutants 100 % and 90 %),
       the figures of part_signoff_6
   * - top, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_top: 30 passed``, the record check among them
       (setup +84.4 ps, hold +10.7 ps, IR drop 1.02 %, 227.0 mW, mutants
       29 of 30 and 19 of 20), the figures of top_signoff_3
   * - ``make metrics-part``
     - 14 of 14 (scan wiring 2.54 %, hold buffers 3.76 %, SLVT 4.7 %)
   * - ``make metrics-top``
     - 15 of 15: scan wiring 2.54 %, 150 chains of 405 to 413 flops
       (1.98 %), shift through all 150, hold buffers 4.78 % (3.80 %
       chip-wide), SLVT 3.5 %
   * - ``make flat-timing``
     - every mode and corner passes: setup +40.5 ps (SS), hold +10.2 ps
       (FF), the top's ports +83.0 ps and +12.3 ps, ``clk`` skew 59.2 ps
       (SS, 40.8 ps of margin) and 47.6 ps (FF), the top's registers
       6.3 ps ahead of the copies' at SS
   * - ``make bist-netlist``
     - PASS, no fail bit, 5,129 cycles
   * - ``make bist-netlist-fault``
     - PASS, only fail bit ``0020_0000`` (copy 5, bank B)
   * - ``make handoff``
     - the views below

Against the README's figures, which came from part_signoff_6,
top_signoff_3, top_flat_4 and ``make metrics-top`` on the project's own
build of the same flow, every figure is equal.

Two survivors remain in the mutants check, both above the bars: mutant 0
of the top's draw (``peak_read_req`` at reset), for which no test was
found, and control mutant 108 (``capture_inhibit``), shown equivalent in
``runs/mutants_1.rst``. The partition's control mutants 99 and 105 survive
as shown equivalent there too.

Views
-----

``make handoff`` wrote these files into ``build/handoff/ssb_part`` and
``build/handoff/ssb_top``, each folder with its ``SHA256SUMS``. The GDS
headers carry the release commit's time (2026-12-24 04:06:00 UTC), so a rebuild of
commit 6e241d4 writes the same bytes: both GDS files were deleted after the
run and written again by ``make gds-part gds-top``, with the same
checksums. The top's SDC files give the scan ports 3.8 ns in shift and
capture and 300 ps in func and bist, with the ``scan_in`` ports of the
copies' chains 4 to 11 on ``ring_clk``, which is what the top delivers at
the copies' pins.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``ssb_part.gds``
     - ``0ff9bf732aaec93bcc14229530560cd4636ba1254e7280a3729f4b6f13ca5697``
   * - ``ssb_part.lef``
     - ``fe1cd6e005ba99bf9dfc4f5890ac04e13f03d8cca45fea972f84f674eafaa497``
   * - ``ssb_part.spef``
     - ``cf1de8e77d6a30864f04fe38434cdec94e883ec9c302b333366a1921712076d4``
   * - ``ssb_part.v``
     - ``e9d3376b09e88edb971c86d04c33ec2d79564b0f94501055fb27a30a92abe1d4``
   * - ``ssb_part_bist.sdc``
     - ``71521eccab55ab7521edcd3b1d6ed04f1023e7541fec43d591738db0bb62951d``
   * - ``ssb_part_capture.sdc``
     - ``f329670c419cfccfdc7d1d12fafdd95a4e4cbf971e7eb51eeaf09102bfcac26f``
   * - ``ssb_part_chains.txt``
     - ``ef9f9b140e9335439e302b61376b748d25669cfe334047e8f7fee7901ae2dbd8``
   * - ``ssb_part_fast.lib``
     - ``290c15f52aeec8f439cbd0b97b1f4cab9629b3dac4954b54da1893442cbdec1e``
   * - ``ssb_part_func.sdc``
     - ``19411c89d8a9adc7ce7fbe68e779ade02c67405d57c0a22f99b3d7da29a6723c``
   * - ``ssb_part_shift.sdc``
     - ``2adc5bcaa8c9db9c98a614d4ce7c2ec2e4a9a352749a11790c307485ea00c7aa``
   * - ``ssb_part_slow.lib``
     - ``f1580a3d4f9ed9df68bcccd1760652d8a1961f2bb77969ca61c3c27ad0962552``
   * - ``ssb_part_typical.lib``
     - ``b402c1eb1ad0331032f0e5b52b2240f0f064649224df016a5f6c8dce4386bac8``
   * - ``ssb_top.gds``
     - ``c115b1f6891043bb8b8f098fbca2e2416a068f8f52eb86c2676ec28a8c2b12fc``
   * - ``ssb_top.lef``
     - ``a85736e09243559f23e692b48dd31ef3c82bdd506ffeb5fd11500d385956008c``
   * - ``ssb_top.spef``
     - ``a3c8c8e37c2ecc854630599b2dbe4e9ddb7ed57f2ba354b1b49b972bbd8b4524``
   * - ``ssb_top.v``
     - ``4b1b45d1cc9251c37f11420d2d119ecf736f57141e164605d84fb97c4aac387a``
   * - ``ssb_top_bist.sdc``
     - ``ea4fbed503e56856104b3d58008a167d7202cd6f11b9c1a6b54b78d7d1682aa5``
   * - ``ssb_top_bist_netlist.txt``
     - ``405cafcc9ab681a1b71bc7d0f715bf5c8086cb6c58d0f286325841e38689d726``
   * - ``ssb_top_capture.sdc``
     - ``4564878070b87c03429687652e1c3430b01fba4499b8ca64aab4dbb77205ddb8``
   * - ``ssb_top_chains.txt``
     - ``3c2bd2fe87aaf6a739fe348ed22c9b45c329a903286df72fca99b4e2f1bcb90c``
   * - ``ssb_top_fast.lib``
     - ``199d69327347aa5d40a06945f5fc745ad8201c9a9cdfd4384993ecaff0c2b8fa``
   * - ``ssb_top_func.sdc``
     - ``3eba968dd822fe29ebb1d7ecedb35ced3cf888f63200c4c371a307ddb11258e7``
   * - ``ssb_top_shift.sdc``
     - ``d9bf53bf01ec6829db29d51c96f1724e58cd1ec1e093544e36e1487bf575152f``
   * - ``ssb_top_slow.lib``
     - ``78736a1b08781ab54dca12a54b6a7bc98c4615508637b7b2b14ea2266115a062``
   * - ``ssb_top_typical.lib``
     - ``30aa0726e716925f335f98d09a5a62d74cd201bf60383338b57934798c99e7ab``

What failed or went unchecked
-----------------------------

Nothing failed. DRC ran on a sample of windows at each level (36 of 154 in
the partition, 317 of 1,584 at the top), and the SRAM views are typical
only, so figures on SRAM paths are estimates. No scan pattern set was
generated, so fault coverage is not known. CI (``.ci/run`` in a fresh clone
of 6e241d4 with an empty home) passed in 15 minutes 35 seconds beside this
run.
