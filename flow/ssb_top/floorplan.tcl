# Top floorplan: the row of copies along the north, the south strip, pins and taps
source flow/ssb_top/setup.tcl

read_lefs $platform_dir $part_dir/abstract/ssb_part.lef
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Outline
# Eight copies west to east with channels between them, row_ends beyond each end of the row for
# the top's LLR stages, and the south strip below. The copies' corners sit on multiples of
# 0.432 um in x (sites and M5) and 2.16 um in y (rows and M4) from the die's origin, where the
# tracks start, so that their pins lie on the top's tracks.
set copies {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ssb_part"} { lappend copies [$inst getName] }
}
set copies [lsort -dictionary $copies]
if {[llength $copies] != 8} { error "floorplan: expected eight copies, found $copies" }
set master [[ord::get_db] findMaster ssb_part]
set copy_width [um [$master getWidth]]
set copy_height [um [$master getHeight]]

proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set pitch [snap [expr {$copy_width + $channel}] 0.432]
set row_x0 [snap [expr {$core_margin + $row_ends}] 0.432]
set row_y0 [snap [expr {$core_margin + $south_strip}] 2.16]
set core_width [snap [expr {$row_x0 - $core_margin + 7 * $pitch + $copy_width + $row_ends}] 0.432]
set core_height [expr {$row_y0 - $core_margin + $copy_height}]
puts [format "outline: copies %.3f x %.3f um, pitch %.3f um (channel %.3f um), core %.3f x %.3f um" \
  $copy_width $copy_height $pitch [expr {$pitch - $copy_width}] $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]

# Copies, flush with the north core edge
set index 0
foreach name $copies {
  set x [expr {$row_x0 + $index * $pitch}]
  place_macro -macro_name $name -location [list $x $row_y0] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Pins: the LLR bus at the corridor's height on the west and east edges, clk and the rest on the south edge
set first [$block findInst [lindex $copies 0]]
set die_x1 [um [[$block getDieArea] xMax]]
for {set bit 0} {$bit < 257} {incr bit} {
  if {$bit < 256} {
    set part_pin "llr_in_data\[$bit\]"
    set west "llr_in_data\[$bit\]"
    set east "llr_out_data\[$bit\]"
  } else {
    set part_pin llr_in_valid
    set west llr_in_valid
    set east llr_out_valid
  }
  set pin_box [[lindex [[$master findMTerm $part_pin] getMPins] 0] getBBox]
  set y [format %.3f [expr {$row_y0 + [um [$pin_box yCenter]]}]]
  place_pin -pin_name $west -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
  place_pin -pin_name $east -layer M4 -location [list $die_x1 $y] -pin_size {0.192 0.024} -force_to_die_boundary
}
# clk at the middle of the south edge, so the trunk reaches the outer copies alike
set clk_x [expr {0.012 + round(($die_x1 / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0] -pin_size {0.024 0.192} -force_to_die_boundary
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend south_pins [$bterm getName] }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Taps; the channels between copies lose their rows, so they hold no cells
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo -halo_width_y $block_halo -row_min_width [expr {$channel + 1.0}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

report_stage $build_dir 2_1_floorplan
save_stage $build_dir 2_1_floorplan
