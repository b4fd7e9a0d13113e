# Jerez-OGF static IR drop

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

# Read the typical corner, whose power the solver computes for itself.
define_corners tt
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty -corner tt $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
    }
    read_liberty -corner tt $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty -corner tt $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty -corner tt $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty -corner tt $platform/lib/NLDM/fakeram7_256x32.lib

# Read the placed design as DEF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
set design $build/3_4_place.def
if {[info exists ::env(IR_DESIGN)]} { set design $::env(IR_DESIGN) }
read_def $design
source flow/settings.tcl
source flow/constraints.tcl

# Give M8 and M9 the sheet resistance of M7, 0.401 ohm a square at their
# 40 nm minimum width, which is the figure that sign-off takes for them.
proc set_grid_resistance {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 10.025e-3
    set_layer_rc -layer M9 -resistance 10.025e-3
}
set_grid_resistance

set out $build/ir
if {[info exists ::env(IR_DIR)]} { set out $::env(IR_DIR) }
file mkdir $out
puts "ir: $design into $out"

# Set every instance's power from the power table. The solver adds a set
# power to the one that it computes itself, so pass it the difference.
set power_table $out/power.tsv
if {[info exists ::env(IR_POWER)]} { set power_table $::env(IR_POWER) }
set file [open $power_table r]
set watts [dict create]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name value
    dict set watts $name $value
}
close $file
set count 0
set total 0.0
foreach inst [get_cells *] {
    set name [get_name $inst]
    if {![dict exists $watts $name]} continue
    set computed [lindex [sta::instance_power $inst tt] 3]
    set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} $name] -power [expr {[dict get $watts $name] - $computed}] -corner tt
    incr count
    set total [expr {$total + [dict get $watts $name]}]
}
if {$count == 0 || $count != [dict size $watts]} {
    error "ir: [expr {[dict size $watts] - $count}] of [dict size $watts] instances of $power_table are not in the design"
}
puts [format "ir: %d instances at %.1f mW from %s" $count [expr {1000 * $total}] $power_table]

# supply of the typical corner
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply -corner tt
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner tt

# Take the top's feed points from the sources of the sign-off
# configuration's power table, so that this stage and sign-off solve the
# same grid. Each point is a 2 um square on M9, one via stack of the top.
set config signoff/jerez_ogf.toml
if {[info exists ::env(IR_CONFIG)]} { set config $::env(IR_CONFIG) }
set feed_size 2.0
proc write_feeds {net_name path volts size} {
    global config
    set file [open $config r]
    set text [read $file]
    close $file
    if {![regexp -line "^sources\\.$net_name = (.*)\$" $text -> list]} {
        error "ir: no sources for $net_name in $config"
    }
    set lines {}
    foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
        lappend lines [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    }
    set file [open $path w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    return [llength $lines]
}

set feeds(VDD) [write_feeds VDD $out/VDD.vsrc $supply $feed_size]
set feeds(VSS) [write_feeds VSS $out/VSS.vsrc 0.0 $feed_size]
puts "ir: $feeds(VDD) VDD and $feeds(VSS) VSS feed points of $feed_size um on M9"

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

# Solve each rail with the feed points, and draw its drop on the cells'
# rails where the viewer can.
set limit_pct 2.0
if {[info exists ::env(IR_LIMIT_PCT)]} { set limit_pct $::env(IR_LIMIT_PCT) }
set plain {}
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock"} { lappend plain -display_option [list $control false] }
set summary [open $out/ir_summary.txt w]
puts $summary [format "%-4s %9s %7s %9s %9s %-6s %s" Net "Drop(mV)" "Drop(%)" "X(um)" "Y(um)" Layer Instance]
set failed 0
foreach net_name {VDD VSS} {
    puts "ir: solving $net_name"
    analyze_power_grid -net $net_name -corner tt -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv \
        -enable_em -em_outfile $out/$net_name.current.csv
    lassign [worst_terminal $out/$net_name.voltage.csv $net_name $supply] inst layer x y drop
    set percent [expr {100.0 * $drop / $supply}]
    set worst($net_name) $drop
    puts $summary [format "%-4s %9.2f %7.2f %9.2f %9.2f %-6s %s" $net_name [expr {1000 * $drop}] $percent $x $y $layer $inst]
    puts [format "ir: %s worst drop %.2f mV (%.2f%%) at (%.1f, %.1f) um, %s" $net_name [expr {1000 * $drop}] $percent $x $y $inst]
    if {$inst eq "" || $percent >= $limit_pct} { set failed 1 }

    if {[gui::supported]} {
        gui::set_heatmap IRDrop Net $net_name
        gui::set_heatmap IRDrop Layer M1
        gui::set_heatmap IRDrop ShowLegend 1
        gui::set_heatmap IRDrop rebuild
        save_image -resolution 0.1 {*}$plain -display_option {"Heat Maps/IR Drop" true} $out/${net_name}_drop.png
        puts "ir: drop map $out/${net_name}_drop.png"
    }

    set peaks [layer_currents $out/$net_name.current.csv]
    foreach key [lsort [dict keys $peaks]] {
        puts $summary [format "%-4s peak current %-8s %8.3f mA" $net_name $key [expr {1000 * [dict get $peaks $key]}]]
    }
}

# With IR_LEVELS at 1, solve each rail again with one level of the grid, a
# metal layer and the vias on it, made ideal, level by level. The worst drop
# that each level removes is its share of the path from the feed points
# down to the cells.
if {[info exists ::env(IR_LEVELS)] && $::env(IR_LEVELS)} {
    set levels {{M1 V1} {M2 V2 M3 V3} {M4 V4} {M5 V5} {M6 V6} {M7 V7} {M8 V8} {M9}}
    foreach net_name {VDD VSS} {
        set shares {}
        foreach level $levels {
            foreach layer $level {
                set kind [expr {[string index $layer 0] eq "V" ? "-via" : "-layer"}]
                set_layer_rc $kind $layer -resistance 1e-6
            }
            puts "ir: solving $net_name with [join $level +] ideal"
            if {[catch {analyze_power_grid -net $net_name -corner tt -vsrc $out/$net_name.vsrc \
                    -voltage_file $out/$net_name.ideal.voltage.csv} message]} {
                lappend shares "[join $level +] unsolved"
            } else {
                set drop [lindex [worst_terminal $out/$net_name.ideal.voltage.csv $net_name $supply] 4]
                lappend shares [format "%s %.2f" [join $level +] [expr {1000 * ($worst($net_name) - $drop)}]]
            }
            set_grid_resistance
        }
        file delete $out/$net_name.ideal.voltage.csv
        puts $summary "$net_name drop removed by an ideal level (mV): [join $shares {, }]"
    }
}
close $summary
set summary [open $out/ir_summary.txt r]
puts [read $summary]
close $summary

if {$failed} {
    puts "ir: FAIL, a rail drops $limit_pct% or more"
    exit 1
}
puts "ir: PASS, both rails under $limit_pct%"
