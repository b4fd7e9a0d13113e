# Jerez-OGF ECO: measurement bus on the north edge

source flow/libraries.tcl
set eco $::env(ECO_BUILD)
file mkdir $eco
read_db $build/6_final.odb
source flow/settings.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set extraction_rules $platform/rcx_patterns.rules

# Extract the routed wires and hand them to the timer through a SPEF.
proc extract_for_timing {spef} {
    global extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
}

# base instances: master, place, orientation
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: base [file normalize $build/6_final.odb], [dict size $base_cells] instances"

# Report the worst setup and hold slack of the measurement and grid-out
# paths at both corners, and return the worst of all.
proc port_slack {stage} {
    set worst 1e9
    foreach {label side ports} {meas from meas_* grid_out to grid_out_*} {
        foreach corner {ss ff} {
            set line [format "eco: %-10s %-8s %s" $stage $label $corner]
            foreach {delay check} {max setup min hold} {
                set paths [find_timing_paths -$side [get_ports $ports] -path_delay $delay -corner $corner \
                    -group_path_count 1 -sort_by_slack]
                if {![llength $paths]} { error "eco: no $check path $side $ports at $corner" }
                set slack [get_property [lindex $paths 0] slack]
                set worst [expr {min($worst, $slack)}]
                append line [format "  %s %+7.1f ps" $check $slack]
            }
            puts $line
        }
    }
    return $worst
}

# Time the base on its own extracted wires, with the ECO's port budgets.
extract_for_timing $eco/6_final.spef
port_slack base

# Take the fill out, so that sizing and buffering find room, and open an
# incremental global route.
set fillers [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
remove_fillers
global_route -start_incremental

# measurement bus in bit order: valid, user, data
proc bus_key {name} {
    if {![regexp {^meas_t(valid|user|data)(?:\[(\d+)\])?$} $name -> field bit]} {
        error "eco: unexpected measurement port $name"
    }
    return [list [lsearch {valid user data} $field] [expr {$bit eq "" ? 0 : $bit}]]
}
set bus {}
foreach bterm [$block getBTerms] {
    if {[string match meas_* [$bterm getName]]} { lappend bus [list [bus_key [$bterm getName]] $bterm] }
}
set bus [lmap entry [lsort -index 0 -dictionary $bus] { lindex $entry 1 }]

# Take the pitch from the bus's places on its base edge, and the layer
# from the pins already on the south edge, which runs the same way as the
# north edge.
set die [$block getDieArea]
set core [$block getCoreArea]
set places {}
foreach bterm $bus {
    set box [$bterm getBBox]
    lappend places [expr {[$box xMin] + [$box xMax] + [$box yMin] + [$box yMax]}]
}
set places [lsort -integer $places]
set pitch 1e9
foreach low [lrange $places 0 end-1] high [lrange $places 1 end] {
    if {$high > $low} { set pitch [expr {min($pitch, ($high - $low) / 2)}] }
}
set layer ""
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} { set layer [[$box getTechLayer] getName] }
        }
    }
}
if {$layer eq "" || $pitch <= 0 || $pitch > 10 * $dbu} { error "eco: no layer or pitch for the north edge ($layer, $pitch)" }
puts [format "eco: %d measurement pins, pitch %.3f um, layer %s" [llength $bus] [expr {double($pitch) / $dbu}] $layer]

# Move the bus to the north edge, from 1 um east of the core's west edge,
# as the base starts it 1 um below the core's top. The wires of the old
# pins go, and the router joins the new ones.
set start [expr {double([$core xMin]) / $dbu + 1.0}]
set north [expr {double([$die yMax]) / $dbu}]
set quarter [expr {double([$die xMin] + [$die dx] / 4) / $dbu}]
set index 0
foreach bterm $bus {
    set x [expr {$start + double($pitch) / $dbu * $index}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $north] -force_to_die_boundary
    set net [$bterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr index
}
set last [[lindex $bus end] getBBox]
puts [format "eco: pins from x %.3f to %.3f um on the north edge, western quarter ends at %.3f um" \
    [expr {double([[[lindex $bus 0] getBBox] xMin]) / $dbu}] [expr {double([$last xMax]) / $dbu}] $quarter]
if {[$last xMax] > $quarter * $dbu} { error "eco: the bus runs past the western quarter of the north edge" }

# route on the base's layers
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco/eco_drc.rpt -verbose 1

# router violations left
proc router_violations {report} {
    if {![file exists $report]} { return 0 }
    set in [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    return $count
}
set violations [router_violations $eco/eco_drc.rpt]
puts "eco: $violations router violations after the pin moves"
if {$violations} { error "eco: $violations router violations left, see eco_drc.rpt" }

# Give the worst slack of the design, setup (max) or hold (min), at
# either corner.
proc worst_slack {delay} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# timing on the new routes
extract_for_timing $eco/6_eco.spef
port_slack routed
set setup_worst [worst_slack max]
set hold_worst [worst_slack min]
puts [format "eco: routed, worst setup %+.1f ps, worst hold %+.1f ps" $setup_worst $hold_worst]

# Hold the clock tree: every buffer, inverter and clock gate that a clock
# reaches from its port, and the nets between them.
proc hold_clock_tree {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] { lappend nets [[$block findBTerm [get_full_name $port]] getNet] }
    }
    set held {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [dict exists $held [$inst getName]]} continue
            set cell [get_cells [$inst getName]]
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![get_property $cell is_clock_gate]} continue
            if {[get_property $cell is_clock_gate] && ![get_property [get_pins [$iterm getName]] is_clock]} continue
            set_dont_touch $cell
            dict set held [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [dict size $held]
}

