# Jerez-OGF power grid

source flow/libraries.tcl
read_db $build/2_2_scan_swap.odb
source flow/settings.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the top's feed lattice: 50 um a rail, with rows 50 um apart centred
# on the die, so that one row runs along each macro row and one along the
# spine. Along a row the rails alternate every 25 um. VSS stands half an
# M8 pitch north of VDD, so that every point lands on an M8 strap of its
# own rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set feed_pitch 50.0
set m8_pitch [expr {$feed_pitch / 8}]
set m9_pitch [expr {$feed_pitch / 9}]
set feed_x(VDD) [expr {[$die dx] / double($dbu) / 2 - $feed_pitch / 4}]
set feed_y(VDD) [expr {[$die dy] / double($dbu) / 2 - $m8_pitch / 4}]
set feed_x(VSS) [expr {$feed_x(VDD) + $feed_pitch / 2}]
set feed_y(VSS) [expr {$feed_y(VDD) + $m8_pitch / 2}]

# Lay the M8 straps on an eighth and the M9 straps on a ninth of the feed
# pitch a rail, VDD first and VSS half a pitch on, so that the feed rows of
# each rail lie on its M8 straps. The odd divisor puts a VSS M9 strap
# halfway between two VDD straps, under every VSS feed column. M8 takes the
# kit's largest width (2 um). M9 is 1.77 um wide, which leaves the 1 um
# between rails that the rule deck needs beside a long strap.
set m8_width 2.0
set m9_width 1.77
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m8_offset [expr {fmod($feed_y(VDD) - [$core yMin] / double($dbu) + $feed_pitch, $m8_pitch)}]
set m9_offset [expr {fmod($feed_x(VDD) - [$core xMin] / double($dbu) + $feed_pitch, $m9_pitch)}]

# Lay the core M5 straps at a pitch near 2.7 um that divides the pitch of
# the bank pairs, and phase them so that a strap of each rail stands close
# to the first and last site of every row beside a bank's pin edge, where
# the bank's clock buffer sits. Core straps stop at the macro halo, and a
# cell beyond the last strap hangs on its rails alone.
set row_ends {}
set pair_starts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        lappend row_ends [expr {[$box xMax] / double($dbu) + 1.0}] 1
        lappend pair_starts [expr {[$box xMin] / double($dbu)}]
    } else {
        lappend row_ends [expr {[$box xMin] / double($dbu) - 1.0}] -1
    }
}
set pair_starts [lsort -real -unique $pair_starts]
set pair_pitch [expr {([lindex $pair_starts end] - [lindex $pair_starts 0]) / ([llength $pair_starts] - 1)}]
set m5_pitch [expr {$pair_pitch / round($pair_pitch / 2.7)}]
set m5_width [expr {[info exists ::env(PDN_CORE_M5_WIDTH)] ? $::env(PDN_CORE_M5_WIDTH) : 0.216}]
set m5_spacing 0.072
set core_x [expr {[$core xMin] / double($dbu)}]
set m5_offset 0.0
set best_gap inf
for {set offset 0.0} {$offset < $m5_pitch} {set offset [expr {$offset + 0.048}]} {
    set worst 0.0
    foreach {row_end side} $row_ends {
        foreach rail_shift [list 0.0 [expr {$m5_width + $m5_spacing}]] {
            set first [expr {$core_x + $offset + $rail_shift + $m5_width / 2}]
            set steps [expr {($row_end - $side * $m5_width / 2 - $first) / $m5_pitch}]
            set centre [expr {$first + $m5_pitch * ($side > 0 ? ceil($steps) : floor($steps))}]
            set worst [expr {max($worst, abs($centre - $row_end))}]
        }
    }
    if {$worst < $best_gap} {
        set best_gap $worst
        set m5_offset $offset
    }
}
puts [format "pdn: core M5 pitch %.4f um, offset %.3f um, every bank's pin-side row end within %.2f um of a strap of each rail" \
    $m5_pitch $m5_offset $best_gap]

