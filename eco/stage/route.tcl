# An incremental reroute of the routed database moves neighbouring wires and
# clock trunks, so every net but the changed ones is held here as special
# wiring, which the router takes as fixed. The session reads the patched DEF,
# because the same steps on the .odb crash the router.

# patch folder in, one top layer, a folder for this top's results out
set out $::env(ECO_OUT)
set top $::env(ECO_TOP)
set work $::env(ECO_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set started [clock milliseconds]
set_thread_count $threads
file mkdir $work

proc stop {message} {
    puts "route: FAIL $message"
    exit 1
}

# a result that the top layer cannot give: run.sh tries the next one
proc reject {message} {
    puts "route: REJECT top layer $::top: $message"
    exit 2
}

proc seconds {} {
    format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]
}

source [file join [file dirname [file normalize [info script]]] wires.tcl]

# the flow's LEFs, absolute, so that the DEF's vias resolve wherever it lies
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $out/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set names [split [string trim [read [open $out/changed_nets.txt]]] \n]
set changed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stop "changed net $name is not in the DEF"
    }
    lappend changed $net
}

lassign [read_def_nets $out/patched.def $names] before patches

# held nets: routed shapes to special wires
set held 0
set held_nets {}
set held_shapes 0
set unrouted 0
set guarded_boxes {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $changed} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set net_patches [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
        set shapes [wire_shapes $wire $net_patches]
        if {[guarded $net]} {
            dict set guarded_boxes $net [metal_boxes $shapes]
        }
        foreach shape $shapes {
            if {[llength $shape] == 3} {
                odb::dbSBox_create $special {*}$shape NONE
            } else {
                lassign $shape layer x1 y1 x2 y2
                odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
        lappend held_nets $net
        incr held
    } else {
        incr unrouted
    }
    $net setSpecial
}
puts "route: [seconds] s: $held nets held as special wiring ($held_shapes shapes), $unrouted nets without wires made special too"

# The router keeps only the layer's spacing from special wiring, so a rule
# net's wider spacing is lost. Each of its metal boxes, grown by the rule's
# extra spacing on every side, becomes a routing blockage in this session
# alone, which keeps new wires at the rule's spacing from the net itself.
set blockages 0
set ruled 0
dict for {net boxes} $guarded_boxes {
    set grown 0
    foreach box $boxes {
        lassign $box layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        set extra [expr {[rule_spacing $net $layer] - [$layer getSpacing]}]
        if {$extra > 0} {
            odb::dbObstruction_create $block $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
                [expr {$x2 + $extra}] [expr {$y2 + $extra}]
            incr blockages
            set grown 1
        }
    }
    incr ruled $grown
}
puts "route: [seconds] s: [dict size $guarded_boxes] held clock or rule nets, $ruled with a wider spacing, $blockages blockages grown by it"

foreach net $changed {
    set name [$net getName]
    set steps [expr {[dict exists $before $name] ? [def_steps [dict get $before $name]] : {}}]
    puts "route: net $name before: [wire_summary $steps]"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# nets with a single pin left (a tie net that lost every load) need no route
set to_route {}
foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend to_route $net
    } else {
        puts "route: [$net getName] has one pin left, its wire is removed"
    }
}
puts "route: [llength $to_route] nets to route: [join [lmap net $to_route {$net getName}] {, }]"

# the held wiring fills some gcells on its own, so an overflow at global
# route is left to the detailed router, whose violations decide
set_routing_layers -signal M2-$top
if {[catch {global_route -verbose} message]} {
    puts "route: global route to $top overflows ($message), routed again with congestion allowed"
    foreach net $to_route {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {[catch {global_route -verbose -allow_congestion} message]} {
        reject "global route failed: $message"
    }
}
set drc_file $work/route_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_file]} {
    set violations [regexp -all -line {^\s*violation type} [read [open $drc_file]]]
}
set open_nets {}
foreach net $to_route {
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
puts "route: [seconds] s: top layer $top, $violations violations, [llength $open_nets] nets without wire"
if {$violations || [llength $open_nets]} {
    reject "$violations router violations, [llength $open_nets] nets without wire"
}

set antenna_nets 0
foreach net $to_route {
    set antenna_misses [check_antennas -net [$net getName]]
    puts "route: net [$net getName]: $antenna_misses antenna violations"
    incr antenna_nets [expr {$antenna_misses > 0}]
}
if {$antenna_nets} {
    reject "antenna violations on $antenna_nets nets"
}

# the router's wiring of the changed nets as encoder steps for splice.tcl,
# read from a DEF of this session (patches again), with lengths and layers
foreach net $held_nets {
    $net destroySWires
}
write_def $work/scratch.def
lassign [read_def_nets $work/scratch.def $names] entries new_patches

set steps [open $work/route_wires.tcl w]
set new_boxes {}
foreach net $changed {
    set name [$net getName]
    set list [expr {[dict exists $entries $name] ? [def_steps [dict get $entries $name]] : {}}]
    puts $steps [list $name $list]
    if {[$net getWire] eq "NULL"} {
        puts "route: net $name has no wire"
        continue
    }
    puts "route: net $name after: [wire_summary $list]"
    dict set new_boxes $name [net_boxes $net $new_patches]
}
close $steps

# the new wires against the held clock and rule nets, at each one's spacing
set misses [report_spacing route [spacing_check $new_boxes $guarded_boxes]]
if {$misses} {
    reject "$misses spacing misses to clock or rule nets"
}
puts "route: [seconds] s: routed on M2 to $top, wiring in $work/route_wires.tcl"
