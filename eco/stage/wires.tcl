# the shapes of a routed wire as {layer x1 y1 x2 y2} and {via name x y}: a
# segment runs between two points of a path, half its width beyond each end
# unless the point gives its own extension; a via turns the path to its other layer
proc wire_shapes {wire {patches {}}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set junctions {}
    set layer ""
    set last ""
    set rects 0
    while 1 {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $op \
            $::odb::dbWireDecoder_PATH {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set last ""
            } \
            $::odb::dbWireDecoder_JUNCTION {
                lassign [dict get $junctions [$decoder getJunctionValue]] layer x y extension
                set width [$layer getWidth]
                set last [list $x $y $extension]
            } \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                lassign [dict get $junctions [$decoder getJunctionValue]] layer x y extension
                set width [$layer getWidth]
                set last ""
            } \
            $::odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                if {$op == $::odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }
                dict set junctions [$decoder getJunctionId] [list $layer $x $y $extension]
                if {$last ne ""} {
                    lassign $last x0 y0 e0
                    set half [expr {$width / 2}]
                    if {$y0 == $y} {
                        set box [list [expr {min($x0, $x) - ($x0 < $x ? $e0 : $extension)}] [expr {$y - $half}] \
                            [expr {max($x0, $x) + ($x0 < $x ? $extension : $e0)}] [expr {$y + $half}]]
                    } else {
                        set box [list [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $e0 : $extension)}] \
                            [expr {$x + $half}] [expr {max($y0, $y) + ($y0 < $y ? $extension : $e0)}]]
                    }
                    lappend shapes [list $layer {*}$box]
                }
                set last [list $x $y $extension]
            } \
            $::odb::dbWireDecoder_TECH_VIA - \
            $::odb::dbWireDecoder_VIA {
                set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $last x y
                lappend shapes [list $via $x $y]
                set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set width [$layer getWidth]
                dict set junctions [$decoder getJunctionId] [list $layer $x $y [expr {$width / 2}]]
                set last [list $x $y [expr {$width / 2}]]
            } \
            $::odb::dbWireDecoder_RECT {
                incr rects
            }
    }
    if {[incr rects 0] != [llength $patches]} {
        stop "net [[$wire getNet] getName]: $rects patches in the database, [llength $patches] in the DEF"
    }
    foreach patch $patches {
        lassign $patch layer_name x1 y1 x2 y2
        lappend shapes [list [$::tech findLayer $layer_name] $x1 $y1 $x2 $y2]
    }
    return $shapes
}

