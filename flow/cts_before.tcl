# clock wires at M5 resistance and capacitance, since the tree routes on M4 and above
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# macro clock pins leave the clock until the register tree is built, so the
# builder puts no macro on a tree of its own
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set pins [open $::env(RESULTS_DIR)/4_macro_clock_pins.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net in $clock_nets} {
            puts $pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
close $pins

# clock gates at the centre of their registers
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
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
detailed_placement
