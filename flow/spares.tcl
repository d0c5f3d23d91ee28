# Spare-cell islands for metal-only changes after tape-out (specification,
# Spares). Sourced by resize.tcl on the globally placed design, before the scan
# stitch and the first detailed placement, which legalises the islands among
# the placer's spread.
#
# An island is 2 INVx2, 2 NAND2xp5, 2 NOR2xp33, AOI21xp5, OAI21xp5, OA21x2,
# AO21x1, AOI22xp5, XOR2xp5, BUFx4 and one SDFHx1, all LVT, with a TIELOx1 and
# a TIEHIx1 for their inputs: 16 cells, 5.4 um of row in two rows of 2.7 um.
# Inputs are tied, outputs open; the gates and ties are dont_touch, the flop is
# not (the tree builder stops on a dont_touch flop) and has CLK, D, SI and SE
# tied low, so it is neither a clock sink nor on a chain.
#
# Islands stand on a square grid turned 45 degrees, 24 um between nearest
# islands: with distance counted Manhattan this is the lattice that covers most
# per island, and its interior lies within 17 um of one. A grid point in a
# macro, its halo, a pin channel, or a bin above 70% placement density moves to
# the nearest free point, unless an island already stands within 8 um of that
# point; one in the notch is dropped. Islands are
# then added where a row site is still over 18.5 um from one (1.5 um left for
# legalisation against the 20 um goal), and where a control unit's centroid is
# over 8 um from one (2 um left against 10 um). Of nine grid offsets, the one
# that needs the fewest islands is taken, and islands that are not needed for
# either reach are then taken out, the last added first.

namespace eval spares {
    variable pitch 24.0
    variable bin 5.4
    variable max_density 0.70
    variable reach 18.5
    variable unit_reach 8.0
    variable units {apb cdc counters ingress flush}
    variable width 2.7
    # a moved grid point this near an island already placed is dropped
    variable dedup 8.0
    # name, master, inputs tied high (the rest are tied low)
    variable cells {
        inv_0 INVx2 {} inv_1 INVx2 {}
        nand2_0 NAND2xp5 {A B} nand2_1 NAND2xp5 {A B}
        nor2_0 NOR2xp33 {} nor2_1 NOR2xp33 {}
        aoi21 AOI21xp5 {} oai21 OAI21xp5 {}
        oa21 OA21x2 {A1 A2 B} ao21 AO21x1 {A1 A2 B}
        aoi22 AOI22xp5 {A1 A2 B1 B2} xor2 XOR2xp5 {}
        buf BUFx4 {} flop SDFHx1 {}
        tielo TIELOx1 {} tiehi TIEHIx1 {}
    }
}

proc spares::um {value} {
    variable dbu
    expr {$value / double($dbu)}
}

# free row pieces: each row less the hard placement blockages across it,
# cut at bin edges; a piece is {y x1 x2 bin}
proc spares::free_pieces {} {
    variable block
    variable bin
    variable core
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    set pieces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        set spans [list [list [um [$box xMin]] [um [$box xMax]]]]
        foreach blocked $blockages {
            lassign $blocked bx1 by1 bx2 by2
            if {$y < $by1 || $y >= $by2} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span x1 x2
                if {$bx2 <= $x1 || $bx1 >= $x2} {
                    lappend cut $span
                    continue
                }
                if {$bx1 > $x1} {
                    lappend cut [list $x1 $bx1]
                }
                if {$bx2 < $x2} {
                    lappend cut [list $bx2 $x2]
                }
            }
            set spans $cut
        }
        set row_bin [expr {int(($y - [lindex $core 1]) / $bin)}]
        foreach span $spans {
            lassign $span x1 x2
            set x $x1
            while {$x < $x2 - 1e-6} {
                set column [expr {int(($x - [lindex $core 0]) / $bin + 1e-9)}]
                set edge [expr {min($x2, [lindex $core 0] + ($column + 1) * $bin)}]
                lappend pieces [list $y $x $edge "$column,$row_bin"]
                set x $edge
            }
        }
    }
    return $pieces
}

