# Jerez-OGF power grid

source flow/libraries.tcl
read_db $build/2_2_scan_swap.odb
source flow/settings.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the top's feed lattice: 50 um a rail, centred on the die, with VSS
# half a pitch from VDD along both axes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set feed_pitch 50.0
set feed_x(VDD) [expr {[$die dx] / double($dbu) / 2 - $feed_pitch / 4}]
set feed_y(VDD) [expr {[$die dy] / double($dbu) / 2 - $feed_pitch / 4}]
set feed_x(VSS) [expr {$feed_x(VDD) + $feed_pitch / 2}]
set feed_y(VSS) [expr {$feed_y(VDD) + $feed_pitch / 2}]

# Lay the M8 and M9 straps on a seventh of the feed pitch a rail, VDD first
# and VSS half a pitch on. An odd divisor of the feed pitch puts a strap of
# each rail under each of its feed columns and rows, so that every feed
# meets an M8 and M9 crossing of its own rail. The straps take the kit's
# largest width (2 um) and leave 1.57 um between rails.
set mesh_pitch [expr {$feed_pitch / 7}]
set mesh_width 2.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m8_offset [expr {fmod($feed_y(VDD) - [$core yMin] / double($dbu) + $feed_pitch, $mesh_pitch)}]
set m9_offset [expr {fmod($feed_x(VDD) - [$core xMin] / double($dbu) + $feed_pitch, $mesh_pitch)}]

# Standard cell grid: M1 and M2 rails, M5 and M6 straps, M7 straps, and the
# M8 and M9 mesh on which the top's power lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts at 78 nm and the M8 to M9 cuts at 114 nm, which
# the rule deck needs; the default arrays are too dense.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: strap the M4 supply pins of the banks and the table with M5,
# and lay the densest M7 straps over the macro rows, which draw about
# 5 W/mm2.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# Check that every feed inside the core lands on an M9 strap of its rail
# and on an M8 strap of its rail.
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
        if {$nearest eq "" || $nearest > 0.01} { lappend missed [format %.3f $position] }
    }
    return $missed
}

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
foreach net_name {VDD VSS} {
    set columns [feeds_off_strap [strap_centres $block $net_name M9] $feed_x($net_name) $feed_pitch $core_lx $core_ux $dbu]
    set rows [feeds_off_strap [strap_centres $block $net_name M8] $feed_y($net_name) $feed_pitch $core_ly $core_uy $dbu]
    if {[llength $columns] || [llength $rows]} {
        error "pdn: $net_name feeds off its straps at x = {$columns} and y = {$rows} um"
    }
    puts [format "pdn: %s feeds at x = %.3f and y = %.3f um modulo %.0f um, each on an M8 and M9 strap of %s" \
        $net_name [expr {fmod($feed_x($net_name), $feed_pitch)}] [expr {fmod($feed_y($net_name), $feed_pitch)}] $feed_pitch $net_name]
}

write_db $build/2_3_pdn.odb
write_def $build/2_3_pdn.def
