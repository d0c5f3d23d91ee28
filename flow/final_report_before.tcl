# the kit gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# the notched outline gives the block obstructions that the database itself owns,
# and the stock report stops when it tries to delete them for the final DEF; those
# are kept, every other obstruction is still deleted
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
        odb::dbObstruction_destroy_any $obstruction
    }
}

# the last setup and hold misses on extracted parasitics, mended by threshold
# swaps that flow/eco.tcl chooses in a session of its own (it inherits the flow's
# settings); each swap keeps the cell's place and pins, and so every wire
exec openroad -no_init -exit -threads $::env(NUM_CORES) [file join [file dirname [info script]] eco.tcl] \
    >@ stdout 2>@ stderr
set swaps [open $::env(RESULTS_DIR)/6_eco_swaps.txt]
set swapped 0
while {[gets $swaps line] >= 0} {
    lassign $line inst_name master_name
    set inst [[ord::get_db_block] findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        utl::error FLW 982 "ECO: cannot swap $inst_name to $master_name"
    }
    incr swapped
}
close $swaps
utl::info FLW 983 "ECO: $swapped threshold swaps applied"
