# the banks' M9 straps join the supply pins
source [file join [file dirname [info script]] supply_pins.tcl]

# the kit gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# before placement the tie cells that the floorplan added are not placed yet
set block [ord::get_db_block]
set unplaced [llength [lsearch -all -exact [lmap inst [$block getInsts] {$inst isPlaced}] 0]]
set options [expr {$unplaced ? "-floorplanning" : ""}]
check_power_grid -net VDD {*}$options
check_power_grid -net VSS {*}$options

# every supply pin on its net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            utl::warn FLW 931 "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            incr open
        }
    }
}
if {$open} {
    utl::error FLW 932 "$open supply pins are not connected"
}
utl::info FLW 933 "Every supply pin is on its net."
