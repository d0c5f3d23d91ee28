# clock wires at M5 resistance and capacitance, since the tree routes on M4 and above
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}

# macro clock gates
# every macro clock pin must hang on a clock gate of its own; the gates' CLK
# pins leave the clock until the register tree is built, so the builder puts no
# macro on a tree of its own, and cts_after.tcl hangs each on a tap of the tree
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        if {$net in $clock_nets} {
            utl::error FLW 977 "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] without a clock gate"
        }
        foreach driver [$net getITerms] {
            set gate [$driver getInst]
            if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
                dict lappend macro_gates [$inst getName] [list $gate [[$iterm getMTerm] getName]]
            }
        }
    }
}

# the synthesised ICGx2 gives about 80 ps of slew at a 25 fF macro clock pin at
# TT, over the 60 ps limit, so each macro gate is an ICGx4 (about 45 ps)
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates [open $::env(RESULTS_DIR)/4_macro_clock_gates.txt w]
set gate_count 0
dict for {macro entries} $macro_gates {
    foreach entry $entries {
        lassign $entry gate pin_name
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL" || $net ni $clock_nets} {
            utl::error FLW 978 "[$gate getName] drives $macro/$pin_name but its CLK is not on a clock port"
        }
        puts $gates [list [$gate getName] $macro $pin_name [$net getName]]
        $clock_pin disconnect
        $gate swapMaster $gate_master
        incr gate_count
    }
}
close $gates
utl::info FLW 979 "$gate_count macro clock gates taken off the clock on [dict size $macro_gates] macros."

# other clock gates at the centre of their registers
set macro_gate_names {}
dict for {macro entries} $macro_gates {
    foreach entry $entries {
        lappend macro_gate_names [[lindex $entry 0] getName]
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $macro_gate_names} {
        continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr loads
        }
    }
    if {$loads} {
        $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
        incr moved
    }
}
utl::info FLW 971 "Moved $moved clock gates to the centre of their registers."

# macro gates beside the clock pins
# the gates of one macro stand side by side in the row of its clock pins, just
# outside the pin channel's placement blockage (west of a bank, east of the
# mirrored kernel table), and stay FIRM until their taps are chosen
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        lappend fixed_boxes [$inst getBBox]
    }
}
dict for {macro entries} $macro_gates {
    set inst [$block findInst $macro]
    set macro_box [$inst getBBox]
    set pin_x 0
    set pin_y 0
    foreach entry $entries {
        set box [[$inst findITerm [lindex $entry 1]] getBBox]
        incr pin_x [expr {[$box xCenter] / [llength $entries]}]
        incr pin_y [expr {[$box yCenter] / [llength $entries]}]
    }
    set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]

    set channel ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] > $pin_y || [$box yMax] < $pin_y} {
            continue
        }
        set gap [expr {$west ? [$macro_box xMin] - [$box xMax] : [$box xMin] - [$macro_box xMax]}]
        if {$gap >= 0 && ($channel eq "" || $gap < [lindex $channel 0])} {
            set channel [list $gap [$box xMin] [$box xMax]]
        }
    }
    if {$channel eq ""} {
        utl::error FLW 984 "no pin channel blockage beside the clock pins of $macro"
    }

    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMin] <= [lindex $channel 1] && [lindex $channel 2] <= [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        utl::error FLW 985 "no row through the pin channel of $macro at the height of its clock pins"
    }
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]

    set width 0
    foreach entry $entries {
        incr width [[[lindex $entry 0] getMaster] getWidth]
    }
    if {$west} {
        set x [expr {[lindex $channel 1] - $width}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
        set step [expr {-$site_width}]
    } else {
        set x [lindex $channel 2]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set step $site_width
    }

    # away from the macro, past any tap cell in the row
    set y [$row_box yMin]
    while {1} {
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
            utl::error FLW 987 "no room for the clock gates of $macro in the row of its clock pins"
        }
        set clear 1
        foreach box $fixed_boxes {
            if {[$box xMin] < $x + $width && $x < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
                set clear 0
            }
        }
        if {$clear} {
            break
        }
        incr x $step
    }

    foreach entry [lsort -index 1 $entries] {
        set gate [lindex $entry 0]
        $gate setOrient [$row getOrient]
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        utl::info FLW 986 [format "%s at (%.3f, %.3f), for %s/%s." [$gate getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $macro [lindex $entry 1]]

        # a tie cell of the gate's own follows it, and the legaliser settles it
        set tie_net [[$gate findITerm SE] getNet]
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 2} {
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    [$iterm getInst] setLocation $x $y
                }
            }
        }
        incr x [[$gate getMaster] getWidth]
    }
}
