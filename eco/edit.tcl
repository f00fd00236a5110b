set eco_db $::env(ECO_START_DB)
source eco/session.tcl
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) eq "1"}]
set max_fanout 8
set touched_nets {}
set new_insts {}

# TRACING
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc fanout {net} {
    expr {[llength [input_loads $net]] + [llength [$net getBTerms]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driven_by_new {net} {
    set driver [driver_iterm $net]
    expr {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "NONE"}
}

proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    error "[$net getName] has no driver"
}

# The nets that carry the same value as NET: itself and those behind its plain buffers.
proc equivalent_nets {net} {
    set found [list $net]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [input_loads $current] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            set out [output_net $inst]
            if {$out ne "NULL" && [lsearch -exact $found $out] < 0} {
                lappend found $out
                lappend pending $out
            }
        }
    }
    return $found
}

# The scan_en tree's nets are dont_touch, so that repair leaves them alone. The ECO lifts that
# for the one connection and sets it again.
proc disconnect {iterm} {
    set old [$iterm getNet]
    if {$old eq "NULL"} return
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
}

proc connect {iterm net} {
    disconnect $iterm
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    touch $net
}

proc new_inst {master name} {
    global db block new_insts
    set name [db_name $name]
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    lappend new_insts $inst
    return $inst
}

proc new_net {name} {
    global block
    set name [db_name $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# LEAVES
# A cone's leaf names a register or macro pin, a port, or the same pin of a register of the
# release. The pin's net in the database is where the copied gates connect.
proc leaf_net {ref} {
    global block
    lassign [split $ref :] kind name pin
    switch $kind {
        new { return [new_net $name] }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "no port $name" }
            return [$bterm getNet]
        }
        pin - like {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} { error "no instance $name in the database" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "$name/$pin is not connected" }
            return $net
        }
    }
    error "leaf $ref not understood"
}

# FROZEN STATE
# Every cell of the release stays locked until the end, so that legalization and repair move
# only the new ones. A metal-only edit keeps the fill, since new cells take spare cells' sites.
if {!$metal_only} {
    remove_fillers
}
set release_status {}
set release_places {}
set release_masters {}
foreach inst [$block getInsts] {
    dict set release_status [$inst getName] [$inst getPlacementStatus]
    dict set release_places [$inst getName] [$inst getLocation]
    dict set release_masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# SPARE CELLS
# A metal-only edit maps every new cell onto a free spare of the same master. A spare gate is
# free while all its inputs are on its group's tie-low nets, a spare flop while its D is.
proc spare_free {inst} {
    global scan_flop
    set tied 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$inst getMaster] getName] eq $scan_flop && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_g*_tie* [$net getName]]} { return 0 }
        set tied 1
    }
    return $tied
}

set free_spares {}
set spare_needs {}
if {$metal_only} {
    foreach inst [$block getInsts] {
        if {[string match spare_g* [$inst getName]] && [spare_free $inst]} {
            dict lappend free_spares [[$inst getMaster] getName] $inst
        }
    }
    set needed {}
    foreach gate $eco_gates { dict incr needed [lindex $gate 1] }
    foreach register $eco_registers {
        if {[lindex $register 0] eq "new"} { dict incr needed $scan_flop }
    }
    set short {}
    dict for {master count} $needed {
        set have [expr {[dict exists $free_spares $master] ? [llength [dict get $free_spares $master]] : 0}]
        puts "spares $master: $count needed, $have free"
        if {$count > $have} { lappend short "$master ($count needed, $have free)" }
    }
    if {[llength $short] > 0} {
        error "metal-only edit: too few free spare cells of [join $short {, }]"
    }
}

# The global router follows every edit from here, and reroutes what they touched at the end.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NEW FLOPS
# Created first, so that the copied gates can read them.
set new_flops {}
foreach register $eco_registers {
    lassign $register kind name master pins
    if {$kind eq "new"} {
        set inst [new_inst $scan_flop $name]
        $inst setPlacementStatus NONE
        connect [$inst findITerm Q] [new_net [regsub {\$.*} $name {}]]
        lappend new_flops $inst
    }
}

# COPIED GATES
# Leaf connections wait until the new cells have a place, so that each can take the nearest
# of the equivalent nets that has fanout to spare.
set pending_leaves {}
proc connect_pins {inst pins} {
    global pending_leaves
    foreach {pin ref} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
        set net [leaf_net $ref]
        if {[string match new:* $ref] || [driven_by_new $net]} {
            connect $iterm $net
        } else {
            lappend pending_leaves [list $iterm $net]
        }
    }
}

