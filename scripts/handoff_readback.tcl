set views $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)

proc stop {message} {
    puts "readback: $message"
    exit 2
}

source [file join [file dirname [info script]] corner_libraries.tcl]
if {[catch {read_corner_libraries $corner} process]} {
    stop $process
}
set lef $views/kano_grd.lef
set late [expr {[info exists ::env(READBACK_LATE)] ? $::env(READBACK_LATE) : "$views/kano_grd_${process}_late.lib"}]
set early [expr {[info exists ::env(READBACK_EARLY)] ? $::env(READBACK_EARLY) : "$views/kano_grd_${process}_early.lib"}]
set constraints $views/func_$process.sdc
set reports [expr {[info exists ::env(READBACK_OUT)] ? $::env(READBACK_OUT) : "$views/readback"}]
set flat $views/port_slack_func_$process.tsv
foreach file [list $lef $late $early $constraints $flat] {
    if {![file isfile $file]} {
        stop "cannot read $file"
    }
}

source [file join [file dirname [info script]] one_instance_top.tcl]
if {[catch {link_one_instance_top $lef $late $early $reports/kano_grd_top_$process.v} buses]} {
    stop $buses
}
set master [[ord::get_db] findMaster kano_grd]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "readback: $lef, $late and $early link under a one-instance top ([dict size $buses] ports, [llength [$master getMTerms]] pins)"

# nothing of the abstract in the notch, which is the chip's
if {![regexp -line {^export NOTCH_AREA = (.*)$} [read [open flow/config.mk]] -> notch]} {
    stop "flow/config.mk gives no NOTCH_AREA"
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set shapes [$master getObstructions]
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        lappend shapes {*}[$pin getGeometry]
    }
}
set inside 0
foreach box $shapes {
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] x0 y0 x1 y1
    if {$x1 > $notch_x0 && $x0 < $notch_x1 && $y1 > $notch_y0 && $y0 < $notch_y1} {
        incr inside
    }
}
if {$inside} {
    puts "readback: MISS $inside shapes of $lef in the notch"
    exit 1
}
puts "readback: nothing of $lef in the notch ([llength $shapes] shapes)"

# pin sides from the abstract
proc side {box width height} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0.001} { return W }
    if {$x1 >= $width - 0.001} { return E }
    if {$y0 <= 0.001} { return S }
    if {$y1 >= $height - 0.001} { return N }
    return inside
}
set pins {}
dict for {name bus} $buses {
    set sides {}
    set layers {}
    set span {}
    foreach term [dict get $bus terms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
                set where [side $corners $width $height]
                if {$where ni $sides} { lappend sides $where }
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} { lappend layers $layer }
                lassign $corners x0 y0 x1 y1
                lappend span [expr {$where in {N S} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
            }
        }
    }
    if {"inside" in $sides} {
        stop "$name has a pin off the outline's edges"
    }
    dict set pins $name [format "%s %s %.3f-%.3f" [join $sides /] [join $layers /] \
        [tcl::mathfunc::min {*}$span] [tcl::mathfunc::max {*}$span]]
}

# slack of each port under the hand-off constraints, the late model for setup and the
# early one for hold; their arcs hold the block's derates, so the cell is not derated again
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
    stop "$constraints: $message"
}
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */kano_grd]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */kano_grd]
proc worst {port delay} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set path [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    if {![llength $path]} {
        return none
    }
    set clock [get_property $path [expr {$side eq "-from" ? "startpoint_clock" : "endpoint_clock"}]]
    return [list [get_property $path slack] [get_name $clock]]
}
set slacks {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    dict set slacks $name [list [worst $port max] [worst $port min]]
}

# the arcs: clocks ideal without uncertainty, every port delay 0
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
}
set arcs {}
dict for {name figures} $slacks {
    lassign $figures late early
    if {$late eq "none" && $early eq "none"} {
        continue
    }
    set clock [lindex [expr {$late ne "none" ? $late : $early}] 1]
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}
dict for {name figures} $slacks {
    lassign $figures late early
    if {$late eq "none" && $early eq "none"} {
        continue
    }
    set port [get_ports $name]
    set clock [lindex [expr {$late ne "none" ? $late : $early}] 1]
    set period [get_property [get_clocks $clock] period]
    lassign [worst $port max] setup
    lassign [worst $port min] hold
    if {[get_property $port direction] eq "input"} {
        # setup and hold that the pin asks of its data, from the clock port
        dict set arcs $name [list $clock \
            [expr {$setup eq "none" ? "none" : $period - $setup}] [expr {$hold eq "none" ? "none" : -$hold}]]
    } else {
        # latest and earliest data after the clock port's edge
        dict set arcs $name [list $clock \
            [expr {$setup eq "none" ? "none" : $period - $setup}] [expr {$hold eq "none" ? "none" : $hold}]]
    }
}

