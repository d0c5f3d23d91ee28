set ::clock_tree_built 1
source $::env(KANO_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

# nets of each clock's own tree, reached from its port through buffers and
# inverters alone, the port's net left out; the builder's delay chains name
# some of them delaynet_*. A net that feeds more of the tree is marked, since a
# gate on it loads a whole subtree.
proc tree_buffer {iterm} {
    expr {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]}
}

proc ungated_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port_net [[$block findBTerm [get_full_name $source]] getNet]
            set queue [list $port_net]
            while {[llength $queue]} {
                set net [lindex $queue 0]
                set queue [lrange $queue 1 end]
                set leaf 1
                foreach iterm [$net getITerms] {
                    if {[tree_buffer $iterm]} {
                        set leaf 0
                        set next [[[$iterm getInst] findITerm Y] getNet]
                        if {$next ne "NULL"} {
                            lappend queue $next
                        }
                    }
                }
                if {$net ne $port_net} {
                    lappend nets [list $net [$port_net getName] $leaf]
                }
            }
        }
    }
    return $nets
}
set tree_nets [ungated_tree_nets]

# points on those nets, the driver and every load, with their arrival; a gate
# joins a net near one of them, and on a long net the far loads come 50 ps
# after the driver
proc tree_points {nets skip} {
    set points {}
    foreach entry $nets {
        lassign $entry net source leaf
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {$inst_name in $skip} {
                continue
            }
            set box [$iterm getBBox]
            set arrival [get_property [get_pins $inst_name/[[$iterm getMTerm] getName]] arrival_max_rise]
            lappend points [list $net $arrival [$box xCenter] [$box yCenter] $source $leaf]
        }
    }
    return $points
}

# each macro's clock gates hang on a tree net early enough that the macro is
# clocked 70 ps (slow corner) ahead of the mean of the flops that drive it; the
# early clock gives the macro inputs the hold they need at the fast corner, and
# they have setup to spare. Both gates of a bank share one tap, so that rclk and
# wclk stay together.
set lead 70.0
set macro_gates {}
set macro_sources {}
set gates [open $::env(RESULTS_DIR)/4_macro_clock_gates.txt]
while {[gets $gates line] >= 0} {
    lassign $line gate_name inst_name pin_name source
    dict lappend macro_gates $inst_name [list $gate_name $pin_name]
    if {[dict exists $macro_sources $inst_name] && [dict get $macro_sources $inst_name] ne $source} {
        utl::error FLW 973 "$inst_name has clock gates on $source and [dict get $macro_sources $inst_name]"
    }
    dict set macro_sources $inst_name $source
}
close $gates

proc driver_mean {inst_name} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] {
        if {![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set drivers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            lappend drivers [get_property $start arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# a tap on the tree of the macro's own clock, never another clock's. The gates
# stand beside the macro's clock pins, and the tree points early enough for the
# lead are upper-level nets 20 to 110 um away. Release 1.1's first trial hung
# the gates on the tree net itself: that wire then loaded the net, a subtree
# under an upper net came 40 ps late, and the register skew rose from 93 to
# 137 ps. So each macro has a tap buffer that stands at the tree point and
# drives the wire to its gates, and the tree net sees one buffer input. Past
# 55 um the wire gives the gates' CLK pins over 80 ps of slew at the slow
# corner, so a second buffer repeats it halfway. The wire, with the slew it
# adds at the gates, is costed as its delay at the slow corner, 0.28 ps a um
# and 0.0017 ps a um2 (fitted on placement estimates from 20 to 80 um), and a
# repeater as 30 ps. A tree net may feed several tap buffers, since each adds
# about one fF.
set ::repeat_after 55.0
proc branch_delay {distance} {
    if {$distance <= $::repeat_after} {
        return [expr {0.28 * $distance + 0.0017 * $distance * $distance}]
    }
    set half [expr {$distance / 2.0}]
    expr {30.0 + 2.0 * (0.28 * $half + 0.0017 * $half * $half)}
}

proc nearest_tap {taps source target x y macro} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y tap_source leaf
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$tap_source ne $source || $distance > 2.0 * $::repeat_after} {
            continue
        }
        set cost [expr {abs($arrival + [branch_delay $distance] - $target) + 0.05 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $tap_x $tap_y $distance]
        }
    }
    if {$best eq ""} {
        utl::error FLW 974 "no tap on the tree of $source within [expr {2.0 * $::repeat_after}] um of the clock gates of $macro"
    }
    return [lrange $best 1 end]
}

# the tap buffer goes to the tree point and joins its net; past the repeat
# length a repeater stands halfway to the gates, and it goes again when the
# tap comes nearer
proc move_tap {macro net tap_x tap_y distance} {
    global entries tap_master
    set block [ord::get_db_block]
    set entry [dict get $entries $macro]
    set buffer [dict get $entry buffer]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    $buffer setLocation $tap_x $tap_y
    $buffer setPlacementStatus PLACED

    set tap_net [[$buffer findITerm Y] getNet]
    set repeater [dict get $entry repeater]
    set gate_inputs [lmap gate_name [dict get $entry gates] {[$block findInst $gate_name] findITerm CLK}]
    if {$distance > $::repeat_after} {
        if {$repeater eq ""} {
            set repeater [odb::dbInst_create $block $tap_master [$buffer getName]_repeater]
            set repeated_net [odb::dbNet_create $block [$tap_net getName]_repeated]
            $repeated_net setSigType CLOCK
            [$repeater findITerm Y] connect $repeated_net
            foreach gate_input $gate_inputs {
                $gate_input disconnect
                $gate_input connect $repeated_net
            }
            [$repeater findITerm A] connect $tap_net
            dict set entry repeater $repeater
        }
        $repeater setLocation [expr {($tap_x + [dict get $entry x]) / 2}] [expr {($tap_y + [dict get $entry y]) / 2}]
        $repeater setPlacementStatus PLACED
    } elseif {$repeater ne ""} {
        set repeated_net [[$repeater findITerm Y] getNet]
        foreach gate_input $gate_inputs {
            $gate_input disconnect
            $gate_input connect $tap_net
        }
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $repeated_net
        dict set entry repeater ""
    }
    dict set entry distance $distance
    dict set entries $macro $entry
}

# taps are chosen with the platform's clock wire resistance, with which the
# clock report's leads have matched those on extracted parasitics; M5's, with
# which the tree is built and repaired, makes a 50 um wire 20 ps faster
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the hook runs inside a procedure, so the records are global
set ::entries {}
set ::tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# tap buffers first, on a tap guessed with 90 ps for buffer and gate and the
# wire between them
set all_gates {}
dict for {inst_name gate_list} $macro_gates {
    lappend all_gates {*}[lmap entry $gate_list {lindex $entry 0}]
}
set taps [tree_points $tree_nets $all_gates]
set index 0
dict for {inst_name gate_list} $macro_gates {
    set gate_names [lmap entry $gate_list {lindex $entry 0}]
    set clock_pins [lmap entry $gate_list {string cat $inst_name / [lindex $entry 1]}]
    set x 0
    set y 0
    foreach gate_name $gate_names {
        set box [[$block findInst $gate_name] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $gate_names]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $gate_names]}]
    }
    lassign [nearest_tap $taps [dict get $macro_sources $inst_name] [expr {[driver_mean $inst_name] - $lead - 90.0}] \
        $x $y $inst_name] net arrival tap_x tap_y distance
    set buffer [odb::dbInst_create $block $::tap_master macro_clock_tap_$index]
    # a net never shares an instance's name, which a Verilog reader refuses
    set tap_net [odb::dbNet_create $block macro_clock_branch_$index]
    $tap_net setSigType CLOCK
    [$buffer findITerm Y] connect $tap_net
    foreach gate_name $gate_names {
        set clock_input [[$block findInst $gate_name] findITerm CLK]
        if {[$clock_input getNet] ne "NULL"} {
            $clock_input disconnect
        }
        $clock_input connect $tap_net
    }
    dict set ::entries $inst_name [dict create buffer $buffer repeater "" gates $gate_names pins $clock_pins \
        x $x y $y distance 0.0]
    move_tap $inst_name $net $tap_x $tap_y $distance
    incr index
}

