part_signoff_1: first whole sign-off of the routed partition
============================================================

``signoff/ssb_part.toml`` now points at ``build/ssb_part/6_final.def`` and
``6_final.gds`` from part_route_1. It also lists the scan ports as inserted
(held with ``scan_en = 0``) and the lockup latch (``scan_lockup_*``) as an
allowed latch. The run was::

    signoff run signoff/ssb_part.toml --out build/signoff/ssb_part -j 6

It took 39 minutes of wall time and ended in ``SIGNOFF FAIL``: 19 checks
passed, 10 failed, 5 were not applicable. ``part_signoff_1.txt`` holds an
excerpt of its output. Function, equivalence with the RTL and with the
synthesized netlist, gate-level simulation, mutants, coverage, power, grid,
macros, placement, parasitics, corners and the constraint checks all passed.
Setup slack was +24.0 ps, at the func mode's SS corner.

Failures and their causes
-------------------------

.. list-table::
   :header-rows: 1

   * - check, item
     - figure
     - cause
   * - structure, ``unread_input``
     - ``test_mode``
     - The partition only carries the pin, since the synchronizers that
       ``test_mode`` bypasses are at the top. Now listed under ``[[allow]]``.
   * - crossings, ``unlisted`` in func, capture, bist
     - 84 crossings
     - No ``[[crossing]]`` entries yet. The ring node's request and ack pass
       two-flop synchronizers, its frame and read value are held while the
       other side takes them, and ``part_id`` is static. Now listed.
   * - drc and lvs, ``gds/cells``
     - 251,282 cells
     - The GDS script read no cell LEF, so every ``FS`` placement lacked the
       cell height and was one row off. Most of the 30 rule items of drc
       (``LIG.LISD.S.9A`` with 76,217 markers, ``M1.A.1`` with 26,516 and so
       on) came from those rows.
   * - electrical, ``port_buffers``
     - 5 ports
     - ``bist_en``, ``llr_in_valid`` and ``part_id[2:0]`` reach logic with no
       buffer at the pin.
   * - electrical, ``slew`` at SS, every mode
     - 0.3299 ns on 10 pins (limit 0.32)
     - One ``INVx1`` of the repair drives nine loads of the scan enable
       tree, which case analysis hides from the flow's timer.
   * - clocks, ``slew`` at TT, every mode
     - 60.487 ps on 1 pin (limit 60)
     - The leaf of ``u_search.u_ring_writer.write_data[125]``. Not mended.
   * - slack, ``hold`` in shift and capture at SS, TT, FF
     - -117.4, -91.0, -76.3 ps, 43 ends
     - In the test modes the tester drives ``clk`` and ``ring_clk`` in phase,
       so the ring node's crossings (``request`` into ``u_request_sync``) get
       a hold check. The ``ring_clk`` tree is about 186 ps shorter than the
       ``clk`` tree at SS, and the flow repairs hold in func mode alone, where
       these paths have none. Not mended.
   * - routing, ``rules/Metal_Spacing/M4``
     - 1 marker
     - ``u_bank_b`` is stacked on ``u_bank_a`` with no gap, and its pin
       ``rd_out[0]`` lies 48 nm from the lower bank's obstruction. Not mended
       (floorplan).
   * - ir, ``drop/VDD`` and ``drop/VSS``
     - 1.42 % and 1.43 % (limit 0.6 %)
     - The worst drop is at ``u_peaks.u_mem`` in the south-east corner, fed
       over the M6 pins alone. Not mended (power grid).
   * - record, ``run``
     - error
     - ``runs/signoff.csv`` has no row for ``ssb_part`` yet. It needs a whole
       run with ``--record``.

Mending, checked by partial runs
--------------------------------

The configuration gained the ``[[allow]]`` entry for ``test_mode`` and the
four ``[[crossing]]`` entries. ``gds.py`` reads the cells' LEFs for their
sizes. ``route.tcl`` buffers every input port that reaches logic other than
buffers, after setup repair, and repairs slew with 10 % in hand on the global
routes, and ``eco.tcl`` repairs slew once more on the extracted layout
(part_route_2). Two partial runs checked the result: the first on a layout
with the port buffers put in before setup repair, which then removed the one
on ``scan_in[0]``, and the second on part_route_2::

    signoff run signoff/ssb_part.toml --only structure,equiv,placement,routing,drc,lvs,electrical,slack,clocks \
        --out build/signoff/ssb_part_fix2 -j 6

.. list-table::
   :header-rows: 1

   * - check
     - part_signoff_1
     - first partial run
     - part_route_2
   * - structure
     - fail, 1 unread input
     - pass
     - pass
   * - crossings
     - fail, 84 unlisted
     - pass (``part_id`` taken as static, not verified)
     - not run
   * - drc
     - fail, 32 of 34 items
     - pass
     - pass (15,746 markers in 11 rules that stock blocks break too)
   * - lvs
     - fail, cells differ
     - pass, 7 of 7
     - pass, 7 of 7
   * - electrical, ``port_buffers``
     - 5 ports
     - 1 port (``scan_in[0]``)
     - pass
   * - electrical, ``slew`` at SS
     - 0.3299 ns, 10 pins
     - 0.3255 ns, 10 pins
     - 0.3262 ns, 10 pins
   * - clocks, ``slew`` at TT
     - 60.487 ps
     - 60.262 ps
     - 60.212 ps
   * - slack, worst hold in shift at SS
     - -117.4 ps
     - -114.7 ps
     - -114.6 ps
   * - routing
     - 1 marker
     - 1 marker
     - 1 marker
   * - setup slack (ns)
     - +0.0240
     - +0.0301
     - +0.0324

The ten slew misses are all on one net of the scan enable tree, an ``INVx1``
(``rebuffer92``) with nine loads. Every mode holds ``scan_en`` by case
analysis, so the flow's timer gives that net no slew at all and no repair
reaches it, while sign-off judges its slew. Not run again after the fixes:
design, bench, coverage, mutants, gatesim, size, rtl, macros, grid, power,
ir, crossings on part_route_2, and the project checks.
