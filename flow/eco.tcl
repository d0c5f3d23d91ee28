# ECO on the routed block (times in the libraries' unit, ps): the last setup and
# hold misses on extracted parasitics are mended by threshold swaps alone, and
# then LVT logic cells with setup slack to spare go to RVT for leakage.
# ASAP7's L, R and SL cells of one function and drive share their footprint and
# pins, so a swap moves no cell and leaves every wire as routed.
# Setup: a cell on a failing path goes one step faster (R to L, L to SL).
# Hold: a cell on a failing path goes one step slower (SL to L, L to R), where
# the setup slack through it stays above the margin.
# It runs in an openroad session of its own, started by flow/final_report_before.tcl
# with the flow's settings, and writes its swaps to 6_eco_swaps.txt, which that
# script applies: extraction drops the router's patches from the database it
# runs on, so the database that is written must not be extracted first.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set eco_margin [expr {[info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : 3.0}]
set eco_rounds 30
set eco_report $::env(REPORTS_DIR)/6_eco.rpt
set eco_plan [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]

set ::clock_tree_built 1
source $::env(KANO_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics, read into each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/6_eco.spef
write_spef $eco_spef
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $eco_spef
    }
} else {
    read_spef $eco_spef
}

# the constraints again, now on extracted parasitics: the port delays count
# from the register nearest the clock's mean arrival, and on the stage's
# estimates another register is chosen than at sign-off. In run 15 that hid a
# hold miss of 4.6 ps from scan_in[0] to the first flop of chain 0, which the
# ECO saw as +5.4 ps.
source $::env(KANO_SDC)
set_propagated_clock [all_clocks]

proc eco_twin {master faster} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base vt]} {
        return ""
    }
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + ($faster ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

# instances on a path's data part, its launching register included, the
# capturing register and the macros left out
proc eco_path_instances {path} {
    set instances {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        # spare cells (flow/spares.tcl) are dont_touch and stay LVT; a tied
        # spare is on no path, so this counts none unless one was wired
        if {[string match spare_* [$inst getName]]} {
            dict set ::eco_spares_left [$inst getName] 1
            continue
        }
        if {$inst ni $instances} {
            lappend instances $inst
        }
    }
    return $instances
}

proc eco_worst {} {
    return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc eco_swap {inst master} {
    set from [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
    puts $::eco_log "[$inst getName] $from -> [$master getName]"
    puts $::eco_plan [list [$inst getName] [$master getName]]
    incr ::eco_swaps
}

set ::eco_spares_left {}
set ::eco_log [open $eco_report w]
set ::eco_plan $eco_plan
set ::eco_swaps 0
lassign [eco_worst] setup hold
utl::info FLW 980 [format "ECO start: setup %.1f ps, hold %.1f ps (margin %.1f ps)" $setup $hold $eco_margin]
puts $::eco_log [format "start: setup %.1f ps, hold %.1f ps, margin %.1f ps" $setup $hold $eco_margin]

# setup first, then hold, each until the margin is met or nothing is left to swap
# a netlist edit makes the found paths stale, so each round reads its paths' cells first
proc eco_failing {side margin} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        lappend found [eco_path_instances $path]
    }
    return $found
}

for {set round 0} {$round < $eco_rounds} {incr round} {
    set failing [eco_failing max $eco_margin]
    if {![llength $failing]} {
        break
    }
    set swapped 0
    foreach instances $failing {
        foreach inst $instances {
            set twin [eco_twin [$inst getMaster] 1]
            if {$twin ne ""} {
                eco_swap $inst $twin
                incr swapped
                break
            }
        }
    }
    if {!$swapped} {
        break
    }
}

for {set round 0} {$round < $eco_rounds} {incr round} {
    set failing [eco_failing min $eco_margin]
    if {![llength $failing]} {
        break
    }
    set swapped 0
    foreach instances $failing {
        foreach inst $instances {
            set twin [eco_twin [$inst getMaster] 0]
            if {$twin eq ""} {
                continue
            }
            # the setup slack through the cell's output, before the swap
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
            if {$output eq "" || [get_property $output slack_max] < 4.0 * $eco_margin} {
                continue
            }
            eco_swap $inst $twin
            incr swapped
            break
        }
    }
    if {!$swapped} {
        break
    }
}

# leakage recovery: an LVT logic cell leaks about ten times its RVT twin at TT
# (BUFx2: 1,364.7 against 139.3 pW), and LVT cells held 69.5 of the 77.3 uW
# of cell leakage in release 1.1 (run 16, idle power run). Combinational LVT
# cells whose setup slack leaves room go to RVT, the cells with most slack
# first, in batches; after each batch every path that has fallen below its
# floor gets the batch's cells on it back to LVT, until none is below it.
# Hold slack only grows, since the clock tree, the clock gates and every
# register keep their cells.
proc eco_output_slack {inst} {
    set slack 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {[string is double -strict $value] && $value < $slack} {
                set slack $value
            }
        }
    }
    return $slack
}

