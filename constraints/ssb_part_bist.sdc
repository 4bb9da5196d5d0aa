# Partition, bist mode
set ssb_mode bist
set clk_period 941
source constraints/ssb_part_common.sdc
