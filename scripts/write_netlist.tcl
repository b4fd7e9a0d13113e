# Netlist of a layout stage

read_db $::env(NETLIST_DB)

# Leave out the tap and filler cells, which hold no logic.
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST_FILE)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances of $::env(NETLIST_DB) in $::env(NETLIST_FILE)"
