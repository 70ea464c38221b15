# -----------------------------------------------------------------------------
# equiv_job.tcl : eqcheck job for a level's netlist
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
set libs [lmap lib $::env(EQUIV_LIBS) { format '%s' [file normalize $lib] }]

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# A level with two clocks and two resets lists both; every reset is held low for the reset cycles.
set clocks [lmap clock [setting EQUIV_CLOCKS clk] { format '%s' $clock }]
set resets [lmap reset [setting EQUIV_RESETS rst_n] { format "%s: 0" $reset }]
set hints  [lmap hint [setting EQUIV_HINTS stages] { format '%s' $hint }]

puts "input_paths:"
puts "  - \['equiv/reference.v', 'equiv/reference.v.boxes'\]"
puts "  - \['equiv/netlist.v', 'equiv/reference.v.boxes'\]"
puts "verilog_design1_top: '$level'"
puts "verilog_design2_top: '$level'"
puts "liberty_files: \[[join $libs {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \[[join $clocks {, }]\]"
puts "hints: \[[join $hints {, }]\]"
puts "constants: {scan_en: 0}"
puts "registers: free"
puts "reset: {[join $resets {, }]}"
puts "reset_cycles: 2"
puts "control_rule: off"
puts "budget_wall_s: 900"
if {[info exists ::env(EQUIV_THREADS)]} { puts "threads: $::env(EQUIV_THREADS)" }
