# Scan netlist with one chain link bypassed

# Connect the SI of the flop after SCAN_BREAK_POSITION of chain
# SCAN_BREAK_CHAIN to the SI net of the flop at that position, so that the
# chain skips one flop and comes out one shorter and of the other parity.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain $::env(SCAN_BREAK_CHAIN)
set position $::env(SCAN_BREAK_POSITION)

# Find the two flops in the traced order.
set names {}
set order [open $::env(SCAN_ORDER)]
gets $order
while {[gets $order line] >= 0} {
    lassign [split $line \t] line_chain line_position flop
    if {$line_chain == $chain} { dict set names $line_position $flop }
}
close $order
set skipped [$block findInst [dict get $names $position]]
set next [$block findInst [dict get $names [expr {$position + 1}]]]

# Reconnect the link.
set link [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $link
puts "scan break: chain $chain, [$skipped getName] bypassed, [$next getName] SI on [$link getName]"

write_verilog -remove_cells {TAPCELL* FILLER*} $::env(SCAN_NETLIST)