foreach gate $eco_gates {
    lassign $gate name master original pins
    connect_pins [new_inst $master $name] $pins
}

# REGISTERS
# A changed register keeps its cell, clock, reset and scan pins, and its data input moves to
# the copied cone. A new register is a scan flop.
set replaced_d {}
foreach register $eco_registers {
    lassign $register kind name master pins
    if {$kind eq "changed"} {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} { error "register $name is not in the database" }
        set d [$inst findITerm D]
        lappend replaced_d [[$d getNet] getName]
        touch [$d getNet]
        $d disconnect
    } else {
        set inst [$block findInst [db_name $name]]
        # A spare flop keeps its clock, scan and reset nets, so the reset becomes a condition
        # on which spare it can take.
        if {$metal_only} {
            foreach {pin ref} $pins {
                if {$pin ne "D"} { dict set spare_needs [$inst getName] $pin [leaf_net $ref] }
            }
            set pins [dict filter $pins key D]
        }
    }
    connect_pins $inst $pins
}

# DEAD GATES
# The cones that the copies replace are swept from the old data inputs back, a gate at a time,
# while a gate drives nothing but antenna diodes.
set removed {}
set pending $replaced_d
if {$metal_only} {
    puts "metal-only edit: the replaced cones stay in place, cut from [llength $replaced_d] register inputs"
    set pending {}
}
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[fanout $net] > 0} continue
    set from NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set from [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_antennanp [[$inst getMaster] getName]]} {
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
    }
    if {$from eq "NULL"} continue
    set master [[$from getMaster] getName]
    if {[$from isBlock] || [regexp {^sg13g2_(s?dfrbp|dllrq|s?lgcp|tie)} $master]} continue
    set inputs {}
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [list [$from getName] $master]
    odb::dbInst_destroy $from
    odb::dbNet_destroy $net
    foreach input $inputs {
        touch $input
        lappend pending [$input getName]
    }
}
set touched_nets [dict filter $touched_nets script {name net} { expr {[$block findNet $name] ne "NULL"} }]

