set db [ord::get_db]
set block [ord::get_db_block]

# TRACING
# The port that clocks a flop, through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set from [driver $net]
        if {$from eq "NULL"} { return "" }
        if {[$from getTypeName] eq "dbBTerm"} { return [$from getName] }
        set master [[[$from getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set net [[[$from getInst] findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[[$from getInst] findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Follows a reset net back through buffers and inverters to the synchronizer's scan-bypass
# multiplexer, and from its data inputs on to the synchronizer's net, and returns the number of
# inversions, or -1 if it gets there by another way. Synthesis may put inverter pairs on
# either side of the multiplexer.
proc through_buffers {net} {
    set parity 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set from [driver $net]
        if {$from eq "NULL" || [$from getTypeName] eq "dbBTerm"} { break }
        set inst [$from getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set net [[$inst findITerm A] getNet]
            set parity [expr {1 - $parity}]
        } else {
            break
        }
    }
    list $net $parity
}

proc reset_parity {net synchronizer} {
    lassign [through_buffers $net] net parity
    if {$net eq "NULL"} { return -1 }
    set from [driver $net]
    if {$from eq "NULL" || [$from getTypeName] eq "dbBTerm"} { return -1 }
    set inst [$from getInst]
    if {![regexp {^sg13g2_mux2} [[$inst getMaster] getName]]} { return -1 }
    foreach pin {A0 A1} {
        lassign [through_buffers [[$inst findITerm $pin] getNet]] input inverted
        if {$input ne "NULL" && [$input getName] eq $synchronizer} {
            return [expr {$parity ^ $inverted}]
        }
    }
    return -1
}

# DOMAIN NETS
# A spare flop takes the reset net that most flops of its clock use among those that come from
# the domain's synchronizer with the reset's own polarity. Flops without a reset have RESET_B
# tied high, and that net is the largest. Each clock names the synchronizer stage behind its
# reset's scan-bypass multiplexer.
set synchronizers {clk u_core_reset.core_stage pclk u_apb_reset.released}

# Timing-driven global placement splits that net into small buffered nets, so groups added after
# it take the net behind the buffers that feeds the grid's flops of their clock.
proc buffered_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set from [driver $net]
        if {$from eq "NULL" || [$from getTypeName] eq "dbBTerm"} { return $net }
        set inst [$from getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
    error "reset net [$net getName] is buffered more than 64 deep"
}
if {[info exists spare_reset_record]} {
    set roots {}
    set handle [open $spare_reset_record]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] name master x y orient group clock
        if {$master ne $scan_flop} continue
        set net [[[$block findInst $name] findITerm RESET_B] getNet]
        dict set roots $clock [[buffered_root $net] getName] 1
    }
    close $handle
    foreach {clock synchronizer} $synchronizers {
        set names [expr {[dict exists $roots $clock] ? [dict keys [dict get $roots $clock]] : {}}]
        if {[llength $names] != 1} {
            error "the grid's $clock flops take their reset from [llength $names] nets ($names)"
        }
        set name [lindex $names 0]
        dict set domain_reset $clock [$block findNet $name]
        dict set domain_clock $clock [[$block findBTerm $clock] getNet]
        puts "spares: $clock flops take reset net $name, which feeds the grid's $clock flops"
    }
} else {
    set loads {}
    foreach inst [$block getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set net [$reset getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set port [clock_port $inst]
        if {[dict exists $synchronizers $port]} {
            dict incr loads [list $port [$net getName]]
        }
    }
    foreach {clock synchronizer} $synchronizers {
        set best ""
        set most 0
        dict for {key count} $loads {
            lassign $key port name
            if {$port ne $clock || $count <= $most} continue
            if {[reset_parity [$block findNet $name] $synchronizer] == 0} {
                set best $name
                set most $count
            }
        }
        if {$best eq ""} {
            error "no flop on $clock takes its reset from $synchronizer"
        }
        dict set domain_reset $clock [$block findNet $best]
        dict set domain_clock $clock [[$block findBTerm $clock] getNet]
        puts "spares: $clock flops take reset net $best ($most flops) from $synchronizer"
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]

# GROUP LAYOUT
# Three rows of cells, left to right. Tie nets take the inputs in this order, eight each.
set layout {
    {sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_nand2_1 sg13g2_nand2_1}
    {sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_nor2_1 sg13g2_nor2_1}
    {sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_1 sg13g2_tielo}
}
set tie_order {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_inv_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_4
    sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}

set wanted {}
foreach {master count} $spare_group { dict set wanted $master $count }
dict set wanted $spare_tie $spare_ties
set laid {}
foreach row $layout {
    foreach master $row { dict incr laid $master }
}
if {[lsort -stride 2 -index 0 $laid] ne [lsort -stride 2 -index 0 $wanted]} {
    error "the group layout holds $laid, the settings ask for $wanted"
}

proc kind {master} {
    regsub {_[0-9]+$} [regsub {^sg13g2_} $master {}] {}
}

proc row_at {x y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} { return $row }
    }
    error "no row starts at y [ord::dbu_to_microns $y] um"
}

proc fence_at {box} {
    global block
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            if {[$boundary xMin] <= [lindex $box 0] && [lindex $box 2] <= [$boundary xMax]
                    && [$boundary yMin] <= [lindex $box 1] && [lindex $box 3] <= [$boundary yMax]} {
                return [$block findGroup [$region getName]]
            }
        }
    }
    return NULL
}

# INSERTION
set def_orient {R0 N MX FS MY FN R180 S}
set row_height [ord::microns_to_dbu 3.78]
set inserted 0
proc members {cells master} {
    expr {[dict exists $cells $master] ? [dict get $cells $master] : {}}
}

# A group without flops leaves their sites empty, so that its outline and centre stay those of a
# whole group and the flops can be put back where a register needs them later.
foreach site $spare_sites {
    lassign $site group x0 y0 clock flops
    set flops [expr {$flops eq "" ? 1 : $flops}]
    set x0 [ord::microns_to_dbu $x0]
    set y0 [ord::microns_to_dbu $y0]

    # CELLS
    set cells {}
    set counts {}
    set y $y0
    set x_max $x0
    foreach row $layout {
        set x $x0
        set orient [[row_at $x $y] getOrient]
        foreach master_name $row {
            set master [$db findMaster $master_name]
            if {$master_name eq $scan_flop && !$flops} {
                set x [expr {$x + [$master getWidth]}]
                continue
            }
            set kind [kind $master_name]
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend cells $master_name $inst
            set x [expr {$x + [$master getWidth]}]
        }
        set x_max [expr {max($x_max, $x)}]
        set y [expr {$y + $row_height}]
    }
    set fence [fence_at [list $x0 $y0 $x_max $y]]
    if {$fence ne "NULL"} {
        foreach inst [concat {*}[dict values $cells]] { $fence addInst $inst }
    }

    # TIES
    set ties {}
    foreach inst [members $cells $spare_tie] {
        set net [odb::dbNet_create $block "spare_${group}_tie[llength $ties]"]
        [$inst findITerm L_LO] connect $net
        lappend ties $net
    }
    set tied 0
    foreach master_name $tie_order {
        # The absent flops keep their places on the first tie net for their return.
        if {$master_name eq $scan_flop && !$flops} {
            incr tied [dict get $wanted $scan_flop]
        }
        foreach inst [members $cells $master_name] {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
                set pin [$mterm getName]
                if {$master_name eq $scan_flop && $pin ne "D"} continue
                $iterm connect [lindex $ties [expr {$tied / $spare_tie_fanout}]]
                incr tied
            }
        }
    }
    if {$tied > $spare_ties * $spare_tie_fanout} {
        error "group $group ties $tied inputs to $spare_ties tie cells"
    }

    # FLOPS
    # Complete flops of their domain. SCD stays open until the chains are stitched. Groups added
    # after the scan_en tree is built (spare_links) take its leaves from the caller instead.
    foreach inst [members $cells $scan_flop] {
        [$inst findITerm CLK] connect [dict get $domain_clock $clock]
        [$inst findITerm RESET_B] connect [dict get $domain_reset $clock]
        if {![info exists spare_links]} {
            [$inst findITerm SCE] connect $scan_enable
        }
    }

    # PROTECTION
    # The flops stay free until the clock tree and the scan chains are built.
    foreach inst [concat {*}[dict values $cells]] {
        set master_name [[$inst getMaster] getName]
        if {$master_name ne $scan_flop} {
            $inst setDoNotTouch 1
        }
        puts $record [join [list [$inst getName] $master_name {*}[$inst getLocation] \
            [dict get $def_orient [$inst getOrient]] $group $clock] "\t"]
        incr inserted
    }
    foreach net $ties { $net setDoNotTouch 1 }
}

