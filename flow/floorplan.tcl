set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# notch keep-out
# rows, pins and straps already follow the polygon outline; the blockages keep
# the placer's fillers and every router out of the notch as well
lassign $::env(NOTCH_AREA) notch_x1 notch_y1 notch_x2 notch_y2
set core_margin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
create_blockage -region [list [expr {$notch_x1 - $core_margin}] [expr {$notch_y1 - $core_margin}] $notch_x2 $notch_y2]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [expr {round($notch_x1 * $dbu)}] [expr {round($notch_y1 * $dbu)}] \
            [expr {round($notch_x2 * $dbu)}] [expr {round($notch_y2 * $dbu)}]
    }
}

# pins
source [file join [file dirname [info script]] pins.tcl]

# scan flops
# every flop takes its scan twin of the same drive and threshold; SDFH and SDFL
# have only QN, so a Q flop gets an inverter behind it. SE joins scan_en for good.
# Until the chains are stitched each SI takes its own flop's QN, which is local
# and loads the pin much as a chain will, and is inert while scan_en is low.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $name -> edge inverted drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 901 "[$inst getName] ($name) has no scan twin"
    }
    set inst_name [$inst getName]
    set d [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$inverted eq "N"} {
        set q [[$inst findITerm QN] getNet]
    } else {
        set q [[$inst findITerm Q] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $inst_name]
    [$scan findITerm D] connect $d
    [$scan findITerm CLK] connect $clock
    [$scan findITerm SE] connect $scan_enable
    if {$inverted eq "N"} {
        set qn $q
    } else {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${inst_name}_q]
        set qn [odb::dbNet_create $block ${inst_name}_qn]
        [$inverter findITerm A] connect $qn
        [$inverter findITerm Y] connect $q
    }
    [$scan findITerm QN] connect $qn
    [$scan findITerm SI] connect $qn
    incr swapped
}
utl::info FLW 902 "Replaced $swapped flops by scan flops; SE is on scan_en, and SI on the flop's own QN until the chains are stitched."
