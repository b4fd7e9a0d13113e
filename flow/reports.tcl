# Jerez-OGF timing and clock reports

# Give the clk arrival at a pin midway between early and late, as the
# constraints do for the port budgets.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "no clk arrival at [get_full_name $pin]" }
    return [expr {($early + $late) / 2}]
}

# Report setup and hold, in all and by corner and group, and the spread of
# clk arrival at the registers, macros and clock gates left out.
proc report_stage {stage label} {
    set block [ord::get_db_block]
    puts "$stage: $label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach corner {ss ff} {
        foreach {side check} {max setup min hold} {
            puts "$stage: $check slack at $corner"
            report_checks -path_delay $side -corner $corner -format slack_only -digits 1
        }
    }
    foreach corner {ss ff} {
        set times {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
            if {![catch {clock_arrival $pin $corner} time]} { lappend times $time }
        }
        set times [lsort -real $times]
        puts [format "%s: %s clk latency over %d registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $stage $corner \
            [llength $times] [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}
