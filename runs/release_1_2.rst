release_1_2: release 1.2 from a clean checkout
================================================

Release 1.2 is the partition of release 1.1 and the top after the IQ
overrun ECO (``runs/top_eco1_1.rst``). It was built by ``make signoff
SIGNOFF_RECORD=--release`` in a fresh clone of commit 2fc6d6d with an empty
build folder. That one command rebuilt the partition, the release 1.1 top
and the ECO'd top from the committed files, ran ``signoff`` whole on all
three with the release bars (``--release``: nothing may stand open, and the
figures are compared with ``runs/signoff.csv``), and then ran every project
script on the partition, on the release 1.1 top and on the ECO'd top.
The run took 170 minutes (10,220 s) and ended without a make error (``release_1_2.txt`` holds
the lines that decide it).

Release 1.2 is signed off. ``signoff/pending`` is empty, the three whole
runs gave ``SIGNOFF PASS``, and every project script passed on the same
layouts. The wrapper that started the run did not keep make's exit status,
but make reported no failed target and the recipe prints a line for each
one that fails, of which there is none.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_part: 29 passed`` (setup +40.8 ps, hold +9.9 ps, IR drop 0.42 %, 27.62 mW, 15,105 um2, mutants 100 % and 90 %), the figures of part_signoff_6 and release_1_1
   * - release 1.1 top, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_top: 30 passed`` (setup +84.4 ps, hold +10.7 ps, IR drop 1.02 %, 227.04 mW, mutants 100 % and 95 %), the figures of top_signoff_3 and release_1_1
   * - ECO'd top, whole sign-off (``--release``)
     - ``SIGNOFF PASS ssb_top_eco1: 31 passed``, frozen, goals and record among them (setup +84.4 ps, hold +12.1 ps, IR drop 1.02 %, 227.06 mW, 2,046.6 um2, 9,269 cells synthesized, coverage 98.3 % of lines and 96.9 % of branches, mutants 100 % and 95 %), the figures of top_eco1_1
   * - ``make metrics-part``
     - 14 of 14 (405 to 406 flops in 18 chains, scan wiring 2.54 %, hold buffers 3.76 %, SLVT 4.7 %)
   * - ``make metrics-top``, release 1.1 top
     - 15 of 15 (150 chains of 405 to 413 flops, shift through all 150, scan wiring 2.54 %, hold buffers 4.78 %, 3.80 % chip-wide, SLVT 3.5 %)
   * - ``make metrics-top``, ECO'd top
     - 15 of 15 (150 chains of 405 to 413 flops, 1.98 %, shift through all 150, scan wiring 2.66 %, hold buffers 4.80 %, 3.80 % chip-wide, SLVT 3.5 %)
   * - ``make flat-timing``, release 1.1 top
     - every mode and corner passes: setup +40.5 ps (SS), hold +10.2 ps (FF), the top's ports +83.0 ps and +12.3 ps, ``clk`` skew 59.2 ps (SS) and 47.6 ps (FF)
   * - ``make flat-timing``, ECO'd top
     - every mode and corner passes: setup +40.5 ps (SS), hold +10.2 ps (FF), the top's ports +85.1 ps and +12.3 ps, ``clk`` skew 73.7 ps (SS, 26.3 ps of margin) and 60.5 ps (FF) over 59,757 registers, the top's registers 14.6 ps ahead of the copies' at SS
   * - ``make bist-netlist``, both tops
     - PASS with the select and the launch in two scans and in one, no fail bit, 5,129 cycles
   * - ``make bist-netlist-fault``, both tops
     - PASS, only fail bit ``0020_0000`` (copy 5, bank B)
   * - ``make handoff-part``, ``handoff-top``, ``handoff-top-eco1``
     - the views below

First attempt at fb78d4a
------------------------

The first attempt ran the same command in a fresh clone of fb78d4a and
took about 110 minutes to the end of the ECO's sign-off run. The partition and the release 1.1
top passed as above, but the ECO'd top did not::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/ssb_top_eco1/src/tb/ssb_top_tb.sv
    SIGNOFF FAIL ssb_top_eco1 (not signed off): 22 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: antenna, rebuilt, faults

