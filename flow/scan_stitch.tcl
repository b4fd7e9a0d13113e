# Jerez-OGF scan stitch by location

source flow/libraries.tcl
read_db $build/3_1_place_first.odb
source flow/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# Trace a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Find the flop behind a data net, through buffers and inverters.
proc source_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { return $inst }
        if {[llength [signal_inputs $inst]] != 1} { return "" }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the scan flops by clock domain.
set domain [dict create]
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan stitch: [$inst getName] is clocked from '$clock'"
    }
    dict set domain [$inst getName] $clock
    dict lappend flops $clock $inst
}

# Mark the first stage of each synchronizer: a flop whose data comes from
# a flop of the other clock. No chain may end on one.
set first_stages [dict create]
foreach {clock members} $flops {
    foreach inst $members {
        set from [source_flop [[$inst findITerm D] getNet]]
        if {$from ne "" && [dict exists $domain [$from getName]] && [dict get $domain [$from getName]] ne $clock} {
            dict set first_stages [$inst getName] 1
        }
    }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

# Order a group as a snake: up the western half and down the eastern half,
# in bands of 8 rows that alternate direction, so the chain starts and ends
# at the south edge where its ports are.
proc snake {members} {
    set band [expr {8 * 270}]
    set placed [lmap inst $members { list $inst {*}[centre $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
        set keyed {}
        foreach item $part {
            set row [expr {[lindex $item 2] / $band}]
            set x [expr {$row % 2 ? -[lindex $item 1] : [lindex $item 1]}]
            if {$direction eq "down"} { set row [expr {-$row}] }
            lappend keyed [list [lindex $item 0] $row $x]
        }
        foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lappend order [lindex $item 0] }
    }
    return $order
}

# Split clk into chains 0 to 6 by west-to-east stripes of equal length;
# chain 7 takes pclk.
set chains {}
set members [lsort -integer -index 1 [lmap inst [dict get $flops clk] { list $inst {*}[centre $inst] }]]
set count [llength $members]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [snake [lmap item [lrange $members $first $last] { lindex $item 0 }]]
}
lappend chains [snake [dict get $flops pclk]]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan stitch: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Stitch each chain from scan_in through SI and QN; every hop inverts,
# since the scan flop has QN only. scan_out is the last QN gated by
# test_mode, so it stays 0 in functional mode.
set scan_en [port_net scan_en]
set test_mode [port_net test_mode]
set and_gate [$db findMaster AND2x2_ASAP7_75t_R]
set report [open $build/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tflop"
for {set chain 0} {$chain < 8} {incr chain} {
    set order [lindex $chains $chain]
    if {[dict exists $first_stages [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
        lset chains $chain $order
    }
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain\t[dict get $domain [$inst getName]]\t$position\t[$inst getName]"
        incr position
    }

    # Replace the constant that drove scan_out by the gate.
    set out [port_net "scan_out\[$chain\]"]
    set driver [driver_of $out]
    if {$driver ne ""} {
        set old [$driver getInst]
        $driver disconnect
        if {[regexp {^(BUF|TIE)} [[$old getMaster] getName]]} { odb::dbInst_destroy $old }
    }
    set gate [odb::dbInst_create $block $and_gate "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out
    puts [format "scan stitch: chain %d on %s, %d flops, %s" $chain \
        [dict get $domain [[lindex $order 0] getName]] [llength $order] [expr {[llength $order] % 2 ? "inverting" : "not inverting"}]]
}
close $report

# Check that no chain ends on a synchronizer's first stage.
foreach order $chains {
    if {[dict exists $first_stages [[lindex $order end] getName]]} { error "scan stitch: a chain ends on a first stage" }
}

# Connect the supplies of the new gates.
global_connect

write_db $build/3_2_scan_stitch.odb
write_def $build/3_2_scan_stitch.def
