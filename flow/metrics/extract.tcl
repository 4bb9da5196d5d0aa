# Parasitics of a level's routed DEF by sign-off's extractor
# Needs DEF and SPEF; the top also needs BLOCK_LEF, the partition's abstract
source tools/extraction_hooks.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

set lef_dir $platform_dir/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  lappend lefs $lef_dir/$sram.lef
}
if {[info exists ::env(BLOCK_LEF)]} { lappend lefs $::env(BLOCK_LEF) }
foreach file [concat $lefs [list $::env(DEF)]] {
  if {![file readable $file]} { error "extract: cannot read $file" }
}

layout_extract_like_signoff $::env(DEF) $lefs $platform_dir $::env(SPEF)
puts "extract: $::env(SPEF) from $::env(DEF) by sign-off's extraction, log [file rootname $::env(SPEF)].extract.log"
