set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]

proc stop {message} {
    puts "handoff: $message"
    exit 2
}

# the routed block by default; the project's tests give a placed one without parasitics
set results [expr {[info exists ::env(HANDOFF_RESULTS)] ? $::env(HANDOFF_RESULTS) : ""}]
set database [expr {[info exists ::env(HANDOFF_DATABASE)] ? $::env(HANDOFF_DATABASE) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$results/6_final.spef"}]
if {$step eq "shift"} {
    set database ""
    set spef ""
}
foreach file [list {*}$database constraints/$mode.sdc {*}$spef] {
    if {![file isfile $file]} {
        stop "cannot read $file"
    }
}

# one corner a session, so that no figure takes a delay from another corner
source [file join [file dirname [info script]] corner_libraries.tcl]
if {[catch {read_corner_libraries $corner} process]} {
    stop $process
}
file mkdir $out
if {$database ne ""} {
    read_db $database
}
set ::clock_tree_built 1
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# worst setup and hold slack of every constrained port, in ps
proc write_port_slacks {file} {
    set channel [open $file w]
    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] $port
    }
    foreach name [lsort -dictionary [dict keys $ports]] {
        set port [dict get $ports $name]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set row [list $name]
        foreach delay {max min} {
            set path [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
            lappend row [expr {[llength $path] ? [format %.2f [get_property $path slack]] : "none"}]
        }
        puts $channel [join $row \t]
    }
    close $channel
}

# as sign-off reads them: parasitics before the constraints, so that the register
# nearest the mean arrival is chosen on extracted delays, and again after, since the
# timer keeps the reduced nets that the constraints' arrival queries built
proc read_parasitics {} {
    if {$::spef ne ""} {
        read_spef $::spef
    }
}

# the model's arcs as {pin clock kind edge}, kind setup, hold or output
proc model_arcs {library} {
    set arcs {}
    set pin ""
    set clock ""
    set kind ""
    foreach line [split [read [open $library]] \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set kind ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set clock ""
            set kind ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            switch $type {
                setup_rising { set kind setup }
                hold_rising { set kind hold }
                rising_edge { set kind output }
                min_clock_tree_path - max_clock_tree_path { set kind "" }
                default { stop "$library: no rule for timing_type $type at $pin" }
            }
            if {$kind ne ""} {
                if {$clock eq ""} {
                    stop "$library: $pin has a $type arc without a related pin"
                }
                foreach edge {rise fall} {
                    dict set arcs [list $pin $clock $kind $edge] 1
                }
            }
        }
    }
    if {![dict size $arcs]} {
        stop "$library has no arcs"
    }
    return $arcs
}

