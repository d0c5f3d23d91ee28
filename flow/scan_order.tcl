# Scan chains ordered by clock arrival. The chains are stitched by location
# after detailed placement (scan_chains.tcl), before any clock tree, so
# consecutive flops often hang on leaves whose clocks differ by more than a
# QN-to-SI hop can absorb, and hold repair then buffers the hop. Once the tree
# is built, each chain is stitched again: its flops keep their chain, clock,
# count, first flop and last flop; the rest is cut along the placement-time
# strip path into stretches, and inside a stretch the flops are grouped by the
# net on their clock pin (a leaf of the tree, or the net that a clock gate
# drives) and the groups go in decreasing mean clock arrival, each keeping its
# strip order. A hop then launches from a clock no earlier than the one that
# captures it, except where one stretch ends and the next begins. No flop
# moves. The result is traced from the scan ports and the stage stops unless
# every chain kept its flops, count, clock and ends.
#
# Sourced by the clock-tree stage (cts_after.tcl) and by tests/scan_order,
# which runs it on the placed database. Procedures only: the caller runs
# scan_order::restitch.

namespace eval scan_order {
    # flops a stretch, chosen on the clock tree of the clean rebuild of
    # release 1.1 (runs/17-release-1.2.rst, "Stretch length"): with stretches
    # of 32, 128 and whole chains the stage's repair left 864, 344 and 84 hold
    # buffers on scan inputs alone, for 10,700, 15,800 and 22,600 um more scan
    # wire than the placement order's 14,400 um; 128 is the shortest that leaves room
    # under 500 for the later repairs, and a whole chain's wire would load the
    # flops' functional outputs by more than the buffers that it saves
    variable stretch 128
    # a hop whose capture clock is later than its launch clock by more than
    # this, at the fast corner, is counted as one that the hold repair must
    # buffer: about 35 ps of clock to QN after the early derate, less the SI
    # hold, the clock uncertainty and the repair's 10 ps margin
    variable room 15.0
}

proc scan_order::fail {message} {
    utl::error FLW 990 "scan order: $message"
}

# spare flops (spare_*, specification: Spares) are on no chain and are left out
proc scan_order::is_spare {inst} {
    string match spare_* [$inst getName]
}

proc scan_order::is_flop {inst} {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]}
}

proc scan_order::is_buffer {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}
}

proc scan_order::output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the SI pins and scan output ports that a net reaches through buffers alone
# (the scan port buffers and, on a repaired database, hold buffers)
proc scan_order::reached {net} {
    set scan_inputs {}
    set ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [$net getId] in $seen} {
            continue
        }
        lappend seen [$net getId]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend scan_inputs $iterm
            } elseif {[is_buffer $inst]} {
                set output [output_of $inst]
                if {$output ne ""} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list $scan_inputs $ports]
}

# the clock port behind a clock pin, through clock gates and the tree's
# buffers and inverters
proc scan_order::clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# every chain from its scan input to its scan output: a dict from the chain
# number to {flops out_port}, the flops in shift order
proc scan_order::trace {block} {
    set chains {}
    set on_chain {}
    for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set flops {}
        while {1} {
            lassign [reached $net] scan_inputs ports
            set where [expr {[llength $flops] ? "[[lindex $flops end] getName]/QN" : "scan_in\[$k\]"}]
            if {[llength $scan_inputs] && [llength $ports]} {
                fail "chain $k: $where reaches a scan input and {$ports}"
            }
            if {[llength $scan_inputs] > 1} {
                fail "chain $k: $where reaches [llength $scan_inputs] scan inputs"
            }
            if {[llength $scan_inputs] == 0} {
                break
            }
            set inst [[lindex $scan_inputs 0] getInst]
            if {[dict exists $on_chain [$inst getName]]} {
                fail "chain $k: [$inst getName] is met twice, first on chain [dict get $on_chain [$inst getName]]"
            }
            dict set on_chain [$inst getName] $k
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$ports ne [list "scan_out\[$k\]"]} {
            fail "chain $k ends on ports {$ports}, not on scan_out\[$k\]"
        }
        dict set chains $k [list $flops [lindex $ports 0]]
    }
    if {[dict size $chains] == 0} {
        fail "no scan_in port"
    }
    return $chains
}

