# Run-time copy of the platform and the memory list of the current release
#   tclsh flow/setup.tcl PLATFORM_DIR OUT_DIR

lassign $argv kit out
file mkdir $out/lef $out/lib
set vts {R L SL}

# memories
# Every memory of the kit is read from its LEF (a block with depth and width properties).
# The 256x64 shape is withdrawn from this release, so it never enters the list, under any name.
set withdrawn {256x64}
set memories {}
foreach lef [lsort [glob $kit/lef/*.lef]] {
  set text [read [set channel [open $lef]]][close $channel]
  if {![regexp -line {^MACRO\s+(\S+)} $text -> name]} continue
  if {![regexp {CLASS\s+BLOCK\s*;} $text]} continue
  if {![regexp {PROPERTY\s+width\s+(\d+)} $text -> width]} continue
  if {![regexp {PROPERTY\s+depth\s+(\d+)} $text -> depth]} continue
  set shape ${depth}x${width}
  if {$shape in $withdrawn} {
    puts "setup: leaving out $name ($shape, withdrawn)"
    continue
  }
  set lib $kit/lib/NLDM/$name.lib
  if {![file exists $lib]} {
    puts stderr "setup: $name has a LEF but no Liberty view"
    exit 1
  }
  file copy -force $lef $out/lef/
  file copy -force $lib $out/lib/
  lappend memories [list $name $shape]
}
if {![llength $memories]} {
  puts stderr "setup: no memory found under $kit/lef"
  exit 1
}

# technology and cells
file copy -force $kit/lef/asap7_tech_1x_201209.lef $out/lef/tech.lef
foreach vt $vts {
  file copy -force $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef $out/lef/
  file copy -force $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds $out/
  foreach corner {SS TT FF} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
      lassign [split $group _] kind release
      # The kit links one of these files to a newer release, so the copy takes the file itself.
      foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_${release}.lib*] {
        set source $lib
        if {[file type $lib] eq "link"} {
          set source [file join [file dirname $lib] [file readlink $lib]]
        }
        file copy -force $source $out/lib/[file tail $lib]
      }
    }
  }
}
foreach name {setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl KLayout/asap7.lyt KLayout/asap7.lyp} {
  file copy -force $kit/$name $out/
}

# lists for make and the flow
set mk [open $out/platform.mk w]
puts $mk "MEMORIES := [lmap entry $memories {lindex $entry 0}]"
puts $mk "TECH_LEF := $out/lef/tech.lef"
puts $mk "CELL_LEFS := [lmap vt $vts {string cat $out/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]"
puts $mk "MEMORY_LEFS := [lmap entry $memories {string cat $out/lef/[lindex $entry 0].lef}]"
puts $mk "MEMORY_LIBS := [lmap entry $memories {string cat $out/lib/[lindex $entry 0].lib}]"
foreach corner {SS TT FF} {
  puts $mk "${corner}_LIBS := [lsort [glob $out/lib/asap7sc7p5t_*_${corner}_nldm_*.lib*]]"
}
close $mk
set list [open $out/memories.txt w]
foreach entry $memories {
  puts $list [join $entry " "]
}
close $list
puts "setup: [llength $memories] memories in $out/memories.txt"
