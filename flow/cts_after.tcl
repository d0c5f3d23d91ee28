set ::clock_tree_built 1
source $::env(KANO_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

# tree nets that reach a clock port through buffers and inverters alone: the
# port's net, or "" for any other net
proc ungated_tree_source {net} {
    set start $net
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [expr {$net ne $start ? [$net getName] : ""}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

# points on those nets, the driver and every load, with their arrival; a gate
# joins a net near one of them, and on a long leaf net the far loads come 50 ps
# after the driver
proc tree_points {skip} {
    set points {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_* [$net getName]]} {
            continue
        }
        set source [ungated_tree_source $net]
        if {$source eq ""} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {$inst_name in $skip} {
                continue
            }
            set box [$iterm getBBox]
            set arrival [get_property [get_pins $inst_name/[[$iterm getMTerm] getName]] arrival_max_rise]
            lappend points [list $net $arrival [$box xCenter] [$box yCenter] $source]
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
set distance_cost [expr {0.3 / [$block getDbUnitsPerMicron]}]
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

# a tap on the tree of the macro's own clock, never another clock's
proc nearest_tap {taps source target x y cost_per_unit} {
    set best ""
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y tap_source
        if {$tap_source ne $source} {
            continue
        }
        set cost [expr {abs($arrival - $target) + $cost_per_unit * (abs($tap_x - $x) + abs($tap_y - $y))}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival]
        }
    }
    if {$best eq ""} {
        utl::error FLW 974 "no tap on the tree of $source"
    }
    return [lrange $best 1 2]
}

proc hang_gates {gate_names net} {
    set block [ord::get_db_block]
    foreach gate_name $gate_names {
        set input [[$block findInst $gate_name] findITerm CLK]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
    }
}

# gates first, on a tap guessed with 100 ps for the gate and its wires
set all_gates {}
dict for {inst_name gate_list} $macro_gates {
    lappend all_gates {*}[lmap entry $gate_list {lindex $entry 0}]
}
set taps [tree_points $all_gates]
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
    lassign [nearest_tap $taps [dict get $macro_sources $inst_name] [expr {[driver_mean $inst_name] - $lead - 100.0}] \
        $x $y $distance_cost] net arrival
    hang_gates $gate_names $net
    dict set entries $inst_name [list $gate_names $clock_pins $x $y]
}

# then each tap moved by the measured delay of gate and wires, five rounds
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set taps [tree_points $all_gates]
    dict for {inst_name entry} $entries {
        lassign $entry gate_names clock_pins x y
        set flops [driver_mean $inst_name]
        set clocked [mean_arrival $clock_pins]
        set tap_arrival [mean_arrival [lmap gate_name $gate_names {string cat $gate_name /CLK}]]
        if {abs($flops - $clocked - $lead) < 10.0} {
            continue
        }
        set target [expr {$flops - $lead - ($clocked - $tap_arrival)}]
        lassign [nearest_tap $taps [dict get $macro_sources $inst_name] $target $x $y $distance_cost] net arrival
        hang_gates $gate_names $net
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