# FLOPS PUT BACK
# A group planned without flops takes them back in its own empty sites (spare_refills), with D
# on its first tie net, which has room for them. Legalization then moves the cells that sit there.
if {[info exists spare_refills]} {
    foreach refill $spare_refills {
        lassign $refill group x0 y0 clock
        set x0 [ord::microns_to_dbu $x0]
        set y [ord::microns_to_dbu $y0]
        set tie [$block findNet "spare_${group}_tie0"]
        if {$tie eq "NULL"} {
            error "group $group has no tie net"
        }
        foreach index {0 1} {
            if {[$block findInst "spare_${group}_[kind $scan_flop]_$index"] ne "NULL"} {
                error "group $group has its flops already"
            }
            set inst [odb::dbInst_create $block [$db findMaster $scan_flop] "spare_${group}_[kind $scan_flop]_$index"]
            $inst setOrient [[row_at $x0 $y] getOrient]
            $inst setLocation $x0 $y
            $inst setPlacementStatus FIRM
            set fence [fence_at [list $x0 $y [expr {$x0 + [[$inst getMaster] getWidth]}] [expr {$y + $row_height}]]]
            if {$fence ne "NULL"} { $fence addInst $inst }
            $tie setDoNotTouch 0
            [$inst findITerm D] connect $tie
            $tie setDoNotTouch 1
            [$inst findITerm CLK] connect [dict get $domain_clock $clock]
            [$inst findITerm RESET_B] connect [dict get $domain_reset $clock]
            puts $record [join [list [$inst getName] $scan_flop {*}[$inst getLocation] \
                [dict get $def_orient [$inst getOrient]] $group $clock] "\t"]
            incr inserted
            set y [expr {$y + $row_height}]
        }
    }
}
global_connect

set area 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
}
puts [format "spares: %d cells in %d groups added, %.1f um2 of spares in all" $inserted [llength $spare_sites] \
    [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]]

