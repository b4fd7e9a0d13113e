# Jerez-OGF power split by group and unit

# Take the inputs from the environment
set platform $::env(PLATFORM_DIR)
foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "power split: $name is not set" }
}
set design $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set out $::env(POWER_DIR)
foreach path [list $design $spef $activity] {
    if {$path ne "estimate" && ![file exists $path]} { error "power split: no file $path" }
}
file mkdir $out
puts "power split: $design with $spef and $activity into $out"

# Read the typical libraries
define_corners tt
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty -corner tt $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
    }
    read_liberty -corner tt $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty -corner tt $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_256x32.lib]
if {[info exists ::env(POWER_MACRO_LIBS)] && $::env(POWER_MACRO_LIBS) ne ""} { set macro_libs $::env(POWER_MACRO_LIBS) }
foreach lib $macro_libs { read_liberty -corner tt $lib }

# Read the routed design and its parasitics
if {[file extension $design] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    read_def $design
} else {
    read_db $design
}
# An unrouted stage (POWER_SPEF=estimate) takes wires estimated from the
# placement, as the flow's stages do.
if {$spef eq "estimate"} {
    source flow/settings.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# Time the clocks through the routed tree, so that every clock pin sees the
# slew of its own leaf net. Ideal clocks would give the sinks a zero slew.
source flow/constraints.tcl
set_propagated_clock [all_clocks]
puts "power split: design and parasitics read"

# Annotate the simulation's activity
switch -- [file extension $activity] {
    .saif {
        source flow/activity.tcl
        set scope dut
        if {[info exists ::env(POWER_SCOPE)]} { set scope $::env(POWER_SCOPE) }
        lassign [annotate_activity $activity $scope] nets pins seconds missed
        puts [format "power split: activity of %d nets on %d pins over %.1f us, %d nets not in the design" \
            $nets $pins [expr {$seconds * 1e6}] $missed]
    }
    .tcl {
        # Map the timer's per-pin setters, which such files call with a
        # density per second, onto set_power_activity. This build of the
        # timer leaves both out of its command set.
        if {[info commands ::sta::set_power_pin_activity] eq ""} {
            proc ::sta::set_power_pin_activity {pin density duty} {
                set_power_activity -pins $pin -density [expr {$density * [sta::unit_scale time]}] -duty $duty
                set ::activity_duty($pin) $duty
            }
        }
        if {[info commands ::sta::set_power_input_port_activity] eq ""} {
            proc ::sta::set_power_input_port_activity {port density duty} {
                set_power_activity -input_ports $port -density [expr {$density * [sta::unit_scale time]}] -duty $duty
            }
        }

        # Create the file's namespaces
        set file [open $activity r]
        set head [read $file 100000]
        close $file
        foreach {-> space} [regexp -all -inline {(?:^|\s|")::([A-Za-z_][A-Za-z0-9_]*)::} $head] {
            namespace eval ::$space {}
        }
        source $activity
    }
    default { error "power split: $activity is neither a SAIF nor a Tcl file" }
}

# Return the net on a pin. The timer names an open pin's net NULL, which
# is taken as no net.
proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} { return "" }
    return $net
}

# Collect the cells with a timing view
set cells {}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] ne "NULL"} { lappend cells $cell }
}

# Count the signal pins that the activity reached. A file that names
# another design, or the wrong scope, leaves the timer's defaults on every
# pin, and the split would look plausible. The pins of the free-running
# clock nets take the clock's own activity, which the timer puts ahead of
# a user's figure, and count as reached.
set minimum_share 0.99
if {[info exists ::env(POWER_MIN_ANNOTATED)]} { set minimum_share $::env(POWER_MIN_ANNOTATED) }
set signal_pins 0
set annotated 0
set origins [dict create]
foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
        if {[net_of $pin] eq ""} continue
        incr signal_pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin eq "user" || $origin eq "clock"} { incr annotated }
    }
}
puts "power split: activity by origin $origins"
if {$signal_pins == 0} { error "power split: no connected pins in $design" }
set share [expr {double($annotated) / $signal_pins}]
puts [format "power split: %d of %d connected pins annotated (%.2f %%)" $annotated $signal_pins [expr {100 * $share}]]
if {$share < $minimum_share} {
    error [format "power split: only %.2f %% of the pins annotated by %s, below %.2f %%" \
        [expr {100 * $share}] $activity [expr {100 * $minimum_share}]]
}

