part_signoff_4: the partition signs off with its chains ordered by cost
=======================================================================

part_route_4 is the partition rebuilt from synthesis to GDS after two changes:

- Chains are now stitched by cost. Each of the 18 chains takes a column of the
  core with an equal share of the scan flops, runs up it and back down, ring_clk
  flops first, and is improved by 2-opt and or-opt on what a flop's SI pin adds
  to the half perimeter of the previous flop's QN net, which is what the scan
  wiring share measures. Each chain's ports move along the south edge to below
  its two ends. Before, one snake over 10 um bands of the whole core was cut
  into 18 pieces.
- The ring node's exceptions for shift and capture moved to
  ``constraints/ssb_ring_node_test.sdc``, which the top and the flat timing
  source too. The constraints themselves are unchanged.

The partition's abstract (LEF, and Liberty at each corner in a session of its
own, without port drivers) is now written from this routed layout and its SPEF.

The run was::

    signoff run signoff/ssb_part.toml -j 6 --record --out build/signoff/ssb_part

It ended in ``SIGNOFF PASS ssb_part: 28 passed``, with frozen, antenna,
rebuilt, levels, faults and record not applicable, and ``--record`` wrote the
figures to ``runs/signoff.csv``. A first run of the same layout had passed the
same way; its folder was emptied when a second partition run was started in it
by mistake, and this run repeated it, taking 33 minutes beside the top's runs.
``part_signoff_4.txt`` holds the check lines.

.. list-table::
   :header-rows: 1

   * - figure
     - part_signoff_3
     - part_signoff_4
   * - setup slack, worst mode and corner
     - +26.3 ps
     - +38.3 ps
   * - hold slack, worst mode and corner
     - +9.6 ps
     - +10.0 ps
   * - IR drop, VDD (limit 0.6 %)
     - 0.40 %
     - 0.40 % (2.81 mV)
   * - power at the workload
     - 27.73 mW
     - 27.63 mW
   * - cell area
     - 6,110.0 um2
     - 6,068.8 um2
   * - signal wirelength
     - 231,688 um
     - 216,357 um
   * - scan wiring share (``make metrics-part``)
     - 9.04 %
     - 2.54 %
   * - hold buffers (``make metrics-part``)
     - 3.98 %
     - 3.76 %

``make metrics-part`` passes all 14 of its targets on this layout, the shift
simulation through all 18 chains of 405 or 406 flops among them.

What this run did not see
-------------------------

Its DRC drew 36 of the die's 154 windows. The top's whole run, which draws
windows over the copies too, found markers of rule M4.W.3 in vias
``via4_5_216_96`` inside the copies: the macro grids join the SRAMs' M4 supply
bars to M5 straps, and the vias' M4 part is 96 nm high, an even multiple of
M4's 24 nm width, which the deck forbids. That is a fault of this layout that
the pass above does not show; it stands in ``signoff/pending`` under the top,
and its fix (vias whose M4 part has an odd multiple of the width) is the next
work on the partition's grid.
