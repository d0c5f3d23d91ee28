# scan chains by location
source [file join [file dirname [info script]] scan_chains.tcl]

# the resizer's buffers join the supplies by the grid's rules
global_connect
source [file join [file dirname [info script]] check_supply.tcl]

# every endpoint constrained
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set messages [utl::teeStringEnd]
# the spare flops (flow/spares.tcl) have CLK tied low, so each is listed as an
# unclocked register pin: those pins are left out by name and counted, and a
# warning whose every pin is a spare's goes with them; anything else stops
set kept {}
set spare_pins 0
set group {}
foreach line [concat [split $messages \n] [list "end"]] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match " *" $line]} {
        if {[llength $group]} {
            set pins [lrange $group 1 end]
            set others [lsearch -all -inline -not -glob $pins "  spare_*"]
            incr spare_pins [expr {[llength $pins] - [llength $others]}]
            if {[llength $others] || ![llength $pins]} {
                lappend kept [lindex $group 0] {*}$others
            }
        }
        set group [list $line]
    } else {
        lappend group $line
    }
}
utl::info FLW 953 "check_setup: $spare_pins spare flop pins left out."
if {[llength $kept]} {
    puts [join $kept \n]
    utl::error FLW 951 "check_setup is not clean after placement"
}

# setup at the slow corner
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 40 -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 8 -fields {slew cap fanout} -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1

# threshold voltage mix
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
utl::info FLW 952 "Cells by threshold: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / $total}]]% of $total)."

# guides against the placement: how much of each unit lies in its guide, and how
# full the guide is with every cell counted
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    lappend cells [list [string map {\\ {}} [$inst getName]] [$master isBlock] \
        [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set guides [open $::env(RESULTS_DIR)/2_2_guides.txt]
set table [open $::env(REPORTS_DIR)/3_placed_guides.rpt w]
puts $table [format "%-28s %9s %9s %9s" guide unit_um2 inside fill]
while {[gets $guides line] >= 0} {
    lassign $line name instance boxes
    set unit 0.0
    set inside 0.0
    set filled 0.0
    set box_area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    foreach cell $cells {
        lassign $cell cell_name macro area x y
        set hit 0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set hit 1
            }
        }
        if {[string first $instance/ $cell_name] == 0} {
            set unit [expr {$unit + $area}]
            set inside [expr {$inside + $hit * $area}]
        }
        if {!$macro} {
            set filled [expr {$filled + $hit * $area}]
        }
    }
    puts $table [format "%-28s %9.1f %8.0f%% %8.0f%%" $name $unit [expr {100 * $inside / $unit}] [expr {100 * $filled / $box_area}]]
}
close $guides
close $table
