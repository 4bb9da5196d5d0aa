release_1: release 1.0 from a clean checkout
============================================

Release 1.0 is the layouts and views that ``make signoff`` built in a fresh
clone of commit 4d3616b, with an empty build folder and an empty home
folder. The layouts are those of the flow of commit 3b52b80; the commits
after it changed the benches, the documents and the picture target only.
The run took 108 minutes and ended with exit 2, because ``make metrics-top``
failed on the top's scan wiring share, which stands in ``signoff/pending``
(``release_1.txt`` holds the lines that decide it).

The design is not signed off as a whole: both levels gave ``SIGNOFF PASS``,
but one target of the requirements, the top's scan wiring under 4 %, is
missed after three recorded attempts. The release goes on from these
layouts, which are the best routed databases the project has. ``signoff run
--release`` was not run, since it fails while an item is open.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, whole sign-off (``--record``)
     - ``SIGNOFF PASS ssb_part: 28 passed``, the figures of part_signoff_6
       (setup +40.8 ps, hold +9.9 ps, IR drop 0.42 %, 27.62 mW, mutants
       100 % and 90 %)
   * - top, whole sign-off (``--record``)
     - ``SIGNOFF PASS ssb_top: 29 passed``, the figures of top_signoff_2
       (setup +88.1 ps, hold +3.3 ps, IR drop 1.02 %, 227.9 mW), mutants
       28 of 30 and 19 of 20
   * - ``make metrics-part``
     - 14 of 14 (scan wiring 2.54 %, hold buffers 3.76 %, SLVT 4.7 %)
   * - ``make metrics-top``
     - 14 of 15: scan wiring 5.47 % fails; chains 421 to 428 flops
       (1.66 %), shift through 144 chains, hold buffers 5.44 % (3.83 %
       chip-wide), SLVT 7.6 %
   * - ``make flat-timing``
     - every mode and corner passes: setup +40.5 ps (SS), hold +10.2 ps
       (FF), ``clk`` skew 84.3 ps (SS) and 53.7 ps (FF)
   * - ``make bist-netlist``
     - PASS, no fail bit, 5,129 cycles
   * - ``make bist-netlist-fault``
     - PASS, only fail bit ``0020_0000`` (copy 5, bank B)
   * - ``make handoff``
     - the views below

Every figure equals that of part_signoff_6, top_signoff_2 and top_flat_3,
which were made from an empty build folder in the project's own checkout,
and the top's routed netlist has the same checksum in both builds. ``runs/signoff.csv`` was rewritten with the same
values.

The new checks of the top's bench (the SSS cycle count of every capturing
copy, a request for a passed entry with ``PERIOD`` 0) caught mutants 17 and
109, which survived top_signoff_2. Mutants 0 (``peak_read_req`` at reset)
and 15 (bit 6 of the ring writer's ``restart_sample``) still survive the top
bench, and 108 (``capture_inhibit``) changes nothing at the top's ports. The
partition's bench leaves two control mutants (99, ``nid_q`` on ``start``;
105, ``job_cfo`` on ``last_test``).

Views
-----

``make handoff`` wrote these files into ``build/handoff/ssb_part`` and
``build/handoff/ssb_top``, each folder with its ``SHA256SUMS``. The chain
files hold a header with the shift conditions and the capture rule, then
one ``chain`` line per chain (name, ports, length, inversion, cells) and its
cells in order; the format is in the test program document.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``ssb_part.gds``
     - ``3071c87566b6a8f5041bc33706ea672d2496bbb9436c463b76da9460282dc700``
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
     - ``e7e8e70bdd7a02f5bc03b156ea62e577961cd0615e8af874ac457e1469f7fc9f``
   * - ``ssb_top.lef``
     - ``ecdd5ed2554b626910f5a6b125bd737103bb1f3ee079d7ca9b6ec5a512125c6e``
   * - ``ssb_top.spef``
     - ``65bea39b975c8e5926931740ef03236de677da52b2c6194c4799376911e38fd8``
   * - ``ssb_top.v``
     - ``9d0a491d3b5a5890b8d28107d39f8737845d30fc240e7af8b5b03c320cb92f18``
   * - ``ssb_top_bist.sdc``
     - ``3ef7bf685baa1f12b1860fb2a8137af5763c3e72633a295f2775173055772a0c``
   * - ``ssb_top_bist_netlist.txt``
     - ``7395a4ddf2c54a13fdb34a828a0e3e32bffb8f1c49aa74a7c8dff9b6c900a516``
   * - ``ssb_top_capture.sdc``
     - ``cf9a7e5d22f7455e9df7723a879542a512e6f668b634987126d26d6f4375a5a2``
   * - ``ssb_top_chains.txt``
     - ``6c82169f9bc43dca6549ffa81dcb3d6f421ca80fdf28f42440158c25a4d8731e``
   * - ``ssb_top_fast.lib``
     - ``25bd593f13e49fbd30e78d06e4d8540b718da61d898d38ef166fca528a5edf89``
   * - ``ssb_top_func.sdc``
     - ``98718dbef59d0b58dcbdd9d4d41f4b796c0a05aae110864d932f4ae225478fab``
   * - ``ssb_top_shift.sdc``
     - ``5ab01d9bfda318cce9cd358ee32a7ee6612d5b5263890721a5dc7e7798a29218``
   * - ``ssb_top_slow.lib``
     - ``0735476b809b70ea3fc73fc5955b266f496d95f7f893f92e0b6f5709e5358ca5``
   * - ``ssb_top_typical.lib``
     - ``ed5a709621f68a4e0afabebbaf6d33244a5ccd5789abd1a24ab5666d1edea954``
