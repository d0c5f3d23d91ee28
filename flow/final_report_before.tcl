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

# the last setup and hold misses on extracted parasitics, mended by threshold swaps
source [file join [file dirname [info script]] eco.tcl]
