# Jerez-OGF fill and final views

source flow/libraries.tcl

# Start from the routed database, or from the stage that FINISH_FROM names
# where a configuration adds one after routing.
set start 5_1_route
if {[info exists ::env(FINISH_FROM)]} { set start $::env(FINISH_FROM) }
read_db $build/$start.odb
source flow/settings.tcl

set block [ord::get_db_block]

# Fill the rows with filler cells of each threshold voltage, which the
# placer matches to the neighbours' implant. Decap cells are left out,
# because placed after routing they can break the spacing to the wires.
set fillers [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $fillers
check_placement
global_connect

# Write the final database, DEF and netlist, the netlist without the
# fillers, which hold no logic and no supply pins of their own.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v

# Merge the kit's cell GDS into the routed DEF. Neither macro has a GDS in
# the kit (the banks' fakeregfile_128x64 and the table's fakeram7_256x32),
# so both stay empty cells that keep their names and places, to be filled
# by the memory views at the top.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} { lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend lef_files $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_256x32.lef
set gds_files {}
foreach vt {L R SL} { lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }
puts [exec klayout -zz -rd def_file=$build/6_final.def -rd out_file=$build/6_final.gds \
    -rd tech_file=$platform/KLayout/asap7.lyt -rd lef_files=$lef_files -rd gds_files=$gds_files \
    -rd allow_empty=fake.* -r flow/merge_gds.py 2>@1]