# each arc's late and early figure: the arrival at an output, and the negative slack
# of the worst check from an input, which moves as its requirement
proc arc_figures {arcs} {
    set figures {}
    foreach key [dict keys $arcs] {
        lassign $key pin clock kind edge
        set port [get_ports $pin]
        set row {}
        foreach delay {max min} {
            if {$kind eq "output"} {
                set path [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay -group_path_count 1]
            } else {
                set path [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
            }
            if {![llength $path]} {
                lappend row none
            } elseif {$kind eq "output"} {
                lappend row [get_property [lindex [get_property $path points] end] arrival]
            } else {
                lappend row [expr {-[get_property $path slack]}]
            }
        }
        dict set figures $key $row
    }
    return $figures
}

proc write_figures {file figures} {
    set channel [open $file w]
    dict for {key row} $figures {
        puts $channel [join [concat $key $row] \t]
    }
    close $channel
}

proc read_figures {file} {
    set figures {}
    foreach line [split [string trim [read [open $file]]] \n] {
        set fields [split $line \t]
        dict set figures [lrange $fields 0 3] [lrange $fields 4 5]
    }
    return $figures
}

# a copy of the model with each arc's tables moved by its shift, late or early
proc shift_model {raw library name shifts side note} {
    set column [expr {$side eq "late" ? 0 : 1}]
    set lines {}
    set pin ""
    set clock ""
    set kind ""
    set edge ""
    set moved 0
    foreach line [split [read [open $raw]] \n] {
        if {[regexp {^library \(\S+\) \{$} $line]} {
            set line "library ($name) \{"
        } elseif {[regexp {^\s*comment\s*: "";} $line]} {
            set line "  comment : \"$note\";"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set kind ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set kind ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            set kind [dict get {setup_rising setup hold_rising hold rising_edge output min_clock_tree_path "" max_clock_tree_path ""} $type]
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge] || [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set edge ""
        } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers] && $kind ne "" && $edge ne ""} {
            set key [list $pin $clock $kind $edge]
            if {![dict exists $shifts $key]} {
                stop "$raw: no shift for $key"
            }
            set shift [lindex [dict get $shifts $key] $column]
            set values [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $shift}] }]
            set line "${indent}values(\"[join $values ,]\");"
            set edge ""
            incr moved
        } elseif {[string match {*values(*} $line] && $kind ne "" && $edge ne ""} {
            stop "$raw: unread table line $line"
        }
        lappend lines $line
    }
    if {$moved != [dict size $shifts]} {
        stop "$raw: $moved tables moved for [dict size $shifts] arcs"
    }
    if {![string match "*comment : \"$note\"*" [join $lines \n]]} {
        stop "$raw has no comment line"
    }
    set channel [open $library w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

set standalone $out/${mode}_$process.sdc
set slacks $out/port_slack_${mode}_$process.tsv

switch $step {
    constraints {
        # the project's constraints, with port budgets against the mean clock arrival
        read_parasitics
        read_sdc constraints/$mode.sdc
        read_parasitics
        report_checks -path_delay max -format end > /dev/null

        # the same budgets as numbers, with this corner's late (max) or early (min) clock
        # arrival at the register that the project's SDC refers to
        set arrivals {}
        foreach name [array names ::clock_arrival::chosen] {
            lassign [split $name ,] clock label
            set vertex [lindex [$::clock_arrival::chosen($name) vertices] 0]
            foreach delay {max min} {
                set found [::clock_arrival::edges $vertex rise $delay]
                set keys [dict keys $found [list $clock * rise]]
                if {[llength $keys] != 1} {
                    stop "no single $delay arrival of $clock at $label"
                }
                dict set arrivals $clock $delay [sta::time_sta_ui [dict get $found [lindex $keys 0]]]
            }
            dict set arrivals $clock register $label
        }

        set lines {}
        lappend lines "# $mode mode at $process, written by scripts/handoff.tcl (make handoff) from"
        lappend lines "# constraints/$mode.sdc on the routed block with its extracted parasitics. Port delays"
        lappend lines "# are numbers that include the block's own clock arrival at this corner, with clocks"
        lappend lines "# propagated from the ports and no source latency:"
        dict for {clock figures} $arrivals {
            lappend lines [format "#   %s: %.1f ps late, %.1f ps early, at %s" $clock \
                [dict get $figures max] [dict get $figures min] [dict get $figures register]]
        }
        lappend lines ""
        set channel [open constraints/$mode.sdc]
        set skip 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^source .*sdc\.tcl$} $line] || [regexp {^set \w+_arrival \[at_mean_arrival} $line]} {
                continue
            }
            if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
                lappend lines {set_propagated_clock [all_clocks]}
                set skip 1
                continue
            }
            if {$skip} {
                set skip [expr {$line ne "\}"}]
                continue
            }
            # an output's budget is what the chip leaves after the block's own clock arrival
            set sign [expr {[string match set_output_delay* $line] ? -1 : 1}]
            while {[regexp -indices {\{\*\}\$(\w+)_arrival -(max|min) ([0-9.]+)} $line whole clock delay budget]} {
                set clock [string range $line {*}$clock]
                set delay [string range $line {*}$delay]
                set budget [string range $line {*}$budget]
                if {![dict exists $arrivals $clock]} {
                    stop "no arrival measured for $clock"
                }
                set value [format %.2f [expr {$budget + $sign * [dict get $arrivals $clock $delay]}]]
                set line [string replace $line {*}$whole "-clock $clock -$delay $value"]
            }
            if {[string match {*_arrival*} $line]} {
                stop "unconverted line: $line"
            }
            lappend lines $line
        }
        close $channel
        set channel [open $standalone w]
        puts $channel [join $lines \n]
        close $channel
        write_port_slacks $slacks
        puts "handoff: $standalone"
    }

    check {
        # the stand-alone constraints must give every port the slack that the project's give
        read_parasitics
        read_sdc $standalone
        read_parasitics
        write_port_slacks $out/port_slack_${mode}_${process}_standalone.tsv
        set expected [split [string trim [read [open $slacks]]] \n]
        set found [split [string trim [read [open $out/port_slack_${mode}_${process}_standalone.tsv]]] \n]
        if {[llength $expected] != [llength $found] || [llength $expected] == 0} {
            stop "$standalone: [llength $found] ports against [llength $expected]"
        }
        set differ 0
        foreach want $expected got $found {
            foreach a [lrange $want 1 end] b [lrange $got 1 end] {
                if {[lindex $want 0] ne [lindex $got 0] || ($a ne $b && ($a eq "none" || $b eq "none" || abs($a - $b) > 0.05))} {
                    puts "handoff: [lindex $want 0] slack [lrange $got 1 end] against [lrange $want 1 end]"
                    incr differ
                }
            }
        }
        if {$differ} {
            puts "handoff: MISS $standalone: $differ port slacks differ from constraints/$mode.sdc"
            exit 1
        }
        puts "handoff: $standalone gives every port the same slack ([llength $found] ports)"

        # the block's own figure for each arc of the raw model, as the models must give
        # it; the shift step stops without these figures
        if {$mode eq "func" && [file isfile $out/kano_grd_$process.raw.lib]} {
            write_figures $out/flat_arcs_$process.tsv [arc_figures [model_arcs $out/kano_grd_$process.raw.lib]]
            puts "handoff: $out/flat_arcs_$process.tsv"
        }
    }

    model {
        # the model is read against the integrator's own drivers, so the ports' driving
        # cell is left out; it would otherwise be counted into every input arc
        set text [read [open $standalone]]
        set model_sdc $out/kano_grd_model_$process.sdc
        set channel [open $model_sdc w]
        puts $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
        close $channel
        read_parasitics
        read_sdc $model_sdc
        read_parasitics

        write_timing_model -library_name kano_grd_$process -cell_name kano_grd $out/kano_grd_$process.raw.lib
        puts "handoff: $out/kano_grd_$process.raw.lib"

        # the abstract once, in the slow corner's session
        if {$corner eq "slow"} {
            write_abstract_lef -bloat_occupied_layers $out/kano_grd.lef.raw

            # the notch's keep-outs make every layer look occupied over the whole box, so
            # each obstruction is cut back to the outline less the notch, which is the
            # chip's; Pad holds nothing of the block but those keep-outs
            set die [[ord::get_db_block] getDieArea]
            set width [ord::dbu_to_microns [$die xMax]]
            set height [ord::dbu_to_microns [$die yMax]]
            if {![regexp -line {^export NOTCH_AREA = (.*)$} [read [open flow/config.mk]] -> notch]} {
                stop "flow/config.mk gives no NOTCH_AREA"
            }
            lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
            if {$notch_x1 != $width || $notch_y1 != $height} {
                stop "the notch $notch is not at the die's north-east corner"
            }
            set lines {}
            set obstruction 0
            set clock_pin 0
            foreach line [split [read [open $out/kano_grd.lef.raw]] \n] {
                if {[regexp {^  PIN (\S+)$} $line -> pin]} {
                    set clock_pin [expr {$pin in {clk pclk}}]
                }
                if {$clock_pin && $line eq "    USE SIGNAL ;"} {
                    set line "    USE CLOCK ;"
                }
                if {$line eq "  OBS"} {
                    set obstruction 1
                } elseif {$obstruction && $line eq "  END"} {
                    set obstruction 0
                } elseif {$obstruction && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
                    continue
                } elseif {$obstruction && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
                    if {$x0 != 0 || $y0 != 0 || $x1 != $width || $y1 != $height} {
                        stop "unexpected obstruction on $layer: $line"
                    }
                    if {$layer ne "Pad"} {
                        lappend lines "    LAYER $layer ;"
                        lappend lines "     RECT  0 0 $width $notch_y0 ;"
                        lappend lines "     RECT  0 $notch_y0 $notch_x0 $height ;"
                    }
                    continue
                } elseif {$obstruction} {
                    stop "unread obstruction line: $line"
                }
                lappend lines $line
            }
            set channel [open $out/kano_grd.lef w]
            puts $channel "# written by write_abstract_lef in scripts/handoff.tcl (make handoff), its"
            puts $channel "# obstructions cut back to the outline less the notch"
            puts -nonewline $channel [join $lines \n]
            close $channel
            file delete $out/kano_grd.lef.raw
            puts "handoff: $out/kano_grd.lef"
        }
    }

    shift {
        # write_timing_model leaves the derates out of every arc, and a top cannot put
        # them back into a check arc, which is a late path less an early one inside the
        # block; one table also serves an output's late and early arrival. Each arc is
        # therefore moved, in a late and an early copy, by the block's flat figure less
        # the raw model's, both timed under the hand-off constraints
        set raw $out/kano_grd_$process.raw.lib
        set raw_early $out/kano_grd_${process}_early.raw.lib
        foreach file [list $raw $out/kano_grd.lef $out/flat_arcs_$process.tsv] {
            if {![file isfile $file]} {
                stop "cannot read $file"
            }
        }
        set channel [open $raw_early w]
        puts -nonewline $channel [regsub -line {^library \(\S+\) \{$} [read [open $raw]] "library (kano_grd_${process}_raw_early) \{"]
        close $channel
        source [file join [file dirname [info script]] one_instance_top.tcl]
        if {[catch {link_one_instance_top $out/kano_grd.lef $raw $raw_early $out/shift_top_$process.v} message]} {
            stop $message
        }
        read_sdc $standalone
        set_timing_derate -early -cell_delay 1.0 [get_lib_cells */kano_grd]
        set_timing_derate -late -cell_delay 1.0 [get_lib_cells */kano_grd]
        set arcs [model_arcs $raw]
        set model [arc_figures $arcs]
        set flat [read_figures $out/flat_arcs_$process.tsv]

        set channel [open $out/arc_shift_$process.tsv w]
        puts $channel [join {pin clock arc edge flat_late_ps flat_early_ps model_late_ps model_early_ps late_shift_ps early_shift_ps} \t]
        set shifts {}
        foreach key [lsort [dict keys $arcs]] {
            if {![dict exists $flat $key]} {
                stop "$out/flat_arcs_$process.tsv has no figure for $key"
            }
            lassign [dict get $flat $key] flat_late flat_early
            lassign [dict get $model $key] model_late model_early
            set kind [lindex $key 2]
            set late_shift 0.0
            set early_shift 0.0
            if {$flat_late ne "none" && $model_late ne "none"} {
                set late_shift [expr {$flat_late - $model_late}]
            }
            if {$flat_early ne "none" && $model_early ne "none"} {
                set early_shift [expr {$flat_early - $model_early}]
            }
            # a check arc is one table in both copies: setup moves with the late
            # figure, hold with the early one
            switch $kind {
                setup { set early_shift $late_shift }
                hold { set late_shift $early_shift }
            }
            dict set shifts $key [list $late_shift $early_shift]
            set row $key
            foreach value [list $flat_late $flat_early $model_late $model_early $late_shift $early_shift] {
                lappend row [expr {$value eq "none" ? $value : [format %.2f $value]}]
            }
            puts $channel [join $row \t]
        }
        close $channel

        foreach side {late early} {
            set note "func mode, $side model: write_timing_model's arcs, each moved to the routed block's derated flat figure under the hand-off constraints (scripts/handoff.tcl, make handoff); the derates are in the arcs, so a top must not derate this cell"
            shift_model $raw $out/kano_grd_${process}_$side.lib kano_grd_${process}_$side $shifts $side $note
            puts "handoff: $out/kano_grd_${process}_$side.lib"
        }
    }

    default {
        stop "no step $step"
    }
}
