# Jerez-OGF floorplan

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x32.lef
source flow/libraries.tcl
read_verilog $build/1_synth.v
link_design jerez_ogf
source flow/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cell and macro area, with every flop at the size of its scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Add the hold buffers at the macro inputs, as many as the first placement
# estimated with 30 ps of clock skew, at BUFx2 size.
set hold_buffers 1321
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set hold_area [expr {$hold_buffers * double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]

# Count the spare cells of the plan, one cluster a lattice point and one a
# bank channel.
source flow/spare_plan.tcl
set cluster_area 0.0
foreach name $spare_cluster {
    set master [$db findMaster $name]
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core for 52% starting utilization at 1.6:1 west to east. The
# height is rounded to a grid of 8 rows, so that both macro rows sit on M4
# tracks, and the width to 4 sites. The lattice, and with it the spare
# count, follows the core, so size it twice.
set row_height 0.270
set site_width 0.054
set utilization 0.52
set aspect 1.6
set spare_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set area [expr {($cell_area + $hold_area + $macro_area + $spare_area) / $utilization}]
    set rows [expr {8 * round(sqrt($area / $aspect) / (8 * $row_height))}]
    set sites [expr {4 * round($area / ($rows * $row_height) / (4 * $site_width))}]
    set clusters [expr {round($sites * $site_width / $spare_pitch) * round($rows * $row_height / $spare_pitch) + $spare_channels}]
    set spare_area [expr {$clusters * $cluster_area}]
}

# A frozen core (CORE_ROWS, CORE_SITES) is kept as it is, so that every
# configuration fits the same slot at the top.
if {[info exists ::env(CORE_ROWS)]} {
    set rows $::env(CORE_ROWS)
    set sites $::env(CORE_SITES)
    set clusters [expr {round($sites * $site_width / $spare_pitch) * round($rows * $row_height / $spare_pitch) + $spare_channels}]
    set spare_area [expr {$clusters * $cluster_area}]
}

puts [format "floorplan: cells %.0f um2 (scan twins), hold buffers %.0f um2, macros %.0f um2, %d spare clusters %.0f um2" \
    $cell_area $hold_area $macro_area $clusters $spare_area]
puts [format "floorplan: core %.3f x %.3f um, %d rows of %d sites, %.1f%% utilization" [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $sites \
    [expr {100 * ($cell_area + $hold_area + $macro_area + $spare_area) / ($sites * $site_width * $rows * $row_height)}]]
initialize_floorplan -rows $rows -sites $sites -core_space 2.16 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks
source flow/settings.tcl

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Find the banks by their bank number and the table.
set banks {}
set table {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> number] && ![regexp {_(\d+)[^0-9]*$} [$inst getName] -> number]} {
            error "floorplan: no bank number in [$inst getName]"
        }
        dict set banks $number [$inst getName]
    } elseif {$master eq "fakeram7_256x32"} {
        lappend table [$inst getName]
    }
}
if {[dict size $banks] != 16 || [llength $table] != 1} {
    error "floorplan: found [dict size $banks] banks and [llength $table] tables"
}

# Place the banks in eight pairs: pairs 0 to 3 along the north edge, 4 to
# 7 along the south edge. The even bank of a pair is mirrored so that its
# pins face east, across the channel, toward the odd bank's pins.
#
# The north row is also flipped north to south, so that every bank's clock
# pins, at the top of the macro in R0, face the spine and lie within 13 um
# of a feed row: the bank clock buffer beside them draws from the same
# grid as the bank, and at the north end of the row it read the block's
# worst drop (signoff-4).
#
# Each macro row stands 72 rows inside its core edge. The top's feed rows
# lie 50 um apart, centred on the die, and on this die the inset puts them
# within 2 um of the banks' middles. The inset is a multiple of 8 rows, so
# that both macro rows sit on M4 tracks. With 24 rows the feed rows lay
# 12 to 15 um off the banks' middles and the drop on VDD read 1.80%.
set bank_width 8.36
set bank_height 33.6
set channel 24.0
set bank_inset 19.44
set pair_width [expr {2 * $bank_width + $channel}]
set west_share 0.55
set field_x [expr {$core_lx + $west_share * ($core_ux - $core_lx - 4 * $pair_width)}]
for {set pair 0} {$pair < 8} {incr pair} {
    set x [expr {$field_x + ($pair % 4) * $pair_width}]
    set y [expr {$pair < 4 ? $core_uy - $bank_inset - $bank_height : $core_ly + $bank_inset}]
    set even_orient [expr {$pair < 4 ? "R180" : "MY"}]
    set odd_orient [expr {$pair < 4 ? "MX" : "R0"}]
    place_macro -macro_name [dict get $banks [expr {2 * $pair}]] -location [list $x $y] -orientation $even_orient
    place_macro -macro_name [dict get $banks [expr {2 * $pair + 1}]] -location [list [expr {$x + $bank_width + $channel}] $y] -orientation $odd_orient
}