# Standard cell grid: M1 and M2 rails, M5 and M6 straps, M7 straps, and the
# M8 and M9 mesh on which the top's power lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
# The core M6 and M7 pitches can be set (PDN_CORE_M6_PITCH,
# PDN_CORE_M7_PITCH). Every configuration keeps the base's M7 pitch, under
# which the M7 to M8 vias stay the base's. The M7 straps stand at 5.4 um,
# twice as dense as on the die of release 1.1, because the feed points lie
# farther from the banks' clock buffers and the block draws about a
# twentieth more: at 10.8 um the drop on VDD read 1.60% (run route-8).
set core_m6_pitch [expr {[info exists ::env(PDN_CORE_M6_PITCH)] ? $::env(PDN_CORE_M6_PITCH) : 2.7}]
set core_m7_pitch [expr {[info exists ::env(PDN_CORE_M7_PITCH)] ? $::env(PDN_CORE_M7_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $core_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts at 78 nm and the M8 to M9 cuts at 114 nm, which
# the rule deck needs; the default arrays are too dense.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: strap the M4 supply pins of the banks and the table with wide
# M5, whose vias down to the pins take seven cuts, and lay dense M7 straps
# over the macro rows, which draw four fifths of the block's current.
# Signals cross the banks mostly on M6, which keeps its pitch with straps
# 0.416 um wide (PDN_MACRO_M6_WIDTH).
set macro_m6_width [expr {[info exists ::env(PDN_MACRO_M6_WIDTH)] ? $::env(PDN_MACRO_M6_WIDTH) : 0.416}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.132 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width $macro_m6_width -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# Check that every feed whose strap fits inside the core lands on an M9
# strap of its rail and on an M8 strap of its rail. A strap within half
# its width of the core edge is not laid.
proc strap_centres {block net_name layer_name} {
    set centres {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            if {$layer_name eq "M9"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $centres]
}

proc feeds_off_strap {centres first pitch low high dbu} {
    set missed {}
    set position [expr {$first - floor($first / $pitch) * $pitch}]
    for {} {$position < $high} {set position [expr {$position + $pitch}]} {
        if {$position < $low} continue
        set nearest [lindex [lsort -real [lmap centre $centres {expr {abs($centre / double($dbu) - $position)}}]] 0]
        if {$nearest eq "" || $nearest > 0.05} { lappend missed [format %.3f $position] }
    }
    return $missed
}

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
foreach net_name {VDD VSS} {
    set columns [feeds_off_strap [strap_centres $block $net_name M9] $feed_x($net_name) $feed_pitch \
        [expr {$core_lx + $m9_width / 2}] [expr {$core_ux - $m9_width / 2}] $dbu]
    set rows [feeds_off_strap [strap_centres $block $net_name M8] $feed_y($net_name) $feed_pitch \
        [expr {$core_ly + $m8_width / 2}] [expr {$core_uy - $m8_width / 2}] $dbu]
    if {[llength $columns] || [llength $rows]} {
        error "pdn: $net_name feeds off its straps at x = {$columns} and y = {$rows} um"
    }
    puts [format "pdn: %s feeds at x = %.3f and y = %.3f um modulo %.0f um, each on an M8 and M9 strap of %s" \
        $net_name [expr {fmod($feed_x($net_name), $feed_pitch)}] [expr {fmod($feed_y($net_name), $feed_pitch)}] $feed_pitch $net_name]
}

# List the feed points as the sign-off configuration's power sources. A
# column in the margin outside the core, or too near its edge for a strap,
# moves onto the nearest strap of its rail.
foreach net_name {VDD VSS} {
    set centres [lmap centre [strap_centres $block $net_name M9] {expr {$centre / double($dbu)}}]
    set points {}
    for {set x [expr {fmod($feed_x($net_name), $feed_pitch)}]} {$x < [$die dx] / double($dbu)} {set x [expr {$x + $feed_pitch}]} {
        set strap [lindex $centres 0]
        foreach centre $centres {
            if {abs($centre - $x) < abs($strap - $x)} { set strap $centre }
        }
        for {set y [expr {fmod($feed_y($net_name), $feed_pitch)}]} {$y < [$die dy] / double($dbu)} {set y [expr {$y + $feed_pitch}]} {
            lappend points [format {["M9", %.3f, %.3f]} $strap $y]
        }
    }
    puts "pdn: sources.$net_name = \[[join $points {, }]\]"
}

write_db $build/2_3_pdn.odb
write_def $build/2_3_pdn.def
