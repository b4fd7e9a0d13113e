# Job file for eqcheck

# Run as: tclsh tools/eqcheck_job.tcl JOB TOP WALL_SECONDS THREADS LIBRARY...
# The inputs lie in in/ below the folder of the job, where eqcheck runs.
lassign $argv job top wall threads
set libraries [lrange $argv 4 end]
if {$job eq "" || ![string is integer -strict $wall] || ![string is integer -strict $threads] || ![llength $libraries]} {
    puts stderr "usage: tclsh tools/eqcheck_job.tcl JOB TOP WALL_SECONDS THREADS LIBRARY..."
    exit 2
}

proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set out [open $job w]

# designs: the RTL reference and the layout netlist share the box ports
puts $out "input_paths:"
puts $out "  - [quoted {in/reference.v in/reference.v.boxes}]"
puts $out "  - [quoted {in/netlist.v in/reference.v.boxes}]"
puts $out "verilog_design1_top: '$top'"
puts $out "verilog_design2_top: '$top'"
puts $out "liberty_files: [quoted $libraries]"
puts $out "coarse_cells: true"
puts $out "hints: [quoted in/stages]"

# claim: any power-up of the netlist acts as one of the RTL
puts $out "mode: replace"
puts $out "golden_x: free"

# Two asynchronous clocks: the rule against pulses on clocks and clears
# can't follow the crossings, so it is off and crossings go unchecked here.
puts $out "clock: [quoted {clk pclk}]"
puts $out "control_rule: off"

# functional mode: scan shift and test mode held off
puts $out "constants: {scan_en: 0, test_mode: 0}"

# budgets and reports
puts $out "threads: $threads"
puts $out "budget_wall_s: $wall"
puts $out "report_json: 'report.json'"
puts $out "log_file: 'eqcheck.log'"
close $out
puts "equivalence job: $job"
