set stage_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $stage_dir]]
source $project_dir/scripts/corner_libraries.tcl

# one corner a session, so that no latency mixes two corners; parasitics
# from ECO_SPEF, else estimated from placement
set corner $::env(ECO_CORNER)
set sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "$project_dir/constraints/func.sdc"}]
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]

read_corner_libraries $corner
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "timing: $corner corner, $sdc, parasitics $parasitics"

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    error "[$net getName] has no driver"
}

# a timing update between case changes, or the simulated values go stale
proc enable_under {pin cases} {
    foreach {case_pin value} $cases {
        set_case_analysis $value $case_pin
    }
    report_checks -path_delay max -to $pin -format end > /dev/null
    set result [sta::pin_sim_logic_value $pin]
    foreach {case_pin value} $cases {
        unset_case_analysis $case_pin
    }
    return $result
}

set block [ord::get_db_block]
set reset_pin [driver_pin [$block findNet reset]]
foreach {counter index} {dropped 4 framing 6} {
    set gate [$block findInst "counters/counter\\\[$index\\\].gate/gate"]
    set enable [[$gate findITerm ENA] getNet]
    set spare ""
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} {
            set spare [[$iterm getInst] getName]
        }
    }

    # the enable's function by case analysis, where an OA21x2 drives it: under
    # reset D shows how value[31] is stored, and a set bit 31 must close the
    # gate while the old enable is high
    set endpoint [get_pins [$gate getName]/ENA]
    set flop [$block findInst "counters/counter\\\[$index\\\].value\\\[31\\\]\$_SDFF_PP0_"]
    if {[string match OA21x2_* [[[$block findInst $spare] getMaster] getName]]} {
        set old_pin [driver_pin [[[$block findInst $spare] findITerm B] getNet]]
        set qn_pin [get_pins [$flop getName]/QN]
        set stored [enable_under [get_pins [$flop getName]/D] [list $reset_pin 1]]
        set set_code [expr {$stored eq "0" ? 0 : 1}]
        set results [list [enable_under $endpoint [list $reset_pin 1]] \
            [enable_under $endpoint [list $reset_pin 0 $old_pin 1 $qn_pin $set_code]] \
            [enable_under $endpoint [list $reset_pin 0 $old_pin 1 $qn_pin [expr {1 - $set_code}]]] \
            [enable_under $endpoint [list $reset_pin 0 $old_pin 0]]]
        puts "timing: $counter ENA under reset [lindex $results 0]; with the old enable high, bit 31 set [lindex $results 1], clear [lindex $results 2]; old enable low [lindex $results 3] (value\[31\] D under reset $stored)"
        if {$results ne {1 0 1 0}} {
            puts "timing: FAIL $counter enable is not (reset | ~value\[31\]) & old_enable"
            exit 1
        }
    }
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set line [format "timing: %-7s %-5s %-5s ENA driven by %s" $counter $corner $check $spare]
        foreach iterm [[$block findInst $spare] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set input [[$iterm getMTerm] getName]
            set path [lindex [find_timing_paths -path_delay $side -through [get_pins $spare/$input] -to $endpoint] 0]
            if {$path eq ""} {
                append line " $input none"
            } else {
                append line [format " %s %.1f ps" $input [get_property $path slack]]
            }
        }
        puts $line
        report_checks -path_delay $side -to $endpoint -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
}

# the whole block, and every path through a changed net
puts [format "timing: block %-5s worst setup %.1f ps, worst hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
if {[info exists ::env(ECO_NETS)]} {
    foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
        if {![llength [get_nets -quiet $name]]} {
            continue
        }
        set line [format "timing: net %s %s" $name $corner]
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -through [get_nets $name]] 0]
            append line [expr {$path eq "" ? " $side none" : [format " %s %.1f ps" $side [get_property $path slack]]}]
        }
        puts $line
    }
}

# a net that the patch adds is measured in the start at the pins it will drive
if {[info exists ::env(ECO_LOADS)]} {
    foreach entry [split [string trim [read [open $::env(ECO_LOADS)]]] \n] {
        set pins {}
        foreach name [lrange $entry 1 end] {
            lappend pins {*}[get_pins -quiet $name]
        }
        set line [format "timing: loads %s %s" [lindex $entry 0] $corner]
        foreach side {max min} {
            set path ""
            if {[llength $pins]} {
                set path [lindex [find_timing_paths -path_delay $side -through $pins] 0]
            }
            # a clock gate's enable ends its paths, so -through finds none there
            if {$path eq "" && [llength $pins]} {
                set path [lindex [find_timing_paths -path_delay $side -to $pins] 0]
            }
            append line [expr {$path eq "" ? " $side none" : [format " %s %.1f ps" $side [get_property $path slack]]}]
        }
        puts $line
    }
}
