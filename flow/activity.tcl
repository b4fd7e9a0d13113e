# Jerez-OGF activity from a simulation

# Give every pin of each net the toggle rate and duty of that net in a SAIF
# file written by the project's simulation of a layout netlist, and return
# the counts of nets, pins and nets missing from the design, with the
# file's duration in seconds. The timer's own SAIF reader takes only pins
# of leaf instances, which the simulator does not write for library cells.
# Each pin's duty is also kept in activity_duty, because the timer reports
# it to three places only and a state-dependent leakage or internal power
# shifts with it.
proc annotate_activity {path scope} {
    set file [open $path r]
    set text [read $file]
    close $file
    if {![regexp {\(TIMESCALE 1 ps\)} $text] || ![regexp {\(DURATION ([0-9]+)\)} $text -> duration]} {
        error "activity: $path has no duration in ps"
    }
    if {$duration == 0} { error "activity: $path covers no time" }
    set seconds [expr {$duration * 1e-12}]
    set time_unit [sta::unit_scale time]
    set start [string first "(INSTANCE $scope\n" $text]
    if {$start < 0} { error "activity: no instance $scope in $path" }
    set nets 0
    set pins 0
    set missed 0
    foreach line [split [string range $text $start end] "\n"] {
        if {[string match "(INSTANCE *" $line] && $nets > 0} break
        if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX [0-9]+\) \(TC ([0-9]+)\)\)$} $line -> name low high toggles]} continue
        incr nets
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            incr missed
            continue
        }
        set net_pins [get_pins -quiet -of_objects $net]
        if {[llength $net_pins] == 0} continue
        set duty [expr {$high / double($duration)}]
        set_power_activity -pins $net_pins -density [expr {$toggles / $seconds * $time_unit}] -duty $duty
        foreach pin $net_pins { set ::activity_duty($pin) $duty }
        incr pins [llength $net_pins]
    }
    if {$nets == 0} { error "activity: no nets under $scope in $path" }
    return [list $nets $pins $seconds $missed]
}
