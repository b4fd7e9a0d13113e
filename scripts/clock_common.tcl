# Jerez-OGF clock checks: design and parasitics

# Loads a routed database (CLOCK_DB, by default the flow's final one) with
# the flow's libraries, settings and constraints, clocks propagated, and
# its extracted parasitics (CLOCK_SPEF, by default the routing stage's
# SPEF). Without a SPEF the wires are extracted here.
source flow/libraries.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build/5_1_route.spef"}]
puts "clock: database $database"
if {![file exists $database]} { error "clock: no database $database" }
read_db $database
source flow/settings.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

# Read the routing stage's SPEF, or extract the routed wires.
if {$spef ne "" && [file exists $spef]} {
    puts "clock: parasitics from $spef"
    read_spef $spef
} else {
    puts "clock: no SPEF at '$spef', extracting the routed wires"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
report_parasitic_annotation

set block [ord::get_db_block]
set corners {ss ff}

# Give a clock's rising arrival at a pin, midway between early and late,
# as the constraints do for the port budgets.
proc arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "clock: no $clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2}]
}

proc is_macro {cell} {
    [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock
}

# List the clock pins of a clock's registers, macros and clock gates left
# out, as sign-off counts the mean arrival.
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[is_macro $cell] || [get_property $cell is_clock_gate]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]} }
