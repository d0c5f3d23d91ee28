set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# each guided unit starts spread over its guide, so the placer begins from the
# floorplan's data flow; the rest start at the core's centre as usual
expr {srand(1)}
set guides [open $::env(RESULTS_DIR)/2_2_guides.txt]
set seeded 0
while {[gets $guides line] >= 0} {
    lassign $line name instance boxes
    set prefix $instance/
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [string first $prefix [string map {\\ {}} [$inst getName]]] != 0} {
            continue
        }
        lassign [lindex $boxes [expr {int(rand() * [llength $boxes])}]] x1 y1 x2 y2
        set x [expr {round(($x1 + rand() * ($x2 - $x1)) * $dbu)}]
        set y [expr {round(($y1 + rand() * ($y2 - $y1)) * $dbu)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr seeded
    }
}
close $guides
utl::info FLW 961 "Seeded $seeded cells in their guides."
