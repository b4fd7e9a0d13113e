# Jerez-OGF static IR drop

source flow/libraries.tcl

# Read the placed database, or its DEF where the viewer draws the map.
set design $build/3_3_place.odb
if {[info exists ::env(IR_DESIGN)]} { set design $::env(IR_DESIGN) }
if {[file extension $design] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    read_def $design
} else {
    read_db $design
}
source flow/settings.tcl
read_sdc constraints/jerez_ogf_layout.sdc

set out $build/ir
if {[info exists ::env(IR_DIR)]} { set out $::env(IR_DIR) }
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "ir: $design into $out"

# Hold the test inputs in functional mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Switch data nets 0.1 times a clk period at half duty. Clock nets
# toggle every period of their clock, gated branches included.
set_power_activity -global -activity 0.1 -duty 0.5
set_power_activity -input -activity 0.1 -duty 0.5

# Report the standard cells' power at the slow corner.
estimate_parasitics -placement
report_power -corner ss > $out/power.rpt
report_power -corner ss -instances [get_cells -filter "ref_name =~ fake*"] > $out/power_macros.rpt
puts "ir: power reports written"

# Set an instance's power for the grid analysis. Some tools add the set
# value to the computed power in place of replacing it: with IR_POWER_ADDS
# at 1, pass them the difference, so that both give the same currents.
set power_adds [expr {[info exists ::env(IR_POWER_ADDS)] && $::env(IR_POWER_ADDS)}]
proc set_instance_power {inst watts} {
    global power_adds
    if {$power_adds} { set watts [expr {$watts - [lindex [sta::instance_power $inst ss] 3]}] }
    set name [string map {[ \\[ ] \\]} [get_name $inst]]
    set_pdnsim_inst_power -inst $name -power $watts -corner ss
}

# Set the macros to the specification's figures.
set macro_watts {fakeregfile_128x64 2.5e-3 fakeram7_256x32 0.8e-3}
set macros [get_cells -filter "ref_name =~ fake*"]
foreach inst $macros {
    set_instance_power $inst [dict get $macro_watts [get_property $inst ref_name]]
}
puts "ir: [llength $macros] macros set to their rated power"

# Spread each clock gate's switching power over the cells that it clocks.
# The placed design has no clock tree yet, so one gate drives a whole
# branch, and its cell would draw a current that the tree's leaf buffers
# will share out among the sinks.
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set sink [get_cells -of_objects $pin]
        if {![string match fake* [get_property $sink ref_name]]} { lappend sinks $sink }
    }
    if {[llength $sinks] == 0} continue
    lassign [sta::instance_power $gate ss] internal switching leakage
    set_instance_power $gate [expr {$internal + $leakage}]
    set share [expr {$switching / [llength $sinks]}]
    foreach sink $sinks {
        set_instance_power $sink [expr {[lindex [sta::instance_power $sink ss] 3] + $share}]
    }
    puts [format "ir: %s spreads %.3f mW over %d cells" [get_name $gate] [expr {1000 * $switching}] [llength $sinks]]
}

# supply of the slow corner
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply -corner ss
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner ss

# Place the top's feed points on a 50 um lattice a rail, centred on the die,
# with VSS half a pitch from VDD along both axes. Each point moves onto the
# nearest M9 strap of its rail and is one strap wide, so that it stands for
# one via stack of the top and not for a pad.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set feed_size 1.6
if {[info exists ::env(IR_FEED_SIZE)]} { set feed_size $::env(IR_FEED_SIZE) }
set first_x [expr {$die_width / 2 - $pitch / 4}]
set first_y [expr {$die_height / 2 - $pitch / 4}]

proc write_feeds {block net_name path first_x first_y pitch size volts} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set straps [lsort -real -unique $straps]
    set x [expr {$first_x - floor($first_x / $pitch) * $pitch}]
    set lines {}
    for {} {$x < [$die dx] / double($dbu)} {set x [expr {$x + $pitch}]} {
        set nearest [lindex $straps 0]
        foreach strap $straps {
            if {abs($strap - $x) < abs($nearest - $x)} { set nearest $strap }
        }
        set y [expr {$first_y - floor($first_y / $pitch) * $pitch}]
        for {} {$y < [$die dy] / double($dbu)} {set y [expr {$y + $pitch}]} {
            lappend lines [format "%.3f, %.3f, %.3f, %.3f" $nearest $y $size $volts]
        }
    }
    set file [open $path w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    return [llength $lines]
}

