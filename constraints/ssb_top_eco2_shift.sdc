# Top after the metal-only ECO, shift mode: the top's constraints and the clear bit's frame copy
source constraints/ssb_top_shift.sdc
source constraints/ssb_top_eco2_ring.sdc
