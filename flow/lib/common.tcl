# Procedures shared by the stages of both levels

proc read_libraries {platform_dir {extra {}}} {
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_liberty $lib_dir/$sram.lib
  }
  foreach lib $extra {
    read_liberty $lib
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

# Timing session on a saved stage
proc load_stage {build_dir name sdc_file platform_dir} {
  read_db $build_dir/$name.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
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
  set text [join $lines \n]
  puts $text
  set file [open $build_dir/reports/$name.txt w]
  puts $file $text
  close $file
  report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/$name.ends.txt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build_dir/reports/$name.paths.txt
}