proc def_steps {text} {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; " ; "} $text]]
    set start [lsearch -regexp $tokens {^(ROUTED|FIXED|COVER)$}]
    if {$start < 0} {
        return {}
    }
    set steps {}
    set x ""
    set y ""
    for {set k $start} {$k < [llength $tokens]} {incr k} {
        set token [lindex $tokens $k]
        switch -- $token {
            ROUTED - FIXED - COVER - NEW {
                if {$token ne "NEW"} {
                    set type $token
                }
                lappend steps [list path [lindex $tokens [incr k]] $type]
            }
            TAPER {
            }
            ( {
                set values {}
                while {[set value [lindex $tokens [incr k]]] ne ")"} {
                    lappend values $value
                }
                lassign $values vx vy extension
                set x [expr {$vx eq "*" ? $x : $vx}]
                set y [expr {$vy eq "*" ? $y : $vy}]
                if {$extension eq ""} {
                    lappend steps [list point $x $y]
                } else {
                    lappend steps [list point_ext $x $y $extension]
                }
            }
            RECT {
                set values [lrange $tokens [expr {$k + 2}] [expr {$k + 5}]]
                incr k 6
                lappend steps [list rect {*}$values]
            }
            ; {
                break
            }
            + {
                set keyword [lindex $tokens [expr {$k + 1}]]
                if {$keyword ni {ROUTED FIXED COVER}} {
                    break
                }
            }
            default {
                if {$token in {TAPERRULE STYLE MASK VIRTUAL SHAPE}} {
                    stop "DEF wiring keyword $token is not handled"
                }
                set via [$::tech findVia $token]
                if {$via ne "NULL"} {
                    lappend steps [list tech_via $token]
                } else {
                    set via [$::block findVia $token]
                    if {$via eq "NULL"} {
                        stop "no via $token"
                    }
                    set boxes {}
                    foreach box [$via getBoxes] {
                        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    lappend steps [list via $token $boxes]
                }
            }
        }
    }
    return $steps
}

# length by layer and via count of a list of encoder steps
proc wire_summary {steps} {
    set layers {}
    set vias 0
    set length 0
    foreach step $steps {
        switch -- [lindex $step 0] {
            path {
                set layer [lindex $step 1]
                set last ""
            }
            point - point_ext {
                lassign $step kind x y
                if {$last ne ""} {
                    set run [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                    dict incr layers $layer $run
                    incr length $run
                }
                set last [list $x $y]
            }
            tech_via - via {
                incr vias
            }
        }
    }
    set um [expr {double([$::block getDbUnitsPerMicron])}]
    set by_layer [lmap {layer run} [lsort -stride 2 $layers] {format "%s %.2f" $layer [expr {$run / $um}]}]
    format "%.2f um (%s), %d vias" [expr {$length / $um}] [join $by_layer {, }] $vias
}

# shapes as metal boxes {layer x1 y1 x2 y2}, vias by their boxes
proc metal_boxes {shapes} {
    set boxes {}
    foreach shape $shapes {
        if {[llength $shape] == 3} {
            lassign $shape via x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING"} {
                    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } else {
            lassign $shape layer x1 y1 x2 y2
            lappend boxes [list [$layer getName] $x1 $y1 $x2 $y2]
        }
    }
    return $boxes
}

# one pass over the NETS section of a DEF: the text of the nets named, and
# every patch (RECT) as {layer x1 y1 x2 y2} by net, because the Tcl binding
# cannot read a patch from a wire
proc read_def_nets {path names} {
    set text {}
    set patches {}
    set def_file [open $path]
    set in_nets 0
    set net_name ""
    while {[gets $def_file line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        regexp {^\s+- (\S+)} $line -> net_name
        if {$net_name in $names} {
            dict append text $net_name " $line"
        }
        if {[string first RECT $line] >= 0} {
            if {![regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx1 dy1 dx2 dy2]} {
                stop "patch not read: $line"
            }
            dict lappend patches $net_name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
    }
    close $def_file
    return [list $text $patches]
}

# the metal boxes of a net's wire, with its patches
proc net_boxes {net patches} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set net_patches [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
    metal_boxes [wire_shapes $wire $net_patches]
}

# clock nets and nets with a non-default rule keep their spacing from new wires
proc guarded {net} {
    expr {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK"}
}

proc rule_spacing {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getSpacing]
        }
    }
    return [$layer getSpacing]
}

# every new net that comes closer to a guarded net than that net's spacing,
# as {gap spacing layer new guarded} (the closest box pair of each pair of
# nets), the nearest approach of all, and that to a net whose rule is wider
# than the layer's; boxes are binned by 2 um
proc spacing_check {new guarded} {
    set bin 2000
    set reach 0
    set bins {}
    dict for {net boxes} $guarded {
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            if {![info exists spacing($net,$layer)]} {
                set spacing($net,$layer) [rule_spacing $net [$::tech findLayer $layer]]
                set wide($net,$layer) [expr {$spacing($net,$layer) > [[$::tech findLayer $layer] getSpacing]}]
                set reach [expr {max($reach, $spacing($net,$layer))}]
            }
            for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
                for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                    dict lappend bins "$layer $i $j" [list $net $spacing($net,$layer) $wide($net,$layer) $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    set nearest ""
    set nearest_wide ""
    set worst {}
    set compared 0
    dict for {name boxes} $new {
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            set seen {}
            for {set i [expr {($x1 - $reach) / $bin}]} {$i <= ($x2 + $reach) / $bin} {incr i} {
                for {set j [expr {($y1 - $reach) / $bin}]} {$j <= ($y2 + $reach) / $bin} {incr j} {
                    if {![dict exists $bins "$layer $i $j"]} {
                        continue
                    }
                    foreach other [dict get $bins "$layer $i $j"] {
                        if {[dict exists $seen $other]} {
                            continue
                        }
                        dict set seen $other 1
                        lassign $other net rule wider u1 v1 u2 v2
                        set dx [expr {max(0, max($x1, $u1) - min($x2, $u2))}]
                        set dy [expr {max(0, max($y1, $v1) - min($y2, $v2))}]
                        set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
                        set margin [expr {$gap - $rule}]
                        incr compared
                        if {$nearest eq "" || $margin < [lindex $nearest 0] - [lindex $nearest 1]} {
                            set nearest [list $gap $rule $layer $name [$net getName]]
                        }
                        if {$wider && ($nearest_wide eq "" || $margin < [lindex $nearest_wide 0] - [lindex $nearest_wide 1])} {
                            set nearest_wide [list $gap $rule $layer $name [$net getName]]
                        }
                        set pair "$name [$net getName]"
                        if {$margin < 0 && (![dict exists $worst $pair] || $gap < [lindex [dict get $worst $pair] 0])} {
                            dict set worst $pair [list $gap $rule $layer $name [$net getName]]
                        }
                    }
                }
            }
        }
    }
    list [dict values $worst] $nearest $compared $nearest_wide
}

# one line for the report: the nearest approach and every miss
proc report_spacing {prefix result} {
    lassign $result misses nearest compared nearest_wide
    if {$nearest eq ""} {
        puts "$prefix: no new wire within reach of a clock or rule net ($compared box pairs)"
    } else {
        lassign $nearest gap rule layer name net
        puts [format "%s: nearest approach to a clock or rule net: %.1f nm on %s (spacing %d nm), %s to %s, %d box pairs within reach" \
            $prefix $gap $layer $rule $name $net $compared]
    }
    if {$nearest_wide ne ""} {
        lassign $nearest_wide gap rule layer name net
        puts [format "%s: nearest approach to a net with a wider rule: %.1f nm on %s (spacing %d nm), %s to %s" \
            $prefix $gap $layer $rule $name $net]
    }
    foreach miss $misses {
        lassign $miss gap rule layer name net
        puts [format "%s: spacing miss: %s to %s on %s, %.1f nm for %d nm" $prefix $name $net $layer $gap $rule]
    }
    llength $misses
}
