set stage_dir [file dirname [file normalize [info script]]]
source [file dirname [file dirname $stage_dir]]/scripts/corner_libraries.tcl
set final $::env(ECO_FINAL)

# the flow's util.tcl reads REPORTS_DIR when it is sourced
if {![info exists ::env(REPORTS_DIR)]} {
    set ::env(REPORTS_DIR) $final
}
source $::env(FLOW_HOME)/scripts/util.tcl

read_corner_libraries slow
read_db $final/6_final.odb

# as the flow's final report writes it, without the physical-only cells
set removed [find_physical_only_masters]
write_verilog $final/6_final.v -remove_cells $removed
puts "final: wrote $final/6_final.v without [llength $removed] physical-only masters"
