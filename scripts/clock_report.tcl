# Jerez-OGF clock report

# Fails when a register on a port path is clocked more than 30 ps from its
# clock's mean arrival at SS or FF, which is the ASAP7 limit of sign-off's
# clock check. The rest is reported only.
if {[catch {source scripts/clock_common.tcl} message]} {
    puts "clock: FAIL, $message"
    exit 1
}
set port_limit 30.0
set failures 0

# Measure every register of each clock at both corners.
set arrivals {}
set means {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set pins [register_pins $clock]
    puts "clock: $clock, [llength $pins] registers"
    if {![llength $pins]} {
        puts "clock: FAIL, no registers on $clock"
        incr failures
        continue
    }
    foreach corner $corners {
        set times {}
        foreach pin $pins {
            set time [arrival $pin $clock $corner]
            dict set arrivals $clock $corner [get_full_name $pin] $time
            lappend times $time
        }
        set times [lsort -real $times]
        dict set means $clock $corner [mean $times]
        puts [format "clock: %-4s %s insertion delay %.1f to %.1f ps, mean %.1f ps, register skew %.1f ps" $clock $corner \
            [lindex $times 0] [lindex $times end] [mean $times] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}

# Report each clock gate's arrival and the registers that it feeds.
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_clock_gate]} continue
    set name [get_full_name $cell]
    set gated [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]
    set line "clock: gate $name ([get_property $cell ref_name])"
    foreach corner $corners {
        set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
        append line [format ", %s %.1f ps" $corner [arrival $clock_pin clk $corner]]
    }
    puts "$line, [llength $gated] sinks below"
}

# Find the first register after each input pin and the register that
# drives each output pin, by interface.
set interfaces {
    grid_in_*   in  clk
    meas_*      in  clk
    grid_out_*  out clk
    apb_*       in  pclk
    apb_*       out pclk
}
foreach {pattern direction clock} $interfaces {
    if {$direction eq "in"} {
        set ports [get_ports $pattern -filter "direction == input"]
        set cells [get_fanout -from $ports -endpoints_only -only_cells -flat]
    } else {
        set ports [get_ports $pattern -filter "direction == output"]
        set cells [get_fanin -to $ports -startpoints_only -only_cells -flat]
    }
    set registers {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            if {[dict exists $arrivals $clock ss [get_full_name $pin]]} { lappend registers [get_full_name $pin] }
        }
    }
    set registers [lsort -unique $registers]
    if {![llength $ports] || ![llength $registers]} {
        puts "clock: FAIL  $pattern $direction: [llength $ports] ports, [llength $registers] registers on $clock"
        incr failures
        continue
    }

    # Hold each port register within the limit of its clock's mean.
    foreach corner $corners {
        set mean [dict get $means $clock $corner]
        set offsets {}
        set worst ""
        set worst_offset 0.0
        foreach name $registers {
            set offset [expr {[dict get $arrivals $clock $corner $name] - $mean}]
            lappend offsets $offset
            if {abs($offset) > abs($worst_offset) || $worst eq ""} {
                set worst $name
                set worst_offset $offset
            }
        }
        set offsets [lsort -real $offsets]
        set spread [expr {[lindex $offsets end] - [lindex $offsets 0]}]
        set ok [expr {abs($worst_offset) <= $port_limit}]
        if {!$ok} { incr failures }
        puts [format "clock: %s %-10s %-3s %s %3d registers %+.1f to %+.1f ps from the mean, spread %.1f ps, worst %s" \
            [expr {$ok ? "pass" : "FAIL"}] $pattern $direction $corner [llength $registers] \
            [lindex $offsets 0] [lindex $offsets end] $spread $worst]
    }
}

# Compare each macro's clock pins with its loop registers, the registers
# that drive its inputs or take its outputs.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set loop {}
    foreach neighbour [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
        foreach pin [get_pins -of_objects $neighbour -filter "is_clock"] {
            if {[dict exists $arrivals clk ss [get_full_name $pin]]} { lappend loop [get_full_name $pin] }
        }
    }
    set loop [lsort -unique $loop]
    set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
    set line [format "clock: macro %s (%s), %d loop registers" [$inst getName] [[$inst getMaster] getName] [llength $loop]]
    foreach corner $corners {
        set macro_time [mean [lmap pin $clock_pins { arrival $pin clk $corner }]]
        set loop_time [mean [lmap name $loop { dict get $arrivals clk $corner $name }]]
        append line [format ", %s %.1f ps, %+.1f ps from them" $corner $macro_time [expr {$macro_time - $loop_time}]]
    }
    puts $line
}

if {$failures} {
    puts "clock: FAIL, $failures port register checks over $port_limit ps from the mean or with no registers"
    exit 1
}
puts "clock: PASS, every port register within $port_limit ps of its clock's mean at [join $corners { and }]"
