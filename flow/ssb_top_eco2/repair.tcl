# Timing repair of the metal-ECO'd top with spare cells alone, one mode and corner a session as
# sign-off times them (ECO_MODE, ECO_CORNER, from stage ECO_FROM to ECO_TO). A hold end under the
# margin gets the nearest free spare hold cell in front of its pin, a round at a time. At the slow
# corner a slew miss on a net that the patch joined puts the patch's loads behind a spare buffer;
# a setup miss stops the stage.
set corner $::env(ECO_CORNER)
set corners [list $corner [dict get {slow SS fast FF} $corner]]
source flow/ssb_top/setup.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 6}]
source flow/ssb_top/eco_timing.tcl
source flow/ssb_top_eco2/spares.tcl
set mode $::env(ECO_MODE)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
# The ECO's own mode SDC where it has one (the test modes), else the top's
set mode_sdc constraints/ssb_top_eco2_$mode.sdc
if {![file exists $mode_sdc]} { set mode_sdc constraints/ssb_top_$mode.sdc }
set spare_reach 80.0
set spare_hold_margin 5
set hold_cell HB1xp67_ASAP7_75t_R

read_db $build_dir/$from.odb
set block [ord::get_db_block]
collect_free_spares

proc slacks {} {
  global corner
  format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]
}

load_signoff_corners $build_dir ${to}_before $mode_sdc $platform_dir $part_dir
puts "eco: $mode before\n[slacks]"
report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -group_path_count 5 -format end > $build_dir/reports/${to}_before.ends.txt

if {$corner eq "slow"} {
  # A slew or capacitance miss on a net that the patch joined: the used spares on it move behind
  # the nearest free spare buffer, so that the net's own driver sees one load again
  for {set round 1} {1} {incr round} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/$to.slew.txt
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set file [open $build_dir/reports/$to.slew.txt]
    set text [read $file]
    close $file
    set missed {}
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { error "eco: slew miss at $name, which is no cell pin" }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {[lsearch -exact $missed $net] < 0} { lappend missed $net }
    }
    if {![llength $missed]} break
    if {$round > 2} { error "eco: [llength $missed] nets still miss slew or capacitance after two rounds" }
    foreach net $missed {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^spare_[0-9]+_} [[$iterm getInst] getName]]} { lappend loads $iterm }
      }
      if {![llength $loads]} { error "eco: [$net getName] misses slew with no spare on it, so the patch did not cause it" }

      # Loads by cluster. Where the net reaches several clusters, the one nearest its driver keeps
      # its loads and each other cluster's loads go behind a buffer of their own cluster, so that
      # one wire reaches each cluster and no buffer drives a wire of its own between clusters.
      set groups [dict create]
      foreach iterm $loads { dict lappend groups [spare_cluster [$iterm getInst]] $iterm }
      set driver [driver_of $net]
      if {[dict size $groups] > 1 && $driver ne "NULL"} {
        set groups [dict remove $groups [nearest_cluster [location [$driver getInst]]]]
      }
      dict for {cluster members} $groups {
        set point [mean_point [lmap iterm $members { location [$iterm getInst] }]]
        if {[dict exists [cluster_counts $cluster] BUFx2_ASAP7_75t_R]} {
          set spare [nearest_in BUFx2_ASAP7_75t_R $cluster $point]
          claim_spare $spare
          set gap [distance [location $spare] $point]
        } else {
          lassign [nearest_spare BUFx2_ASAP7_75t_R $point] spare gap
        }
        set branch [new_net eco2_slew_[$spare getName]]
        take_spare $spare [list A $net Y $branch]
        foreach iterm $members {
          set load [$iterm getInst]
          set kept [$load isDoNotTouch]
          $load setDoNotTouch 0
          touched $net
          $iterm disconnect
          $iterm connect $branch
          $load setDoNotTouch $kept
        }
        puts [format "eco: round %d, %d spare loads of %s in cluster %s behind %s (%.1f um from them)" $round \
          [llength $members] [$net getName] $cluster [$spare getName] [um $gap]]
      }
    }
    route_changed_nets $build_dir/reports/$to.slew$round.drc.rpt
    load_signoff_corners $build_dir ${to}_slew$round $mode_sdc $platform_dir $part_dir
    puts "eco: round $round\n[slacks]"
  }
  if {[worst_slack -max] < 0} { error "eco: setup misses by [format %.1f [worst_slack -max]] ps at the slow corner" }
} else {
  # A hold cell a round, in front of each end under the margin, nearest spare first
  set inserted 0
  set port_ends {}
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $spare_hold_margin -group_path_count 200 -endpoint_path_count 1] {
      set pin [$path pin]
      # An output's hold budget counts from the top's register nearest the mean clock arrival,
      # and the patch's flops can move that choice to one with less common clock path. Spares
      # are not padded in at the ports, so a port end under the margin is only reported.
      if {[$pin is_top_level_port]} {
        if {[$path slack] < 0} {
          error [format "eco: hold end %s misses by %.1f ps, and the spares are not padded in at ports" [get_full_name $pin] [sta::time_sta_ui [$path slack]]]
        }
        dict set port_ends [get_full_name $pin] [sta::time_sta_ui [$path slack]]
        continue
      }
      set cells [get_cells -of_objects $pin]
      set inst [$block findInst [get_full_name $cells]]
      lappend ends [list [get_full_name $pin] [$path slack] [$inst findITerm [get_property $pin lib_pin_name]]]
    }
    if {![llength $ends]} break
    foreach end $ends {
      lassign $end name slack iterm
      set net [$iterm getNet]
      lassign [nearest_spare $hold_cell [location [$iterm getInst]]] spare gap
      set padded [new_net eco2_hold_[incr inserted]]
      take_spare $spare [list A $net Y $padded]
      touched $net
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $padded
      $load setDoNotTouch $kept
      puts [format "eco: round %d, %s at %.1f ps gets %s (%.1f um away)" $round $name [sta::time_sta_ui $slack] [$spare getName] [um $gap]]
    }
    route_changed_nets $build_dir/reports/$to.round$round.drc.rpt
    load_signoff_corners $build_dir ${to}_round$round $mode_sdc $platform_dir $part_dir
    puts "eco: round $round\n[slacks]"
  }
  if {[worst_slack -min] < 0} { error "eco: hold still misses by [format %.1f [worst_slack -min]] ps after three rounds" }
  puts "eco: $inserted spare hold cells used in this session"
  dict for {port slack} $port_ends {
    puts [format "eco: port %s holds with %.1f ps, under the margin of %s ps and not padded" $port $slack $spare_hold_margin]
  }
}

check_placement -verbose
save_stage $build_dir $to

# Timing, the netlist and the SPEF of the stage, from sign-off's extraction
write_verilog $build_dir/$to.v
load_signoff_corners $build_dir $to $mode_sdc $platform_dir $part_dir
report_stage $build_dir $to
puts "eco: $mode after\n[slacks]"
report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -group_path_count 5 -format end > $build_dir/reports/$to.ends.txt
