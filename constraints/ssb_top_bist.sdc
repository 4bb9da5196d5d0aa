# Top, bist mode
set ssb_mode bist
set clk_period 941
source constraints/ssb_top_common.sdc
