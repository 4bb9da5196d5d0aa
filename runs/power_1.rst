power_1: where release 1.3's power goes
=======================================

This is the basis of release 1.4's power plan (see Power in the
specification). We read the power check of release 1.3's sign-off runs
(release_1_3, commit 9877709, a clean build) with ``flow/power_breakdown.py``,
which sums sign-off's power table (``power/instances.tsv``) by group. Sign-off
computes the figures at TT from the workload run's activity, without glitch
power. The partition's run is ``test=workload,case=second_during_capture,
part_id=6`` (614 us), the top's ``test=workload,case=top_workload`` (545 us).

Sign-off's figures
------------------

.. list-table:: Power check of release_1_3 (mW)
   :header-rows: 1

   * - figure
     - ssb_part
     - ssb_top
   * - ``power_mw``
     - 27.49
     - 225.93
   * - internal
     - 17.41
     - 4.20
   * - switching
     - 2.44
     - 1.81
   * - leakage
     - 0.54
     - 0.01
   * - clock
     - 2.11
     - 2.13
   * - sequential
     - 4.80
     - 3.27
   * - combinational
     - 1.52
     - 0.62
   * - macro
     - 19.06
     - 219.91

The partition's macro figure is not only the requirements' fixed SRAM
estimate. Sign-off adds the fixed 7.1 mW (1.8, 1.8, 3.0 and 0.5 mW) to what
the macros' Liberty views give, and those views give 11.96 mW: each charges
1.345 pJ for every rising and every falling edge of its clock pin, with no
condition on ``ce_in``, so each macro draws 2.86 mW while its clock runs,
whether it is accessed or not (2.99 mW with its leakage). The four macros
draw nearly the same, although on the workload the peak list is enabled in
0.002 % of the cycles and the grid in 6.9 %.

The top's macro figure is eight copies at the partition's 27.49 mW each
(219.91 mW), and its own cells draw 6.02 mW.

Groups
------

Registers keep their RTL names, so they are grouped by unit. Synthesis leaves
the combinational cells without a hierarchy, so they form one group, apart
from the hold, repair and port buffers that the flow names.

.. list-table:: ssb_part, the ten largest groups (of 20.39 mW in the table)
   :header-rows: 1

   * - group
     - mW
     - cells
   * - macro ``u_bank_a``
     - 3.00
     - 1
   * - macro ``u_bank_b``
     - 2.99
     - 1
   * - macro ``u_grid``
     - 2.99
     - 1
   * - macro ``u_peaks``
     - 2.99
     - 1
   * - clock tree buffers
     - 2.10
     - 403
   * - combinational cells
     - 0.99
     - 28,046
   * - registers ``u_search.u_fft_engine``
     - 0.98
     - 1,434
   * - registers ``u_front``
     - 0.48
     - 713
   * - registers ``u_llr``
     - 0.43
     - 257
   * - registers ``u_results``
     - 0.42
     - 332

Then come the ring writer (0.36 mW), the peak test (0.35), the search
control (0.33), hold buffers (0.35), the DMRS test (0.29), the SSS lanes
(0.26 for 1,845 flops, already gated), the copy control (0.22), the peak list
logic (0.19) and the register file (0.15). The clock tree is 2.11 mW, 10.3 %
of the table: 1.36 mW in the 87 leaf buffers on the free-running clock and
0.47 mW in the 240 leaves behind the existing clock gates. The LLR stage's
gate is open 70 % of the workload, since the run keeps the bus busy.

.. list-table:: ssb_top, the ten largest groups of its own cells (of 6.02 mW)
   :header-rows: 1

   * - group
     - mW
     - cells
   * - clock tree buffers
     - 2.12
     - 308
   * - registers ``u_merge_*`` (seven nodes)
     - 1.80
     - 1,414
   * - registers at the top's pins
     - 0.32
     - 252
   * - registers ``u_llr_west``
     - 0.29
     - 257
   * - registers ``u_llr_east``
     - 0.27
     - 257
   * - combinational cells
     - 0.26
     - 8,733
   * - registers ``u_sequencer``
     - 0.23
     - 182
   * - port and repair buffers
     - 0.20
     - 1,246
   * - registers ``u_bist_ctrl``
     - 0.15
     - 117
   * - hold buffers
     - 0.11
     - 1,056

What it means for the plan
--------------------------

The copy decides both goals, because the top counts eight of them. At the
top's goal of 203.3 mW, eight copies at the partition's goal of 24.74 mW
leave 5.4 mW for the top's own cells, 0.6 mW under what they draw now.

The largest figure that a design change can reach is the SRAMs' clock-pin
energy, 11.44 mW a copy, of which the chip enables' duty on the workload
would leave about 1.5 mW. The registers on the free-running clock come next,
about 4 mW a copy with 1.36 mW more in the leaf buffers that clock them, and
many of their banks load in a small share of the cycles. Cell leakage (0.03 mW a copy) and
combinational power (1.52 mW, of which 0.99 mW in logic) leave little for
threshold swaps or operand isolation. At the top the merge nodes' registers
load only while a report streams.

The command lines were::

    python3 flow/power_breakdown.py build/signoff/ssb_part --depth 2
    python3 flow/power_breakdown.py build/signoff/ssb_top

run on the release_1_3 build's sign-off folders. The script stops with an
error when the run has no passed power check or its table lacks a column.
