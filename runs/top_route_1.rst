top_route_1: first routing of the top
=====================================

``make route-top`` routes the top of top_cts_2: global route on M2 to M7
(clock from M4) with a fifth of each layer left to the detailed router,
repair on the global routes, detailed route, fill, extraction, and the
netlist and SPEF for flat timing. The copies are read by the partition's
abstract from its clock tree, as it stood. Supply stays on M8 and M9 from the
power grid stage. The whole stage takes about 20 s.

::

    Total          9674609        586239            6.06%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-9903] check_drc: 0 violations.
    slow setup WNS -0.0 ps, TNS 0.0 ps, hold WNS 26.2 ps, TNS 0.0 ps
    fast setup WNS -0.0 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps

Causes and fixes
----------------

The first tries added some 5,000 buffers at this stage, for two reasons.

- Design repair also buffered the nets into and between the copies against
  crosstalk (3,136 buffers in 3,064 nets), which no limit of sign-off asks for,
  and setup fell to -242 ps. The top now turns that cure off at placement,
  and the setting stays in the database; repair then inserts 3 buffers here.
- Hold repair padded every end back up to its margin: 3,338 buffers for 58
  ends, and 323 of them on the copies' ``scan_out`` nets, which have 100 ps of
  hold slack. It now pads only the ends that miss a margin of 10 ps
  (``-hold_missed_only``). The tree stage already left 10 ps everywhere.

``test_mode`` reached the routed layout with a 2 ns edge: it is held by case
analysis in every mode, and repair leaves such a net alone. Placement now
releases it for the design repair, which gives it a tree.

.. list-table::
   :header-rows: 1

   * - figure
     - tree (top_cts_2)
     - global route, before repair
     - global route
     - routed, extracted
   * - WNS (ps, SS)
     - 0.0
     - -47.2
     - 0.0
     - 0.0
   * - TNS (ps)
     - 0
     - -205.2
     - 0
     - 0
   * - hold WNS (ps, FF)
     - +10.1
     - -13.2
     - +10.0
     - +4.3
   * - hold buffers, share of cell area
     - 1,827, 7.62 %
     -
     -
     - 1,942, 7.82 %
   * - scan wiring, share of signal wire
     - 9.62 % (estimate)
     -
     -
     - 30,620 um, 9.42 % (routed)
   * - DRC markers
     - not routed
     -
     -
     - 0

Left open: 28 slew misses, all at the copies' LLR bits 0 and 2 (the
copies' own ``llr_out_data[0]`` and ``[2]`` drivers reach 338 ps at the next
copy's input against 281 ps; the channels have no rows for a buffer), which
belong to the partition's output drivers. The worst hold end is a scan hop in
the east LLR stage (+4.3 ps); one run of the series ended it at -1.2 ps on
extraction after +10 ps on the global routes, so the margin here is thin.
Antennas are not checked, since the technology LEF has no rules, and there
is no GDS of the top yet.