# Find the clock tree from each clock's source: buffers, inverters and
# gates whose input is a clock net. Every net that they drive is a clock
# net, down to the leaf nets at the register and macro clock pins.
set tree_cells [dict create]
set clock_nets [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [get_nets -of_objects $source]
    }
}
set sinks [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "" || [dict exists $clock_nets $net]} continue
    dict set clock_nets $net 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
            dict set tree_cells $cell 1
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend queue [net_of $output]
            }
        } elseif {[get_property $cell is_memory]} {
            dict incr sinks "macro pins"
        } elseif {[get_property $cell is_sequential]} {
            dict incr sinks "register pins"
        } else {
            dict incr sinks "other pins"
        }
    }
}
puts "power split: clock tree of [dict size $tree_cells] cells on [dict size $clock_nets] nets, sinks $sinks"

# Sort out macros and registers. The kit's macro views time the read data
# from the clock, so the timer counts the macros as registers too.
set macros [dict create]
foreach cell $cells {
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} { dict set macros $cell 1 }
}
set registers [dict create]
foreach cell [all_registers -cells] {
    if {![dict exists $tree_cells $cell] && ![dict exists $macros $cell]} { dict set registers $cell 1 }
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set clock_pins $pin 1 }
puts "power split: [dict size $registers] registers, [dict size $macros] macros"

# Trace each macro input back through its buffers, hold buffers included,
# to the cell that sets its value. The nets on the way, the source's net
# included, are the nets into the macro pins, and their switching, with
# the buffers' own power, is kept on a line of its own.
set macro_nets [dict create]
set macro_buffers [dict create]
set queue {}
dict for {macro -} $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set net [net_of $pin]
        if {$net ne "" && ![dict exists $clock_nets $net]} { lappend queue $net }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $macro_nets $net]} continue
    dict set macro_nets $net 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] && ![dict exists $tree_cells $cell]} {
            dict set macro_buffers $cell 1
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                lappend queue [net_of $input]
            }
        }
    }
}
puts "power split: [dict size $macro_nets] nets and [dict size $macro_buffers] buffers in front of the macro pins"

# Name a cell's unit from its path
proc unit_of_name {name} {
    if {[regexp {^u_window\.g_bank\[[0-9]+\]\.u_loop\.} $name]} { return "u_window.g_bank\[*\].u_loop" }
    if {[regexp {^u_window\.(u_tail|u_self|u_crossbar|u_drain)\.} $name -> part]} { return "u_window.$part" }
    if {[string match "u_window.*" $name]} { return "u_window, other" }
    if {[regexp {^(u_front|u_update|u_sequencer|u_regfile|u_apb_bridge)\.} $name -> unit]} { return $unit }
    if {[string first . $name] >= 0} { return "top level" }
    return ""
}

# Add a value under a key
proc add_to {dictionary key value} {
    upvar $dictionary weights
    if {[dict exists $weights $key]} { set value [expr {[dict get $weights $key] + $value}] }
    dict set weights $key $value
}

# Share a cell without a unit in its name out over the units of its loads,
# in proportion to its load pins. Synthesis leaves the flattened logic
# without one, and the layout tool names its tree, repair and hold buffers
# by itself.
interp recursionlimit {} 100000
proc load_share {cell} {
    global shares registers
    if {[info exists shares($cell)]} { return $shares($cell) }
    set weights [dict create]
    set loads 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [net_of $output]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            incr loads
            set load [get_cells -of_objects $pin]
            set unit [unit_of_name [get_full_name $load]]
            if {$unit eq "" && [dict exists $registers $load]} { set unit "top level" }
            if {$unit ne ""} {
                add_to weights $unit 1.0
            } else {
                dict for {unit weight} [load_share $load] { add_to weights $unit $weight }
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            incr loads
            add_to weights "top level" 1.0
        }
    }
    if {$loads == 0} {
        set shares($cell) [dict create "top level" 1.0]
    } else {
        set shares($cell) [dict map {unit weight} $weights { expr {$weight / $loads} }]
    }
    return $shares($cell)
}