# placement density of each bin: standard-cell area by cell centre over the
# free row area
proc spares::densities {pieces} {
    variable block
    variable bin
    variable core
    variable row_height
    set free {}
    foreach piece $pieces {
        lassign $piece y x1 x2 key
        if {![dict exists $free $key]} {
            dict set free $key 0.0
        }
        dict set free $key [expr {[dict get $free $key] + ($x2 - $x1) * $row_height}]
    }
    set used {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set column [expr {int(([um [expr {([$box xMin] + [$box xMax]) / 2}]] - [lindex $core 0]) / $bin)}]
        set row_bin [expr {int(([um [expr {([$box yMin] + [$box yMax]) / 2}]] - [lindex $core 1]) / $bin)}]
        set key "$column,$row_bin"
        if {![dict exists $used $key]} {
            dict set used $key 0.0
        }
        dict set used $key [expr {[dict get $used $key] + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set density {}
    dict for {key area} $free {
        set cells [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
        dict set density $key [expr {$area > 0 ? $cells / $area : 1e9}]
    }
    return $density
}

# nearest point (Manhattan) to x y where an island's two rows of 2.7 um fit on
# a free piece in a bin within the density bar
proc spares::snap {x y {pieces allowed}} {
    variable $pieces
    variable width
    set best ""
    set best_distance 1e9
    foreach piece [set $pieces] {
        lassign $piece py x1 x2
        set dy [expr {abs($py - $y)}]
        if {$dy >= $best_distance} {
            continue
        }
        set px [expr {min(max($x, $x1 + $width / 2), $x2 - $width / 2)}]
        set distance [expr {abs($px - $x) + $dy}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return [list $best $best_distance]
}

# worst Manhattan distance from a row site centre to the nearest island, exact:
# in each row, between two islands' x the distance is min(x + L, R - x) with L
# the least (dy - xi) to the west and R the least (xi + dy) to the east, so its
# peak lies where the two meet, at one of the two site centres around it
proc spares::worst_site {islands} {
    variable site_rows
    variable site_width
    set worst -1
    set where {}
    foreach row $site_rows {
        lassign $row y first last
        set marks {}
        foreach island $islands {
            lassign $island xi yi
            lappend marks [list $xi [expr {abs($yi - $y)}]]
        }
        set marks [lsort -real -index 0 $marks]
        set n [llength $marks]
        set east [lrepeat [expr {$n + 1}] 1e9]
        for {set k [expr {$n - 1}]} {$k >= 0} {incr k -1} {
            lassign [lindex $marks $k] xi dy
            lset east $k [expr {min([lindex $east [expr {$k + 1}]], $xi + $dy)}]
        }
        set west 1e9
        set lo $first
        for {set k 0} {$k <= $n} {incr k} {
            set hi [expr {$k < $n ? min($last, [lindex $marks $k 0]) : $last}]
            set r [lindex $east $k]
            if {$hi >= $lo} {
                set peak [expr {min(max(($r - $west) / 2.0, $lo), $hi)}]
                set base [expr {$first + floor(($peak - $first) / $site_width) * $site_width}]
                foreach x [list $lo $hi $base [expr {$base + $site_width}]] {
                    if {$x < $lo - 1e-9 || $x > $hi + 1e-9} {
                        continue
                    }
                    set distance [expr {min($x + $west, $r - $x)}]
                    if {$distance > $worst} {
                        set worst $distance
                        set where [list $x $y]
                    }
                }
            }
            if {$k < $n} {
                lassign [lindex $marks $k] xi dy
                set west [expr {min($west, $dy - $xi)}]
                set lo [expr {max($lo, $xi)}]
            }
        }
    }
    return [list $worst $where]
}

proc spares::nearest {islands x y} {
    set best 1e9
    foreach island $islands {
        lassign $island xi yi
        set best [expr {min($best, abs($xi - $x) + abs($yi - $y))}]
    }
    return $best
}

# where to add an island for the worst row site: at the Manhattan centre of
# the uncovered sites around it (sampled every 1.08 um in every other row),
# taken no farther than 1 um inside the reach from that site, so that it covers
# the site and as many of its uncovered neighbours as it can
proc spares::cluster_point {islands where} {
    variable site_rows
    variable reach
    lassign $where wx wy
    set span [expr {2 * $reach}]
    set u1 1e9
    set u2 -1e9
    set v1 1e9
    set v2 -1e9
    set k 0
    foreach row $site_rows {
        lassign $row y first last
        if {[incr k] % 2 || abs($y - $wy) > $span} {
            continue
        }
        set x1 [expr {max($first, $wx - $span)}]
        set x2 [expr {min($last, $wx + $span)}]
        for {set x $x1} {$x <= $x2} {set x [expr {$x + 1.08}]} {
            if {abs($x - $wx) + abs($y - $wy) <= $span && [nearest $islands $x $y] > $reach} {
                set u1 [expr {min($u1, $x + $y)}]
                set u2 [expr {max($u2, $x + $y)}]
                set v1 [expr {min($v1, $x - $y)}]
                set v2 [expr {max($v2, $x - $y)}]
            }
        }
    }
    set cx [expr {$u1 > $u2 ? $wx : ($u1 + $u2 + $v1 + $v2) / 4.0}]
    set cy [expr {$u1 > $u2 ? $wy : ($u1 + $u2 - $v1 - $v2) / 4.0}]
    set distance [expr {abs($cx - $wx) + abs($cy - $wy)}]
    if {$distance > $reach - 1} {
        set scale [expr {($reach - 1) / $distance}]
        set cx [expr {$wx + ($cx - $wx) * $scale}]
        set cy [expr {$wy + ($cy - $wy) * $scale}]
    }
    lassign [snap $cx $cy] point
    if {$point eq "" || [nearest [list $point] $wx $wy] > $reach} {
        lassign [snap $wx $wy] point
    }
    # where every point that covers the site lies in a bin over the density
    # bar, such as a channel between two banks, the island goes there all the
    # same, and is counted
    if {$point eq "" || [nearest [list $point] $wx $wy] > $reach} {
        lassign [snap $wx $wy open] point
        incr ::spares::in_dense
    }
    return $point
}

# islands whose removal keeps every row site within the reach and every
# control unit within its reach are removed, the last added first
proc spares::prune {islands} {
    variable reach
    variable unit_reach
    variable centroids
    set removed 0
    for {set k [expr {[llength $islands] - 1}]} {$k >= 0} {incr k -1} {
        set trial [lreplace $islands $k $k]
        set units_kept 1
        dict for {unit centroid} $centroids {
            if {[nearest $trial {*}$centroid] > $unit_reach} {
                set units_kept 0
            }
        }
        if {$units_kept && [lindex [worst_site $trial] 0] <= $reach} {
            set islands $trial
            incr removed
        }
    }
    list $islands $removed
}

# islands for one grid offset: {islands moved dropped coverage_added unit_added}
proc spares::layout {offset_x offset_y} {
    variable pitch
    variable core
    variable reach
    variable unit_reach
    variable centroids
    variable notch
    variable dedup
    set step [expr {$pitch / sqrt(2.0)}]
    lassign $core cx1 cy1 cx2 cy2
    set islands {}
    set moved 0
    set dropped 0
    set j 0
    for {set y [expr {$cy1 + $offset_y}]} {$y < $cy2} {set y [expr {$y + $step}]} {
        set x [expr {$cx1 + $offset_x + ($j % 2 ? $step : 0) - 2 * $step}]
        for {} {$x < $cx2} {set x [expr {$x + 2 * $step}]} {
            if {$x < $cx1} {
                continue
            }
            lassign $notch nx1 ny1
            if {$x >= $nx1 && $y >= $ny1} {
                incr dropped
                continue
            }
            lassign [snap $x $y] point distance
            if {$point eq "" || [nearest $islands {*}$point] < $dedup} {
                incr dropped
                continue
            }
            if {$distance > 0.6} {
                incr moved
            }
            lappend islands $point
        }
        incr j
    }
    set coverage_added 0
    set ::spares::in_dense 0
    while 1 {
        lassign [worst_site $islands] worst where
        if {$worst <= $reach} {
            break
        }
        if {$coverage_added >= 60} {
            utl::error FLW 1003 "Spare islands: a row site at $where stays [format %.1f $worst] um from the nearest island."
        }
        lappend islands [cluster_point $islands $where]
        incr coverage_added
    }
    set unit_added 0
    dict for {unit centroid} $centroids {
        if {[nearest $islands {*}$centroid] > $unit_reach} {
            lassign [snap {*}$centroid] point distance
            lappend islands $point
            incr unit_added
        }
    }
    return [list $islands $moved $dropped $coverage_added $unit_added $::spares::in_dense]
}

proc spares::create {} {
    variable block
    variable dbu
    variable core
    variable bin
    variable allowed
    variable open
    variable site_rows
    variable site_width
    variable row_height
    variable notch
    variable centroids
    variable units
    variable cells
    variable pitch
    variable reach
    variable width
    variable max_density

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$block getCoreArea]
    set core [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [um [$site getWidth]]
    set row_height [um [$site getHeight]]
    # the notch in the core, whose margin to the die is the core's offset
    lassign $::env(NOTCH_AREA) notch_x notch_y
    set notch [list [expr {$notch_x - [lindex $core 0]}] [expr {$notch_y - [lindex $core 1]}]]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            utl::error FLW 1004 "Spare islands: [$inst getName] is already in the design."
        }
    }

    # every row's site centres, for the coverage
    set site_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend site_rows [list [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}] \
            [expr {[um [$box xMin]] + $site_width / 2}] [expr {[um [$box xMax]] - $site_width / 2}]]
    }

    set pieces [free_pieces]
    set density [densities $pieces]
    set allowed {}
    set open {}
    set dense 0
    dict for {key value} $density {
        if {$value > $max_density} {
            incr dense
        }
    }
    foreach piece $pieces {
        lassign $piece y x1 x2 key
        if {$x2 - $x1 >= $width} {
            lappend open $piece
            if {[dict get $density $key] <= $max_density} {
                lappend allowed $piece
            }
        }
    }
    utl::info FLW 1005 "Spare islands: $dense of [dict size $density] bins of $bin um over [expr {int($max_density * 100)}]% placement density are avoided."

    # control units' centroids, by cell area
    set sums {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set unit [lindex [split $name /] 0]
        if {$unit ni $units || [llength [split $name /]] < 2} {
            continue
        }
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        set box [$inst getBBox]
        dict lappend sums $unit [list $area [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set centroids {}
    foreach unit $units {
        if {![dict exists $sums $unit]} {
            utl::error FLW 1006 "Spare islands: no cells of control unit $unit."
        }
        set total 0.0
        set sx 0.0
        set sy 0.0
        foreach entry [dict get $sums $unit] {
            lassign $entry area x y
            set total [expr {$total + $area}]
            set sx [expr {$sx + $area * $x}]
            set sy [expr {$sy + $area * $y}]
        }
        dict set centroids $unit [list [expr {$sx / $total}] [expr {$sy / $total}]]
    }

    # the offset that needs the fewest islands
    set step [expr {$pitch / sqrt(2.0)}]
    set best ""
    foreach fx {0 1 2} {
        foreach fy {0 1 2} {
            set result [layout [expr {$fx * 2 * $step / 3}] [expr {1.5 + $fy * $step / 3}]]
            if {$best eq "" || [llength [lindex $result 0]] < [llength [lindex $best 0]]} {
                set best $result
                set best_offset [list $fx $fy]
            }
        }
    }
    lassign $best islands moved dropped coverage_added unit_added in_dense
    lassign [prune $islands] islands pruned
    set islands [lsort -real -index 0 $islands]
    set islands [lsort -real -index 1 $islands]

    # cells: two rows of 2.7 um from the island's point, left to right in the
    # order of the list, on the site grid; detailed placement legalises them
    set db [ord::get_db]
    set rows [$block getRows]
    set core_y1 [[$block getCoreArea] yMin]
    set core_x1 [[$block getCoreArea] xMin]
    set row_dbu [$site getHeight]
    set site_dbu [$site getWidth]
    set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
    puts $report [format "%-6s %9s %9s" island x_um y_um]
    set index 0
    set created 0
    set untouched {}
    set area 0.0
    foreach island $islands {
        lassign $island x y
        set name [format %02d $index]
        set lo [odb::dbNet_create $block spare_${name}_lo]
        set hi [odb::dbNet_create $block spare_${name}_hi]
        set row [expr {int(([expr {round($y * $dbu)}] - $core_y1) / $row_dbu)}]
        set left [expr {$core_x1 + int((round(($x - $width / 2) * $dbu) - $core_x1) / $site_dbu) * $site_dbu}]
        set cursor $left
        set line 0
        foreach {cell master_name high} $cells {
            set master [$db findMaster ${master_name}_ASAP7_75t_L]
            if {$master eq "NULL"} {
                utl::error FLW 1007 "Spare islands: no master ${master_name}_ASAP7_75t_L."
            }
            if {$cursor + [$master getWidth] > $left + round($width * $dbu) && $line == 0} {
                set cursor $left
                set line 1
            }
            set inst [odb::dbInst_create $block $master spare_${name}_$cell]
            set y_dbu [expr {$core_y1 + ($row + $line) * $row_dbu}]
            $inst setOrient [expr {($row + $line) % 2 ? "MX" : "R0"}]
            $inst setLocation $cursor $y_dbu
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [$master getWidth]}]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            foreach mterm [$master getMTerms] {
                set pin [$mterm getName]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set iterm [$inst findITerm $pin]
                switch -- [$mterm getIoType] {
                    INPUT {
                        $iterm connect [expr {$pin in $high ? $hi : $lo}]
                    }
                    OUTPUT {
                        if {$cell eq "tielo"} {
                            $iterm connect $lo
                        } elseif {$cell eq "tiehi"} {
                            $iterm connect $hi
                        }
                    }
                }
            }
            if {$cell ne "flop"} {
                lappend untouched $inst
            }
            incr created
        }
        puts $report [format "%-6s %9.3f %9.3f" $name $x $y]
        incr index
    }
    # supplies first: global_connect skips a dont_touch cell
    global_connect
    foreach inst $untouched {
        $inst setDoNotTouch 1
    }
    lassign [worst_site $islands] worst where
    puts $report "worst row site [format %.2f $worst] um from an island, at $where (before legalisation)"
    dict for {unit centroid} $centroids {
        puts $report "control unit $unit centroid [lmap v $centroid {format %.2f $v}]: nearest island [format %.2f [nearest $islands {*}$centroid]] um"
    }
    close $report
    utl::info FLW 1001 [format "Spare islands: %d islands, %d cells, %.1f um2; grid offset %s, %d grid points moved, %d dropped, %d added for coverage (%d of them in a bin over the density bar), %d for control units, %d found not needed." \
        [llength $islands] $created $area $best_offset $moved $dropped $coverage_added $in_dense $unit_added $pruned]
    utl::info FLW 1002 [format "Spare islands: every row site within %.2f um of an island before legalisation (bar %.1f um, goal 20 um)." $worst $reach]
}

spares::create
