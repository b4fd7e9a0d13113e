# Jerez-OGF synthesis script for gatesyn

# Run from the project's root: gatesyn tools/synth.tcl OUT_FOLDER [RTL_FOLDER]
set out [lindex $argv 0]
set rtl [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl"}]
set platform $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# slow corner cells in three thresholds, macros last for the time unit
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# Bar the flop without a scan twin, the scan flops (swapped in after the
# floorplan), and the platform's fractional-drive cells.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# RTL, package first
set sources [list $rtl/ogf_pkg.sv]
foreach file [lsort [glob $rtl/*.sv]] {
    if {$file ni $sources} { lappend sources $file }
}
read_rtl -top jerez_ogf {*}$sources

# Keep every register of the RTL under its own name and polarity, so that
# the register-level checks and the scan swap see the RTL's flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Take the clock period and port budgets from the environment where a
# configuration sets them.
foreach name {CLK_PERIOD_PS MEAS_INPUT_PS GRID_OUT_OUTPUT_PS} {
    if {[info exists ::env($name)]} { set ::$name $::env($name) }
}
read_sdc -read_dir /opt/signoff constraints/jerez_ogf_layout.sdc

# Keep the instantiated clock gates, also those that are always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Build every path for speed, not only those within reach of the clock:
# with some paths far past the period, a balanced build relaxes the whole
# clock and leaves ripple adders in the window's loops.
synthesize -goal speed -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/1_synth.v
