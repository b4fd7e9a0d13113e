# Jerez-OGF clock tree

source flow/libraries.tcl
read_db $build/3_4_place.odb
source flow/settings.tcl
source flow/constraints.tcl
source flow/reports.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_pins {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend found $iterm }
    }
    return $found
}

proc clock_nets {inst} {
    set found {}
    foreach iterm [clock_pins $inst] {
        if {[$iterm getNet] ne "NULL"} { lappend found [$iterm getNet] }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Give the clock input of a gate, or the input of a buffer.
proc input_of {inst} {
    set pins [clock_pins $inst]
    if {[llength $pins]} { return [lindex $pins 0] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc pin_location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Find the loop registers of every macro: the registers that drive its
# inputs or take its outputs.
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} { dict set registers [get_full_name $cell] 1 }
}
set macros {}
set loop_registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set neighbours [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
    set names {}
    foreach neighbour $neighbours {
        set name [get_full_name $neighbour]
        if {[dict exists $registers $name]} { lappend names $name }
    }
    dict set loop_registers [$inst getName] [lsort -unique $names]
}

# Take the macros' clock pins off their nets. The tree builder would put
# them on a macro tree of their own, clocked well ahead of their loop
# registers. A macro whose clock comes from a gate of its own (the table)
# takes the gate along, so the gate's clock input is taken off too.
set macro_nets [dict create]
set own_gates [dict create]
foreach inst $macros {
    foreach net [clock_nets $inst] {
        dict set macro_nets [$inst getName] [$net getName]
        foreach iterm [clock_pins $inst] { $iterm disconnect }
        set driver [driver_of $net]
        if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [clock_nets [$driver getInst]]]} {
            set gate [$driver getInst]
            dict set own_gates [$inst getName] [list [$gate getName] [[lindex [clock_nets $gate] 0] getName]]
            foreach iterm [clock_pins $gate] { $iterm disconnect }
        }
    }
}
puts "cts: [llength $macros] macros off the tree, [dict size $own_gates] with a gate of its own"

# Build the tree from the clk pin on the south edge. The clock pins take a
# slew of 60 ps at most, which sign-off asks at the typical corner. The
# options that bound the skew are the tool's own and come in CTS_ARGS.
set_max_transition 60 -clock_path [all_clocks]
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} { set tree_options $::env(CTS_ARGS) }
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L {*}$tree_options

# Trace a tree net up through the tree's buffers to the net that they were
# built on, and list the nets on the way.
proc tree_path {net} {
    set path [list $net]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $path }
        set net [[input_of [$driver getInst]] getNet]
        lappend path $net
    }
}

