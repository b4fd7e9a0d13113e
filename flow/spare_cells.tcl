# Jerez-OGF spare cells

source flow/libraries.tcl
read_db $build/3_2_scan_stitch.odb
source flow/settings.tcl
source flow/spare_plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Collect the macros, each grown by its 1 um halo.
set halo 1.0
set macros {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
        [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
    if {[$master getName] eq "fakeregfile_128x64"} {
        regexp {\[(\d+)\\?\]} [$inst getName] -> number
        dict set banks $number $box
    }
}

# Move a point that falls on a macro to the nearest side of it that lies
# in the core, a little clear of the halo.
proc clear_of_macros {x y} {
    global macros core_lx core_ly core_ux core_uy
    foreach macro $macros {
        lassign $macro lx ly ux uy
        if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
        set best ""
        foreach {distance nx ny} [list [expr {$x - $lx}] [expr {$lx - 2.0}] $y [expr {$ux - $x}] [expr {$ux + 2.0}] $y \
                                       [expr {$y - $ly}] $x [expr {$ly - 1.0}] [expr {$uy - $y}] $x [expr {$uy + 1.0}]] {
            if {$nx < $core_lx || $nx > $core_ux || $ny < $core_ly || $ny > $core_uy} continue
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}

# Lay the lattice over the core, and add one point in the middle of each
# bank channel.
set columns [expr {round(($core_ux - $core_lx) / $spare_pitch)}]
set lines [expr {round(($core_uy - $core_ly) / $spare_pitch)}]
set points {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_lx + ($column + 0.5) * ($core_ux - $core_lx) / $columns}]
        set y [expr {$core_ly + ($line + 0.5) * ($core_uy - $core_ly) / $lines}]
        lappend points [clear_of_macros $x $y]
    }
}
for {set pair 0} {$pair < $spare_channels} {incr pair} {
    set even [dict get $banks [expr {2 * $pair}]]
    set odd [dict get $banks [expr {2 * $pair + 1}]]
    lappend points [list [expr {([$even xMax] + [$odd xMin]) / 2.0 / $dbu}] [expr {([$even yMin] + [$even yMax]) / 2.0 / $dbu}]]
}

# Note what each row already holds fixed (taps and end caps), as spans
# in database units.
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc span_free {row_y lx ux} {
    global taken
    if {![dict exists $taken $row_y]} { return 1 }
    foreach span [dict get $taken $row_y] {
        if {$lx < [lindex $span 1] && $ux > [lindex $span 0]} { return 0 }
    }
    return 1
}

# Find the free span of a cluster's width nearest a point: the rows by
# distance, and along each row the site steps by distance.
proc cluster_site {x y width} {
    global block dbu
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
        if {$distance > 10.0} continue
        lappend candidates [list $distance $row]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + round(($x * $dbu - $width / 2.0 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            foreach sign {1 -1} {
                set lx [expr {$start + $sign * $step * $site}]
                set ux [expr {$lx + $width}]
                if {$lx < [$box xMin] || $ux > [$box xMax]} continue
                if {[span_free [$box yMin] $lx $ux]} { return [list $row $lx] }
            }
        }
    }
    error "spare: no free span of [expr {double($width) / $dbu}] um near ($x, $y)"
}

# Place each cluster in one row, hold every input at the cluster's tie
# cell, and mark the cells and the tie net so that no later stage sizes,
# moves or removes them.
set cluster_width 0
foreach name $spare_cluster { incr cluster_width [[$db findMaster $name] getWidth] }
set index 0
set cells 0
set area 0.0
foreach point $points {
    lassign $point x y
    lassign [cluster_site $x $y $cluster_width] row lx
    set row_y [[$row getBBox] yMin]
    set net [odb::dbNet_create $block "spare_${index}_tie"]
    set position $lx
    set slot 0
    foreach name $spare_cluster {
        set master [$db findMaster $name]
        set kind [lindex [split $name _] 0]
        set inst [odb::dbInst_create $block $master "spare_${index}_${slot}_$kind"]
        $inst setOrient [$row getOrient]
        $inst setLocation $position $row_y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} continue
            if {[$iterm isInputSignal] || ($kind eq "TIELOx1" && [$iterm isOutputSignal])} {
                $iterm connect $net
            }
        }
        $inst setDoNotTouch 1
        incr position [$master getWidth]
        incr slot
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    $net setDoNotTouch 1
    dict lappend taken $row_y [list $lx $position]
    puts [format "spare: cluster %d at (%.3f, %.3f) um" $index [expr {double($lx) / $dbu}] [expr {double($row_y) / $dbu}]]
    incr index
}
global_connect
puts [format "spare: %d clusters, %d cells, %.1f um2, on a %d x %d lattice and %d channels" $index $cells $area $columns $lines $spare_channels]

write_db $build/3_3_spare_cells.odb
write_def $build/3_3_spare_cells.def
