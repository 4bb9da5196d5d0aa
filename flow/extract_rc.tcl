# Parasitics of a routed DEF, with the rules and via resistances that sign-off's timer extracts with

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF has no cut resistance, so each via takes the kit's value from setRC.tcl (kohm)
set file [open $::env(EXTRACT_SETRC)]
set text [read $file]
close $file
set cuts 0
foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} { error "extract: no layer $layer in the technology" }
  $cut setResistance [expr {$kohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} { error "extract: no via resistance in $::env(EXTRACT_SETRC)" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

# The header carries the time of extraction: clear it, so that a rebuild writes the same bytes
set spef $::env(EXTRACT_SPEF)
set in [open $spef]
set out [open $spef.tmp w]
fconfigure $in -translation binary
fconfigure $out -translation binary
while {[gets $in line] >= 0} {
  if {[string match {[*]DATE *} $line]} {
    puts $out {*DATE ""}
    break
  }
  puts $out $line
}
fcopy $in $out
close $in
close $out
file rename -force $spef.tmp $spef