# then each tap moved by the measured delay of its branch and gates, eight
# rounds; a new point's branch is costed against the one measured. Each
# macro keeps the tap that came nearest the lead in any round, since a
# branch's delay shifts with the slew at its tree point and the place of its
# repeater.
set best_taps {}
for {set round 0} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    dict for {inst_name entry} $::entries {
        set flops [driver_mean $inst_name]
        set clocked [mean_arrival [dict get $entry pins]]
        set buffer [dict get $entry buffer]
        set tap_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
        set miss [expr {abs($flops - $clocked - $lead)}]
        if {![dict exists $best_taps $inst_name] || $miss < [lindex [dict get $best_taps $inst_name] 0]} {
            set box [$buffer getBBox]
            dict set best_taps $inst_name [list $miss [[$buffer findITerm A] getNet] [$box xMin] [$box yMin] \
                [dict get $entry distance]]
        }
        if {$miss < 5.0 || $round == 8} {
            continue
        }
        set target [expr {$flops - $lead - ($clocked - $tap_arrival - [branch_delay [dict get $entry distance]])}]
        lassign [nearest_tap $taps [dict get $macro_sources $inst_name] $target [dict get $entry x] [dict get $entry y] \
            $inst_name] net arrival tap_x tap_y distance
        move_tap $inst_name $net $tap_x $tap_y $distance
    }
}
dict for {inst_name best} $best_taps {
    lassign $best miss net tap_x tap_y distance
    set buffer [dict get [dict get $::entries $inst_name] buffer]
    if {[[$buffer findITerm A] getNet] ne $net} {
        move_tap $inst_name $net $tap_x $tap_y $distance
    }
}
global_connect
estimate_parasitics -placement
dict for {inst_name entry} $::entries {
    set buffer [dict get $entry buffer]
    set net [[$buffer findITerm A] getNet]
    set through [$buffer getName]
    if {[dict get $entry repeater] ne ""} {
        append through " and [[dict get $entry repeater] getName]"
    }
    foreach clock_pin [dict get $entry pins] {
        utl::info FLW 972 [format "%s clock at %.1f ps from %s through %s, %.1f um, its driving flops at %.1f ps." \
            $clock_pin [get_property [get_pins $clock_pin] arrival_max_rise] [$net getName] $through \
            [dict get $entry distance] [driver_mean $inst_name]]
    }
    foreach gate_name [dict get $entry gates] {
        [$block findInst $gate_name] setPlacementStatus PLACED
    }
}
detailed_placement

# timing repair at both corners, once the port budgets follow the tree
set_wire_rc -clock -layer M5
source $::env(KANO_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the scan chains stitched again by clock arrival on the tree as built, before
# any hold repair sees them (scan_order.tcl); it stops unless every chain kept
# its flops, count, clock and ends
source [file join [file dirname [info script]] scan_order.tcl]
scan_order::restitch $block
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# snapshot before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_before_repair.odb

repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
