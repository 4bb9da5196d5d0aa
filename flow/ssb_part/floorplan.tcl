# Partition floorplan: outline, macros, pins and taps
source flow/ssb_part/setup.tcl

read_lefs $platform_dir
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Outline
# The core holds logic, taps and macros at the target utilization, 1.3 times as high as wide.
# A trial floorplan without macros measures the taps' share of the rows, and the core is then
# grown so that the taps beside the macros fit as well:
# core = (logic + macros (1 - tap share)) / (target - tap share).
set areas [area_by_kind]
set logic_area [dict get $areas logic]
set macro_area [dict get $areas macros]
set site_width 0.054
set row_height 0.270

proc core_size {area aspect} {
  upvar site_width site_width row_height row_height
  set width [expr {sqrt($area / $aspect)}]
  set width [expr {round($width / (4 * $site_width)) * 4 * $site_width}]
  set height [expr {round($width * $aspect / (2 * $row_height)) * 2 * $row_height}]
  list $width $height
}

proc make_floorplan {width height} {
  upvar core_margin margin
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
}

lassign [core_size [expr {($logic_area + $macro_area) / $target_utilization}] $aspect_ratio] trial_width trial_height
make_floorplan $trial_width $trial_height
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set tap_share [expr {[dict get [area_by_kind] taps] / [core_area]}]
tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_

set core_needed [expr {($logic_area + $macro_area * (1 - $tap_share)) / ($target_utilization - $tap_share)}]
lassign [core_size $core_needed $aspect_ratio] core_width core_height
puts [format "outline: logic %.1f um2 + macros %.1f um2, taps %.2f %% of the core" $logic_area $macro_area [expr {100 * $tap_share}]]
puts [format "outline: core (%.1f + %.1f x (1 - %.4f)) / (%.2f - %.4f) = %.1f um2, %.3f x %.3f um" \
  $logic_area $macro_area $tap_share $target_utilization $tap_share $core_needed $core_width $core_height]

# The outline stays as it was sized at RTL freeze, since the top's row and the partition's
# outline goal rest on it; a later RTL change only moves the utilization a little.
lassign $frozen_core core_width core_height
puts [format "outline: frozen core %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
make_floorplan $core_width $core_height
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set middle_y0 [expr {$core_y0 + $south_band}]
set middle_y1 [expr {$core_y1 - $north_band}]

# Macros
# Banks stack at the west edge, mirrored so their pins face east; the grid sits at the east edge
# with its pins west; the peak list takes the south-east corner with its pins toward the south band.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  lsort $found
}

proc on_rows {y} {
  upvar row_height row_height core_y0 core_y0
  expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}
}

set banks [macros_of fakeram_256x64]
set grid [macros_of fakeram_256x128]
set peaks [macros_of fakeram7_64x28]
if {[llength $banks] != 2 || [llength $grid] != 1 || [llength $peaks] != 1} {
  error "floorplan: expected two banks, one grid and one peak list, found $banks $grid $peaks"
}

set bank_height 42.0
set grid_height 84.0

# The banks abut their M4 supply bars and pin shapes when stacked with no gap, which the router
# could not space. Their keep-outs meet across a gap of two halos, rounded up to whole rows.
set bank_gap [expr {ceil(2 * $macro_halo / $row_height - 0.001) * $row_height}]
set stack_height [expr {2 * $bank_height + $bank_gap}]
set stack_y0 [on_rows [expr {($middle_y0 + $middle_y1 - $stack_height) / 2}]]
if {$stack_y0 < $middle_y0 - 0.001 || $stack_y0 + $stack_height > $middle_y1 + 0.001} {
  error "floorplan: the middle band ($middle_y0 to $middle_y1 um) is too short for the bank stack"
}
puts [format "floorplan: banks %.2f um apart (%d rows), stack %.2f um in a middle band of %.2f um" \
  $bank_gap [expr {round($bank_gap / $row_height)}] $stack_height [expr {$middle_y1 - $middle_y0}]]
place_macro -macro_name [lindex $banks 0] -location [list $core_x0 $stack_y0] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $core_x0 [expr {$stack_y0 + $bank_height + $bank_gap}]] -orientation MY
set grid_x0 [expr {$core_x1 - 16.72}]
place_macro -macro_name [lindex $grid 0] -location [list $grid_x0 $stack_y0] -orientation R0
place_macro -macro_name [lindex $peaks 0] -location [list [expr {$core_x1 - 14.63}] $core_y0] -orientation R0

foreach name [concat $banks $grid $peaks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f, %s" $name [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}

# Keep-out around each macro, also for global placement, which sees no row ends
foreach name [concat $banks $grid $peaks] {
  set box [[$block findInst $name] getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Channels on the pin sides, kept free of logic for the hold buffers at the macro pins
proc pin_channel {name side width} {
  set block [ord::get_db_block]
  set box [[$block findInst $name] getBBox]
  set w [dbu $width]
  switch $side {
    east { set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $w}] [$box yMax]] }
    west { set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $w}] [$box yMin] [$box xMin] [$box yMax]] }
  }
  $blockage setSoft
}
foreach name $banks { pin_channel $name east $pin_channel }
pin_channel [lindex $grid 0] west $pin_channel
pin_channel [lindex $peaks 0] west $pin_channel

# Pins
# llr_in_ on the west edge and llr_out_ on the east edge at equal heights in the north band,
# bit i of both on one M4 track; the valid bits follow bit 255.
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set llr_count 257
set llr_y0 [expr {($middle_y1 + $core_y1 - ($llr_count - 1) * $llr_pin_pitch) / 2}]
set llr_y0 [expr {0.012 + round(($llr_y0 - 0.012) / 0.048) * 0.048}]
for {set bit 0} {$bit < $llr_count} {incr bit} {
  set y [format %.3f [expr {$llr_y0 + $bit * $llr_pin_pitch}]]
  if {$bit < 256} {
    set west "llr_in_data\[$bit\]"
    set east "llr_out_data\[$bit\]"
  } else {
    set west llr_in_valid
    set east llr_out_valid
  }
  place_pin -pin_name $west -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
  place_pin -pin_name $east -layer M4 -location [list $die_x1 $y] -pin_size {0.192 0.024} -force_to_die_boundary
}

# clk at the middle of the south edge, all other pins along that edge
set clk_x [expr {0.012 + round(($die_x1 / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0] -pin_size {0.024 0.192} -force_to_die_boundary
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend south_pins [$bterm getName] }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set_routing_layers -signal $min_routing_layer-$max_routing_layer

report_stage $build_dir 2_1_floorplan
save_stage $build_dir 2_1_floorplan
