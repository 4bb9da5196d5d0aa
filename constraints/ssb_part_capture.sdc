# Partition, capture mode: the tester drives clk and ring_clk in phase at 100 MHz
set ssb_mode capture
set clk_period 10000
source constraints/ssb_part_common.sdc
