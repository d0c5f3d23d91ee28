set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set margin $core_x1
lassign $::env(NOTCH_AREA) notch_x1 notch_y1
set corner_x [expr {$notch_x1 - $margin}]
set corner_y [expr {$notch_y1 - $margin}]

set site [[lindex [$block getRows] 0] getSite]
set halo $::env(MACRO_ROWS_HALO_X)

# channel in front of the pins, on top of the halo; it stops short of the
# endcap that closes each row beside the macro
set channel 2.16
set endcap [expr {2 * [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] / double($dbu)}]

# lower-left corner on the site and row grid, lowered until the master's M4 pins
# sit on M4 tracks
proc legal_origin {master x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set core [$block getCoreArea]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    set track_origin [lindex [$grid getGridPatternY 0] 0]
    set track_pitch [lindex [$grid getGridPatternY 0] 2]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin_y [[$mterm getBBox] yCenter]
            break
        }
    }
    set x [expr {[$core xMin] + int(($x * $dbu - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + int(($y * $dbu - [$core yMin]) / $row_height) * $row_height}]
    while {($y + $pin_y - $track_origin) % $track_pitch} {
        set y [expr {$y - $row_height}]
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# kernel table
# mirrored so that its pins, on the left edge of the master, face the kernel
# fetch logic to the east; the strip west of it holds ingress and walker
set table [macros_of fakeram_256x128]
set table_master [[ord::get_db] findMaster fakeram_256x128]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set table_x [expr {$core_x1 + 14.0}]
set table_y [expr {$core_y2 - $halo - $table_height}]
lassign [legal_origin $table_master $table_x $table_y] table_x table_y
foreach name $table {
    place_macro -macro_name $name -location [list $table_x $table_y] -orientation MY -exact
    set table_east [expr {$table_x + $table_width}]
    create_blockage -region [list [expr {$table_east + $halo + $endcap}] $table_y [expr {$table_east + $halo + $channel}] [expr {$table_y + $table_height}]]
}

# grid banks
# two rows of four around the notch's inner corner, pins facing west, each with
# its accumulator in front of the pins; the first four stand west of the notch
# and the last four below it
set banks [macros_of fakeregfile_128x64]
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# 8.9 um between two banks holds the halo, the pin channel and a 5 um strip of
# the accumulator, which runs on below its bank
set bank_pitch 17.28

set west_x [expr {$corner_x - $halo - $bank_width - 3 * $bank_pitch}]
set west_y [expr {$core_y2 - $halo - $bank_height}]
set south_x [expr {$core_x2 - $halo - $bank_width - 3 * $bank_pitch}]
set south_y [expr {$corner_y - $halo - $bank_height}]
foreach name $banks index {0 1 2 3 4 5 6 7} {
    if {$index < 4} {
        lassign [legal_origin $bank_master [expr {$west_x + $index * $bank_pitch}] $west_y] x y
    } else {
        lassign [legal_origin $bank_master [expr {$south_x + ($index - 4) * $bank_pitch}] $south_y] x y
    }
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    create_blockage -region [list [expr {$x - $halo - $channel}] $y [expr {$x - $halo - $endcap}] [expr {$y + $bank_height}]]
}

# legal macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        utl::error FLW 941 "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 942 "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        utl::error FLW 943 "$name is off the row grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 944 "$name lies outside the core"
    }
    if {[$box xMax] > $corner_x * $dbu && [$box yMax] > $corner_y * $dbu} {
        utl::error FLW 945 "$name reaches into the notch"
    }
    foreach other $placed {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 946 "$name overlaps $other_name"
        }
    }
    lappend placed [list $name $box]
}
utl::info FLW 947 "[llength $placed] macros placed legally."
