set stage_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $stage_dir]]
source $project_dir/scripts/corner_libraries.tcl

proc stop {message} {
    puts "patch: FAIL $message"
    exit 1
}

# the release's final database in, a folder for the patched one out
foreach name {ECO_DB ECO_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set out $::env(ECO_OUT)
file mkdir $out
set report [open $out/patch.rpt w]
proc say {text} {
    puts "patch: $text"
    puts $::report $text
}

# the slow libraries give the cell functions for the polarity proof
read_corner_libraries slow
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counters {dropped 4 framing 6}
set reset_name [expr {[info exists ::env(ECO_RESET_NET)] ? $::env(ECO_RESET_NET) : "reset"}]

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# cells, masters and places, to show afterwards that nothing moved
proc placement {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set placed_before [placement]

set reset_net [$block findNet $reset_name]
if {$reset_net eq "NULL" || [driver $reset_net] eq ""} {
    stop "no driven net $reset_name"
}
# a timing update makes the simulated values follow the case analysis
set_case_analysis 1 [pin [driver $reset_net]]
report_checks -path_delay max -format end > /dev/null

set traced {}
dict for {counter index} $counters {
    set prefix "counters/counter\\\[$index\\\]"
    set gate [$block findInst "$prefix.gate/gate"]
    set flop [$block findInst "$prefix.value\\\[31\\\]\$_SDFF_PP0_"]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        stop "$counter: no clock gate $prefix.gate/gate"
    }
    if {$flop eq "NULL" || ![string match SDFHx1_* [[$flop getMaster] getName]]} {
        stop "$counter: no SDFHx1 flop for value\[31\]"
    }
    set enable_pin [$gate findITerm ENA]
    set old_enable [$enable_pin getNet]
    set qn [[$flop findITerm QN] getNet]
    say "$counter: gate [$gate getName] ([[$gate getMaster] getName]), ENA on [$old_enable getName]"
    say "$counter: value\[31\] flop [$flop getName], QN on [$qn getName]"

    # the enable cone inside the counters unit, and the nets that enter it
    set cone {}
    set entries {}
    set queue [list $old_enable]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set source [driver $net]
        set inst [expr {$source eq "" ? "" : [$source getInst]}]
        if {$inst ne "" && [string match counters/* [$inst getName]] && ![[$inst getMaster] isSequential]} {
            if {[$inst getName] ni $cone} {
                lappend cone [$inst getName]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend queue [$iterm getNet]
                    }
                }
            }
        } elseif {$net ni $entries} {
            lappend entries $net
        }
    }

    # with reset asserted by case analysis: the enable must read 1, exactly one
    # entering net must carry 1 (that counter's reset), and the flop's D shows
    # what synthesis stores for value[31] = 0
    set enable_value [sta::pin_sim_logic_value [pin $enable_pin]]
    set reset_entries {}
    foreach net $entries {
        set source [driver $net]
        if {$source ne "" && [sta::pin_sim_logic_value [pin $source]] eq "1"} {
            lappend reset_entries $net
        }
    }
    set stored [sta::pin_sim_logic_value [pin [$flop findITerm D]]]
    say "$counter: under reset ENA = $enable_value, value\[31\] D = $stored, entering nets [llength $entries], carrying reset: [lmap net $reset_entries {$net getName}]"
    if {$enable_value ne "1" || [llength $reset_entries] != 1} {
        stop "$counter: the enable cone does not show one reset input"
    }
    set reset_in [lindex $reset_entries 0]

    # SDFHx1 has QN = !D (Liberty next_state, SE low). D = 0 under reset means
    # the flop holds value[31] itself, so QN carries ~value[31]; D = 1 means
    # the bit is stored inverted and QN carries value[31]
    switch -- $stored {
        0 {
            set inverted 0
            say "$counter: [$qn getName] carries ~value\[31\] (the flop stores value\[31\], QN = !D)"
        }
        1 {
            set inverted 1
            say "$counter: [$qn getName] carries value\[31\] (stored inverted); a spare INVx2 gives ~value\[31\]"
        }
        default {
            stop "$counter: value\[31\] D is not constant under reset"
        }
    }

    dict set traced $counter [list $gate $flop $enable_pin $old_enable $qn $reset_in $inverted]
}
unset_case_analysis [pin [driver $reset_net]]

# spare islands with a free OA21x2: every input still on the island's tie nets
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d\d)_oa21$} [$inst getName] -> island]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list spare_${island}_lo spare_${island}_hi])} {
            set free 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        dict set islands $island $inst
    }
}
say "[dict size $islands] islands with a free OA21x2"
if {![dict size $islands]} {
    stop "no free spare OA21x2"
}

set changed {}
set used {}
set wired_all {}
dict for {counter index} $counters {
    lassign [dict get $traced $counter] gate flop enable_pin old_enable qn reset_in inverted

    # the nearest free island to the clock gate
    set here [centre $gate]
    set best ""
    dict for {island inst} $islands {
        if {$island in $used} {
            continue
        }
        set far [distance $here [centre $inst]]
        if {$best eq "" || $far < $best_far} {
            set best $island
            set best_far $far
        }
    }
    if {$best eq ""} {
        stop "$counter: no free spare OA21x2 left"
    }
    lappend used $best
    set spare [dict get $islands $best]
    say "$counter: spare [$spare getName] at ([um [lindex [$spare getLocation] 0]], [um [lindex [$spare getLocation] 1]]) um [$spare getOrient], [um $best_far] um (Manhattan, centre to centre) from the gate"

    set not_value $qn
    set wired [list $spare]
    if {$inverted} {
        set inverter ""
        foreach name [list spare_${best}_inv_0 spare_${best}_inv_1] {
            set candidate [$block findInst $name]
            if {$candidate ne "NULL" && [[$candidate findITerm Y] getNet] eq "NULL"} {
                set inverter $candidate
                break
            }
        }
        if {$inverter eq ""} {
            stop "$counter: island $best has no free INVx2"
        }
        $inverter setDoNotTouch 0
        set ties([[[$inverter findITerm A] getNet] getName]) 1
        [$inverter findITerm A] disconnect
        [$inverter findITerm A] connect $qn
        set not_value [odb::dbNet_create $block counters/${counter}_value_31_n]
        [$inverter findITerm Y] connect $not_value
        lappend wired $inverter
        lappend changed [$not_value getName]
        say "$counter: spare [$inverter getName] at ([um [lindex [$inverter getLocation] 0]], [um [lindex [$inverter getLocation] 1]]) um"
    }

    # the spare's inputs leave the tie net, its output drives the new enable
    $spare setDoNotTouch 0
    set held_enable [odb::dbNet_create $block counters/${counter}_enable]
    foreach {pin_name net} [list A1 $reset_in A2 $not_value B $old_enable] {
        set iterm [$spare findITerm $pin_name]
        set ties([[$iterm getNet] getName]) 1
        $iterm disconnect
        $iterm connect $net
    }
    [$spare findITerm Y] connect $held_enable
    $enable_pin disconnect
    $enable_pin connect $held_enable
    set pin_box [$enable_pin getBBox]
    set pin_far [distance [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] [centre $spare]]
    say "$counter: A1 [$reset_in getName], A2 [$not_value getName], B [$old_enable getName], Y [$held_enable getName] to [$gate getName]/ENA ([um $pin_far] um from the spare's centre)"
    foreach name [list [$reset_in getName] [$qn getName] [$old_enable getName] [$held_enable getName] {*}[array names ties]] {
        if {$name ni $changed} {
            lappend changed $name
        }
    }
    array unset ties
    lappend wired_all {*}[lmap inst $wired {$inst getName}]
}

# a tie net that lost every load keeps only its tie cell
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] < 2} {
        say "note: $name has [llength [$net getITerms]] pin left"
    }
}

# dont_touch off exactly on the wired spares
set cleared {}
set kept 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_flop [$inst getName]]} {
        continue
    }
    if {[$inst isDoNotTouch]} {
        incr kept
    } else {
        lappend cleared [$inst getName]
    }
}
say "dont_touch cleared on [llength $cleared] spares ([join $cleared {, }]), kept on $kept"
if {[lsort $cleared] ne [lsort $wired_all]} {
    stop "dont_touch is clear on [join $cleared {, }], but the wired spares are [join $wired_all {, }]"
}

set placed_after [placement]
if {$placed_after ne $placed_before} {
    stop "cells or their places differ from the start"
}
say "cells: [dict size $placed_after], none added, removed, moved or resized"
say "changed nets: [join $changed {, }]"

set list_file [open $out/changed_nets.txt w]
puts $list_file [join $changed \n]
close $list_file
# the pins each changed net drives, so that a new net can be timed in the start
set list_file [open $out/changed_loads.txt w]
foreach name $changed {
    set pins {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    puts $list_file [list $name {*}$pins]
}
close $list_file
set list_file [open $out/used_spares.txt w]
puts $list_file [join $wired_all ,]
close $list_file
write_db $out/patched.odb
write_def $out/patched.def
close $report
puts "patch: wrote $out/patched.odb and $out/patched.def"
