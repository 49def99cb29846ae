# Job of the equivalence check of a scan-stitched slice: tclsh tools/equiv_job.tcl LIBRARIES

lassign $argv libraries
puts "input_paths:"
puts "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts "  - \['inputs/are_slice.v', 'inputs/reference.v.boxes'\]"
puts "verilog_design1_top: 'are_slice'"
puts "verilog_design2_top: 'are_slice'"
puts "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['clk'\]"
puts "constants: {scan_en: 0}"
puts "hints: \['inputs/stages'\]"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
puts "budget_wall_s: 1800"
puts "threads: $::env(THREADS)"
