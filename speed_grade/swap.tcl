# Jerez-OGF threshold swap on the grade's last failing paths

source flow/libraries.tcl
read_db $build/5_1_route.odb
source flow/settings.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/reports.tcl
read_spef $build/5_1_route.spef

set block [ord::get_db_block]
set margin [expr {[info exists ::env(SWAP_MARGIN_PS)] ? $::env(SWAP_MARGIN_PS) : 3}]
report_stage swap "timing before the swap"
set before_setup [sta::worst_slack_cmd max]
set before_hold [sta::worst_slack_cmd min]

# Swap every cell on the worst path of each endpoint under the margin at SS
# to its SLVT variant, registers included. The variants share footprint
# and pins, so the routes stay as they are. The data path holds no clock
# tree cell, and clock gates and macros keep their cells.
proc swap_path {path_end} {
    set count 0
    foreach pin [[$path_end path] pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} continue
        if {[string match ICG* $master]} continue
        set variant [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {![llength $variant]} continue
        replace_cell $cell [lindex $variant 0]
        puts "swap: [get_full_name $cell] $master to ${base}_ASAP7_75t_SL"
        incr count
    }
    return $count
}

set swapped 0
for {set pass 1} {$pass <= 10} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {$margin * 1e-12}] -sort_by_slack]
    if {![llength $ends]} break
    set count 0
    foreach path_end $ends { incr count [swap_path $path_end] }
    puts "swap: pass $pass, [llength $ends] endpoints under $margin ps, $count cells swapped"
    incr swapped $count
    if {!$count} break
}

# Check that setup improved and that hold at FF still meets its bar.
set after_setup [sta::worst_slack_cmd max]
set after_hold [sta::worst_slack_cmd min]
puts [format "swap: %d cells to SLVT, worst setup slack %.1f ps before, %.1f ps after, hold %.1f ps before, %.1f ps after" \
    $swapped [expr {$before_setup * 1e12}] [expr {$after_setup * 1e12}] [expr {$before_hold * 1e12}] [expr {$after_hold * 1e12}]]
if {$after_setup < $before_setup} { error "swap: the swap cost setup slack" }
if {$after_hold < 0} { error "swap: hold fails after the swap" }
report_stage swap "timing after the swap"

write_db $build/5_2_swap.odb
write_def $build/5_2_swap.def
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $build/5_2_swap_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/5_2_swap_hold.rpt
puts "instances: [llength [$block getInsts]]"
