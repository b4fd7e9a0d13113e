# Jerez-OGF threshold recovery after routing

source flow/libraries.tcl
read_db $build/5_1_route.odb
source flow/settings.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/reports.tcl
read_spef $build/5_1_route.spef

set block [ord::get_db_block]
set db [ord::get_db]

# Swap SLVT cells back to LVT where their paths keep this much setup slack
# at SS on the extracted wires. The variants share their footprint and
# pins, so the routes stay as they are.
set margin [expr {[info exists ::env(RECOVER_MARGIN_PS)] ? $::env(RECOVER_MARGIN_PS) : 30}]
report_stage recover "timing before the recovery"

proc worst_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The slack around a cell: its own paths and its drivers' paths, since an
# LVT input loads its driver a little more.
proc nearby_slack {inst} {
    set worst [worst_slack $inst]
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set slack [get_property $driver slack_max]
                if {$slack ne "" && $slack < $worst} { set worst $slack }
            }
        }
    }
    return $worst
}

# List the SLVT logic cells with room, most room first. Clock tree cells
# and gates keep their threshold, so that the tree's balance holds.
set candidates {}
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_SL $name]} continue
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
    incr slvt
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock || [string match ICG* $name]} continue
    set lvt [$db findMaster [string range $name 0 end-3]_L]
    if {$lvt eq "NULL"} continue
    set slack [worst_slack $inst]
    if {$slack > $margin} { lappend candidates [list $slack $inst $inst $name $lvt] }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "recover: $slvt SLVT logic cells, [llength $candidates] with more than $margin ps of setup slack"

# Swap in batches, then take back every swapped cell whose paths fell
# under the margin, until none does.
set before [sta::worst_slack_cmd max]
set swapped {}
set batch_size 400
for {set start 0} {$start < [llength $candidates]} {incr start $batch_size} {
    foreach item [lrange $candidates $start [expr {$start + $batch_size - 1}]] {
        [lindex $item 1] swapMaster [lindex $item 4]
        lappend swapped $item
    }
    while {1} {
        set back 0
        set stay {}
        foreach item $swapped {
            if {[worst_slack [lindex $item 1]] < $margin} {
                [lindex $item 1] swapMaster [$db findMaster [lindex $item 3]]
                incr back
            } else {
                lappend stay $item
            }
        }
        set swapped $stay
        if {!$back} break
    }
}

# Take back the swapped cells with the least slack around them, a hundred
# at a time, while the worst setup slack at SS is below the margin, or
# below what it was before where that was less. The swaps shift the worst
# path by a few tenths of a picosecond through cells that the loop above
# does not see (run lp-4).
set target [expr {min($margin, $before * 1e12)}]
set order [lsort -real -index 0 [lmap item $swapped {list [nearby_slack [lindex $item 1]] $item}]]
set kept 0
while {[sta::worst_slack_cmd max] * 1e12 < $target - 0.05 && $kept < [llength $order]} {
    foreach entry [lrange $order $kept [expr {$kept + 99}]] {
        set item [lindex $entry 1]
        [lindex $item 1] swapMaster [$db findMaster [lindex $item 3]]
    }
    incr kept 100
}
set swapped [lmap entry [lrange $order $kept end] {lindex $entry 1}]
puts "recover: [llength $swapped] cells moved from SLVT to LVT, [expr {min($kept, [llength $order])}] taken back for the worst path"

# Hold the worst setup slack at SS to the margin, or to what it was before
# where that was less. Slower cells only add to the hold slack.
set after [sta::worst_slack_cmd max]
puts [format "recover: worst setup slack %.1f ps before, %.1f ps after" [expr {$before * 1e12}] [expr {$after * 1e12}]]
if {$after * 1e12 < min($margin, $before * 1e12) - 0.05} { error "recover: the recovery cost setup slack" }
report_stage recover "timing after the recovery"

write_db $build/5_2_recover.odb
write_def $build/5_2_recover.def
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $build/5_2_recover_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/5_2_recover_hold.rpt
puts "instances: [llength [$block getInsts]]"
