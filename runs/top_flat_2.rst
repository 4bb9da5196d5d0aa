top_flat_2: flat timing of the final layouts
============================================

``make flat-timing`` timed the chip flat again, now on the top's 6_final
(top_route_2) with the partition's 6_final (part_route_4) in every copy, each
copy reading the partition's SPEF under its own path. Two things changed in
``flow/flat_timing.tcl`` since top_flat_1:

- In shift and capture each copy's ring node takes the same capture-rule
  exceptions as the partition's own SDC (``constraints/ssb_ring_node_test.sdc``).
  top_flat_1 had -111.8 ps of hold on those synchronizers because the flat
  session had only the top's exceptions.
- Paths from and to the top's ports form a group of their own, reported but
  not judged here. Their budgets count from a register near the mean clock
  arrival, which in a flat session is a copy's register, while the top's own
  sign-off counts from a top register. rpt_data's -25.7 ps in top_flat_1 was
  of this kind. The top's ports are judged at ``runs/top_signoff_1.rst``.

The top's SDC also holds the two registers that carry the BIST select to the
halves of the row by case analysis in func and bist, as it holds the TAP's
register and the synchronizer. Without that the flat session timed a
-243.7 ps path from them into ``u_part_7/bist_en_q``, which is static in those
modes.

Results (``build/ssb_top/flat/summary.txt``, layouts of commit 9899b8a)
----------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - clk skew (ps)
   * - func, bist
     - slow
     - 0.0
     - +26.5
     - 60.3 (659.1 to 719.3)
   * - func, bist
     - fast
     - +133.1
     - +8.5
     - 36.7
   * - shift, capture
     - slow
     - +4393.1
     - +26.5
     - 60.3
   * - shift, capture
     - fast
     - +4662.6
     - +8.5
     - 36.7

Every loaded net was annotated from a SPEF and no path has negative slack. At
the slow corner the top's registers sit at 675.8 ps on average and the
copies' at 682.6 ps. The port group read +3.9 ps of hold at worst, so the
top's ports also meet their budgets counted from a copy's register. An
earlier layout of this session, before the ECO repaired hold in each mode,
read -29.2 ps there.

Bad input
---------

The same session with the partition's SPEF cut to its first 20 MB stops with
a syntax error at the end of the file and exit 1 (``STA-1670``). The cases of
top_flat_1 (a SPEF cut at a net boundary, a missing SPEF) were not repeated.

Not checked: the typical corner, and ``ring_clk`` skew across the levels.