# Take every cell's power
set power [dict create]
foreach cell $cells {
    dict set power $cell [lrange [sta::instance_power $cell tt] 0 2]
}
set timer_total [lindex [sta::design_power tt] 3]
puts [format "power split: power of %d cells taken, timer's total %.3f mW" [llength $cells] [expr {1e3 * $timer_total}]]

# Time the registers again with every pin but the clock held still at its
# own duty. What they draw then is the clock's share of their internal
# power, and the rest goes with their data. Each duty is taken as it was
# annotated, because the timer reports it rounded, which shifts the
# registers' state-dependent power. Every duty is read before the first
# change, since a change makes the timer propagate the activity again on
# the next read.
set held {}
dict for {register -} $registers {
    foreach pin [get_pins -of_objects $register] {
        if {[dict exists $clock_pins $pin] || [net_of $pin] eq ""} continue
        if {[info exists ::activity_duty($pin)]} {
            lappend held $pin $::activity_duty($pin)
        } else {
            lappend held $pin [lindex [get_property $pin activity] 1]
        }
    }
}
foreach {pin duty} $held {
    set_power_activity -pins $pin -density 0 -duty $duty
}
# Take the clock's share
set clock_part [dict create]
dict for {register -} $registers {
    lassign [sta::instance_power $register tt] internal switching leakage
    lassign [dict get $power $register] full_internal - full_leakage
    if {$internal > $full_internal * (1 + 1e-5) + 1e-15} {
        error "power split: [get_full_name $register] draws more with its data held than with it"
    }
    if {abs($leakage - $full_leakage) > 1e-6 * $full_leakage + 1e-15} {
        error "power split: [get_full_name $register] changed its leakage when its data was held"
    }
    dict set clock_part $register $internal
}
puts "power split: clock share of [dict size $clock_part] registers taken"

# Add each cell's power to its groups and units
set groups {clock_tree register_clock register_data combinational macro_inputs leakage_lvt leakage_rvt leakage_slvt macros}
foreach group $groups { set total($group) 0.0 }
set units {u_front u_window.u_tail u_window.u_self u_window.u_crossbar u_window.u_drain "u_window.g_bank\[*\].u_loop"
    "u_window, other" u_update u_sequencer u_regfile u_apb_bridge "top level"}
foreach cell $cells {
    lassign [dict get $power $cell] internal switching leakage
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set parts [dict create]

    # Split the cell's power
    if {[dict exists $macros $cell]} {
        dict set parts macros [expr {$internal + $switching + $leakage}]
    } else {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} {
            dict set parts [dict get {L leakage_lvt R leakage_rvt SL leakage_slvt} $vt] $leakage
        } elseif {$leakage != 0} {
            error "power split: $name ($ref) has leakage but no threshold in its name"
        }
        set outputs [lmap pin [get_pins -of_objects $cell -filter "direction == output"] { net_of $pin }]
        set into_macros [llength [lmap net $outputs { if {$net ne "" && [dict exists $macro_nets $net]} { set net } else continue }]]
        if {$into_macros > 0 && $into_macros < [llength $outputs] && $switching != 0} {
            error "power split: $name drives nets into the macro pins and others, and its switching cannot be split"
        }
        set switching_group ""
        if {[dict exists $tree_cells $cell]} {
            dict set parts clock_tree $internal
            set switching_group clock_tree
        } elseif {[dict exists $registers $cell]} {
            set clock [dict get $clock_part $cell]
            dict set parts register_clock $clock
            dict set parts register_data [expr {$internal - $clock}]
            set switching_group register_data
        } elseif {[dict exists $macro_buffers $cell]} {
            dict set parts macro_inputs $internal
            set switching_group macro_inputs
        } else {
            dict set parts combinational $internal
            set switching_group combinational
        }
        if {$into_macros > 0} { set switching_group macro_inputs }
        add_to parts $switching_group $switching
    }

    # Find the cell's units
    set unit [unit_of_name $name]
    if {$unit ne ""} {
        set share [dict create $unit 1.0]
    } elseif {[dict exists $registers $cell] || [dict exists $macros $cell]} {
        set share [dict create "top level" 1.0]
    } else {
        set share [load_share $cell]
    }

    dict for {group value} $parts {
        set total($group) [expr {$total($group) + $value}]
        dict for {unit weight} $share {
            set key [list $unit $group]
            if {![info exists by_unit($key)]} { set by_unit($key) 0.0 }
            set by_unit($key) [expr {$by_unit($key) + $weight * $value}]
        }
    }
}
puts "power split: groups and units summed"