# what a re-stitch must keep, per chain
proc scan_order::summary {chains} {
    set summary {}
    dict for {k chain} $chains {
        lassign $chain flops out_port
        set names [lmap inst $flops {$inst getName}]
        set clocks [lsort -unique [lmap inst $flops {clock_of $inst}]]
        dict set summary $k [dict create count [llength $flops] clocks $clocks first [lindex $names 0] \
            last [lindex $names end] flops [lsort $names] out $out_port]
    }
    return $summary
}

# the chains as traced now against the summary taken before; every miss is
# listed, then the stage stops
proc scan_order::check {block before} {
    set after [summary [trace $block]]
    set misses {}
    if {[lsort -integer [dict keys $before]] ne [lsort -integer [dict keys $after]]} {
        lappend misses "chains [dict keys $after], before [dict keys $before]"
    }
    set flops_total 0
    set spares 0
    foreach inst [$block getInsts] {
        if {[is_flop $inst]} {
            incr flops_total
        } elseif {[is_spare $inst] && [string match SDFH* [[$inst getMaster] getName]]} {
            incr spares
        }
    }
    set chained 0
    dict for {k was} $before {
        if {![dict exists $after $k]} {
            continue
        }
        set now [dict get $after $k]
        incr chained [dict get $now count]
        foreach key {count clocks first last out} {
            if {[dict get $now $key] ne [dict get $was $key]} {
                lappend misses "chain $k: $key is [dict get $now $key], was [dict get $was $key]"
            }
        }
        if {[llength [dict get $now clocks]] != 1} {
            lappend misses "chain $k crosses clocks [dict get $now clocks]"
        }
        if {[dict get $now flops] ne [dict get $was flops]} {
            set lost [struct_diff [dict get $was flops] [dict get $now flops]]
            set gained [struct_diff [dict get $now flops] [dict get $was flops]]
            lappend misses "chain $k: [llength $lost] flops lost ([lrange $lost 0 2]), [llength $gained] gained ([lrange $gained 0 2])"
        }
        if {[string match *first_stage* [dict get $now last]]} {
            lappend misses "chain $k ends on a synchronizer's first stage, [dict get $now last]"
        }
    }
    if {$chained != $flops_total} {
        lappend misses "$chained flops on chains, $flops_total scan flops in the block"
    }
    if {[llength $misses]} {
        foreach miss $misses {
            utl::warn FLW 991 "scan order: $miss"
        }
        fail "[llength $misses] misses in the chains as stitched"
    }
    utl::info FLW 992 "scan order: [dict size $after] chains, $chained flops, each chain with its flops, count, clock and ends; $spares spare flops left out."
}

# names in the first sorted list and not in the second
proc scan_order::struct_diff {first second} {
    set lost {}
    foreach name $first {
        if {[lsearch -sorted $second $name] < 0} {
            lappend lost $name
        }
    }
    return $lost
}

# the earliest arrival of the clock's rising edge at a flop, which in a
# session with the slow and fast corners is the fast corner's
proc scan_order::arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_min_rise
}

proc scan_order::pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the flop-to-flop hops of a chain in order: wire in um (QN pin to SI pin,
# Manhattan) and the hops whose capture clock is later than the launch's by
# more than the repair's room, both at the fast corner's earliest arrival and
# so before on-chip variation; the scan inputs' hold slack counts that too
proc scan_order::hops {flops} {
    variable room
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set wire 0.0
    set late 0
    set previous ""
    foreach inst $flops {
        set clock [arrival $inst]
        if {$previous ne ""} {
            lassign [pin_center [[lindex $previous 0] findITerm QN]] x0 y0
            lassign [pin_center [$inst findITerm SI]] x1 y1
            set wire [expr {$wire + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
            if {$clock - [lindex $previous 1] > $room} {
                incr late
            }
        }
        set previous [list $inst $clock]
    }
    list $wire $late
}

# scan inputs whose hold slack, worst over the session's corners, is under
# the hold repair's margin, with their summed shortfall in ps
proc scan_order::short_scan_inputs {block margin} {
    set count 0
    set shortfall 0.0
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/SI] slack_min]
        if {$slack < $margin} {
            incr count
            set shortfall [expr {$shortfall + $margin - $slack}]
        }
    }
    list $count $shortfall
}