# flat slacks of the same ports, from the routed block
set flat_slacks {}
foreach line [split [string trim [read [open $flat]]] \n] {
    dict set flat_slacks [lindex $line 0] [lrange $line 1 2]
}

# one row a bus
proc extreme {values pick} {
    set values [lsearch -all -inline -not $values none]
    if {![llength $values]} { return none }
    return [format %.1f [tcl::mathfunc::$pick {*}$values]]
}
set report $reports/arcs_$process.tsv
set channel [open $report w]
puts $channel [join {port bits direction clock side layer span_um arc_late_ps arc_early_ps model_setup_ps model_hold_ps flat_setup_ps flat_hold_ps} \t]
set missing 0
dict for {name bus} $buses {
    set rows {}
    foreach term [dict get $bus terms] {
        set bit [$term getName]
        if {![dict exists $flat_slacks $bit] || ![dict exists $slacks $bit]} {
            puts "readback: $bit has no slack in $flat or the model"
            incr missing
            continue
        }
        lappend rows $bit
    }
    set late {}; set early {}; set model_setup {}; set model_hold {}; set flat_setup {}; set flat_hold {}
    set clocks {}
    foreach bit $rows {
        if {[dict exists $arcs $bit]} {
            lassign [dict get $arcs $bit] clock arc_late arc_early
            if {$clock ni $clocks} { lappend clocks $clock }
            lappend late $arc_late
            lappend early $arc_early
        }
        lassign [dict get $slacks $bit] max min
        lappend model_setup [lindex $max 0]
        lappend model_hold [lindex $min 0]
        lassign [dict get $flat_slacks $bit] max min
        lappend flat_setup $max
        lappend flat_hold $min
    }
    set direction [dict get $bus direction]
    lassign [dict get $pins $name] side layer span
    puts $channel [join [list $name [llength $rows] $direction [expr {[llength $clocks] ? [join $clocks /] : "none"}] $side $layer $span \
        [extreme $late max] [extreme $early min] \
        [extreme $model_setup min] [extreme $model_hold min] [extreme $flat_setup min] [extreme $flat_hold min]] \t]
}
close $channel
if {$missing} {
    stop "$missing pins without a slack"
}
puts "readback: $report"
puts [read [open $report]]

# the model must never give more slack than the block timed flat, bit by bit
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} { return none }
    return [expr {$count % 2 ? [lindex $values [expr {$count / 2}]] : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}
set report $reports/ports_$process.tsv
set channel [open $report w]
puts $channel [join {port model_setup_ps flat_setup_ps model_hold_ps flat_hold_ps} \t]
set optimistic 0
set margins {setup {} hold {}}
set wide {}
foreach name [lsort -dictionary [dict keys $flat_slacks]] {
    if {![dict exists $slacks $name]} {
        continue
    }
    lassign [dict get $slacks $name] max min
    set model [list [lindex $max 0] [lindex $min 0]]
    set row [list $name]
    foreach check {setup hold} model_slack $model flat_slack [dict get $flat_slacks $name] {
        lappend row [expr {$model_slack eq "none" ? $model_slack : [format %.2f $model_slack]}] $flat_slack
        if {$flat_slack eq "none"} {
            continue
        }
        if {$model_slack eq "none"} {
            puts "readback: MISS $name has no $check check in the model, flat slack $flat_slack ps"
            incr optimistic
            continue
        }
        set margin [expr {$flat_slack - $model_slack}]
        if {$margin < -0.5} {
            puts [format "readback: MISS %s %s slack %.2f ps in the model against %.2f ps flat" $name $check $model_slack $flat_slack]
            incr optimistic
        }
        dict lappend margins $check $margin
        if {$margin > 10.0} {
            lappend wide [format "%s %s %.1f" $name $check $margin]
        }
    }
    puts $channel [join $row \t]
}
close $channel
foreach check {setup hold} {
    set values [dict get $margins $check]
    if {![llength $values]} {
        stop "no port has a flat $check slack"
    }
    puts [format "readback: %s %s, model below flat by %.1f ps at most, %.1f ps typical (median), %.1f ps at least, over %d ports" \
        $process $check [tcl::mathfunc::max {*}$values] [median $values] [tcl::mathfunc::min {*}$values] [llength $values]]
}
puts "readback: [llength $wide] port checks more than 10 ps below flat[expr {[llength $wide] ? ": [join [lrange $wide 0 19] {, }]" : ""}]"
if {$optimistic} {
    puts "readback: MISS $optimistic port checks give more slack in the model than flat (0.5 ps allowed)"
    exit 1
}
puts "readback: no port gives more slack in the model than flat, beyond 0.5 ps ($report)"
