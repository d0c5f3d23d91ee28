# Every M9 strap of VDD and VSS is a supply pin. pdngen makes pins of the core
# grid's straps alone, and the banks' own M9 straps replace the core's over the
# banks (flow/pdn.tcl).
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        utl::error FLW 976 "$name has no supply pin to add straps to"
    }
    set pinned {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set added 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} {
                continue
            }
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$rect in $pinned} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 {*}$rect
            $bpin setPlacementStatus FIRM
            lappend pinned $rect
            incr added
        }
    }
    utl::info FLW 975 "$name: [llength $pinned] M9 supply pin shapes, $added of them the banks' straps"
}