``make signoff`` built the ECO's layout, which needs only the patched RTL,
and so never applied the bench patch. Our own build had the patched bench
from earlier runs of ``make ci``, which is why top_eco1_1 passed there. The checks that
failed are the ones that read the bench (design lists its files, power and
IR take the workload's activity, goals and record want its figures). Timing,
frozen, DRC and LVS passed with the figures below. Commit 2fc6d6d makes the
recipe apply both patches (``make eco1-src``) before the ECO's run, and the
run was made again from a new clone and an empty build folder. The first
attempt was stopped in its project scripts, by its process group.

The ECO's frozen figures
------------------------

The frozen table compares the ECO'd top with the release 1.1 top that the
same run built and signed off. No signed-off cell moved or was removed,
and the clock tree changed only at the seven new flops, which its
``except`` names.

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_2
     - goal
   * - cells_moved
     - 0
     - at most 0
   * - cells_removed
     - 0
     - (frozen placement)
   * - cells_added
     - 47
     - at most 150
   * - cells_resized
     - 1
     -
   * - nets_rerouted
     - 99
     - at most 400

These equal top_eco1_1. The ECO stage again placed 34 patch cells (7
registers, 21 cone cells copied and 17 found in the layout) and put the new
flops into chains 50, 64, 66 and 67.

Views
-----

``make handoff-part`` and ``make handoff-top-eco1`` wrote the release 1.2
hand-off into ``build/handoff/ssb_part`` and ``build/handoff/ssb_top_eco1``,
each folder with its ``SHA256SUMS``. The GDS headers carry the release
commit's time (2026-12-24 16:54:58 UTC), so only the GDS files differ from
release 1.1's in the partition's folder. The ECO'd top's LEF and its func
and bist SDC equal release 1.1's, as its ports and pins do not change. The
release 1.1 top's folder (``build/handoff/ssb_top``) was written too, and
differs from release 1.1 only in its GDS and its BIST report, which now
holds the one-scan launch.

Partition:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``ssb_part.gds``
     - ``8c3a7d4d2e8102bd2f561c03d3b7a79b1b9220832f2660065f71e06ad0974002``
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

ECO'd top:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``ssb_top.gds``
     - ``a7334a666c79690f7e003fbc54ad5c4062e08e72d70781726033a9c6aba89bb1``
   * - ``ssb_top.lef``
     - ``a85736e09243559f23e692b48dd31ef3c82bdd506ffeb5fd11500d385956008c``
   * - ``ssb_top.spef``
     - ``960b5f74729ce54531a5c3937780af6e5a76a4401881ef4669e5c81859ad0d59``
   * - ``ssb_top.v``
     - ``7ab2df8f2b68b3358a1696d2290ef93036bdc53ad43240676bc31e3737ca58c8``
   * - ``ssb_top_bist.sdc``
     - ``ea4fbed503e56856104b3d58008a167d7202cd6f11b9c1a6b54b78d7d1682aa5``
   * - ``ssb_top_bist_netlist.txt``
     - ``0877f88b0ab5bd69ca8d7eba04e88b745d1644322c6a95d549a44d94b8515996``
   * - ``ssb_top_capture.sdc``
     - ``e6f5d5d3a7c0ab8a553abf7a9454eb31a164317f84e2f8809faa1989e1758be6``
   * - ``ssb_top_chains.txt``
     - ``bf05cbafa44ba685a99a88053d74325601ee37ba4fa61c51face18afcc230c19``
   * - ``ssb_top_fast.lib``
     - ``d32ca7a427125ad2b4c5429a9dc0276dc580216cbc61d561a3e7e4eb1303f6ae``
   * - ``ssb_top_func.sdc``
     - ``3eba968dd822fe29ebb1d7ecedb35ced3cf888f63200c4c371a307ddb11258e7``
   * - ``ssb_top_shift.sdc``
     - ``171a6350d5c5025764903598dba9a536f838942ce119f70e377ef16dfd886fc3``
   * - ``ssb_top_slow.lib``
     - ``3494b3de545b290a2d35f803fefeb045edab8b539a332db1bde099846623f167``
   * - ``ssb_top_typical.lib``
     - ``f58a8bf170473b8b7508b21f311826a89a69928acff04a90173f570f43733c79``


What failed or went unchecked
-----------------------------

The first attempt failed, as described above. In the second, nothing
failed. DRC ran on a sample of windows at each level (317 of 1,584 at the
top), and the SRAM views are typical only, so figures on SRAM paths are
estimates. No scan pattern set was generated, so fault coverage is not
known. The GDS files were not rebuilt a second time to compare their bytes
in this run. The flat ``clk`` skew of the ECO'd top (73.7 ps) comes from
sign-off's extraction, while that of the release 1.1 top (59.2 ps) comes
from the layout tool's, so the two figures are not a like comparison. CI
(``.ci/run`` in a fresh clone of fb78d4a with an empty home) passed in 20
minutes 32 seconds beside the first attempt. The only change after it is
the ``make signoff`` recipe, which CI does not run.