# Size and buffer only where the new routes leave less than the margin
# (ECO_SETUP_MARGIN, ps). The clock tree is held, and cells that keep their
# size are locked while the new and resized ones are legalized.
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
if {$setup_worst < $margin || $hold_worst < 0} {
    puts "eco: [hold_clock_tree] clock tree cells held"
    set sizes {}
    foreach inst [$block getInsts] { dict set sizes [$inst getName] [[$inst getMaster] getName] }
    global_route -start_incremental
    repair_timing -setup -hold -setup_margin $margin -hold_margin 0 -skip_pin_swap -skip_gate_cloning -skip_last_gasp
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $sizes $name] && [dict get $sizes $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco/eco_repair_drc.rpt -verbose 1
    set violations [router_violations $eco/eco_repair_drc.rpt]
    puts "eco: $violations router violations after sizing and buffering"
    if {$violations} { error "eco: $violations router violations left, see eco_repair_drc.rpt" }
    extract_for_timing $eco/6_eco.spef
    port_slack repaired
    set setup_worst [worst_slack max]
    set hold_worst [worst_slack min]
    puts [format "eco: repaired, worst setup %+.1f ps, worst hold %+.1f ps" $setup_worst $hold_worst]
} else {
    puts [format "eco: timing met on the new routes with %s ps of margin, no sizing or buffering" $margin]
}

# fill, as in the base
filler_placement $fillers
check_placement
global_connect

# database, DEF and netlist
write_db $eco/6_eco.odb
write_def $eco/6_eco.def
write_verilog -remove_cells $fillers $eco/6_eco.v

# Count the instances added, removed, resized and moved against the base,
# fillers apart.
set counts {}
foreach group {cells fillers} {
    foreach kind {added removed resized moved} { dict set counts $group:$kind 0 }
}
set changes [open $eco/eco_changes.tsv w]
puts $changes [join {instance change base_master master} \t]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set group [expr {$master in $fillers ? "fillers" : "cells"}]
    if {![dict exists $base_cells $name]} {
        dict incr counts $group:added
        if {$group eq "cells"} { puts $changes [join [list $name added - $master] \t] }
        continue
    }
    lassign [dict get $base_cells $name] base_master location orient
    dict unset base_cells $name
    if {$base_master ne $master} {
        dict incr counts $group:resized
        if {$group eq "cells"} { puts $changes [join [list $name resized $base_master $master] \t] }
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict incr counts $group:moved
        if {$group eq "cells"} { puts $changes [join [list $name moved $base_master $master] \t] }
    }
}
dict for {name fields} $base_cells {
    set group [expr {[lindex $fields 0] in $fillers ? "fillers" : "cells"}]
    dict incr counts $group:removed
    if {$group eq "cells"} { puts $changes [join [list $name removed [lindex $fields 0] -] \t] }
}
close $changes
foreach group {cells fillers} {
    puts [format "eco: %s added %d, removed %d, resized %d, moved %d" $group {*}[lmap kind {added removed resized moved} { dict get $counts $group:$kind }]]
}
set total [expr {[dict get $counts cells:added] + [dict get $counts cells:resized] + [dict get $counts cells:moved]}]
set allowed 1500
puts "eco: $total instances added, resized or moved, fillers apart, of the $allowed allowed"
if {$total > $allowed} { error "eco: $total instances added, resized or moved, over the $allowed allowed" }

# Merge the kit's cell GDS into the ECO's DEF, as the base does.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} { lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend lef_files $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_256x32.lef
set gds_files {}
foreach vt {L R SL} { lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }
puts [exec klayout -zz -rd def_file=$eco/6_eco.def -rd out_file=$eco/6_eco.gds \
    -rd tech_file=$platform/KLayout/asap7.lyt -rd lef_files=$lef_files -rd gds_files=$gds_files \
    -rd allow_empty=fake.* -r flow/merge_gds.py 2>@1]