# FIRST PLACES
# Each new cell goes to the mean place of the cells that it connects to, repeated until the
# copied cones settle. Cells of the release stay where they are.
set place {}
set links {}
foreach inst $new_insts {
    set others {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $inst} { lappend others [$other getInst] }
        }
    }
    dict set links [$inst getName] $others
}
foreach item $pending_leaves {
    lassign $item iterm net
    dict lappend links [[$iterm getInst] getName] [list fixed [driver_center $net]]
}
set new_names [lmap inst $new_insts { $inst getName }]
set release_centers {}
foreach name $new_names {
    set points {}
    foreach other [dict get $links $name] {
        if {[lindex $other 0] eq "fixed"} {
            lappend points [lindex $other 1]
        } elseif {[lsearch -exact $new_names [$other getName]] < 0} {
            lappend points [center $other]
        }
    }
    dict set release_centers $name $points
}
set all_points [concat {*}[dict values $release_centers]]
set middle [list [expr {[tcl::mathop::+ {*}[lmap p $all_points { lindex $p 0 }]] / [llength $all_points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $all_points { lindex $p 1 }]] / [llength $all_points]}]]
foreach name $new_names { dict set place $name $middle }
for {set round 0} {$round < 40} {incr round} {
    foreach name $new_names {
        set points [dict get $release_centers $name]
        foreach other [dict get $links $name] {
            if {[lindex $other 0] ne "fixed" && [dict exists $place [$other getName]]} {
                lappend points [dict get $place [$other getName]]
            }
        }
        if {[llength $points] == 0} continue
        dict set place $name [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
    }
}

# LEAF CONNECTIONS
# Each leaf takes the nearest equivalent net with fanout to spare. Sign-off holds every net to
# the library's fanout limit of 8, so a full net is never loaded further.
# Where every such net is full, a new buffer takes over the load of the nearest net that lies
# closest to the new cell, and the new cell joins the buffer's output.
set split_count 0
set fanout_buffer [expr {$metal_only ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
proc split_net {net here} {
    global place split_count eco_name fanout_buffer
    set best NULL
    foreach candidate [equivalent_nets $net] {
        if {[driven_by_new $candidate]} continue
        foreach load [input_loads $candidate] {
            if {[[$load getInst] getPlacementStatus] eq "NONE"} continue
            set far [distance $here [center [$load getInst]]]
            if {$best eq "NULL" || $far < $best_far} {
                set best $load
                set best_net $candidate
                set best_far $far
            }
        }
    }
    if {$best eq "NULL"} { error "[$net getName] has no load to move" }
    set name ${eco_name}_fanout_$split_count
    incr split_count
    set buffer [new_inst $fanout_buffer $name]
    set moved_to [new_net ${name}_net]
    connect $best $moved_to
    connect [$buffer findITerm A] $best_net
    connect [$buffer findITerm X] $moved_to
    set load_at [center [$best getInst]]
    dict set place $name [list [expr {([lindex $here 0] + [lindex $load_at 0]) / 2.0}] \
        [expr {([lindex $here 1] + [lindex $load_at 1]) / 2.0}]]
    puts "$name takes [[$best getInst] getName]/[[$best getMTerm] getName] off [$best_net getName]"
    return $moved_to
}

foreach item $pending_leaves {
    lassign $item iterm net
    set here [dict get $place [[$iterm getInst] getName]]
    set best NULL
    foreach candidate [equivalent_nets $net] {
        if {[fanout $candidate] >= $max_fanout} continue
        set far [distance $here [driver_center $candidate]]
        if {$best eq "NULL" || $far < $best_far} {
            set best $candidate
            set best_far $far
        }
    }
    if {$best eq "NULL"} {
        set best [split_net $net $here]
    }
    connect $iterm $best
}

# NEW FLOPS: CLOCK, SCAN ENABLE AND RESET
# The flops go in groups of at most 8, each with a new clock leaf and a new scan_en leaf. A new
# leaf copies the nearest existing leaf and hangs from that leaf's own parent, where the parent
# has fanout to spare, so it sits at the same depth of its tree.
proc tree_nets {port} {
    global block
    set nets {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)_} [[$inst getMaster] getName]]} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $nets
}

proc leaf_buffers {port pin} {
    set leaves {}
    foreach net [tree_nets $port] {
        foreach iterm [input_loads $net] {
            if {[[$iterm getMTerm] getName] eq $pin} {
                set from NULL
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} { set from [$driver getInst] }
                }
                if {$from ne "NULL"} { lappend leaves $from }
                break
            }
        }
    }
    return $leaves
}

proc add_leaf {port pin flops name} {
    global new_insts max_fanout place
    set points [lmap flop $flops { dict get $place [$flop getName] }]
    set here [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
    set best NULL
    foreach leaf [leaf_buffers $port $pin] {
        set parent [input_net $leaf]
        if {[fanout $parent] >= $max_fanout} continue
        set far [distance $here [center $leaf]]
        if {$best eq "NULL" || $far < $best_far} {
            set best $leaf
            set best_parent $parent
            set best_far $far
        }
    }
    if {$best eq "NULL"} { error "no $port leaf has a parent with fanout to spare" }
    set master [[$best getMaster] getName]
    set buffer [new_inst $master $name]
    dict set place $name $here
    connect [$buffer findITerm A] $best_parent
    set net [new_net ${name}_net]
    if {[$best_parent getSigType] eq "CLOCK"} { $net setSigType CLOCK }
    connect [$buffer findITerm X] $net
    foreach flop $flops {
        connect [$flop findITerm $pin] $net
    }
    puts "$name ($master) beside [$best getName], under [$best_parent getName], [format %.0f [expr {$best_far / 1000.0}]] um away, [llength $flops] flops"
}

set ordered [lsort -real -index 1 [lmap flop $new_flops { list $flop [lindex [dict get $place [$flop getName]] 0] }]]
set ordered [lmap item $ordered { lindex $item 0 }]
set groups {}
for {set first 0} {$first < [llength $ordered]} {incr first $max_fanout} {
    lappend groups [lrange $ordered $first [expr {$first + $max_fanout - 1}]]
}
# Spare flops already hang from both trees.
set index 0
foreach group [expr {$metal_only ? {} : $groups}] {
    add_leaf clk CLK $group ${eco_name}_clock_leaf_$index
    add_leaf scan_en SCE $group ${eco_name}_scan_enable_leaf_$index
    incr index
}

# SCAN CHAIN
# The new flops go on the end of the clk chain whose last flop lies nearest to them, in order
# along x, ahead of that chain's output buffer.
proc chain_length {bterm} {
    set from [[driver_iterm [$bterm getNet]] getInst]
    set tail [input_net $from]
    set net $tail
    set count 0
    set last NULL
    while 1 {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            if {$last eq "NULL"} { set last $inst }
            incr count
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            set net [input_net $inst]
        } else {
            break
        }
    }
    list $count $tail $from $last
}

