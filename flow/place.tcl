# Jerez-OGF placement

source flow/libraries.tcl
read_db $build/3_3_spare_cells.odb
source flow/settings.tcl
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place again with the chains wired, for timing, with the ports timed
# against the clock tree still to come.
global_placement -timing_driven -virtual_cts -density 0.65

# Move every clock gate that clocks only flip-flops, 128 at most, to the
# median of its registers, so that the tree below it starts beside them.
# The window's own gates clock thousands of cells and the table's gate
# clocks a macro, so they stay where the placer put them.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    set others 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isOutputSignal]} continue
            set cell [$sink getInst]
            if {[[$cell getMaster] isBlock] || ![[$cell getMaster] isSequential]} { incr others; continue }
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {$others || ![llength $xs] || [llength $xs] > 128} continue
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $inst setLocation $x $y
    incr gates_moved
}
puts "place: $gates_moved clock gates moved to the median of their registers"

# Put a buffer between every port and the logic behind it, so that the
# top's driver and load see one cell.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, scan_en's tree among them.
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement

# Size and buffer the few paths still over the period, then legalize again.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# timing at the slow corner, hold at the fast corner, on estimated wires
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $build/3_4_place_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build/3_4_place_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $build/3_4_place_hold.rpt
report_failing_paths -file $build/3_4_place_failing.json
report_design_area

# Estimate the hold buffers on the macro inputs: repair hold at the fast
# corner in a trial, count the new buffers in front of macro pins, and take
# it back. The banks ask 50 ps of hold.
set macro_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *clk* [[$iterm getMTerm] getName]]} {
            lappend macro_inputs $iterm
        }
    }
}
set missing 0
foreach iterm $macro_inputs {
    if {[get_property [get_pins [$iterm getName]] slack_min] < 0} { incr missing }
}
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }

proc macro_hold_buffers {macro_inputs existing} {
    set count 0
    foreach iterm $macro_inputs {
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} { set driver [$pin getInst] }
            }
            if {$driver eq "" || [dict exists $existing [$driver getName]]} break
            incr count
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} { set net [$pin getNet] }
            }
        }
    }
    return $count
}

begin_trial
repair_timing -hold -hold_margin 0
set ideal [macro_hold_buffers $macro_inputs $existing]
set ideal_all [expr {[llength [$block getInsts]] - [dict size $existing]}]
end_trial -undo

# Repeat it with 30 ps more hold uncertainty, the skew expected between a
# bank and its loop registers once the tree is built.
begin_trial
set_clock_uncertainty -hold 38 [get_clocks clk]
repair_timing -hold -hold_margin 0
set skewed [macro_hold_buffers $macro_inputs $existing]
set skewed_all [expr {[llength [$block getInsts]] - [dict size $existing]}]
end_trial -undo
puts "hold estimate: $missing of [llength $macro_inputs] macro inputs miss hold with ideal clocks"
puts "hold estimate: $ideal buffers at macro inputs ($ideal_all in all) with ideal clocks, $skewed ($skewed_all in all) with 30 ps of skew"

# Route globally in a trial to judge congestion, and take it back.
begin_trial
global_route -allow_congestion -congestion_report_file $build/3_4_place_congestion.rpt
end_trial -undo
set congested {}
set report [open $build/3_4_place_congestion.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> lx ly ux uy]} {
        lappend congested [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
    }
}
close $report
puts "congestion: [expr {[llength $congested] / 2}] congested gcells"

# Measure cell density and congestion in each bank channel and in the spine.
proc density {box_name lx ly ux uy} {
    global congested
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set share [expr {$area / (($ux - $lx) * ($uy - $ly))}]
    set over 0
    foreach {x y} $congested {
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} { incr over }
    }
    puts [format "density: %-10s %7.1f x %5.1f um  %7.1f um2 of cells  %5.1f%%  %3d congested gcells" \
        $box_name [expr {$ux - $lx}] [expr {$uy - $ly}] $area [expr {100 * $share}] $over]
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        regexp {\[(\d+)\\?\]} [$inst getName] -> number
        dict set banks $number [$inst getBBox]
    }
}
for {set pair 0} {$pair < 8} {incr pair} {
    set even [dict get $banks [expr {2 * $pair}]]
    set odd [dict get $banks [expr {2 * $pair + 1}]]
    density "channel$pair" [expr {double([$even xMax]) / $dbu}] [expr {double([$even yMin]) / $dbu}] \
        [expr {double([$odd xMin]) / $dbu}] [expr {double([$even yMax]) / $dbu}]
}
set north [dict get $banks 0]
set south [dict get $banks 8]
set east [dict get $banks 15]
density spine [expr {double([$north xMin]) / $dbu}] [expr {double([$south yMax]) / $dbu}] \
    [expr {double([$east xMax]) / $dbu}] [expr {double([$north yMin]) / $dbu}]

# Report where the port registers stand: the measurement input registers
# belong in the north-west corner and the output registers at the east edge.
foreach {label pattern} {measurement meas_*_q* "grid-out" u_update.out_*} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lappend xs [expr {double([[$inst getBBox] xMin]) / $dbu}]
        lappend ys [expr {double([[$inst getBBox] yMin]) / $dbu}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    puts [format "port registers: %d %s flops in x %.1f to %.1f, y %.1f to %.1f um" [llength $xs] $label \
        [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}

# Count the instances as the specification does, macros included.
puts "instances: [llength [$block getInsts]]"

# Connect the supplies of the repair buffers, then stop on an unconstrained
# endpoint, a macro that is not fixed or an unconnected supply pin.
global_connect
check_setup -unconstrained_endpoints > $build/3_4_place_check_setup.rpt
set report [open $build/3_4_place_check_setup.rpt]
set unconstrained [regexp -all -line {unconstrained endpoint} [read $report]]
close $report
if {$unconstrained} { error "place: unconstrained endpoints, see 3_4_place_check_setup.rpt" }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { error "place: macro [$inst getName] is not fixed" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: supply pin [$iterm getName] is not connected"
        }
    }
}
puts "place: every endpoint constrained, macros fixed, supplies connected"

write_db $build/3_4_place.odb
write_def $build/3_4_place.def
