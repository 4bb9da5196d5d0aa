part_route_1 and part_route_2: partition routing to GDS
=======================================================

``make route-part eco-part gds-part`` takes the partition from its clock tree
to a filled, routed layout and a GDS:

- ``route.tcl`` routes globally on M2 to M6 (clock trunks from M4), with a
  quarter of each layer held back for the detailed router. Setup is repaired
  at SS and hold at FF on the global routes, both corners loaded. Detailed
  routing starts only if both slacks are within 2 % of the period (-19 ps).
  The script then runs the antenna check, places plain fillers of all three Vt
  flavours and times the layout on extracted parasitics, read per corner with
  ``read_spef -corner``. It saves ``5_1_grt``, ``5_2_route`` and
  ``5_3_fill`` as database and DEF.
- ``eco.tcl`` checks the filled layout against the router's rules, routes the
  signal nets named in any marker anew, and saves ``6_final`` with its SPEF.
- ``gds.py`` streams ``6_final.def`` with the platform's layer map. The kit's
  cells are merged in from its GDS libraries and stay instances. The SRAMs
  have no layout and stay empty cells. Pins are on datatype 251 with their
  labels on datatype 2.

Both runs start from a tree rebuilt by ``make`` from the committed sources
(WNS +25.4 ps, hold +10.0 ps, 60.39 % utilization). The stock ``make``
chain from synthesis through the GDS took under two minutes of wall time.

part_route_1
------------

Global routing ended with no overflow after four extra rounds::

    [INFO GRT-9038] Overflow of the first routes: 3790 tracks on 595 gcell edges, 186 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    M4              314884        104084           33.05%             0 /  0 /  0
    Total          1606378        403366           25.11%             0 /  0 /  0

Hold repair on the global routes added 693 buffers. Detailed routing went
from 3,114 violations to none in five rounds and took 8.7 s, but one marker
stayed after the final pass::

    Violations left: 1 Metal Spacing on M4.
      1 at ( 17.24 64.99 ) - ( 17.26 65.04 ): pins or wires hemmed in by obstructions or supply wires

The ECO stage routed that net (``_07450_``) anew and the marker came back.
It lies between the pin ``rd_out[0]`` of ``u_bank_b``, 48 nm above the bank's
lower edge, and the obstruction of ``u_bank_a``, because the floorplan stacks
the two banks with no gap. ``drt::check_drc`` also marks the M4 supply bars of
the two banks along that edge (``VDD`` against ``VSS``). No wiring change can
mend either marker. A gap of a few rows between the banks in the floorplan
would.

This layout went through the first whole sign-off (`part_signoff_1
<part_signoff_1.rst>`_). Its GDS had every flipped row one row off, because
the streaming script read no cell LEF and so had no cell height for the ``FS``
placements. ``gds.py`` now reads the cells' LEFs for their sizes only.

part_route_2
------------

Sign-off also found five inputs with no buffer at their pin and ten pins 3 %
over the slew limit at SS. ``route.tcl`` now buffers, after setup repair,
every input port whose net reaches logic other than buffers (twelve ports,
``bist_en``, ``llr_in_valid``, ``part_id[2:0]``, ``scan_en`` and seven
``scan_in`` bits among them), and repairs slew with 10 % in hand on the global
routes. It no longer sets the extraction rules for the estimates, so the
global-route figures use the platform's wire values, as the earlier stages
do. ``eco.tcl`` repairs slew once more on the extracted layout, with the
fillers taken out and put back, and found nothing to repair. The slew misses
are on the scan enable tree, which every mode holds by case analysis, so the
timer in the flow gives its nets no slew (15 ps at ``rebuffer1831/A`` against
326 ps in sign-off). Global routing again ended with no overflow, detailed
routing took 6.6 s, and the same M4 marker stayed.

.. list-table::
   :header-rows: 1

   * - figure
     - tree
     - global route, before repair
     - global route
     - filled, extracted
   * - part_route_1 setup WNS at SS (ps)
     - +25.4
     - +19.4
     - +18.2
     - +18.3
   * - part_route_1 hold WNS at FF (ps)
     - +10.0
     - -10.9
     - +10.3
     - +9.4
   * - part_route_2 setup WNS at SS (ps)
     - +25.4
     - +13.5
     - +22.8
     - +23.0
   * - part_route_2 hold WNS at FF (ps)
     - +10.0
     - -10.5
     - +10.1
     - +7.2

TNS was 0 at both corners after repair in both runs. Hold at SS stayed at
+20 ps or more and setup at FF at +237 ps or more.

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_1
     - part_route_2
   * - overflow, first routes (tracks, edges)
     - 3,790 on 595
     - 3,794 on 610
   * - overflow, final
     - 0
     - 0
   * - hold buffers on the global routes
     - 693
     - 542
   * - router violations, first round / last
     - 3,114 / 1
     - 3,095 / 1
   * - markers of ``drt::check_drc`` after the ECO
     - 2
     - 2
   * - antenna violations
     - 0 (no rules in the LEF)
     - 0 (no rules in the LEF)
   * - wire length (um), vias
     - 232,313, 389,149
     - 232,066, 389,797
   * - fillers
     - 195,320
     - 195,498
   * - logic area at global route (um2), utilization
     - 6070.7, 60.77 %
     - 6064.4, 60.73 %
   * - detailed routing, whole ``make route-part eco-part gds-part`` (s)
     - 8.7, about 40
     - 6.6, 45

Utilization reads 98 % once the fillers are in, since the stage report counts
them as logic. Not mended here: the marker between the banks, which needs a floorplan
change, the scan enable tree's slew, and hold in the test modes, which the
flow does not repair (see part_signoff_1).
