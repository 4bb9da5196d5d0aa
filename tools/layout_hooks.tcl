# Commands of the layout tool that OpenROAD lacks, behind neutral names for the flow scripts

# Repair buffers nets only for the limits that sign-off checks, not against crosstalk
proc layout_repair_for_signoff_limits_only {} {
  set_signoff_parts -noise_cures 0
}

# Hold repair that pads only the ends that miss the margin
proc layout_repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
