source flow/setup.tcl
read_db $flow_dir/5_spares_topup.odb

set db [ord::get_db]
set block [ord::get_db_block]
# Placement may have resized scan flops, so every drive strength of the scan flop counts.
set scan_family [regsub {_[0-9]+$} $scan_flop {}]

# TRACING
# The source of a net, looking through buffers and, for clocks, through clock gates.
proc source_of {net through_gates} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set from [driver $net]
        if {$from eq "NULL" || [$from getTypeName] eq "dbBTerm"} { return $from }
        set inst [$from getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set input A
        } elseif {$through_gates && [regexp {^sg13g2_s?lgcp} $master]} {
            set input CLK
        } else {
            return $from
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} { return NULL }
    }
    return NULL
}

proc clock_of {inst} {
    set from [source_of [[$inst findITerm CLK] getNet] 1]
    if {$from eq "NULL" || [$from getTypeName] ne "dbBTerm"} {
        error "[$inst getName]: clock does not trace to a port"
    }
    return [$from getName]
}

# FLOPS BY CLOCK
set flops {clk {} pclk {}}
set domain {}
foreach inst [$block getInsts] {
    if {![string match ${scan_family}_* [[$inst getMaster] getName]]} continue
    set clock [clock_of $inst]
    if {![dict exists $flops $clock]} {
        error "[$inst getName] is clocked by $clock, which has no scan chain"
    }
    dict lappend flops $clock $inst
    dict set domain [$inst getName] $clock
}

# CHAIN ENDS
# A flop whose D comes from a port, a tie cell or a flop of the other clock is the first stage
# of a synchronizer. A chain must not end there, or scan_out would carry a metastable stage.
# Nor may it end on a flop that already drives a port, which would share one net between ports.
proc bad_tail {inst} {
    global domain
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && [llength [$q getBTerms]] > 0} { return 1 }
    set from [source_of [[$inst findITerm D] getNet] 0]
    if {$from eq "NULL" || [$from getTypeName] eq "dbBTerm"} { return 1 }
    set other [$from getInst]
    if {[regexp {^sg13g2_tie} [[$other getMaster] getName]]} { return 1 }
    set name [$other getName]
    return [expr {[dict exists $domain $name] && [dict get $domain $name] ne [dict get $domain [$inst getName]]}]
}

# ORDER BY LOCATION
# Each chain takes a horizontal slab and snakes through it in an even number of bands, so both
# of its ends lie at the west edge beside the scan ports.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {insts band} {
    set placed [lsort -integer -index 2 [lmap inst $insts { list $inst {*}[center $inst] }]]
    set low [lindex $placed 0 2]
    set high [lindex $placed end 2]
    set bands [expr {max(2, 2 * int(round(($high - $low) / (2.0 * $band))))}]
    set height [expr {max(1.0, double($high - $low + 1) / $bands)}]
    set rows {}
    foreach item $placed {
        dict lappend rows [expr {min($bands - 1, int(([lindex $item 2] - $low) / $height))}] $item
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer $direction -index 1 [dict get $rows $row]] {
            lappend order [lindex $item 0]
        }
    }
    return $order
}

proc split_slabs {insts count} {
    set placed [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [center $inst] 1] }]]
    set slabs {}
    set total [llength $placed]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend slabs [lmap item [lrange $placed $first $last] { lindex $item 0 }]
    }
    return $slabs
}

# ORDER BY CLOCK GATE
# A shift hop between two clock gates' subtrees sees their skew, which hold repair then pays for
# in delay cells. Within a slab the flops of one gate, or of the free tree, are stitched together
# in their snake order, and the groups follow one another by their median place on the snake.
proc subtree_of {inst} {
    set from [source_of [[$inst findITerm CLK] getNet] 0]
    if {$from eq "NULL"} {
        error "[$inst getName]: clock has no source"
    }
    if {[$from getTypeName] eq "dbBTerm"} {
        return [$from getName]
    }
    return [[$from getInst] getName]
}

proc by_subtree {order} {
    set groups {}
    set index 0
    foreach inst $order {
        dict lappend groups [subtree_of $inst] [list $index $inst]
        incr index
    }
    set keyed {}
    foreach {subtree members} $groups {
        lappend keyed [list [lindex $members [expr {[llength $members] / 2}] 0] $members]
    }
    set result {}
    foreach group [lsort -integer -index 0 $keyed] {
        foreach member [lindex $group 1] {
            lappend result [lindex $member 1]
        }
    }
    return $result
}

set band [ord::microns_to_dbu $chain_band]
set chains {}
foreach slab [split_slabs [dict get $flops clk] $core_chains] {
    lappend chains [by_subtree [snake $slab $band]]
}
lappend chains [by_subtree [snake [dict get $flops pclk] $band]]
if {[llength $chains] != $scan_chains} {
    error "made [llength $chains] chains, expected $scan_chains"
}

# STITCH
proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc free_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    if {$net eq "NULL"} return
    set from [driver $net]
    if {$from ne "NULL" && [$from getTypeName] eq "dbITerm" && [llength [$net getITerms]] == 1
            && [llength [$net getBTerms]] == 0} {
        set inst [$from getInst]
        if {[regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set report [open $flow_dir/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s %5s  %s" chain clock flops hops "first ... last"]
set index 0
foreach chain $chains {
    set last [llength $chain]
    while {[incr last -1] >= 0 && [bad_tail [lindex $chain $last]]} {}
    if {$last < 0} {
        error "chain $index has no flop that may end it"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$index\] or scan_out\[$index\] is missing"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $previous
        set previous [net_of [$inst findITerm Q] "[$inst getName].scan_q"]
    }
    free_output $scan_out
    $scan_out connect $previous
    set clock [dict get $domain [[lindex $chain 0] getName]]
    set hops 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        if {[subtree_of $from] ne [subtree_of $to]} { incr hops }
    }
    puts $report [format "%-6d %-6s %7d %5d  %s ... %s" $index $clock [llength $chain] $hops \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

save_stage 6_scan_stitch
