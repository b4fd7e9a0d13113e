# Jerez-OGF floorplan and scan check

# Reads a placed DEF (CHECK_DEF, by default the flow's placement) and the
# flow's settings, and fails on any miss of the floorplan and scan targets.
set platform $::env(PLATFORM_DIR)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(FLOW_BUILD)/3_4_place.def"}]
puts "check: $def"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $def

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "check: pass  $name: $detail"
    } else {
        puts "check: FAIL  $name: $detail"
        incr failures
    }
}

proc um {value} { expr {$value / $::dbu} }

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_w [expr {$core_ux - $core_lx}]
set core_h [expr {$core_uy - $core_ly}]

# outline and utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
verdict "core aspect" [expr {abs($core_w / $core_h - 1.6) <= 0.05}] \
    [format "core %.3f x %.3f um, %.2f:1 west to east (1.6 wanted)" $core_w $core_h [expr {$core_w / $core_h}]]
puts [format "check: note  placed utilization %.1f%% of the core (cells %.0f, macros %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}] $cell_area $macro_area]

# Starting utilization, counted as the specification does on the stage
# that adds the spare cells (START_DEF): scan-twin cells, spare cells and
# macros, without taps, and the hold buffers that the floorplan stage
# estimates, at BUFx2 size.
# The core is frozen, so the start is held within 51% to 53%, the range
# that the outline's limits take for 52%; a configuration may set its own
# range (START_UTILIZATION_RANGE).
set start_min 51.0
set start_max 53.0
if {[info exists ::env(START_UTILIZATION_RANGE)]} { lassign $::env(START_UTILIZATION_RANGE) start_min start_max }
set start_def [expr {[info exists ::env(START_DEF)] ? $::env(START_DEF) : "[file dirname $def]/3_3_spare_cells.def"}]
set hold_buffers ""
regexp -line {^set hold_buffers (\d+)} [read [open flow/floorplan.tcl]] -> hold_buffers
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set start_area 0.0
set components 0
set unknown {}
set spares [dict create]
set text [read [open $start_def]]
set section [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
foreach {match name master_name} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} $section] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { lappend unknown $master_name; continue }
    if {[string match TAPCELL* $master_name]} continue
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr components
    if {[string match spare_* $name]} { dict set spares $name $master_name }
}
if {$hold_buffers eq "" || $components == 0 || [llength $unknown]} {
    verdict "starting utilization" 0 "could not count $start_def: $components components, hold estimate '$hold_buffers', unknown masters [lrange $unknown 0 3]"
} else {
    set start_area [expr {$start_area + $hold_buffers * [um [$buffer getWidth]] * [um [$buffer getHeight]]}]
    set start [expr {100 * $start_area / ($core_w * $core_h)}]
    verdict "starting utilization" [expr {$start >= $start_min && $start <= $start_max}] \
        [format "%.2f%% of the core at the start (%.0f um2: %d components of %s and %d estimated hold buffers); %.1f%% to %.1f%% wanted" \
            $start $start_area $components [file tail $start_def] $hold_buffers $start_min $start_max]
}

# spare cells: every one of the start kept, unchanged in type
set kept 0
set changed {}
dict for {name master_name} $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} { lappend changed $name; continue }
    incr kept
}
verdict "spare cells" [expr {[dict size $spares] > 0 && ![llength $changed]}] \
    "$kept of [dict size $spares] spare cells kept in type [lrange $changed 0 3]"

# macros
set banks {}
set tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {
            regexp {\[(\d+)\\?\]} [$inst getName] -> number
            dict set banks $number $inst
        }
        fakeram7_256x32 { lappend tables $inst }
    }
}
verdict "macro count" [expr {[dict size $banks] == 16 && [llength $tables] == 1}] "[dict size $banks] banks, [llength $tables] table"