# Check the sums against the timer's total
set group_total 0.0
foreach group $groups { set group_total [expr {$group_total + $total($group)}] }
set unit_total 0.0
foreach key [array names by_unit] { set unit_total [expr {$unit_total + $by_unit($key)}] }
foreach {label value} [list groups $group_total units $unit_total] {
    if {abs($value - $timer_total) > 1e-6 * $timer_total} {
        error [format "power split: the %s add up to %.6f mW, the timer's total is %.6f mW" $label [expr {1e3 * $value}] [expr {1e3 * $timer_total}]]
    }
}
foreach key [array names by_unit] {
    if {[lsearch -exact $units [lindex $key 0]] < 0} { error "power split: unknown unit [lindex $key 0]" }
}

# Add the specification's rating of each macro, which sign-off adds to the
# macro's Liberty power. A configuration at another clock gives its own
# ratings in mW (POWER_BANK_MW, POWER_TABLE_MW).
set bank_mw [expr {[info exists ::env(POWER_BANK_MW)] ? $::env(POWER_BANK_MW) : 2.5}]
set table_mw [expr {[info exists ::env(POWER_TABLE_MW)] ? $::env(POWER_TABLE_MW) : 0.8}]
set rating [dict create fakeregfile_128x64 [expr {$bank_mw * 1e-3}] fakeram7_256x32 [expr {$table_mw * 1e-3}]]

# Count a rating in the share of its clock's edges that reach the macro's
# clock pins, because it is an energy per access at that clock. A frame
# passes all of them, and a closed gate none.
set ratings 0.0
set full_ratings 0.0
set clock_shares [dict create]
dict for {macro -} $macros {
    set ref [get_property $macro ref_name]
    if {![dict exists $rating $ref]} { error "power split: no rating for macro $ref" }
    set edge_shares {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set net [net_of $pin]
        if {$net eq "" || ![dict exists $clock_nets $net]} continue
        set density [lindex [get_property $pin activity] 0]
        foreach clock [get_property $pin clocks] {
            set seconds [expr {[get_property $clock period] * [sta::unit_scale time]}]
            lappend edge_shares [expr {$density * $seconds / 2.0}]
        }
    }
    if {[llength $edge_shares] == 0} { error "power split: no clock reaches [get_full_name $macro]" }
    set clock_share [expr {[tcl::mathop::+ {*}$edge_shares] / [llength $edge_shares]}]
    if {$clock_share > 1.001} {
        error [format "power split: %s sees %.3f of its clock's edges" [get_full_name $macro] $clock_share]
    }
    set value [expr {[dict get $rating $ref] * $clock_share}]
    dict lappend clock_shares $ref $clock_share
    set ratings [expr {$ratings + $value}]
    set full_ratings [expr {$full_ratings + [dict get $rating $ref]}]
    set key [list [unit_of_name [get_full_name $macro]] macro_ratings]
    if {![info exists by_unit($key)]} { set by_unit($key) 0.0 }
    set by_unit($key) [expr {$by_unit($key) + $value}]
}
dict for {ref values} $clock_shares {
    puts [format "power split: %d %s at %.3f to %.3f of their clock's edges, rated %.3f mW each" [llength $values] $ref \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {1e3 * [dict get $rating $ref]}]]
}
set total(macro_ratings) $ratings
set with_ratings [expr {$timer_total + $ratings}]

