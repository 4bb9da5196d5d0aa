# Top after the metal-only ECO, capture mode: the top's constraints and the clear bit's frame copy
source constraints/ssb_top_capture.sdc
source constraints/ssb_top_eco2_ring.sdc