proc box {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# The macro rows stand inside the core edges by the floorplan's inset.
set tolerance 0.05
set bank_inset ""
regexp -line {^set bank_inset ([\d.]+)} [read [open flow/floorplan.tcl]] -> bank_inset
for {set pair 0} {$pair < 8 && [dict size $banks] == 16} {incr pair} {
    set even [dict get $banks [expr {2 * $pair}]]
    set odd [dict get $banks [expr {2 * $pair + 1}]]
    lassign [box $even] even_lx even_ly even_ux even_uy
    lassign [box $odd] odd_lx odd_ly odd_ux odd_uy
    if {$pair < 4} {
        set inset [list [expr {$core_uy - $even_uy}] [expr {$core_uy - $odd_uy}]]
        set edge north
    } else {
        set inset [list [expr {$even_ly - $core_ly}] [expr {$odd_ly - $core_ly}]]
        set edge south
    }
    set placed [expr {$bank_inset ne "" && abs([lindex $inset 0] - $bank_inset) <= $tolerance && abs([lindex $inset 1] - $bank_inset) <= $tolerance}]
    verdict "pair $pair edge" $placed [format "banks %d and %d %.2f and %.2f um from the %s core edge (%s wanted)" \
        [expr {2 * $pair}] [expr {2 * $pair + 1}] {*}$inset $edge $bank_inset]

    # The even bank is mirrored so its pins (on the macro's west side in R0)
    # face east, and the odd bank's face west, so the two face each other;
    # the north row is also flipped north to south.
    set even_orient [$even getOrient]
    set odd_orient [$odd getOrient]
    set wanted [expr {$pair < 4 ? {R180 MX} : {MY R0}}]
    verdict "pair $pair pins" [expr {[list $even_orient $odd_orient] eq $wanted && $even_ux < $odd_lx}] \
        "even bank $even_orient, odd bank $odd_orient, even to the west"
    set channel [expr {$odd_lx - $even_ux}]
    verdict "pair $pair channel" [expr {$channel >= 23.0 && $channel <= 25.0}] [format "%.2f um between the facing banks (about 24)" $channel]
    if {$pair % 4 != 3} {
        lassign [box [dict get $banks [expr {2 * $pair + 2}]]] next_lx
        set gap [expr {$next_lx - $odd_ux}]
        verdict "pair $pair back to back" [expr {abs($gap) <= $tolerance}] [format "%.3f um to pair %d" $gap [expr {$pair + 1}]]
    }
}

foreach table $tables {
    lassign [box $table] table_lx table_ly table_ux table_uy
    set west_of_banks 1
    dict for {number bank} $banks {
        if {[lindex [box $bank] 0] < $table_ux} { set west_of_banks 0 }
    }
    verdict table [expr {[$table getOrient] eq "MY" && abs($table_ly - $core_ly) <= $tolerance && abs($table_lx - $core_lx) <= $tolerance && $west_of_banks}] \
        [format "%s at (%.2f, %.2f), flush with the south and west core edges, west of the banks" [$table getOrient] $table_lx $table_ly]
}

# keep-outs: no row under a macro, and no cell within 1 um of one
set halo 1.0
set rows_under 0
foreach row [$block getRows] {
    lassign [list [um [[$row getBBox] xMin]] [um [[$row getBBox] yMin]] [um [[$row getBBox] xMax]] [um [[$row getBBox] yMax]]] row_lx row_ly row_ux row_uy
    foreach macro [concat [dict values $banks] $tables] {
        lassign [box $macro] lx ly ux uy
        if {$row_lx < $ux && $row_ux > $lx && $row_ly < $uy && $row_uy > $ly} { incr rows_under }
    }
}
verdict "rows under macros" [expr {$rows_under == 0}] "$rows_under rows overlap a macro"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box $inst] cell_lx cell_ly cell_ux cell_uy
    foreach macro [concat [dict values $banks] $tables] {
        lassign [box $macro] lx ly ux uy
        if {$cell_lx < $ux + $halo - $tolerance && $cell_ux > $lx - $halo + $tolerance && $cell_ly < $uy + $halo - $tolerance && $cell_uy > $ly - $halo + $tolerance} {
            incr intruders
        }
    }
}
verdict "macro halo" [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# pins by interface and edge
set die [$block getDieArea]
set sides {}
set unplaced {}
set high_layers {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {![llength $pins]} { lappend unplaced $name; continue }
    set pin_box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[scan $layer M%d level] == 1 && $level > 7} { lappend high_layers $name }
    set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set side [lindex [lsort -real -index 1 [list \
        [list west [expr {$x - [um [$die xMin]]}]] [list east [expr {[um [$die xMax]] - $x}]] \
        [list south [expr {$y - [um [$die yMin]]}]] [list north [expr {[um [$die yMax]] - $y}]]]] 0 0]
    dict set sides $name [list $side $x $y]
}
verdict "pins placed" [expr {![llength $unplaced]}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict "pin layers" [expr {![llength $high_layers]}] "[llength $high_layers] pins above M7 [lrange $high_layers 0 4]"

set north_end [expr {$core_ly + 0.75 * $core_h}]
set middle_low [expr {$core_ly + 0.25 * $core_h}]
set middle_high [expr {$core_ly + 0.75 * $core_h}]
foreach {pattern wanted rule} {
    grid_in_*   west  middle
    meas_*      west  north_end
    grid_out_*  east  any
    apb_*       south any
    clk         south any
    pclk        south any
    rst_n       south any
    presetn     south any
    test_mode   south any
    scan_en     south any
    scan_in*    south any
    scan_out*   south any
} {
    set wrong {}
    set count 0
    dict for {name place} $sides {
        if {![string match $pattern $name]} continue
        incr count
        lassign $place side x y
        set ok [expr {$side eq $wanted}]
        if {$rule eq "middle"} { set ok [expr {$ok && $y >= $middle_low && $y <= $middle_high}] }
        if {$rule eq "north_end"} { set ok [expr {$ok && $y >= $north_end}] }
        if {!$ok} { lappend wrong $name }
    }
    set where [dict get {any "" middle " (middle half)" north_end " (northern quarter)"} $rule]
    verdict "pins $pattern" [expr {$count > 0 && ![llength $wrong]}] "[expr {$count - [llength $wrong]}] of $count on the $wanted edge$where [lrange $wrong 0 3]"
}

# port registers: measurement inputs in the north-west corner, grid-out
# outputs at the east edge
foreach {label pattern lx ly ux uy} [list \
    "measurement registers" meas_*_q* $core_lx [expr {$core_uy - 30.0}] [expr {$core_lx + 24.0}] $core_uy \
    "grid-out registers" u_update.out_* [expr {$core_ux - 12.0}] $core_ly $core_ux $core_uy] {
    set count 0
    set outside {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        incr count
        lassign [box $inst] cell_lx cell_ly cell_ux cell_uy
        if {$cell_lx < $lx - $tolerance || $cell_ux > $ux + $tolerance || $cell_ly < $ly - $tolerance || $cell_uy > $uy + $tolerance} {
            lappend outside [$inst getName]
        }
    }
    verdict $label [expr {$count > 0 && ![llength $outside]}] \
        [format "%d of %d within x %.1f to %.1f, y %.1f to %.1f um %s" [expr {$count - [llength $outside]}] $count $lx $ux $ly $uy [lrange $outside 0 2]]
}

# scan: every flop but the four reset synchronizer flops is a scan flop
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc through_buffers {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return [list flop $inst] }
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return [list gate $inst] }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
}
set synchronizers [llength [lsearch -all -regexp $plain_flops {reset_sync.*DFFASRHQN}]]
verdict "scan flops" [expr {[llength $plain_flops] == 4 && $synchronizers == 4}] \
    "[llength $scan_flops] scan flops; not scan: [join $plain_flops {, }]"

