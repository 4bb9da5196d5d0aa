part_signoff_3: the partition signs off
=======================================

This run is on the same layout as `part_signoff_2 <part_signoff_2.rst>`_
(part_route_3), with the seven ``ssb_part:`` rows taken out of
``signoff/pending`` because the fixes of that run had closed every one of
them. Nothing else changed. The run was::

    signoff run signoff/ssb_part.toml --out build/signoff/ssb_part_3 -j 6

It took 36 minutes of wall time on a loaded machine and ended in
``SIGNOFF PASS ssb_part: 29 passed``, with frozen, antenna, rebuilt, levels
and faults not applicable (the configuration freezes nothing and lists no
view to rebuild or fault to plant, ASAP7 has no antenna rules, and the
partition holds no hardened block). The record check found the figures
within 2% of ``runs/signoff.csv``. ``part_signoff_3.txt`` holds the output's
check lines.

.. list-table::
   :header-rows: 1

   * - figure
     - part_signoff_1
     - part_signoff_3
   * - setup slack, worst mode and corner
     - +24.0 ps
     - +26.3 ps
   * - hold slack, worst mode and corner
     - -117.4 ps
     - +9.6 ps
   * - IR drop, VDD
     - 1.42%
     - 0.40%
   * - router markers
     - 1
     - 0
   * - power at the workload
     - 27.85 mW
     - 27.73 mW
   * - cell area
     - 6,070.7 um2
     - 6,110.0 um2
   * - checks passed
     - 19
     - 29

What a sign-off pass does not cover is measured by the project's own
scripts: scan wiring is still 9.04% of the partition's signal wirelength
against 4% (``make metrics-part``), which stands in ``signoff/pending``.
