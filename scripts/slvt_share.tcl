# Jerez-OGF SLVT share

# Reads a database (SLVT_DB, by default the flow's final one) and fails when
# SLVT cells exceed the specification's 35% of the standard cells. Fill,
# decap and tap cells hold no logic and take the implant of their
# neighbours, so they are counted apart and left out of the share. Macros
# are not standard cells.
set limit 35.0
set database [expr {[info exists ::env(SLVT_DB)] ? $::env(SLVT_DB) : "$::env(FLOW_BUILD)/6_final.odb"}]
puts "slvt: $database"
if {![file exists $database]} {
    puts "slvt: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Count instances by threshold voltage and by LEF class.
set logic {L 0 R 0 SL 0}
set logic_area {L 0.0 R 0.0 SL 0.0}
set physical {L 0 R 0 SL 0}
set unknown {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set class [$master getType]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        lappend unknown $name
        continue
    }
    if {$class in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $class]} {
        dict incr physical $vt
        continue
    }
    dict incr logic $vt
    dict set logic_area $vt [expr {[dict get $logic_area $vt] + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Report each threshold voltage.
set total [tcl::mathop::+ 0 {*}[dict values $logic]]
set total_area [tcl::mathop::+ 0.0 {*}[dict values $logic_area]]
set all [expr {$total + [tcl::mathop::+ 0 {*}[dict values $physical]]}]
puts [format "slvt: %d standard cells with logic, %d fill, decap and tap cells, %d macros" \
    $total [expr {$all - $total}] $macros]
foreach {vt label} {L LVT R RVT SL SLVT} {
    set count [dict get $logic $vt]
    set area [dict get $logic_area $vt]
    puts [format "slvt: %-4s %6d cells %5.1f%%, %8.1f um2 %5.1f%% of cell area, %6d fill and tap" $label $count \
        [expr {$total ? 100.0 * $count / $total : 0.0}] $area [expr {$total_area > 0 ? 100.0 * $area / $total_area : 0.0}] \
        [dict get $physical $vt]]
}
if {$all} {
    puts [format "slvt: with fill and taps counted, SLVT would be %.1f%% of %d cells" \
        [expr {100.0 * ([dict get $logic SL] + [dict get $physical SL]) / $all}] $all]
}

# Fail on a cell of no known threshold voltage, or an empty count, as on
# a share over the limit.
if {[llength $unknown]} {
    puts "slvt: FAIL, [llength $unknown] standard cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
if {!$total} {
    puts "slvt: FAIL, no standard cells with logic in $database"
    exit 1
}
set share [expr {100.0 * [dict get $logic SL] / $total}]
if {$share > $limit} {
    puts [format "slvt: FAIL, SLVT %.1f%% of standard cells, over the %.0f%% limit" $share $limit]
    exit 1
}
puts [format "slvt: PASS, SLVT %.1f%% of standard cells, limit %.0f%%" $share $limit]
