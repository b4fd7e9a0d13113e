# Jerez-OGF hand-off views of one routed database, in one session for one
# corner, one mode and one step, so that a view holds only the delays of
# its corner.
#
#   HANDOFF_DB      routed database (.odb)
#   HANDOFF_DIR     folder of the views
#   HANDOFF_CORNER  ss, tt or ff
#   HANDOFF_MODE    func or shift
#   HANDOFF_STEP    report: time the mode with its constraints as sign-off
#                   reads them, and at ss write the mode's SDC;
#                   model: write the corner's SPEF and Liberty model, and at
#                   ss the netlist and the LEF abstract (functional mode)
#   HANDOFF_MEAS_PS, HANDOFF_GRID_OUT_PS  the revision's port budgets (ps)
#   HANDOFF_CLK_PS  the revision's clk period in functional mode (ps)

set platform $::env(PLATFORM_DIR)
set dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set step $::env(HANDOFF_STEP)
file mkdir $dir $dir/reports

# the corner's libraries alone: every threshold voltage, and the macros'
# typical views, which are all the macros have
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set name [$block getName]

# Extract the routed wires with the kit's rules, which are one set for
# every corner, and time on them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $dir/${name}_$corner.spef
if {$step eq "report"} { set spef $dir/reports/${name}_${mode}_$corner.spef }
write_spef $spef
read_spef $spef
if {$step eq "report"} { file delete $spef }

# The mode's constraints with the revision's budgets; the tree is built, so
# the budgets count from the mean clock arrival. The model is written
# without the driving cell at the inputs, since the top drives the pins
# with its own cells, and a driving cell on the clock pins would enter every
# arc of the model.
set ::clock_tree_built 1
set ::MEAS_INPUT_PS $::env(HANDOFF_MEAS_PS)
set ::GRID_OUT_OUTPUT_PS $::env(HANDOFF_GRID_OUT_PS)
set ::CLK_PERIOD_PS $::env(HANDOFF_CLK_PS)
if {$step eq "model"} {
    rename set_driving_cell handoff_set_driving_cell
    proc set_driving_cell {args} {}
}
read_sdc constraints/jerez_ogf_$mode.sdc
if {$step eq "model"} {
    rename set_driving_cell {}
    rename handoff_set_driving_cell set_driving_cell
}
set_propagated_clock [all_clocks]

if {$step eq "report"} {
    set report [open $dir/reports/timing_${mode}_$corner.txt w]
    puts $report "# $name, mode $mode, corner $corner, clk $::CLK_PERIOD_PS ps in func, meas_* $::MEAS_INPUT_PS ps, grid_out_* $::GRID_OUT_OUTPUT_PS ps"
    puts $report "# written by handoff/views.tcl from [file tail $::env(HANDOFF_DB)], its extracted wires and the mode's constraints"
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} { error "handoff: no $check path in mode $mode at $corner" }
        set worst [get_property [lindex $paths 0] slack]
        puts $report [format "worst %-5s slack %+8.1f ps, endpoint %s" $check $worst \
            [get_full_name [get_property [lindex $paths 0] endpoint]]]
        foreach {label side ports} {meas from meas_* grid_in from grid_in_* grid_out to grid_out_* apb_in from apb_* apb_out to apb_*} {
            set paths [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} { error "handoff: no $check path $side $ports in mode $mode at $corner" }
            puts $report [format "  %-8s %-5s slack %+8.1f ps" $label $check [get_property [lindex $paths 0] slack]]
        }
    }
    close $report
    puts "handoff: $name $mode $corner: [join [lmap line [split [exec cat $dir/reports/timing_${mode}_$corner.txt] \n] { expr {[string match worst* $line] ? $line : [continue]} }] {; }]"
    if {$corner eq "ss"} {
        write_sdc $dir/${name}_$mode.sdc
        puts "handoff: wrote $dir/${name}_$mode.sdc"
    }
} else {
    if {$mode ne "func"} { error "handoff: the model is written in the functional mode only" }
    write_timing_model -library_name ${name}_$corner -cell_name $name $dir/${name}_$corner.lib
    puts "handoff: wrote $spef and $dir/${name}_$corner.lib"
    if {$corner eq "ss"} {
        set fillers [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
        write_verilog -remove_cells $fillers $dir/$name.v
        write_abstract_lef -bloat_occupied_layers $dir/$name.lef
        puts "handoff: wrote $dir/$name.v and $dir/$name.lef"
    }
}