set feeds(VDD) [write_feeds $block VDD $out/VDD.vsrc $first_x $first_y $pitch $feed_size $supply]
set feeds(VSS) [write_feeds $block VSS $out/VSS.vsrc [expr {$first_x + $pitch / 2}] \
    [expr {$first_y + $pitch / 2}] $pitch $feed_size 0.0]
puts "ir: $feeds(VDD) VDD and $feeds(VSS) VSS feed points of $feed_size um on M9, $pitch um pitch"

# Find the worst cell terminal in a voltage file.
proc worst_terminal {path net_name supply} {
    set file [open $path r]
    gets $file
    set worst {"" "" 0 0 -1}
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst term layer x y volts
        set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
        if {$drop > [lindex $worst 4]} { set worst [list $inst $layer $x $y $drop] }
    }
    close $file
    return $worst
}

# Find the largest segment current on each layer and via layer.
proc layer_currents {path} {
    set file [open $path r]
    gets $file
    set peak [dict create]
    while {[gets $file line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        set key [expr {$layer0 eq $layer1 ? $layer0 : "$layer0-$layer1"}]
        set amps [expr {abs($amps)}]
        if {![dict exists $peak $key] || $amps > [dict get $peak $key]} { dict set peak $key $amps }
    }
    close $file
    return $peak
}

# Solve each rail with the feed points, then with every M9 strap fed, which
# leaves only the drop below M9 and so splits the drop by level.
set limit_pct 2.0
if {[info exists ::env(IR_LIMIT_PCT)]} { set limit_pct $::env(IR_LIMIT_PCT) }
set summary [open $out/ir_summary.txt w]
puts $summary [format "%-4s %-12s %9s %7s %9s %9s %-6s %s" Net Feed "Drop(mV)" "Drop(%)" "X(um)" "Y(um)" Layer Instance]
set failed 0
foreach net_name {VDD VSS} {
    foreach feed {points straps} {
        puts "ir: solving $net_name fed at the $feed"
        set options [list -net $net_name -corner ss -voltage_file $out/$net_name.$feed.voltage.csv]
        if {$feed eq "points"} {
            lappend options -vsrc $out/$net_name.vsrc -enable_em -em_outfile $out/$net_name.current.csv
        }
        analyze_power_grid {*}$options
        lassign [worst_terminal $out/$net_name.$feed.voltage.csv $net_name $supply] inst layer x y drop
        set percent [expr {100.0 * $drop / $supply}]
        puts $summary [format "%-4s %-12s %9.2f %7.2f %9.2f %9.2f %-6s %s" \
            $net_name $feed [expr {1000 * $drop}] $percent $x $y $layer $inst]
        puts [format "ir: %s fed at the %s: worst drop %.2f mV (%.2f%%) at (%.1f, %.1f) um, %s" \
            $net_name $feed [expr {1000 * $drop}] $percent $x $y $inst]
        if {$inst eq "" || ($feed eq "points" && $percent >= $limit_pct)} { set failed 1 }
    }
    set peaks [layer_currents $out/$net_name.current.csv]
    foreach key [lsort [dict keys $peaks]] {
        puts $summary [format "%-4s peak current %-8s %8.3f mA" $net_name $key [expr {1000 * [dict get $peaks $key]}]]
    }
}
close $summary
set summary [open $out/ir_summary.txt r]
puts [read $summary]
close $summary

# Draw the drop on the cells' rails, where the viewer can.
if {[gui::supported]} {
    set plain {}
    foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock"} { lappend plain -display_option [list $control false] }
    foreach net_name {VDD VSS} {
        analyze_power_grid -net $net_name -corner ss -vsrc $out/$net_name.vsrc
        gui::set_heatmap IRDrop Net $net_name
        gui::set_heatmap IRDrop Layer M1
        gui::set_heatmap IRDrop ShowLegend 1
        gui::set_heatmap IRDrop rebuild
        save_image -resolution 0.1 {*}$plain -display_option {"Heat Maps/IR Drop" true} $out/${net_name}_drop.png
        puts "ir: drop map $out/${net_name}_drop.png"
    }
}

if {$failed} {
    puts "ir: FAIL, a rail drops $limit_pct% or more"
    exit 1
}
puts "ir: PASS, both rails under $limit_pct%"
