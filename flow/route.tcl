# Jerez-OGF routing

source flow/libraries.tcl
read_db $build/4_1_cts.odb
source flow/settings.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/reports.tcl

set block [ord::get_db_block]

# Keep vias from M5 off the macro pins. A bank's lowest pin (rdata_out[0])
# lies 24 nm beside its own VSS rail on M4, and the M4 landing of a via
# dropped onto it breaks the end-of-line spacing to that rail, which the
# router could not resolve. A strip of M5 blockage over the pin column has
# the router reach the pins along M4 from outside the macro, as it does on
# most pins. The strip stays 72 nm, the wide-metal spacing, away from the
# M5 supply straps.
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set clearance [expr {round(0.072 * $dbu)}]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
}
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set lx 1e12
    set ly 1e12
    set ux -1e12
    set uy -1e12
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set lx [expr {min($lx, [$pin xMin])}]
        set ly [expr {min($ly, [$pin yMin])}]
        set ux [expr {max($ux, [$pin xMax])}]
        set uy [expr {max($uy, [$pin yMax])}]
    }
    set spans [list [list $ly $uy]]
    foreach strap $straps {
        lassign $strap strap_lx strap_ly strap_ux strap_uy
        if {$strap_ux + $clearance <= $lx || $strap_lx - $clearance >= $ux} continue
        set cut_low [expr {$strap_ly - $clearance}]
        set cut_high [expr {$strap_uy + $clearance}]
        set kept {}
        foreach span $spans {
            lassign $span low high
            if {$cut_high <= $low || $cut_low >= $high} {
                lappend kept $span
                continue
            }
            if {$cut_low > $low} { lappend kept [list $low $cut_low] }
            if {$cut_high < $high} { lappend kept [list $cut_high $high] }
        }
        set spans $kept
    }
    foreach span $spans {
        odb::dbObstruction_create $block $m5 $lx [lindex $span 0] $ux [lindex $span 1]
        incr strips
    }
}
puts "route: $strips strips of M5 blockage over macro pin columns"

# Route globally. M2 carries most of the pin access under the M1 and M2
# rails, so it keeps more of its tracks free than the layers above.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $build/5_1_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route "timing on global routes, before repair"

# Repair slew and capacitance on the routed wires, then setup, then hold
# with the same margin as after the tree, and route the changed nets again.
set before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
puts "route: repair on global routes added [expr {[llength [$block getInsts]] - $before}] cells"
check_placement
estimate_parasitics -global_routing
report_stage route "timing on global routes, after repair"

# Check antennas on the global routes and repair any. The kit's technology
# LEF states no antenna rules, so none are expected.
set antenna_nets [check_antennas -report_file $build/5_1_route_antenna_global.rpt]
puts "route: [expr {$antenna_nets eq "" ? 0 : $antenna_nets}] nets over the antenna rules on global routes"
if {$antenna_nets ne "" && $antenna_nets > 0} { repair_antennas }

# Route in detail on M2 to M7; M1 carries only the cells' own pins.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/5_1_route_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $build/5_1_route_antenna.rpt]
puts "route: [expr {$antenna_nets eq "" ? 0 : $antenna_nets}] nets over the antenna rules after detailed routing"

# Count the router's violations left.
set violations 0
if {[file exists $build/5_1_route_drc.rpt]} {
    set report [open $build/5_1_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route: $violations router violations"

# Keep a routed DEF to look at, but stop short of the database while the
# router leaves violations.
global_connect
write_def $build/5_1_route.def
if {$violations} { error "route: $violations router violations left, see 5_1_route_drc.rpt" }
write_db $build/5_1_route.odb

# Extract the routed wires and time both corners on them. The database is
# written first because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_1_route.spef
read_spef $build/5_1_route.spef
report_stage route "timing on extracted wires"
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $build/5_1_route_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build/5_1_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/5_1_route_hold.rpt
report_design_area
puts "instances: [llength [$block getInsts]]"
