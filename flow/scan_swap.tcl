# Jerez-OGF scan flop swap

source flow/libraries.tcl
read_db $build/2_1_floorplan.odb
source flow/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Swap every flop for its scan twin. Both have D, CLK and QN (ASAP7's scan
# flop has no Q), so the function keeps its polarity, and the stitch wires
# SE and SI. The twin has more pins, so it is a new instance under the old
# name, with the old one's connections and region. Flops with an
# asynchronous reset have no scan twin: those must be the four reset
# synchronizer flops.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        set name [$inst getName]
        $inst rename "${name}_plain"
        set twin [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt] $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$twin findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $twin }
        odb::dbInst_destroy $inst
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend kept [list [$inst getName] $master]
    }
}
puts "scan swap: $swapped flops take their scan twin"
foreach item $kept { puts "scan swap: not swapped [join $item { }]" }
if {[llength $kept] != 4 || [llength [lsearch -all -regexp -index 1 $kept {^DFFASRHQN}]] != 4} {
    error "scan swap: [llength $kept] flops have no scan twin, where the four reset synchronizer flops are expected"
}

write_db $build/2_2_scan_swap.odb
write_def $build/2_2_scan_swap.def