proc eco_recovery_candidate {inst} {
    # a spare gate has no output net, so it would read as the most slack of
    # all; spares are dont_touch and stay LVT
    if {[string match spare_* [$inst getName]]} {
        incr ::eco_recovery_spares
        return 0
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || ![string match *_ASAP7_75t_L [$master getName]]
        || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    expr {[eco_twin $master 0] ne ""}
}

# the floors, per path class and per corner of the session: all setup paths
# at the slow corner may fall to 30 ps (release 1.1 signed off at +25.1 ps);
# every other class keeps its worst slack as the recovery found it, since
# sign-off reports each in its own right: the crossings between clk and pclk
# (their set_max_delay paths are the worst setup of shift), the paths to the
# output ports, and all paths at the fast corner
proc eco_class_paths {class corner threshold count} {
    set options [list -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1]
    if {$threshold ne ""} {
        lappend options -slack_max $threshold
    }
    switch $class {
        outputs { lappend options -to [all_outputs] }
        clk_to_pclk { lappend options -from [get_clocks clk] -to [get_clocks pclk] }
        pclk_to_clk { lappend options -from [get_clocks pclk] -to [get_clocks clk] }
    }
    find_timing_paths {*}$options
}
# one path a path group comes back, so the worst is the least of them
proc eco_class_worst {class corner} {
    set worst ""
    foreach path [eco_class_paths $class $corner "" 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set recovery_floors {}
foreach corner $::env(CORNERS) {
    foreach class {all outputs clk_to_pclk pclk_to_clk} {
        set worst [eco_class_worst $class $corner]
        if {$worst eq ""} {
            continue
        }
        if {$class eq "all" && $corner eq "slow"} {
            set worst [expr {min($worst, 30.0)}]
        }
        dict set recovery_floors [list $class $corner] $worst
        utl::info FLW 998 [format "ECO recovery floor: %s paths at the %s corner, %.1f ps" $class $corner $worst]
    }
}
proc eco_below_floors {floors} {
    set found {}
    dict for {key floor} $floors {
        lassign $key class corner
        foreach path [eco_class_paths $class $corner [expr {$floor - 0.01}] 200] {
            lappend found [eco_path_instances $path]
        }
    }
    return $found
}
set recovery_floor [dict get $recovery_floors {all slow}]
set recovery_room 40.0
set recovery_batch 2000
utl::info FLW 1011 "ECO swaps: [dict size $::eco_spares_left] spare cells met on failing paths and left out."
set candidates {}
set ::eco_recovery_spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_recovery_candidate $inst]} {
        set slack [eco_output_slack $inst]
        if {$slack > $recovery_floor + $recovery_room} {
            lappend candidates [list $slack $inst]
        }
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
utl::info FLW 1012 "ECO recovery: $::eco_recovery_spares spare cells left out."
utl::info FLW 988 [format "ECO recovery: %d LVT logic cells with over %.1f ps of setup slack, floor %.1f ps" \
    [llength $candidates] [expr {$recovery_floor + $recovery_room}] $recovery_floor]
set recovered {}
set reverted 0
for {set start 0} {$start < [llength $candidates]} {incr start $recovery_batch} {
    # slack as it stands after the batches before, all read before this
    # batch's first swap
    set chosen {}
    foreach entry [lrange $candidates $start [expr {$start + $recovery_batch - 1}]] {
        set inst [lindex $entry 1]
        if {[eco_output_slack $inst] > $recovery_floor + $recovery_room} {
            lappend chosen $inst
        }
    }
    set batch {}
    foreach inst $chosen {
        set from [$inst getMaster]
        eco_swap $inst [eco_twin $from 0]
        dict set batch [$inst getName] $from
    }
    for {set round 0} {$round < $eco_rounds} {incr round} {
        set undone 0
        foreach instances [eco_below_floors $recovery_floors] {
            foreach inst $instances {
                if {[dict exists $batch [$inst getName]]} {
                    eco_swap $inst [dict get $batch [$inst getName]]
                    dict unset batch [$inst getName]
                    incr undone
                }
            }
        }
        incr reverted $undone
        if {!$undone} {
            break
        }
    }
    lappend recovered {*}[dict keys $batch]
}
# an RVT cell drives its net more slowly: one whose output net has a pin over
# 90% of the kit's 320 ps max_transition at any corner goes back to LVT (a
# first trial without this left six pins over 320 ps at SS, the worst at
# 343.1 ps, where release 1.1's worst was 298.4 ps)
set slew_guard [expr {0.9 * 320.0}]
set slew_reverted 0
for {set round 0} {$round < 5} {incr round} {
    set undone 0
    set kept {}
    foreach name $recovered {
        set inst [[ord::get_db_block] findInst $name]
        set over 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach pin_iterm [$net getITerms] {
                set pin [get_pins [[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]]
                foreach edge {rise fall} {
                    set slew [get_property $pin slew_max_$edge]
                    if {[string is double -strict $slew] && $slew > $slew_guard} {
                        set over 1
                    }
                }
            }
        }
        if {$over} {
            eco_swap $inst [eco_twin [$inst getMaster] 1]
            incr undone
        } else {
            lappend kept $name
        }
    }
    set recovered $kept
    incr slew_reverted $undone
    if {!$undone} {
        break
    }
}
utl::info FLW 997 [format "ECO recovery: %d cells back to LVT for slew over %.0f ps" $slew_reverted $slew_guard]

lassign [eco_worst] setup hold
utl::info FLW 989 [format "ECO recovery: %d cells to RVT (%d swapped back), setup %.1f ps (floor %.1f), hold %.1f ps" \
    [llength $recovered] $reverted $setup $recovery_floor $hold]
puts $::eco_log [format "recovery: %d cells to RVT, %d swapped back, setup %.1f ps, hold %.1f ps" \
    [llength $recovered] $reverted $setup $hold]
dict for {key floor} $recovery_floors {
    lassign $key class corner
    set worst [eco_class_worst $class $corner]
    if {$worst < $floor - 0.05} {
        utl::error FLW 996 [format "ECO recovery left %s paths at the %s corner at %.1f ps, below their floor of %.1f ps" \
            $class $corner $worst $floor]
    }
}

lassign [eco_worst] setup hold
utl::info FLW 981 [format "ECO end: %d swaps, setup %.1f ps, hold %.1f ps" $::eco_swaps $setup $hold]
puts $::eco_log [format "end: %d swaps, setup %.1f ps, hold %.1f ps" $::eco_swaps $setup $hold]
close $::eco_log
close $::eco_plan
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $eco_report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $eco_report
