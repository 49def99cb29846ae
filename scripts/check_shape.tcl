# Fails on any netlist or DEF that names a memory of the withdrawn 256x64 shape
#   tclsh scripts/check_shape.tcl FILE...

if {![llength $argv]} {
  puts stderr "check_shape: no file to check"
  exit 1
}

set found 0
foreach path $argv {
  if {![file readable $path]} {
    puts stderr "check_shape: cannot read $path"
    exit 1
  }
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*256x64\M} $line] {
      puts stderr "check_shape: $path:$number names $name, a withdrawn 256x64 memory"
      incr found
    }
  }
  close $channel
}

if {$found} {
  puts stderr "check_shape: FAIL, $found references to the withdrawn shape"
  exit 1
}
puts "check_shape: pass, [llength $argv] files name no 256x64 memory"
