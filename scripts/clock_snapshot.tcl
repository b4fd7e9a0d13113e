# Jerez-OGF clock tree snapshot

# Writes the clock tree of a routed database to CLOCK_SNAPSHOT_cells.tsv
# (every buffer, inverter and clock gate on a clock, with its master and
# placement) and CLOCK_SNAPSHOT_sinks.tsv (every register and macro clock
# pin, with its insertion delay at SS and FF). Given a base snapshot
# (CLOCK_BASE), it also fails on any tree cell added, removed, resized,
# moved or turned, on any sink added or removed, and on any insertion delay
# more than 5 ps from the base.
if {[catch {source scripts/clock_common.tcl} message]} {
    puts "snapshot: FAIL, $message"
    exit 1
}
set delay_limit 5.0
set snapshot [expr {[info exists ::env(CLOCK_SNAPSHOT)] ? $::env(CLOCK_SNAPSHOT) : "$build/6_final_clock"}]
set base [expr {[info exists ::env(CLOCK_BASE)] ? $::env(CLOCK_BASE) : ""}]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Walk each clock from its port through buffers, inverters and clock gates
# down to the clock pins that it reaches. A clock that reaches any other
# pin is reported, since the tree should drive nothing else.
set tree_cells {}
set sinks {}
set strays {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set nets {}
    foreach port [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_full_name $port]] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [$inst getMaster]
            set pin_name "$name/[[$iterm getMTerm] getName]"
            if {[$master isBlock]} {
                dict set sinks $pin_name [list macro $clock_name]
                continue
            }
            set cell [get_cells $name]
            if {[get_property $cell is_clock_gate]} {
                set role gate
            } elseif {[get_property $cell is_buffer]} {
                set role buffer
            } elseif {[get_property $cell is_inverter]} {
                set role inverter
            } elseif {[get_property [get_pins $pin_name] is_clock]} {
                dict set sinks $pin_name [list register $clock_name]
                continue
            } else {
                dict set strays $pin_name $clock_name
                continue
            }

            # A gate's enable and test inputs are data, so only its clock
            # input leads on.
            if {$role eq "gate" && ![get_property [get_pins $pin_name] is_clock]} {
                dict set strays $pin_name $clock_name
                continue
            }
            if {[dict exists $tree_cells $name]} continue
            lassign [$inst getLocation] x y
            dict set tree_cells $name [list $role [$master getName] [format %.3f [expr {$x / $dbu}]] \
                [format %.3f [expr {$y / $dbu}]] [$inst getOrient] $clock_name]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
}
set roles {}
dict for {name fields} $tree_cells { dict incr roles [lindex $fields 0] }
puts "snapshot: [dict size $tree_cells] tree cells ($roles), [dict size $sinks] sinks, [dict size $strays] other pins on a clock"
dict for {pin clock} $strays { puts "snapshot:   $clock reaches $pin" }

# Measure each sink's insertion delay at both corners.
set delays {}
dict for {pin fields} $sinks {
    set clock [lindex $fields 1]
    dict set delays $pin [lmap corner $corners { format %.2f [arrival [get_pins $pin] $clock $corner] }]
}
puts "snapshot: insertion delay measured at [dict size $delays] sinks"

# Write both tables, sorted by name.
set cells_file "${snapshot}_cells.tsv"
set sinks_file "${snapshot}_sinks.tsv"
file mkdir [file dirname $cells_file]
set out [open $cells_file w]
puts $out [join {instance role master x_um y_um orientation clock} \t]
foreach name [lsort -dictionary [dict keys $tree_cells]] { puts $out [join [concat [list $name] [dict get $tree_cells $name]] \t] }
close $out
set out [open $sinks_file w]
puts $out [join {pin kind clock ss_ps ff_ps} \t]
foreach pin [lsort -dictionary [dict keys $sinks]] { puts $out [join [concat [list $pin] [dict get $sinks $pin] [dict get $delays $pin]] \t] }
close $out
puts "snapshot: wrote $cells_file and $sinks_file"