# the new order of one chain: ends kept, the rest in stretches of the strip
# path, groups by clock net in decreasing mean arrival, strip order inside
proc scan_order::order {flops length} {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set middle [lrange $flops 1 end-1]
    set result [list $first]
    for {set start 0} {$start < [llength $middle]} {incr start $length} {
        set groups {}
        foreach inst [lrange $middle $start [expr {$start + $length - 1}]] {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set ranked {}
        dict for {net members} $groups {
            set total 0.0
            foreach inst $members {
                set total [expr {$total + [arrival $inst]}]
            }
            lappend ranked [list [expr {$total / [llength $members]}] $members]
        }
        # lsort is stable: groups of equal mean keep the strip's order
        foreach group [lsort -real -decreasing -index 0 $ranked] {
            lappend result {*}[lindex $group 1]
        }
    }
    lappend result $last
    return $result
}

# each flop's SI to the QN net of the one before it; the first flop keeps its
# scan-input side and the last its scan-output side
proc scan_order::stitch {flops} {
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set qn_net [[[lindex $flops [expr {$i - 1}]] findITerm QN] getNet]
        if {$qn_net eq "NULL"} {
            fail "[[lindex $flops [expr {$i - 1}]] getName]/QN has no net"
        }
        set si [[lindex $flops $i] findITerm SI]
        $si disconnect
        $si connect $qn_net
    }
}

# the re-stitch, on parasitics estimated from placement; returns {wire_before
# wire_after late_before late_after short_before short_after}
proc scan_order::restitch {block} {
    variable stretch
    variable room
    set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10.0}]
    set chains [trace $block]
    set before [summary $chains]
    set spares [llength [lsearch -all [lmap inst [$block getInsts] {
        expr {[is_spare $inst] && [string match SDFH* [[$inst getMaster] getName]]}
    }] 1]]
    utl::info FLW 1010 "scan order: $spares spare flops left out of the re-stitch."
    lassign [short_scan_inputs $block $margin] short_before shortfall_before
    set totals {0.0 0.0 0 0}
    dict for {k chain} $chains {
        set flops [lindex $chain 0]
        # the stitch joins flops directly; a buffer on a hop inside the chain
        # would be left behind by the new order
        for {set i 1} {$i < [llength $flops]} {incr i} {
            if {[[[lindex $flops $i] findITerm SI] getNet] ne [[[lindex $flops [expr {$i - 1}]] findITerm QN] getNet]} {
                fail "chain $k: [[lindex $flops $i] getName]/SI is not on the QN net of the flop before it"
            }
        }
        lassign [hops $flops] wire_before late_before
        set ordered [order $flops $stretch]
        stitch $ordered
        lassign [hops $ordered] wire_after late_after
        utl::info FLW 993 [format "scan order: chain %d, %d flops, scan wire %.1f um before and %.1f after, %d and %d hops capturing over %.0f ps late" \
            $k [llength $flops] $wire_before $wire_after $late_before $late_after $room]
        set totals [lmap total $totals value [list $wire_before $wire_after $late_before $late_after] {expr {$total + $value}}]
    }
    check $block $before
    estimate_parasitics -placement
    lassign [short_scan_inputs $block $margin] short_after shortfall_after
    lassign $totals wire_before wire_after late_before late_after
    utl::info FLW 994 [format "scan order: stretches of %d flops; scan wire %.1f um before and %.1f after; %d hops capturing over %.0f ps late before and %d after" \
        $stretch $wire_before $wire_after $late_before $room $late_after]
    utl::info FLW 995 [format "scan order: scan inputs under %.0f ps of hold slack: %d (%.0f ps short in all) before, %d (%.0f ps) after" \
        $margin $short_before $shortfall_before $short_after $shortfall_after]
    return [concat $totals $short_before $short_after]
}
