source [file join [file dirname [info script]] check_supply.tcl]

# every endpoint constrained
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
    utl::error FLW 951 "check_setup is not clean after placement"
}

# setup at the slow corner
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_worst_slack -max -corner slow -digits 1 > $report
report_tns -max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 40 -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 8 -fields {slew cap fanout} -digits 1 >> $report
report_worst_slack -max -corner slow -digits 1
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
