# the abstract and a model, late and early, under a top that holds one instance of
# the block with its ports, buses whole; returns the buses
proc link_one_instance_top {lef late early top} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $lef
    read_liberty -max $late
    read_liberty -min $early
    set master [[ord::get_db] findMaster kano_grd]
    if {$master eq "NULL"} {
        error "$lef has no macro kano_grd"
    }

    set buses {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$term getName]
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $name -> name bit
        dict set buses $name direction [string tolower [$term getIoType]]
        dict set buses $name bits [concat [expr {[dict exists $buses $name bits] ? [dict get $buses $name bits] : ""}] $bit]
        dict set buses $name terms [concat [expr {[dict exists $buses $name terms] ? [dict get $buses $name terms] : ""}] $term]
    }
    set declarations {}
    set connections {}
    dict for {name bus} $buses {
        set bits [dict get $bus bits]
        set range [expr {[lindex $bits 0] < 0 ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
        lappend declarations "    [dict get $bus direction] $range$name;"
        lappend connections ".$name\($name\)"
    }
    file mkdir [file dirname $top]
    set channel [open $top w]
    puts $channel "module kano_grd_top ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    kano_grd block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    if {[catch {
        read_verilog $top
        link_design kano_grd_top
    } message]} {
        error "$top does not link: $message"
    }
    return $buses
}
