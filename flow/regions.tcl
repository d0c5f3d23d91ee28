set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)
set channel 2.16

# a guide holds its unit's cells at this fill, which leaves room for repair,
# clock and hold buffers and for cells of other units
set fill 0.5

# unit areas from synthesis
set units {}
set table [open $::env(REPORTS_DIR)/units.csv]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line ,] instance unit cells flops gates slvt macros area
    dict lappend units $unit [list $instance $area]
}
close $table

# the guides are written out and the placed design is measured against them
# (3_placed_guides.rpt). They fence nothing: as dbRegions the global placer
# diverges (it counts every fixed cell of the die against each region), and
# placement started from cells spread over their guides lost 31 ps of slack
# and gained 4% of wire length against the free timing-driven placement.
set guides [open $::env(RESULTS_DIR)/2_2_guides.txt w]

proc guide {name instance boxes} {
    upvar guides guides
    puts $guides [list $name $instance $boxes]
    utl::info FLW 911 "Guide $name for $instance: [format %.0f [area_of $boxes]] um2."
}

proc area_of {boxes} {
    set total 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set total [expr {$total + ($x2 - $x1) * ($y2 - $y1)}]
    }
    return $total
}

proc macro_boxes {master_name} {
    set boxes {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    lsort -dictionary -index 0 $boxes
}

set table_box [lindex [macro_boxes fakeram_256x128] 0]
set table_east [expr {[lindex $table_box 3] + $halo + $channel}]
set table_west [expr {[lindex $table_box 1] - $halo}]
set banks [macro_boxes fakeregfile_128x64]
set banks_bottom [tcl::mathfunc::min {*}[lmap bank [lrange $banks 0 3] {lindex $bank 2}]]
set lower_banks_bottom [tcl::mathfunc::min {*}[lmap bank [lrange $banks 4 7] {lindex $bank 2}]]

proc box_of {area x y width {anchor sw}} {
    upvar fill fill
    set height [expr {$area / $fill / $width}]
    switch $anchor {
        sw {list $x $y [expr {$x + $width}] [expr {$y + $height}]}
        nw {list $x [expr {$y - $height}] [expr {$x + $width}] $y}
        ne {list [expr {$x - $width}] [expr {$y - $height}] $x $y}
        se {list [expr {$x - $width}] $y $x [expr {$y + $height}]}
    }
}

proc unit_entries {unit} {
    upvar units units
    if {![dict exists $units $unit]} {
        return {}
    }
    lsort -dictionary -index 0 [dict get $units $unit]
}

# accumulators in front of their banks' pins, running on below the bank where
# the gap between two banks is too narrow
foreach entry [unit_entries kano_accum] bank $banks {
    lassign $entry instance area
    lassign $bank name x1 y1 x2 y2
    set east [expr {$x1 - $halo - $channel}]
    set width [expr {min(5.0, $area / $fill / ($y2 - $y1))}]
    set boxes [list [list [expr {$east - $width}] $y1 $east $y2]]
    set rest [expr {$area / $fill - $width * ($y2 - $y1)}]
    if {$rest > 0} {
        lappend boxes [box_of [expr {$rest * $fill}] [expr {$east - $width}] [expr {$y1 - $halo}] [expr {$x2 - $east + $width}] nw]
    }
    guide accum_$instance $instance $boxes
}

# lanes in column order from the kernel table eastwards, below the west banks
set lane_top [expr {$banks_bottom - $halo - 2.0}]
set lane_bottom [expr {$core_y1 + 10.0}]
set x $table_east
foreach entry [unit_entries kano_lane] {
    lassign $entry instance area
    set width [expr {$area / $fill / ($lane_top - $lane_bottom)}]
    guide lane_$instance $instance [list [list $x $lane_bottom [expr {$x + $width}] $lane_top]]
    set x [expr {$x + $width}]
}

# kernel fetch at the table's pins above the lanes, row stage beside it
set x $table_east
foreach unit {kano_kfetch kano_row} {
    foreach entry [unit_entries $unit] {
        lassign $entry instance area
        set height [expr {[lindex $table_box 4] - $lane_top}]
        set box [list $x $lane_top [expr {$x + $area / $fill / $height}] [lindex $table_box 4]]
        guide $instance $instance [list $box]
        set x [lindex $box 2]
    }
}

# ingress and walker beside the record pins, west of the table
set y [expr {($core_y1 + $core_y2) / 2}]
foreach unit {kano_ingress kano_walker} {
    foreach entry [unit_entries $unit] {
        lassign $entry instance area
        set box [box_of $area $core_x1 $y [expr {$table_west - $core_x1}] nw]
        guide $instance $instance [list $box]
        set y [lindex $box 1]
    }
}

# product rotator in the pocket south-west of the notch's inner corner
foreach entry [unit_entries kano_rotator] {
    lassign $entry instance area
    set side [expr {sqrt($area / $fill)}]
    if {[string match *product* $instance]} {
        set corner_x [expr {[lindex [lindex $banks 4] 1] - $halo - $channel - 5.0}]
        guide $instance $instance [list [box_of $area $corner_x [expr {$banks_bottom - $halo}] $side ne]]
    }
}

# flush unit, its beat rotator and the output skid at the east edge below the notch
set x $core_x2
foreach unit {kano_flush kano_rotator} {
    foreach entry [unit_entries $unit] {
        lassign $entry instance area
        if {$unit eq "kano_rotator" && ![string match *beat* $instance]} {
            continue
        }
        set height [expr {$lower_banks_bottom - $halo - $core_y1}]
        set box [box_of $area $x $core_y1 [expr {$area / $fill / $height}] se]
        guide $instance $instance [list $box]
        set x [lindex $box 0]
    }
}

# APB register file, crossings and counters above the south-edge APB pins
set x [expr {$core_x1 + 18.0}]
foreach unit {kano_apb kano_cdc kano_counters} {
    foreach entry [unit_entries $unit] {
        lassign $entry instance area
        set box [box_of $area $x $core_y1 [expr {$area / $fill / ($lane_bottom - $core_y1)}]]
        guide $instance $instance [list $box]
        set x [lindex $box 2]
    }
}

close $guides