set clock_nets [tree_nets clk]
set chain_port {}
# Spare flops already sit in chains of their own.
if {!$metal_only && [llength $ordered] > 0} {
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        lassign [chain_length $bterm] length tail buffer last
        set clock_net [[$last findITerm CLK] getNet]
        lappend chains [list [$bterm getName] $length $tail $buffer $last [expr {[lsearch -exact $clock_nets $clock_net] >= 0}]]
    }
    set lengths [lmap chain $chains { lindex $chain 1 }]
    puts "chains before: $lengths"
    set first_flop [lindex $ordered 0]
    set best NULL
    foreach chain $chains {
        lassign $chain port length tail buffer last on_clk
        if {!$on_clk} continue
        set far [expr {[distance [center $last] [dict get $place [$first_flop getName]]] \
            + [distance [dict get $place [[lindex $ordered end] getName]] [center $buffer]] \
            - [distance [center $last] [center $buffer]]}]
        if {$best eq "NULL" || $far < $best_far} {
            set best $chain
            set best_far $far
        }
    }
    lassign $best port length tail buffer last on_clk
    set previous $tail
    foreach flop $ordered {
        connect [$flop findITerm SCD] $previous
        set previous [[$flop findITerm Q] getNet]
    }
    connect [$buffer findITerm A] $previous
    puts "chains after: [lmap chain $chains { expr {[lindex $chain 0] eq $port ? [lindex $chain 1] + [llength $ordered] : [lindex $chain 1]} }]"
    puts "chain $port: $length flops, [llength $ordered] added after [$last getName], [format %.0f [expr {$best_far / 1000.0}]] um more wire"
    set chain_port $port
}

# LEGALIZATION
proc mean_point {points} {
    list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points])}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points])}]
}

# The mean place of what a new cell connects to, with the planned place of a cell not yet placed.
proc connection_center {inst} {
    global place
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[$peer getPlacementStatus] ne "NONE"} {
                lappend points [center $peer]
            } elseif {[dict exists $place [$peer getName]]} {
                lappend points [dict get $place [$peer getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    if {[llength $points] == 0} { return [dict get $place [$inst getName]] }
    mean_point $points
}

# The first buffer or delay cell's input, back to the net that drives the tree.
proc tree_root {net} {
    while {$net ne "NULL"} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)_} [[$inst getMaster] getName]]} break
        set net [input_net $inst]
    }
    return $net
}

proc spare_fits {spare name} {
    global scan_flop clock_nets spare_needs
    if {[[$spare getMaster] getName] ne $scan_flop} { return 1 }
    if {[lsearch -exact $clock_nets [[$spare findITerm CLK] getNet]] < 0} { return 0 }
    if {![dict exists $spare_needs $name]} { return 1 }
    dict for {pin net} [dict get $spare_needs $name] {
        if {[tree_root [[$spare findITerm $pin] getNet]] ne [tree_root $net]} { return 0 }
    }
    return 1
}

