# Extraction by OpenROAD's own extractor, the one that sign-off's timer reads, behind a neutral name

proc layout_extract_like_signoff {def lefs platform_dir spef} {
  set log [file rootname $spef].extract.log
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
  set ::env(EXTRACT_SETRC) $platform_dir/setRC.tcl
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit flow/extract_rc.tcl > $log 2>@1} message]} {
    error "extraction failed ($message), see $log"
  }
  if {![file exists $spef]} { error "extraction wrote no $spef, see $log" }
}
