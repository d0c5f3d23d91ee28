set database $::env(CLOCK_REPORT_DB)
set corner $::env(CLOCK_REPORT_CORNER)
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
set sdc [expr {[info exists ::env(CLOCK_REPORT_SDC)] ? $::env(CLOCK_REPORT_SDC) : "constraints/func.sdc"}]

proc stop {message} {
    puts "clock_report: $message"
    exit 2
}

foreach file [list $database $sdc {*}$spef] {
    if {![file isfile $file]} {
        stop "cannot read $file"
    }
}

# one corner a session, so that no latency mixes two corners
source [file join [file dirname [info script]] corner_libraries.tcl]
if {[catch {read_corner_libraries $corner} process]} {
    stop $process
}

read_db $database
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
    read_spef $spef
    set parasitics "from $spef"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_report: $corner corner, $sdc, parasitics $parasitics"

set block [ord::get_db_block]
set misses 0
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set macro_masters [lsort -unique $macro_masters]

# flops on each clock, macros apart; arrivals are the late rising edge
foreach clock [all_clocks] {
    set name [get_name $clock]

    # a tree is built once no flop or clock gate hangs on the clock port itself
    set on_port 0
    foreach source [get_property $clock sources] {
        foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![$master isBlock]} {
                incr on_port
            }
        }
    }
    if {$on_port} {
        puts "clock_report: MISS $name has no built tree ($on_port flops and clock gates on its port)"
        incr misses
    }

    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            puts "clock_report: MISS $name reaches [get_full_name $pin] without an arrival"
            incr misses
            continue
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        stop "$name reaches no flop"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock_report %s %s insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps, %d flops" \
        $corner $name $low $mean $high [expr {$high - $low}] [llength $arrivals]]
}

# macro clock pins against the flops that drive the macro
foreach master $macro_masters {
    foreach cell [get_cells -hierarchical -filter "ref_name==$master"] {
        set inputs {}
        set clock_pins {}
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {[get_property $pin is_clock]} {
                lappend clock_pins $pin
            } else {
                lappend inputs $pin
            }
        }
        set drivers {}
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                lappend drivers [get_property $start arrival_max_rise]
            }
        }
        if {![llength $drivers] || ![llength $clock_pins]} {
            puts "clock_report: MISS [get_full_name $cell] has [llength $clock_pins] clock pins and [llength $drivers] driving flops"
            incr misses
            continue
        }
        set driver_mean [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
        foreach pin $clock_pins {
            set arrival [get_property $pin arrival_max_rise]
            set lead [expr {$driver_mean - $arrival}]
            set verdict [expr {$lead > 0.0 ? "ahead" : "MISS, not ahead"}]
            puts [format "clock_report %s macro %s at %.1f ps, its %d driving flops at %.1f ps mean, lead %.1f ps (%s)" \
                $corner [get_full_name $pin] $arrival [llength $drivers] $driver_mean $lead $verdict]
            if {$lead <= 0.0} {
                incr misses
            }
        }
    }
}

# macro clock gates: place, tap, slew at the macro pin and enable slack
set dbu [$block getDbUnitsPerMicron]
set worst_gate_slew 0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        foreach driver [$net getITerms] {
            set gate [$driver getInst]
            if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
                continue
            }
            set gate_name [$gate getName]
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            set gate_box [$gate getBBox]
            set pin_box [$iterm getBBox]
            set distance [expr {(abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - [$pin_box xCenter]) + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - [$pin_box yCenter])) / double($dbu)}]
            set tap [[$gate findITerm CLK] getNet]
            set tap [expr {$tap eq "NULL" ? "no net" : [$tap getName]}]
            set slew [tcl::mathfunc::max [get_property [get_pins $pin_name] slew_max_rise] [get_property [get_pins $pin_name] slew_max_fall]]
            set worst_gate_slew [tcl::mathfunc::max $worst_gate_slew $slew]
            puts [format "clock_report %s gate %s %s at (%.3f, %.3f) um, %.1f um from %s, CLK on %s at %.1f ps with %.1f ps slew, pin slew %.1f ps, enable slack setup %.1f hold %.1f ps" \
                $corner $gate_name [[$gate getMaster] getName] [expr {[$gate_box xMin] / double($dbu)}] [expr {[$gate_box yMin] / double($dbu)}] \
                $distance $pin_name $tap [get_property [get_pins $gate_name/CLK] arrival_max_rise] \
                [get_property [get_pins $gate_name/CLK] slew_max_rise] $slew \
                [get_property [get_pins $gate_name/ENA] slack_max] [get_property [get_pins $gate_name/ENA] slack_min]]
        }
    }
}

# worst slew at any register or macro clock pin
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock_report %s clock pin slew max %.1f ps at %s, macro clock pins max %.1f ps" $corner $worst_slew $worst_pin $worst_gate_slew]

# repair_timing -hold names its buffers hold1, hold2 and on, inside the
# hierarchy of the pin it mends
set hold_buffers 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr cells
    }
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        incr hold_buffers
    }
}
puts [format "clock_report %s hold buffers %d (%.1f%% of %d logic cells)" \
    $corner $hold_buffers [expr {100.0 * $hold_buffers / $cells}] $cells]

puts "clock_report $corner: $misses misses"
exit [expr {$misses ? 1 : 0}]
