bist_netlist_2: TAP and BIST on the final netlists
==================================================

``make bist-netlist`` ran the bench of `bist_netlist_1 <bist_netlist_1.rst>`_
again on the final layouts of both levels (the top's 6_final of top_route_2
and the partition's 6_final of part_route_4, commit 9899b8a)::

    bist-netlist: ssb_part at 6_final, ssb_top at 6_final
    bist_tap_tb: IDCODE 155b0001 after trst_n
    bist_tap_tb: instruction 1111 is a 1-bit bypass
    bist_tap_tb: IDCODE 155b0001 after five TMS=1 clocks
    bist_tap_tb: instruction 0110 is a 1-bit bypass
    bist_tap_tb: IDCODE 155b0001 after loading 0001
    bist_tap_tb: BIST done after 6 polls, fail 00000000, expected 00000000, 5129 cycles
    FIGURE bist_cycles 5129
    PASS bist_tap: TAP checks and BIST run (fail 00000000, 5129 cycles)

BIST passes in 5,129 core cycles against the limit of 40,000, with no fail
bit, and the TAP's IDCODE and BYPASS behave as the specification's table says.
The report is kept with the hand-off views (``make handoff``). The run took
9 minutes. The failing-input run of bist_netlist_1 (a stuck cell in copy 5's
bank B) was not repeated on these netlists.
