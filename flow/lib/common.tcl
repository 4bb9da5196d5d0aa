# Procedures shared by the stages of both levels

# Libraries of each corner, given as name and flavour (SS, TT, FF). Several corners are defined
# as such; in extra, {corner} stands for the corner's name.
proc read_libraries {platform_dir {extra {}} {corners {slow SS}}} {
  set lib_dir $platform_dir/lib/NLDM
  set several [expr {[llength $corners] > 2}]
  if {$several} {
    define_corners {*}[dict keys $corners]
  }
  dict for {corner flavour} $corners {
    set files {}
    foreach vt {RVT LVT SLVT} {
      lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${flavour}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${flavour}_nldm_220122.lib.gz
      lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${flavour}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${flavour}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${flavour}_nldm_220123.lib
    }
    # The SRAMs have one view, which serves every corner
    foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
      lappend files $lib_dir/$sram.lib
    }
    foreach lib $extra {
      lappend files [string map [list \{corner\} $corner] $lib]
    }
    foreach file $files {
      if {$several} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_lefs {platform_dir {extra {}}} {
  set lef_dir $platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_lef $lef_dir/$sram.lef
  }
  foreach lef $extra {
    read_lef $lef
  }
}

# Timing session on a saved stage; behind the tree the clocks are propagated and the port
# budgets count from the registers' mean arrival
proc load_stage {build_dir name sdc_file platform_dir {tree_built 0}} {
  read_db $build_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  if {$tree_built} {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {build_dir name} {
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "saved $build_dir/$name.odb and .def"
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Cell area in um2 by kind: logic (with scan flops and latches), taps, macros
proc area_by_kind {} {
  set areas [dict create logic 0.0 taps 0.0 macros 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
      dict set areas logic [expr {[dict get $areas logic] + $area}]
    }
  }
  return $areas
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  expr {[um [$core dx]] * [um [$core dy]]}
}

# Setup slack, utilization and the worst paths of a stage
proc report_stage {build_dir name} {
  file mkdir $build_dir/reports
  set areas [area_by_kind]
  set used [expr {[dict get $areas logic] + [dict get $areas taps] + [dict get $areas macros]}]
  set core [[ord::get_db_block] getCoreArea]
  set die [[ord::get_db_block] getDieArea]
  set lines {}
  lappend lines [format "stage %s" $name]
  lappend lines [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
  lappend lines [format "area logic %.1f, taps %.1f, macros %.1f um2" [dict get $areas logic] [dict get $areas taps] [dict get $areas macros]]
  lappend lines [format "utilization %.2f %%" [expr {100.0 * $used / [core_area]}]]
  lappend lines [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  lappend lines [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  lappend lines [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  lappend lines [format "total negative hold slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  set text [join $lines \n]
  puts $text
  set file [open $build_dir/reports/$name.txt w]
  puts $file $text
  close $file
  report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/$name.ends.txt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build_dir/reports/$name.paths.txt
}

# Width of a scan_in bus: of the block's ports, or of a master's pins when one is named
proc scan_chain_count {{master_name {}}} {
  if {$master_name eq ""} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  } else {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "scan: no master $master_name" }
    set names [lmap mterm [$master getMTerms] { $mterm getName }]
  }
  set count [llength [lsearch -all -regexp $names {^scan_in\[[0-9]+\]$}]]
  if {$count == 0} { error "scan: no scan_in bus on [expr {$master_name eq {} ? {the block} : $master_name}]" }
  return $count
}

# Router markers in a check report
proc marker_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Signal nets named in the markers; supply nets are the grid's and are not rerouted here
proc marker_nets {report} {
  set file [open $report]
  set names [lsort -unique [regexp -all -inline -line {net:[^ ]+} [read $file]]]
  close $file
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
  }
  return $nets
}
