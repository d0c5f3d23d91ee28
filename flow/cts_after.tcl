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

# a tap on the tree of the macro's own clock, never another clock's. The wire
# from the tap point to the gates is costed as its delay at the slow corner
# (0.2 ps a um and 0.009 ps a um2, fitted on placement estimates), and no
# longer than 80 um, so that the gates' CLK pins keep a usable slew. A net
# above the leaves costs 20 ps more and takes one macro at most: with
# several, the subtree below it came 40 ps late and the skew rose from 93 to
# 137 ps.
proc nearest_tap {taps source target x y macro} {
    global tap_users
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y tap_source leaf
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$tap_source ne $source || $distance > 80.0} {
            continue
        }
        if {!$leaf && [dict exists $tap_users $net] && [dict get $tap_users $net] ne $macro} {
            continue
        }
        set wire [expr {0.2 * $distance + 0.009 * $distance * $distance}]
        set cost [expr {abs($arrival + $wire - $target) + 0.05 * $distance + ($leaf ? 0.0 : 20.0)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival]
        }
    }
    if {$best eq ""} {
        utl::error FLW 974 "no tap on the tree of $source within 80 um of the clock gates of $macro"
    }
    return [lrange $best 1 2]
}

proc hang_gates {gate_names net macro} {
    global tap_users
    foreach {used user} $tap_users {
        if {$user eq $macro} {
            dict unset tap_users $used
        }
    }
    dict set tap_users $net $macro
    set block [ord::get_db_block]
    foreach gate_name $gate_names {
        set input [[$block findInst $gate_name] findITerm CLK]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
    }
}

# taps are chosen with the platform's clock wire resistance, with which the
# clock report's leads have matched those on extracted parasitics; M5's, with
# which the tree is built and repaired, makes a 50 um wire 20 ps faster
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the hook runs inside a procedure, so the record of taps in use is global
set ::tap_users {}

# gates first, on a tap guessed with 70 ps for the gate and its wires
set all_gates {}
dict for {inst_name gate_list} $macro_gates {
    lappend all_gates {*}[lmap entry $gate_list {lindex $entry 0}]
}
set taps [tree_points $tree_nets $all_gates]
set entries {}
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
    lassign [nearest_tap $taps [dict get $macro_sources $inst_name] [expr {[driver_mean $inst_name] - $lead - 70.0}] \
        $x $y $inst_name] net arrival
    hang_gates $gate_names $net $inst_name
    dict set entries $inst_name [list $gate_names $clock_pins $x $y]
}

# then each tap moved by the measured delay of gate and wires, five rounds
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set taps [tree_points $tree_nets $all_gates]
    dict for {inst_name entry} $entries {
        lassign $entry gate_names clock_pins x y
        set flops [driver_mean $inst_name]
        set clocked [mean_arrival $clock_pins]
        set tap_arrival [mean_arrival [lmap gate_name $gate_names {string cat $gate_name /CLK}]]
        if {abs($flops - $clocked - $lead) < 10.0} {
            continue
        }
        set target [expr {$flops - $lead - ($clocked - $tap_arrival)}]
        lassign [nearest_tap $taps [dict get $macro_sources $inst_name] $target $x $y $inst_name] net arrival
        hang_gates $gate_names $net $inst_name
    }
}
estimate_parasitics -placement
dict for {inst_name entry} $entries {
    lassign $entry gate_names clock_pins
    set net [[[$block findInst [lindex $gate_names 0]] findITerm CLK] getNet]
    foreach clock_pin $clock_pins {
        utl::info FLW 972 [format "%s clock at %.1f ps from %s, its driving flops at %.1f ps." $clock_pin \
            [get_property [get_pins $clock_pin] arrival_max_rise] [$net getName] [driver_mean $inst_name]]
    }
    foreach gate_name $gate_names {
        [$block findInst $gate_name] setPlacementStatus PLACED
    }
}

# timing repair at both corners, once the port budgets follow the tree
set_wire_rc -clock -layer M5
source $::env(KANO_SDC)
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
