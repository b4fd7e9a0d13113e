# Jerez-OGF power for the IR drop analysis

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

# Time power at the typical corner, where sign-off takes it. The macros have
# a typical view only.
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

# Read the placed database.
set design $build/3_4_place.odb
if {[info exists ::env(IR_DESIGN)]} { set design $::env(IR_DESIGN) }
read_db $design
source flow/settings.tcl
source flow/constraints.tcl

set out $build/ir
if {[info exists ::env(IR_DIR)]} { set out $::env(IR_DIR) }
file mkdir $out
puts "ir power: $design into $out"

# Hold the test inputs in functional mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Annotate the workload's activity
source flow/activity.tcl
set activity $out/workload.saif
if {[info exists ::env(IR_ACTIVITY)]} { set activity $::env(IR_ACTIVITY) }
if {![file exists $activity]} { error "ir power: no workload activity in $activity" }
lassign [annotate_activity $activity dut] nets pins seconds missed
puts [format "ir power: activity of %d nets on %d pins over %.1f us, %d nets not in the design" $nets $pins [expr {$seconds * 1e6}] $missed]

# Report the power at the typical corner.
estimate_parasitics -placement
report_power -corner tt > $out/power.rpt
report_power -corner tt -instances [get_cells -filter "ref_name =~ fake*"] > $out/power_macros.rpt
puts "ir power: power reports written"

# Take every instance's power at the typical corner.
set watts [dict create]
foreach inst [get_cells *] {
    dict set watts [get_name $inst] [lindex [sta::instance_power $inst tt] 3]
}

# Add the specification's rating of each macro to its Liberty power on the
# workload. Neither figure alone can be shown to bound the macro, so the
# sum is taken, as sign-off does. A configuration at another clock gives
# its own ratings in mW (IR_BANK_MW, IR_TABLE_MW).
set bank_mw [expr {[info exists ::env(IR_BANK_MW)] ? $::env(IR_BANK_MW) : 2.5}]
set table_mw [expr {[info exists ::env(IR_TABLE_MW)] ? $::env(IR_TABLE_MW) : 0.8}]
set rating [list fakeregfile_128x64 [expr {$bank_mw * 1e-3}] fakeram7_256x32 [expr {$table_mw * 1e-3}]]
set macros [get_cells -filter "ref_name =~ fake*"]
set macro_total 0.0
foreach inst $macros {
    dict set watts [get_name $inst] [expr {[dict get $watts [get_name $inst]] + [dict get $rating [get_property $inst ref_name]]}]
    set macro_total [expr {$macro_total + [dict get $watts [get_name $inst]]}]
}
puts [format "ir power: %d macros at %.1f mW, Liberty power plus rating" [llength $macros] [expr {1000 * $macro_total}]]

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
    lassign [sta::instance_power $gate tt] internal switching leakage
    dict set watts [get_name $gate] [expr {$internal + $leakage}]
    set share [expr {$switching / [llength $sinks]}]
    foreach sink $sinks {
        dict set watts [get_name $sink] [expr {[dict get $watts [get_name $sink]] + $share}]
    }
    puts [format "ir power: %s spreads %.3f mW over %d cells" [get_name $gate] [expr {1000 * $switching}] [llength $sinks]]
}

# Write the table that the grid analysis reads.
set file [open $out/power.tsv w]
set total 0.0
dict for {name value} $watts {
    puts $file "$name\t$value"
    set total [expr {$total + $value}]
}
close $file
puts [format "ir power: %d instances, %.1f mW, in %s" [dict size $watts] [expr {1000 * $total}] $out/power.tsv]
