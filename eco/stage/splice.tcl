set out $::env(ECO_OUT)
set work $::env(ECO_WORK)

proc stop {message} {
    puts "splice: FAIL $message"
    exit 1
}

read_db $out/patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the router's wiring of the changed nets, step by step, replaces theirs
set steps_file [open $work/route_wires.tcl]
set entries [split [string trim [read $steps_file]] \n]
close $steps_file

foreach entry $entries {
    lassign $entry name steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stop "net $name is not in the patched database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength $steps]} {
        puts "splice: $name has no wire"
        continue
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach step $steps {
        set args [lassign $step kind]
        switch -- $kind {
            path {
                lassign $args layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            point {
                $encoder addPoint {*}$args
            }
            point_ext {
                $encoder addPoint {*}$args
            }
            tech_via {
                set via [$tech findVia [lindex $args 0]]
                if {$via eq "NULL"} {
                    stop "net $name: no technology via [lindex $args 0]"
                }
                $encoder addTechVia $via
            }
            via {
                lassign $args via_name boxes
                set via [$block findVia $via_name]
                if {$via eq "NULL"} {
                    set via [odb::dbVia_create $block $via_name]
                    foreach box $boxes {
                        lassign $box layer x1 y1 x2 y2
                        odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
                    }
                    puts "splice: via $via_name added to the block"
                } else {
                    set have {}
                    foreach box [$via getBoxes] {
                        lappend have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    if {[lsort $have] ne [lsort $boxes]} {
                        stop "net $name: via $via_name differs from the block's via of that name"
                    }
                }
                $encoder addVia $via
            }
            rect {
                $encoder addRect {*}$args
            }
            default {
                stop "net $name: unknown step $kind"
            }
        }
    }
    $encoder end
    puts "splice: $name, [llength $steps] wire steps"
}

write_db $work/routed.odb

# as the flow's final report does before it writes 6_final.def, the routing
# obstructions over the notch leave the DEF that the GDS is streamed from
foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_def $work/routed.def
puts "splice: wrote $work/routed.odb and $work/routed.def"