# Stop on a design with no tree, or with a clock that drives logic.
set failures 0
if {![dict size $tree_cells] || ![dict size $sinks]} {
    puts "snapshot: FAIL, no clock tree found"
    exit 1
}
if {[dict size $strays]} {
    puts "snapshot: FAIL, [dict size $strays] pins other than clock pins on a clock"
    exit 1
}
if {$base eq ""} {
    puts "snapshot: PASS, [dict size $tree_cells] tree cells and [dict size $sinks] sinks"
    exit 0
}

# Read a snapshot table into a dictionary by its first column.
proc read_table {file} {
    set table {}
    set in [open $file]
    gets $in
    while {[gets $in line] >= 0} { dict set table [lindex [split $line \t] 0] [lrange [split $line \t] 1 end] }
    close $in
    return $table
}

puts "snapshot: comparing with the base $base"
foreach suffix {cells sinks} {
    if {![file exists "${base}_$suffix.tsv"]} {
        puts "snapshot: FAIL, no base snapshot ${base}_$suffix.tsv"
        exit 1
    }
}
set base_cells [read_table "${base}_cells.tsv"]
set base_sinks [read_table "${base}_sinks.tsv"]
set differences {}

# Compare the tree cells: master, place and orientation.
dict for {name fields} $base_cells {
    if {![dict exists $tree_cells $name]} {
        lappend differences "cell $name ([lindex $fields 1]) removed"
        continue
    }
    lassign $fields role master x y orient
    lassign [dict get $tree_cells $name] new_role new_master new_x new_y new_orient
    if {$new_master ne $master} { lappend differences "cell $name changed from $master to $new_master" }
    if {$new_x != $x || $new_y != $y} { lappend differences "cell $name moved from ($x, $y) to ($new_x, $new_y) um" }
    if {$new_orient ne $orient} { lappend differences "cell $name turned from $orient to $new_orient" }
}
dict for {name fields} $tree_cells {
    if {![dict exists $base_cells $name]} { lappend differences "cell $name ([lindex $fields 1]) added at ([lindex $fields 2], [lindex $fields 3]) um" }
}

# Compare each sink's insertion delay at both corners.
set worst {}
dict for {pin fields} $base_sinks {
    if {![dict exists $sinks $pin]} {
        lappend differences "sink $pin removed"
        continue
    }
    foreach corner $corners base_delay [lrange $fields 2 end] delay [dict get $delays $pin] {
        set change [expr {$delay - $base_delay}]
        if {![dict exists $worst $corner] || abs($change) > abs([lindex [dict get $worst $corner] 0])} {
            dict set worst $corner [list $change $pin]
        }
        if {abs($change) > $delay_limit} {
            lappend differences [format "sink %s at %s %.2f ps, %+.2f ps from the base %.2f ps" $pin $corner $delay $change $base_delay]
        }
    }
}
dict for {pin fields} $sinks {
    if {![dict exists $base_sinks $pin]} { lappend differences "sink $pin added" }
}
dict for {corner found} $worst {
    puts [format "snapshot: largest insertion delay change at %s %+.2f ps (%s)" $corner {*}$found]
}

# List the differences, all of them in a file and the first on screen.
set report_file "${snapshot}_differences.txt"
set out [open $report_file w]
foreach line $differences { puts $out $line }
close $out
foreach line [lrange $differences 0 19] { puts "snapshot:   $line" }
if {[llength $differences] > 20} { puts "snapshot:   ... [expr {[llength $differences] - 20}] more in $report_file" }
if {[llength $differences]} {
    puts "snapshot: FAIL, [llength $differences] [expr {[llength $differences] == 1 ? "difference" : "differences"}] from the base in tree cells, sinks or insertion delay (limit $delay_limit ps)"
    exit 1
}
puts "snapshot: PASS, [dict size $base_cells] tree cells unchanged and [dict size $base_sinks] sinks within $delay_limit ps of the base"
