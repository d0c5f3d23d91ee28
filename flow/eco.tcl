# ECO on the routed block (times in the libraries' unit, ps): the last setup and
# hold misses on extracted parasitics are mended by threshold swaps alone.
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

lassign [eco_worst] setup hold
utl::info FLW 981 [format "ECO end: %d swaps, setup %.1f ps, hold %.1f ps" $::eco_swaps $setup $hold]
puts $::eco_log [format "end: %d swaps, setup %.1f ps, hold %.1f ps" $::eco_swaps $setup $hold]
close $::eco_log
close $::eco_plan
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $eco_report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $eco_report
