# -----------------------------------------------------------------------------
# equiv_job.tcl : eqcheck job for a level's placed netlist
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
set libs [lmap lib $::env(EQUIV_LIBS) { format '%s' [file normalize $lib] }]

puts "input_paths:"
puts "  - \['equiv/reference.v', 'equiv/reference.v.boxes'\]"
puts "  - \['equiv/netlist.v', 'equiv/reference.v.boxes'\]"
puts "verilog_design1_top: '$level'"
puts "verilog_design2_top: '$level'"
puts "liberty_files: \[[join $libs {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['clk'\]"
puts "hints: \['stages'\]"
puts "constants: {scan_en: 0}"
puts "registers: free"
puts "reset: {rst_n: 0}"
puts "reset_cycles: 2"
puts "control_rule: off"
puts "budget_wall_s: 900"
