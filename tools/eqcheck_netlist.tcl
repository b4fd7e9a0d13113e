# Netlist of a layout stage for eqcheck

# Write the stage's netlist without its tap cells, which hold no logic. The
# macros are left as instances of modules that the netlist does not define.
read_db $::env(EQUIV_DB)
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)

# Write a copy without the scan outputs, which the reference lacks.
set block [ord::get_db_block]
set removed 0
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
        incr removed
    }
}
if {$removed != 8} { error "equivalence netlist: found $removed scan outputs, not 8" }
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_CHECKED)
puts "equivalence netlist: [llength [$block getInsts]] instances, $removed scan outputs taken off the copy"
