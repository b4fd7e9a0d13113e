# Scan chain table and netlist of a placed design

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a net back through buffers and inverters to a flop, a port or a
# gate, and count the inverters on the way.
proc trace_back {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName] $inversions] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list none "" $inversions] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return [list flop $inst $inversions] }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return [list gate $inst $inversions] }
        if {[regexp {INV} $master]} { incr inversions }
        set net [[lindex $inputs 0] getNet]
    }
    return [list none "" $inversions]
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm A] }
        if {$clock_pin eq "NULL"} { return "" }
        set net [$clock_pin getNet]
    }
    return ""
}

# Walk each chain from scan_out to scan_in.
set summary [open $::env(SCAN_CHAINS) w]
set order [open $::env(SCAN_ORDER) w]
puts $summary "# chain clock length inversions"
puts $order "chain\tposition\tflop"
set failures 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "scan chains: no port scan_out\[$chain\]" }
    lassign [trace_back [$port getNet]] kind gate inversions
    if {$kind ne "gate"} { error "scan chains: scan_out\[$chain\] is not driven by a gate" }

    # Take the gate's input that comes from a flop; the other is test_mode.
    set last ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [trace_back [$iterm getNet]] from_kind from_inst from_inversions
        if {$from_kind eq "flop"} {
            set last $from_inst
            incr inversions $from_inversions
        }
    }
    if {$last eq ""} { error "scan chains: scan_out\[$chain\] comes from no flop" }

    set flops {}
    set inst $last
    while {1} {
        lappend flops $inst
        incr inversions
        lassign [trace_back [[$inst findITerm SI] getNet]] kind before link_inversions
        incr inversions $link_inversions
        if {$kind eq "port"} {
            if {$before ne "scan_in\[$chain\]"} { error "scan chains: chain $chain starts at $before" }
            break
        }
        if {$kind ne "flop"} { error "scan chains: SI of [$inst getName] comes from no flop" }
        if {[llength $flops] > 100000} { error "scan chains: chain $chain loops" }
        set inst $before
    }
    set flops [lreverse $flops]
    set clocks [lsort -unique [lmap flop $flops { clock_root $flop }]]
    if {[llength $clocks] != 1} { error "scan chains: chain $chain is clocked by '$clocks'" }
    puts $summary "$chain $clocks [llength $flops] $inversions"
    set position 0
    foreach flop $flops {
        puts $order "$chain\t$position\t[$flop getName]"
        incr position
    }
    puts [format "scan chains: chain %d on %s, %d flops, %d inversions" $chain $clocks [llength $flops] $inversions]
}
close $summary
close $order

# Write the netlist without the tap cells, which hold no logic.
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(SCAN_NETLIST)
puts "scan chains: netlist of [llength [$block getInsts]] instances in $::env(SCAN_NETLIST)"
