# Partition, func mode
set ssb_mode func
set clk_period 941
source constraints/ssb_part_common.sdc