# Follow each chain back from scan_out through the gate, QN and SI.
set on_chain {}
set domain_of {}
foreach inst $scan_flops {
    lassign [through_buffers [[$inst findITerm CLK] getNet]] kind clock
    dict set domain_of [$inst getName] $clock
}
for {set chain 0} {$chain < 8} {incr chain} {
    set wanted [expr {$chain < 7 ? "clk" : "pclk"}]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set found [expr {$port eq "NULL" ? "" : [through_buffers [$port getNet]]}]
    set flops {}
    set problem ""
    if {[lindex $found 0] ne "gate"} {
        set problem "scan_out is not driven by a gate"
    } else {
        set gate [lindex $found 1]
        set from {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} { lappend from [through_buffers [$iterm getNet]] }
        }
        set last [lsearch -inline -index 0 $from flop]
        set test [lsearch -inline -index 0 $from port]
        if {$last eq "" || [lindex $test 1] ne "test_mode"} {
            set problem "scan_out is not the last flop gated by test_mode"
        } else {
            set inst [lindex $last 1]
            while {1} {
                if {[dict exists $on_chain [$inst getName]]} { set problem "a flop is on two chains"; break }
                dict set on_chain [$inst getName] $chain
                lappend flops $inst
                set before [through_buffers [[$inst findITerm SI] getNet]]
                if {[lindex $before 0] eq "port"} {
                    if {[lindex $before 1] ne "scan_in\[$chain\]"} { set problem "starts at [lindex $before 1]" }
                    break
                }
                if {[lindex $before 0] ne "flop"} { set problem "SI of [$inst getName] comes from no flop"; break }
                set inst [lindex $before 1]
            }
        }
    }
    set clocks [lsort -unique [lmap inst $flops { dict get $domain_of [$inst getName] }]]
    set enables [lsort -unique [lmap inst $flops { lindex [through_buffers [[$inst findITerm SE] getNet]] 1 }]]
    if {$problem eq "" && $clocks ne $wanted} { set problem "clocked by $clocks" }
    if {$problem eq "" && $enables ne "scan_en"} { set problem "enabled by $enables" }

    # No chain may end on a synchronizer's first stage, whose data comes from
    # a flop of the other clock.
    if {$problem eq "" && [llength $flops]} {
        set source [through_buffers [[[lindex $flops 0] findITerm D] getNet]]
        if {[lindex $source 0] eq "flop" && [dict exists $domain_of [[lindex $source 1] getName]] \
            && [dict get $domain_of [[lindex $source 1] getName]] ne $wanted} {
            set problem "ends on the synchronizer stage [[lindex $flops 0] getName]"
        }
    }
    verdict "chain $chain" [expr {$problem eq "" && [llength $flops] > 0}] \
        "[llength $flops] flops on $wanted [expr {$problem eq {} ? {} : "($problem)"}]"
}
verdict "chains cover" [expr {[dict size $on_chain] == [llength $scan_flops]}] "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"

# routing layers: signals on M7 at most, in the flow's settings and the limits
set settings [read [open flow/settings.tcl]]
set top ""
regexp -line {^set_routing_layers -signal M\d+-M(\d+)} $settings -> top
verdict "signal layers" [expr {$top ne "" && $top <= 7}] "the flow routes signals up to M$top"
set limits [read [open signoff/jerez_ogf.limits.toml]]
verdict "limits layers" [regexp -line {^top_layer = "M7"} $limits] "the limits name M7 as the top signal layer"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::dbWire_getShapes $wire] {
        if {[scan [[$shape getTechLayer] getName] M%d level] == 1 && $level > 7} { incr high_wires; break }
    }
}
verdict "signal wires" [expr {$high_wires == 0}] "$high_wires signal nets use a layer above M7"

if {$failures} {
    puts "check: FAIL, $failures checks failed"
    exit 1
}
puts "check: PASS"
