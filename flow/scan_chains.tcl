set block [ord::get_db_block]
set ::scan_block $block
set ::scan_band [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set ::scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set inset [expr {round(1.08 * [$block getDbUnitsPerMicron])}]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

# scan flops by clock
set flops {clk {} pclk {}}
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    # spare flops (flow/spares.tcl) are on no chain
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk pclk}} {
        utl::error FLW 961 "[$inst getName] is clocked from '$clock', not from clk or pclk."
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

utl::info FLW 960 "Scan stitch: $spares spare flops left out."

# up one half of a strip and down the other, in 2.16 um bands that alternate in
# x, so both chain ends lie at the south edge where the scan pins are
proc strip_order {cells} {
    set band $::scan_band
    set cells [lsort -integer -index 1 $cells]
    set half [expr {[llength $cells] / 2}]
    set order {}
    foreach side [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] direction {increasing decreasing} {
        set bands {}
        foreach cell $side {
            dict lappend bands [expr {[lindex $cell 2] / $band}] $cell
        }
        set keys [lsort -integer -$direction [dict keys $bands]]
        set flip 0
        foreach key $keys {
            lappend order {*}[lsort -integer -[expr {$flip ? "decreasing" : "increasing"}] -index 1 [dict get $bands $key]]
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# eight clk chains in strips of equal count from west to east, one pclk chain
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
set chains {}
for {set k 0} {$k < 8} {incr k} {
    set first [expr {$k * $count / 8}]
    set last [expr {($k + 1) * $count / 8 - 1}]
    lappend chains [strip_order [lrange $clk_flops $first $last]]
}
lappend chains [strip_order [dict get $flops pclk]]

proc add_buffer {name input output x y} {
    set buffer [odb::dbInst_create $::scan_block $::scan_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $buffer
}

set k 0
foreach chain $chains {
    set in_net [$block findNet "scan_in\[$k\]"]
    set out_net [$block findNet "scan_out\[$k\]"]

    # a chain must not end on a synchronizer's first stage, whose output then
    # would leave the block unsynchronized
    set last [expr {[llength $chain] - 1}]
    while {[string match *first_stage* [[lindex $chain $last 0] getName]]} {
        incr last -1
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    # the RTL ties scan_out low
    set tie [net_driver $out_net]
    if {$tie ne ""} {
        set tie_inst [$tie getInst]
        $tie disconnect
        set loads 0
        foreach iterm [$tie_inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $tie_inst
        }
    }

    # port buffers
    set in_box [[lindex [$in_net getBTerms] 0] getBBox]
    set stitch [odb::dbNet_create $block "scan_chain_${k}_in"]
    add_buffer "scan_in_buffer_$k" $in_net $stitch [$in_box xMin] [expr {[$in_box yMax] + $inset}]
    foreach cell $chain {
        set inst [lindex $cell 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $stitch
        set qn [$inst findITerm QN]
        set stitch [$qn getNet]
        if {$stitch eq "NULL"} {
            set stitch [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $qn connect $stitch
        }
    }
    set out_box [[lindex [$out_net getBTerms] 0] getBBox]
    add_buffer "scan_out_buffer_$k" $stitch $out_net [$out_box xMin] [expr {[$out_box yMax] + $inset}]

    utl::info FLW 962 "Chain $k: [llength $chain] flops, from [[lindex $chain 0 0] getName] to [[lindex $chain end 0] getName]."
    incr k
}

detailed_placement
check_placement
