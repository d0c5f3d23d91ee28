set def $::env(ECO_SPACING_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7

proc stop {message} {
    puts "spacing: FAIL $message"
    exit 1
}

source [file join [file dirname [file normalize [info script]]] wires.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# every wire of a changed net against every clock and rule net, with the
# patches taken from the DEF text
set names [split [string trim [read [open $::env(ECO_NETS)]]] \n]
lassign [read_def_nets $def {}] text patches

set new_boxes {}
set guarded_boxes {}
foreach net [$block getNets] {
    if {[$net getName] in $names} {
        dict set new_boxes [$net getName] [net_boxes $net $patches]
    } elseif {[guarded $net]} {
        dict set guarded_boxes $net [net_boxes $net $patches]
    }
}
if {[dict size $new_boxes] != [llength $names]} {
    stop "[llength $names] changed nets listed, [dict size $new_boxes] in $def"
}
puts "spacing: $def: [dict size $new_boxes] changed nets against [dict size $guarded_boxes] clock or rule nets"

set misses [report_spacing spacing [spacing_check $new_boxes $guarded_boxes]]
if {$misses} {
    stop "$misses changed nets come closer to a clock or rule net than its spacing"
}
puts "spacing: PASS"
