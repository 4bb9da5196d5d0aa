top_hold_1: hold buffers padded on extracted wires
==================================================

Hold buffers took 8.83 % of the top's cell area on the layout of
`top_signoff_1 <top_signoff_1.rst>`_ (2,219 buffers, 197.5 um2), against the
target of under 8 %. The diagnosis then was that every port path of the top
pays the derates of two whole clock branches, about 70 ps at SS.

Where the buffers were
----------------------

A scratch script followed each hold buffer forward and back to the
registers, ports or copy pins that it joins:

.. list-table::
   :header-rows: 1

   * - path
     - buffers, area (top_signoff_1)
     - worst hold slack at FF with them (sign-off's SPEF)
   * - ``llr_in_data`` to the west LLR stage
     - 761, 66.5 um2
     - +25.8 ps
   * - copy 7's ``llr_out_data`` to the east LLR stage
     - 518, 48.2 um2
     - +71.8 ps
   * - exit latches to ``scan_out``
     - 304, 27.5 um2
     - +49.0 ps
   * - ``scan_in`` to the first flops
     - 290, 26 um2
     - +3.8 ps

Those slacks are the same in all four modes, so most of the padding was not
needed where sign-off judges it: the east stage's inputs had 72 ps of slack
over their two buffers a bit.

Cause
-----

The buffers were placed at global route, on wires that the router had only
estimated, and nothing took them out later. The estimate puts the clock
later and less evenly than extraction does: the registers' mean arrival at FF
read 423.5 ps at global route and 365.4 ps on the extracted layout, and the
east stage's clock led copy 7's pin by 216 ps in the estimate against 183 ps
extracted, so copy 7's registers gained 33 ps against the stage. On top of
that the repair granularity left the padded ends 15 to 20 ps over the margin.

Fix
---

The first ECO session (func, on the extracted routed layout) now takes out
every hold buffer of the earlier stages and pads hold again to the margin,
and the shift and capture sessions add what their modes need
(``flow/ssb_top/eco.tcl``). The margin is 12 ps, since sign-off read the
scan input paths 5 to 6 ps worse than the flow at 8 ps. The global-route
repair stays, so that detailed routing starts with hold nearly met.

The candidates named before (a shallower trunk, shared branches for the LLR
stages, moving the exit latches, delay cells) were not needed; the delay
cells ``HB1xp67`` to ``HB4xp67`` were already free to the repair.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_1 (9899b8a)
     - ECO re-pad, old floorplan (f01a453)
     - final top (dfca660)
   * - hold buffers, area
     - 2,219, 197.5 um2
     - 1,136, 98.2 um2
     - 1,220, 108.5 um2
   * - share of the top's cell area (limit under 8 %)
     - 8.83 %
     - 4.59 %
     - 5.13 %
   * - chip-wide share, top and eight copies (the partition of part_signoff_5)
     - 3.98 %
     - 3.79 %
     - 3.81 %
   * - hold slack at FF, func, flow's extraction
     - +8.5 ps
     - +8.2 ps
     - +12.2 ps

The chip-wide share is new in ``make metrics-top`` (the partition's own
share, 3.76 %, weighs eight times). On the final top the buffers lie on
``llr_in_data`` into the west stage (531, 49.2 um2), the exit latches'
``scan_out`` paths (236, 20.3 um2) and the ``scan_in`` paths into the merge
nodes (186, 16.7 um2); copy 7 into the east stage needs none (+12.3 ps at FF
without them). The whole sign-off run, made after the change of
`top_setup_1 <top_setup_1.rst>`_ (1,350 buffers, 5.44 %), is
`top_signoff_2 <top_signoff_2.rst>`_.
