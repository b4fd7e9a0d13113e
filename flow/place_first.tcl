# Jerez-OGF first global placement, which gives the scan stitch its places

source flow/libraries.tcl
read_db $build/2_3_pdn.odb
source flow/settings.tcl
source flow/constraints.tcl

global_placement -density 0.65

write_db $build/3_1_place_first.odb
write_def $build/3_1_place_first.def
