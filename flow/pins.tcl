set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
lassign $::env(NOTCH_AREA) notch_x1 notch_y1

# the pin placer crashes on any edge constraint with a polygon outline, so each
# pin is placed here, in bus order, spread evenly along its stretch of edge and
# alternating between two layers on the track grid
proc place_edge {patterns edge from to layers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set names [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        if {$edge in {left right}} {
            lassign [$grid getGridPatternY 0] origin count pitch
        } else {
            lassign [$grid getGridPatternX 0] origin count pitch
        }
        set track [expr {($origin + round(($position * $dbu - $origin) / $pitch) * $pitch) / double($dbu)}]
        switch $edge {
            left {set location [list 0 $track]; set size [list 0.5 $width]}
            right {set location [list [expr {[$die xMax] / double($dbu)}] $track]; set size [list 0.5 $width]}
            bottom {set location [list $track 0]; set size [list $width 0.5]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
    utl::info FLW 971 "[llength $names] pins on the $edge edge from $from to $to um."
}

# records enter on the west edge
place_edge s_axis_* left 4.0 [expr {$die_height - 4.0}] {M4 M6}

# flushes leave on the east edge below the notch
place_edge m_axis_* right 4.0 [expr {$notch_y1 - 4.0}] {M4 M6}

# clk and rst_n at the middle of the south edge, APB west of them and scan east
set middle [expr {$die_width / 2}]
place_edge {clk rst_n} bottom [expr {$middle - 1.0}] [expr {$middle + 1.0}] {M5 M7}
place_edge {pclk apb_*} bottom 20.0 [expr {$middle - 6.0}] {M5 M7}
place_edge scan_* bottom [expr {$middle + 6.0}] [expr {$notch_x1 - 10.0}] {M5 M7}