# Choose, for a macro, the leaf net of its loop registers whose buffer is
# nearest its clock pin, among the leaves below the net that it was on.
proc nearest_leaf {inst source_name} {
    global block loop_registers
    lassign [pin_location [lindex [clock_pins $inst] 0]] x y
    set best ""
    set best_distance 1e9
    foreach name [dict get $loop_registers [$inst getName]] {
        set nets [clock_nets [$block findInst $name]]
        if {![llength $nets]} continue
        set leaf [lindex $nets 0]
        if {[[lindex [tree_path $leaf] end] getName] ne $source_name || [driver_of $leaf] eq ""} continue
        lassign [pin_location [driver_of $leaf]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

proc mean_arrival {names corner} {
    set sum 0.0
    foreach name $names { set sum [expr {$sum + [clock_arrival [get_pins $name] $corner]}] }
    return [expr {$sum / [llength $names]}]
}

# Hang the cell that drives a macro's clock pins (a buffer of its own, or
# its own gate) on the tree net above the leaf, and of the size, that
# bring the macro's arrival nearest its loop registers' at both corners.
proc hang_macro {inst driver candidates masters} {
    global block
    set clock_pin [get_pins "[$inst getName]/[[[lindex [clock_pins $inst] 0] getMTerm] getName]"]
    set loop_pins {}
    foreach name [dict get $::loop_registers [$inst getName]] {
        set register [$block findInst $name]
        if {[llength [clock_nets $register]]} {
            lappend loop_pins "$name/[[[lindex [clock_pins $register] 0] getMTerm] getName]"
        }
    }
    set input [input_of $driver]
    set best {}
    foreach net $candidates {
        $input disconnect
        $input connect $net
        foreach master $masters {
            if {$master ne ""} { $driver swapMaster [[ord::get_db] findMaster $master] }
            estimate_parasitics -placement
            set gap {}
            set cost 0.0
            foreach corner {ss ff} {
                set offset [expr {[clock_arrival $clock_pin $corner] - [mean_arrival $loop_pins $corner]}]
                lappend gap [format %.1f $offset]
                set cost [expr {$cost + abs($offset)}]
            }
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net $master $gap] }
        }
    }
    lassign $best cost net master gap
    $input disconnect
    $input connect $net
    if {$master ne ""} { $driver swapMaster [[ord::get_db] findMaster $master] }
    puts [format "cts: %s on %s %s under %s, %s ps from its %d loop registers at ss and ff" [$inst getName] \
        [[$driver getMaster] getName] [$driver getName] [$net getName] [join $gap " and "] [llength $loop_pins]]
}

# Hang each bank on a buffer of its own next to its clock pins. The bank's
# two clock pins load 50 fF, several times a leaf's registers, so the
# buffer is a sibling of the leaf buffer of its nearest loop registers, or
# one level higher, rather than a load on that leaf.
set bank_buffers {}
foreach inst $macros {
    set name [$inst getName]
    if {[dict exists $own_gates $name]} continue
    set leaf [nearest_leaf $inst [dict get $macro_nets $name]]
    if {$leaf eq ""} { error "cts: no leaf of the loop registers of $name" }
    regexp {\[(\d+)\\?\]} $name -> number
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "bank_clock_buffer_$number"]
    set net [odb::dbNet_create $block "bank_clock_$number"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm [clock_pins $inst] { $iterm connect $net }
    lassign [pin_location [lindex [clock_pins $inst] 0]] x y
    set side [expr {[$inst getOrient] in {MY R180} ? 1.0 : -1.0 - [[$buffer getMaster] getWidth] / double($dbu)}]
    $buffer setLocation [expr {round(($x + $side) * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [input_of $buffer] connect [lindex [tree_path $leaf] 1]
    lappend bank_buffers $buffer
    hang_macro $inst $buffer [lrange [tree_path $leaf] 1 2] {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
}

# Give the table back its gated clock, and hang its gate on the level of
# the ungated tree above the leaf of its nearest loop registers that puts
# the table in step with them. The gate takes about 120 ps at ss into the
# table's 25 fF, so it goes well above the leaf.
dict for {name gate} $own_gates {
    lassign $gate gate_name source_name
    set inst [$block findInst $name]
    set gate [$block findInst $gate_name]
    foreach iterm [clock_pins $inst] { $iterm connect [$block findNet [dict get $macro_nets $name]] }
    set leaf [nearest_leaf $inst $source_name]
    if {$leaf eq ""} { error "cts: no leaf of the loop registers of $name below $source_name" }
    foreach iterm [clock_pins $gate] { $iterm connect [lindex [tree_path $leaf] 1] }
    hang_macro $inst $gate [lrange [tree_path $leaf] 1 end] {""}
}
set_dont_touch [concat [lmap buffer $bank_buffers { get_cells [$buffer getName] }] \
    [lmap {name gate} $own_gates { get_cells [lindex $gate 0] }]]
global_connect
detailed_placement

# Time the ports against the tree: the constraints take the mean clock
# arrival at the registers once the tree is built.
set ::clock_tree_built 1
source flow/constraints.tcl
estimate_parasitics -placement

report_stage cts "timing after the tree, before repair"
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/4_1_cts_hold_before.rpt

# Repair setup, then hold at both corners with a margin for the wires to
# come and for extraction.
set hold_margin 10
set before [llength [$block getInsts]]
repair_timing -setup -skip_pin_swap
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set after_hold [llength [$block getInsts]]
puts "cts: setup repair added [expr {$after_setup - $before}] cells, hold repair [expr {$after_hold - $after_setup}]"
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts "timing after repair"
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $build/4_1_cts_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build/4_1_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/4_1_cts_hold.rpt
report_cts -out_file $build/4_1_cts_tree.rpt
report_design_area
puts "instances: [llength [$block getInsts]]"

global_connect
write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