# Place the table at the south end of the west region, pins facing east.
place_macro -macro_name [lindex $table 0] -location [list $core_lx $core_ly] -orientation MY

# Keep the measurement input registers in the north-west corner, within
# reach of both the west-edge pins and the ECO's pins on the western quarter
# of the north edge, and the grid-out registers at the east edge beside
# their pins, so that the ECO moves no flop.
proc port_region {name lx ly ux uy pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: $count flops in region $name"
}
set middle [expr {($core_ly + $core_uy) / 2}]
port_region measurement_registers $core_lx [expr {$core_uy - 30.0}] [expr {$core_lx + 24.0}] $core_uy meas_*_q*
port_region grid_out_registers [expr {$core_ux - 12.0}] [expr {$middle - 30.0}] $core_ux [expr {$middle + 30.0}] u_update.out_*

# Cut rows around the macros and place taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

# Place each interface's pins on its edge, in bit order, spaced by the pitch
# and pushed apart where groups meet.
proc place_edge {edge layer pins pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set last -1e9
    foreach {name position} [lsort -real -stride 2 -index 1 $pins] {
        set position [expr {max($position, $last + $pitch)}]
        set last $position
        switch $edge {
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
            south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
            north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Lay out a group of pins from a start position, one pitch apart.
proc group {names start step} {
    set pins {}
    foreach name $names {
        lappend pins $name $start
        set start [expr {$start + $step}]
    }
    return $pins
}

set pitch 0.384

# grid-in on the west edge, centred; measurements at its northern end
set grid_in [concat grid_in_tvalid [bus grid_in_tuser 4] [bus grid_in_tdata 128]]
set meas [concat meas_tvalid meas_tuser [bus meas_tdata 64]]
set west [group $grid_in [expr {$middle + $pitch * [llength $grid_in] / 2}] -$pitch]
lappend west {*}[group $meas [expr {$core_uy - 1.0}] -$pitch]
place_edge west M4 $west $pitch

# grid-out on the east edge, centred
set grid_out [concat grid_out_tvalid [bus grid_out_tuser 4] [bus grid_out_tdata 128]]
place_edge east M4 [group $grid_out [expr {$middle + $pitch * [llength $grid_out] / 2}] -$pitch] $pitch

# APB, pclk and presetn at the west end of the south edge, by the table;
# clk and rst_n in the middle under the tree's root; each clk chain's scan
# ports under the seventh of the die that the chain covers
set apb [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
set south [group [concat pclk presetn scan_in\[7\] scan_out\[7\] $apb] [expr {$core_lx + $bank_width + 2.0}] $pitch]
set centre [expr {($core_lx + $core_ux) / 2}]
lappend south {*}[group {test_mode scan_en rst_n clk} [expr {$centre - 3 * $pitch}] $pitch]
for {set chain 0} {$chain < 7} {incr chain} {
    set x [expr {$core_lx + ($chain + 0.5) * ($core_ux - $core_lx) / 7}]
    lappend south "scan_in\[$chain\]" $x "scan_out\[$chain\]" [expr {$x + $pitch}]
}
place_edge south M5 $south $pitch

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
