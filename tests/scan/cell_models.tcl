# Cell models in three threshold flavors

# The kit ships behavioral models of its RVT cells only. Write one file that
# holds them with each primitive once, followed by copies of the modules
# renamed for the LVT and SLVT cells, which share the RVT function.
lassign $argv model_dir output

set primitives [dict create]
set modules {}
set text {}
foreach path [lsort [glob $model_dir/asap7sc7p5t_*_RVT_*.v]] {
    set source [read [open $path]]
    set kept {}
    set inside ""
    set block {}
    foreach line [split $source \n] {
        if {$inside eq "" && [regexp {^primitive\s+(\w+)} $line -> name]} {
            set inside primitive
            set block [list $line]
            continue
        }
        if {$inside eq "" && [regexp {^module\s+\w+} $line]} {
            set inside module
            set block [list $line]
            continue
        }
        if {$inside eq ""} {
            lappend kept $line
            continue
        }
        lappend block $line
        if {$inside eq "primitive" && [regexp {^endprimitive} $line]} {
            if {![dict exists $primitives $name]} {
                dict set primitives $name 1
                lappend kept {*}$block
            }
            set inside ""
        } elseif {$inside eq "module" && [regexp {^endmodule} $line]} {
            lappend kept {*}$block
            lappend modules [join $block \n]
            set inside ""
        }
    }
    lappend text [join $kept \n]
}

# Copy the modules for the other flavors.
foreach flavor {L SL} {
    lappend text "`timescale 1ns/10ps"
    lappend text "`celldefine"
    foreach module $modules {
        lappend text [string map [list _ASAP7_75t_R _ASAP7_75t_$flavor] $module]
    }
    lappend text "`endcelldefine"
}

set file [open $output w]
puts $file [join $text \n]
close $file
puts "cell models: [llength $modules] modules in three flavors, [dict size $primitives] primitives, $output"
