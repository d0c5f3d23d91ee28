# The re-stitch of flow/scan_order.tcl on the placed database, where the
# groups are the clock gates' nets; SCAN_ORDER_CASE is "good" or one of the
# deliberately broken stitches below, each of which the re-stitch's chain check
# must stop on. Prints one "scan_order_test:" line and exits 0 when the case
# came out as it must, 1 when not.
set database $::env(SCAN_ORDER_DB)
set case $::env(SCAN_ORDER_CASE)
set root [file normalize [file join [file dirname [info script]] .. ..]]

source $root/scripts/corner_libraries.tcl
read_corner_libraries fast
read_db $database
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
source $root/flow/scan_order.tcl

set block [ord::get_db_block]
if {$case eq "good"} {
    if {[catch {scan_order::restitch $block} totals]} {
        puts "scan_order_test: FAIL the re-stitch stopped on the placed block: $totals"
        exit 1
    }
    lassign $totals wire_before wire_after late_before late_after short_before short_after
    puts [format "scan_order_test: good re-stitch passes its chain check; scan wire %.1f um before, %.1f after; %d and %d hops over %.0f ps late; %d and %d scan inputs under the hold margin" \
        $wire_before $wire_after $late_before $late_after $scan_order::room $short_before $short_after]
    exit 0
}

# a broken stitch, made with the re-stitch's own stitch procedure
set chains [scan_order::trace $block]
set before [scan_order::summary $chains]
set flops0 [lindex [dict get $chains 0] 0]
set flops1 [lindex [dict get $chains 1] 0]
set flops8 [lindex [dict get $chains 8] 0]
switch $case {
    drop {
        # one flop left out of chain 0: its SI left open
        set dropped [lindex $flops0 5]
        scan_order::stitch [lreplace $flops0 5 5]
        [$dropped findITerm SI] disconnect
    }
    ends {
        # chain 0's last flop stitched second
        scan_order::stitch [linsert [lrange $flops0 0 end-1] 1 [lindex $flops0 end]]
    }
    swap {
        # one flop each way between chains 0 and 1, both on clk
        set a [lindex $flops0 7]
        set b [lindex $flops1 7]
        scan_order::stitch [lreplace $flops0 7 7 $b]
        scan_order::stitch [lreplace $flops1 7 7 $a]
    }
    clock {
        # one flop each way between chain 0 on clk and chain 8 on pclk
        set a [lindex $flops0 7]
        set b [lindex $flops8 7]
        scan_order::stitch [lreplace $flops0 7 7 $b]
        scan_order::stitch [lreplace $flops8 7 7 $a]
    }
    default {
        puts "scan_order_test: FAIL no case '$case'"
        exit 1
    }
}
if {[catch {scan_order::check $block $before} message]} {
    puts "scan_order_test: $case stitch stopped the chain check, as it must: $message"
    exit 0
}
puts "scan_order_test: FAIL $case stitch passed the chain check"
exit 1
