# Jerez-OGF failing endpoints by unit

source flow/libraries.tcl
set design [expr {[info exists ::env(FAILING_DB)] ? $::env(FAILING_DB) : "$build/3_4_place.odb"}]
read_db $design
source flow/settings.tcl
source flow/constraints.tcl
puts "failing: $design"

# Time on the routed wires where the stage has them, else on wires
# estimated from the placement.
if {[info exists ::env(FAILING_SPEF)]} {
    read_spef $::env(FAILING_SPEF)
    puts "failing: wires from $::env(FAILING_SPEF)"
} else {
    estimate_parasitics -placement
    puts "failing: wires estimated from the placement"
}

# Name the unit of a path by its ends. A path from or to a port is the
# ports' own, whatever register stands at its other end.
proc is_port {pin} { expr {[string first / [get_full_name $pin]] < 0} }

proc unit_of {start end} {
    if {[is_port $start] || [is_port $end]} { return ports }
    set name [get_full_name $end]
    foreach {unit pattern} {
        lane u_front.lane.*
        splat u_front.splat.*
        bank_loops u_window.g_bank*
        window u_window.*
        update u_update.*
        front u_front.*
    } {
        if {[string match $pattern $name]} { return $unit }
    }
    return other
}

set units {lane splat bank_loops window update front ports other}
foreach unit $units {
    set count($unit) 0
    set worst($unit) ""
}

# Count every clk endpoint whose worst setup path misses, one path each.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set total 0
foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set unit [unit_of $start $end]
    incr count($unit)
    incr total
    if {$worst($unit) eq ""} { set worst($unit) $path_end }
}

puts [format "failing: %d endpoints miss setup" $total]
puts [format "failing: %-11s %9s %10s  %s" unit endpoints "worst ps" "worst path"]
foreach unit $units {
    if {$worst($unit) eq ""} {
        puts [format "failing: %-11s %9d %10s" $unit 0 -]
        continue
    }
    set path_end $worst($unit)
    puts [format "failing: %-11s %9d %10.1f  %s -> %s" $unit $count($unit) [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Write each unit's worst path in full.
set report [expr {[info exists ::env(FAILING_REPORT)] ? $::env(FAILING_REPORT) : "[file rootname $design]_units.rpt"}]
set file [open $report w]
close $file
foreach unit $units {
    if {$worst($unit) eq ""} continue
    set path_end $worst($unit)
    set path_pins {}
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        lappend path_pins [expr {[is_port $pin] ? [get_ports [get_full_name $pin]] : $pin}]
    }
    set file [open $report a]
    puts $file "unit $unit: $count($unit) failing endpoints"
    close $file
    report_checks -path_delay max -from [lindex $path_pins 0] -to [lindex $path_pins 1] \
        -fields {fanout cap slew} -digits 1 >> $report
}
puts "failing: worst paths in $report"
