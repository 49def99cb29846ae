# Extraction for timing, as sign-off extracts
# Sign-off reads the level's DEF into OpenROAD and extracts it there with the kit's rules and
# the cut resistances. The router's own extraction of the same layout (release 1.3's top)
# read the clock trunk's net clock_trunk_2_net at 21.0 fF against sign-off's 24.0 fF, and
# put the hold of the configuration input cfg_data[31] 9.7 ps above sign-off's reading, so
# that the ECO's repairs were judged on other delays than sign-off's (run hold_rework). So
# each stage writes its DEF and has EXTRACT_COMMAND extract it by extract_rc.tcl; the
# parasitics are read back for both corners.

# Extracts the layout as it stands into RESULTS/name.spef and reads it for both corners.
proc extract_spef {name} {
  set def $::env(RESULTS)/$name.extract.def
  set spef $::env(RESULTS)/$name.spef
  set log $::env(RESULTS)/logs/$name.extract.log
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec {*}$::env(EXTRACT_COMMAND) flow/extract_rc.tcl > $log 2>@1} message]} {
    error "extraction of $name failed ($log): $message"
  }
  if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
    error "extraction of $name wrote no parasitics ($log)"
  }
  file delete $def
  puts "extraction: $name.spef from the layout as it stands ([exec grep -c {^\*D_NET} $spef] nets)"
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  return $spef
}