# A spare flop's Q can carry its scan chain on, and those loads move with it to the new net.
proc take_spare {inst spare} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName] $net [$iterm isOutputSignal]
        disconnect $iterm
    }
    odb::dbInst_destroy $inst
    # Spare gates are dont_touch, which also bars changes to their connections.
    set held [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    foreach {pin net output} $pins {
        set iterm [$spare findITerm $pin]
        set old [$iterm getNet]
        if {$output && $old ne "NULL" && $old ne $net} {
            if {[llength [$old getBTerms]] > 0} { error "[$spare getName]/$pin drives a port" }
            foreach other [$old getITerms] {
                if {$other ne $iterm} { connect $other $net }
            }
        }
        connect $iterm $net
        if {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $spare setDoNotTouch $held
}

# A metal-only edit places nothing. Each new cell takes the free spare of its master nearest to
# the mean of its connections, in the order in which the cells were made.
set mapped {}
if {$metal_only} {
    set taken {}
    foreach inst $new_insts {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set here [connection_center $inst]
        set best NULL
        foreach spare [expr {[dict exists $free_spares $master] ? [dict get $free_spares $master] : {}}] {
            if {[dict exists $taken [$spare getName]] || ![spare_fits $spare $name]} continue
            set far [distance $here [center $spare]]
            if {$best eq "NULL" || $far < $best_far} {
                set best $spare
                set best_far $far
            }
        }
        if {$best eq "NULL"} { error "metal-only edit: no free spare $master fits $name" }
        dict set taken [$best getName] 1
        take_spare $inst $best
        lappend mapped [list $name [$best getName] $master]
        puts "$name ($master) on [$best getName], [format %.0f [expr {$best_far / 1000.0}]] um from its connections"
    }
    set new_insts {}
    set touched_nets [dict filter $touched_nets script {name net} { expr {[$block findNet $name] ne "NULL"} }]
} else {
    foreach inst $new_insts {
        set point [dict get $place [$inst getName]]
        $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
        $inst setPlacementStatus PLACED
    }
    detailed_placement
}
check_placement -verbose

# TIMING OF THE NEW LOGIC
# The copied cones were timed by synthesis as placed together, and here they span the units that
# they join. Repair may size and buffer only the new cells and the nets that the edit touched, so
# every other cell and net of the release is dont_touch meanwhile.
# A metal-only edit can change no cell, so it only reports the timing.
if {!$metal_only} {
    set held_insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $release_status [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    # Placement estimates read about 0.3 ns better than the routed, extracted paths of these long
    # nets, so the aim is twice the flow's margin.
    set eco_setup_margin 0.6
    set_dont_use $dont_use
    estimate_parasitics -placement
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    foreach inst $held_insts { $inst setDoNotTouch 0 }
    foreach net $held_nets { $net setDoNotTouch 0 }
    foreach inst [$block getInsts] {
        if {![dict exists $release_status [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { touch [$iterm getNet] }
            }
        }
    }
    detailed_placement
    check_placement -verbose
} else {
    estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
set touched_nets [dict filter $touched_nets script {name net} { expr {[$block findNet $name] ne "NULL"} }]
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $release_status [$inst getName]]} { lappend new_insts $inst }
}

# RELEASE PLACES
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_status $name]} continue
    $inst setPlacementStatus [dict get $release_status $name]
    if {[$inst getLocation] ne [dict get $release_places $name]} {
        puts "FAIL moved $name from [dict get $release_places $name] to [$inst getLocation]"
        incr moved
    }
    if {[[$inst getMaster] getName] ne [dict get $release_masters $name]} {
        puts "FAIL resized $name from [dict get $release_masters $name] to [[$inst getMaster] getName]"
        incr moved
    }
}
if {$moved > 0} { error "$moved cells of the release moved or resized" }
if {$metal_only && [llength [$block getInsts]] != [dict size $release_status]} {
    error "metal-only edit: [llength [$block getInsts]] cells against the release's [dict size $release_status]"
}

# FANOUT
check_touched_fanout fanout $max_fanout

# GLOBAL ROUTE OF THE TOUCHED NETS
route_touched $eco_dir/congestion.rpt

# RECORD
set listing [open $eco_dir/release_cells.txt w]
foreach name [dict keys $release_status] {
    if {[$block findInst $name] ne "NULL"} { puts $listing $name }
}
close $listing
set record [open $eco_dir/edit.rpt w]
puts $record "added [llength $new_insts]"
puts $record "removed [llength $removed]"
puts $record "mapped [llength $mapped]"
if {$chain_port ne ""} { puts $record "chain_port $chain_port" }
puts $record "touched_nets [dict size $touched_nets]"
foreach item $removed { puts $record "removed_cell [lindex $item 0] [lindex $item 1]" }
foreach inst $new_insts { puts $record "added_cell [$inst getName] [[$inst getMaster] getName]" }
foreach item $mapped { puts $record "mapped_cell [join $item]" }
foreach name [dict keys $touched_nets] { puts $record "touched_net $name" }
close $record
puts "added [llength $new_insts] cells, mapped [llength $mapped] onto spares, removed [llength $removed], [dict size $touched_nets] nets touched"

write_db $eco_dir/1_edit.odb