# Write the split by group
set labels {
    clock_tree "Clock tree cells and nets"
    register_clock "Register clock pins"
    register_data "Register data"
    combinational "Combinational"
    macro_inputs "Nets into the macro pins"
    leakage_lvt "Leakage, LVT"
    leakage_rvt "Leakage, RVT"
    leakage_slvt "Leakage, SLVT"
    macros "Macros, Liberty"
    macro_ratings "Macros, specification's ratings"
}
set file [open $out/groups.tsv w]
puts $file "group\tmw\tshare"
puts "power split: by group, mW"
foreach group [concat $groups macro_ratings] {
    set mw [expr {1e3 * $total($group)}]
    puts $file [format "%s\t%.4f\t%.4f" [dict get $labels $group] $mw [expr {$total($group) / $with_ratings}]]
    puts [format "  %-34s %9.3f  %5.1f %%" [dict get $labels $group] $mw [expr {100 * $total($group) / $with_ratings}]]
}
set cells_mw [expr {1e3 * ($timer_total - $total(macros))}]
puts $file [format "Standard cells\t%.4f\t%.4f" $cells_mw [expr {1e-3 * $cells_mw / $with_ratings}]]
puts $file [format "Timer total\t%.4f\t%.4f" [expr {1e3 * $timer_total}] [expr {$timer_total / $with_ratings}]]
puts $file [format "Total with ratings\t%.4f\t1.0000" [expr {1e3 * $with_ratings}]]
close $file
puts [format "  %-34s %9.3f" "Standard cells" $cells_mw]
puts [format "  %-34s %9.3f" "Timer total" [expr {1e3 * $timer_total}]]
puts [format "  %-34s %9.3f" "Total with ratings" [expr {1e3 * $with_ratings}]]

# Write the split by unit, with one leakage column
set columns {clock_tree register_clock register_data combinational macro_inputs leakage macros macro_ratings}
set file [open $out/units.tsv w]
puts $file [join [concat unit $columns total] \t]
puts "power split: by unit, mW"
puts [format "  %-28s %8s %8s %8s %8s %8s %8s %8s %8s %8s" unit tree reg_clk reg_data comb macro_in leakage macros ratings total]
foreach unit $units {
    set row {}
    set sum 0.0
    foreach column $columns {
        set value 0.0
        set members [expr {$column eq "leakage" ? {leakage_lvt leakage_rvt leakage_slvt} : [list $column]}]
        foreach group $members {
            if {[info exists by_unit([list $unit $group])]} { set value [expr {$value + $by_unit([list $unit $group])}] }
        }
        lappend row [expr {1e3 * $value}]
        set sum [expr {$sum + $value}]
    }
    lappend row [expr {1e3 * $sum}]
    puts $file [join [concat [list $unit] [lmap value $row { format %.4f $value }]] \t]
    puts [format "  %-28s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $unit {*}$row]
}
close $file

# Compare with sign-off's figures
if {[info exists ::env(POWER_SIGNOFF)] && $::env(POWER_SIGNOFF) ne ""} {
    set file [open $::env(POWER_SIGNOFF) r]
    set report [read $file]
    close $file
    if {![regexp {"figures"\s*:\s*\{([^{}]*)\}} $report -> figures]
        || ![regexp {"power_mw"\s*:\s*([-0-9.eE+]+)} $figures -> signoff_mw]
        || ![regexp {"macro_power_mw"\s*:\s*([-0-9.eE+]+)} $figures -> signoff_macro_mw]} {
        error "power split: no power_mw and macro_power_mw figures in $::env(POWER_SIGNOFF)"
    }
    set difference [expr {1e3 * $with_ratings - $signoff_mw}]
    puts [format "power split: total %.3f mW, sign-off's power_mw %.3f mW, difference %+.4f mW (%+.4f %%)" \
        [expr {1e3 * $with_ratings}] $signoff_mw $difference [expr {100 * $difference / $signoff_mw}]]

    # Add every rating in full, as sign-off does
    set full_total [expr {1e3 * ($timer_total + $full_ratings)}]
    puts [format "power split: total with every rating in full %.3f mW, difference %+.4f mW (%+.4f %%)" \
        $full_total [expr {$full_total - $signoff_mw}] [expr {100 * ($full_total - $signoff_mw) / $signoff_mw}]]
    set signoff_cells [expr {$signoff_mw - $signoff_macro_mw}]
    puts [format "power split: standard cells %.3f mW, sign-off's power_mw less macro_power_mw %.3f mW, difference %+.4f mW" \
        $cells_mw $signoff_cells [expr {$cells_mw - $signoff_cells}]]
}
puts "power split: written to $out/groups.tsv and $out/units.tsv"
