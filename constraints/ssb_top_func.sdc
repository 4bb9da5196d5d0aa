# Top, func mode
set ssb_mode func
set clk_period 941
source constraints/ssb_top_common.sdc
