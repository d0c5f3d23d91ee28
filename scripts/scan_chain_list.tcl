# Each scan chain in shift order, traced from its scan input port through the
# port buffer, the flops' SI pins and any hold buffers to its scan output port
# (make handoff, on the final database). The chains' order follows the clock
# tree (flow/scan_order.tcl), so it is written from the netlist.
set database $::env(SCAN_CHAIN_DB)
set out $::env(SCAN_CHAIN_OUT)
if {![file isfile $database]} {
    puts "scan_chain_list: cannot read $database"
    exit 2
}
read_db $database
source [file join [file dirname [info script]] .. flow scan_order.tcl]
set block [ord::get_db_block]
set chains [scan_order::trace $block]

set channel [open $out w]
puts $channel "# Scan chains of kano_grd in shift order, traced from the final netlist"
puts $channel "# (written by make handoff with scripts/scan_chain_list.tcl; do not edit)."
puts $channel "# A chain line gives the chain, its scan input and output ports, its clock"
puts $channel "# and its flop count; the flop lines follow, the one nearest the scan input"
puts $channel "# first. Every flop is an SDFHx1 whose QN feeds the next SI, so each hop inverts."
puts $channel "# Names are the flat instance names of kano_grd.v, without Verilog's escape."
set total 0
dict for {k chain} $chains {
    lassign $chain flops out_port
    set clocks [lsort -unique [lmap inst $flops {scan_order::clock_of $inst}]]
    if {[llength $clocks] != 1} {
        puts "scan_chain_list: chain $k has clocks {$clocks}"
        exit 1
    }
    puts $channel "chain $k scan_in\[$k\] $out_port [lindex $clocks 0] [llength $flops]"
    set position 0
    foreach inst $flops {
        puts $channel "$k $position [string map {\\\[ \[ \\\] \]} [$inst getName]]"
        incr position
    }
    incr total [llength $flops]
    puts "scan_chain_list: chain $k, [llength $flops] flops on [lindex $clocks 0], from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $channel
puts "scan_chain_list: [dict size $chains] chains, $total flops, written to $out"
