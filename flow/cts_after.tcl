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

set taps {}
foreach net [$block getNets] {
    set source [expr {[string match clknet_* [$net getName]] ? [ungated_tree_source $net] : ""}]
    if {$source ne ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                lappend taps [list $net $arrival [$box xMin] [$box yMin] $source]
            }
        }
    }
}

# each macro gets a clock buffer of its own beside its clock pins, fed from a tree
# net early enough that the macro is clocked 70 ps (slow corner) ahead of the mean
# of the flops that drive it; the early clock gives the macro inputs the hold they
# need at the fast corner, and they have setup to spare. Macro clock pins are 25 fF
# each, so several macros on one leaf net would be late, not early.
set lead 70.0
set distance_cost [expr {0.3 / [$block getDbUnitsPerMicron]}]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_pins {}
set macro_sources {}
set pins [open $::env(RESULTS_DIR)/4_macro_clock_pins.txt]
while {[gets $pins line] >= 0} {
    lassign $line inst_name pin_name source
    dict lappend macro_pins $inst_name $pin_name
    if {[dict exists $macro_sources $inst_name] && [dict get $macro_sources $inst_name] ne $source} {
        utl::error FLW 973 "$inst_name has clock pins on $source and [dict get $macro_sources $inst_name]"
    }
    dict set macro_sources $inst_name $source
}
close $pins

proc driver_mean {inst_name} {
    set drivers {}
    foreach start [get_fanin -to [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            lappend drivers [get_property $start arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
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

# buffers first, on a tap guessed with 60 ps for the buffer and its wires
set buffers {}
set index 0
dict for {inst_name pin_names} $macro_pins {
    set inst [$block findInst $inst_name]

    # clock pins are on the west edge, so the buffer goes west of the pin centre
    set x 0
    set y 0
    foreach pin_name $pin_names {
        set box [[$inst findITerm $pin_name] getBBox]
        incr x [expr {[$box xMin] / [llength $pin_names]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pin_names]}]
    }
    set x [expr {$x - round(2.0 * [$block getDbUnitsPerMicron])}]

    lassign [nearest_tap $taps [dict get $macro_sources $inst_name] [expr {[driver_mean $inst_name] - $lead - 60.0}] \
        $x $y $distance_cost] net arrival
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block macro_clock_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $macro_net
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $macro_net
    }
    dict set buffers $inst_name [list $buffer [lindex $pin_names 0] $x $y]
    incr index
}
global_connect
detailed_placement

# then each tap moved by the measured delay of buffer and wires, five rounds
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    dict for {inst_name entry} $buffers {
        lassign $entry buffer pin_name x y
        set flops [driver_mean $inst_name]
        set clocked [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
        set input [$buffer findITerm A]
        set tap_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
        if {abs($flops - $clocked - $lead) < 10.0} {
            continue
        }
        set target [expr {$flops - $lead - ($clocked - $tap_arrival)}]
        lassign [nearest_tap $taps [dict get $macro_sources $inst_name] $target $x $y $distance_cost] net arrival
        $input disconnect
        $input connect $net
    }
}
estimate_parasitics -placement
dict for {inst_name entry} $buffers {
    lassign $entry buffer pin_name
    utl::info FLW 972 [format "%s clock at %.1f ps from %s, its driving flops at %.1f ps." $inst_name \
        [get_property [get_pins $inst_name/$pin_name] arrival_max_rise] \
        [[[$buffer findITerm A] getNet] getName] [driver_mean $inst_name]]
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
