source flow/setup.tcl
read_db $flow_dir/6_scan_stitch.odb
read_sdc constraints/fre_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top

set block [ord::get_db_block]
set scan_family [regsub {_[0-9]+$} $scan_flop {}]

# TRACING
proc trace_scan_enable {} {
    global block scan_family
    set sinks {}
    set buffers {}
    set pending [list [list [[$block findBTerm scan_en] getNet] 0 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net depth inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)_} $master]} {
                lappend buffers $inst
                set parity [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$depth + 1}] $parity]
                    }
                }
            } elseif {$pin eq "SCE" && [regexp "^(${scan_family}|sg13g2_slgcp)_" $master]} {
                if {$inverted} {
                    error "[$inst getName]/SCE sees scan_en inverted"
                }
                lappend sinks [list $iterm $depth]
            } else {
                error "scan_en reaches [$inst getName]/$pin, which is no scan enable"
            }
        }
    }
    list $sinks $buffers
}

# SINKS
# Timing-driven global placement buffers scan_en on its own. That network is taken out and only
# the scan enables it reaches are kept.
set port_net [[$block findBTerm scan_en] getNet]
lassign [trace_scan_enable] traced old_buffers
set sinks [lmap item $traced { lindex $item 0 }]

set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ${scan_family}_* $master]} { incr flops }
    if {[string match sg13g2_slgcp_* $master]} { incr gates }
}
if {[llength $sinks] != $flops + $gates} {
    error "scan_en reaches [llength $sinks] scan enables, the design has $flops scan flops and $gates clock gates"
}
puts "scan_en: $flops scan flops and $gates clock gates, [llength $old_buffers] placement buffers taken out"

# OLD NETWORK
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $old_buffers {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets { odb::dbNet_destroy $net }
}

# LIBERTY LIMITS
# The timer applies the library's default fanout and slew limits to every pin, and those are
# not readable as properties, so they come from the slow corner's file itself.
set liberty_name [lindex [dict get $corner_views slow] 0]
set liberty_file [open $pdk/sg13g2_stdcell/lib/$liberty_name.lib]
set liberty [read $liberty_file]
close $liberty_file
regexp {default_max_fanout\s*:\s*([0-9.]+)} $liberty -> max_fanout
regexp {default_max_transition\s*:\s*([0-9.]+)} $liberty -> max_slew
set max_fanout [expr {int($max_fanout)}]
set slew_limit [expr {$max_slew * (1 - $slew_margin / 100.0)}]

set buffer_limits {}
foreach buffer $scan_enable_buffers {
    set cell [string first "cell ($buffer)" $liberty]
    set output [string first "pin (X)" $liberty $cell]
    if {$cell < 0 || ![regexp -start $output {max_capacitance\s*:\s*([0-9.]+)} $liberty -> max_cap]} {
        error "no max_capacitance for $buffer/X in $liberty_name"
    }
    dict set buffer_limits $buffer [list [expr {$max_cap * (1 - $cap_margin / 100.0)}] \
        [get_property [get_lib_pins $liberty_name/$buffer/X] drive_resistance]]
}

# LEAF SIZE
set pin_caps {}
foreach iterm $sinks {
    set key [[[$iterm getInst] getMaster] getName]/SCE
    if {![dict exists $pin_caps $key]} {
        dict set pin_caps $key [get_property [get_lib_pins $liberty_name/$key] capacitance]
    }
}
set sink_cap [tcl::mathfunc::max {*}[dict values $pin_caps]]
set smallest [lindex $scan_enable_buffers 0]
lassign [dict get $buffer_limits $smallest] cap_allowed drive
set by_cap [expr {int($cap_allowed / $sink_cap)}]
set by_slew [expr {int($slew_limit / ($drive * $sink_cap))}]
set leaf_size [expr {min($max_fanout, $by_cap, $by_slew)}]
puts [format "leaf size %d: fanout limit %d, %s takes %d scan enables of %.2f fF by capacitance and %d by slew" \
    $leaf_size $max_fanout $smallest $by_cap [expr {$sink_cap * 1000}] $by_slew]

# SITES
# Tree buffers are placed FIRM on free sites next to their cluster centres, so that later
# legalization moves the other cells around them. A buffer inside a fence joins its group.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

set keepouts {}
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$blockage isSoft]} {
        lappend obstacles [lindex $keepouts end]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend obstacles [lindex $keepouts end]
    }
}

set fences {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
        dict set fences $group [lmap box [$region getBoundaries] {
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc within {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

proc fence_at {x y} {
    global fences
    dict for {group boxes} $fences {
        foreach box $boxes {
            if {[within [list $x $y $x $y] $box]} { return $group }
        }
    }
    return NULL
}

proc free_site {box group} {
    global keepouts fences taken
    foreach other [concat $keepouts [dict get $taken [lindex $box 1]]] {
        if {[overlaps $box $other]} { return 0 }
    }
    if {$group ne "NULL"} {
        foreach fence [dict get $fences $group] {
            if {[within $box $fence]} { return 1 }
        }
        return 0
    }
    foreach fence [concat {*}[dict values $fences]] {
        if {[overlaps $box $fence]} { return 0 }
    }
    return 1
}

proc place_near {inst x y} {
    global rows row_height site_width taken sites dbu
    set width [[$inst getMaster] getWidth]
    set group [$inst getGroup]
    set best {}
    set best_distance inf
    set by_distance [lmap row $rows { list [expr {abs([lindex $row 0] + $row_height / 2 - $y)}] {*}$row }]
    foreach row [lsort -real -index 0 $by_distance] {
        lassign $row row_distance row_y low high orient
        if {$row_distance >= $best_distance} break
        if {![dict exists $taken $row_y]} { dict set taken $row_y {} }
        set start [expr {$low + round(($x - $width / 2 - $low) / double($site_width)) * $site_width}]
        set start [expr {max($low, min($high - $width, $start))}]
        for {set step 0} {$step * $site_width + $row_distance < $best_distance} {incr step} {
            set left_edge [expr {$start - $step * $site_width}]
            set right_edge [expr {$start + $step * $site_width}]
            if {$left_edge < $low && $right_edge + $width > $high} break
            foreach left [lsort -unique [list $left_edge $right_edge]] {
                if {$left < $low || $left + $width > $high} continue
                set box [list $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]]
                if {![free_site $box $group]} continue
                set distance [expr {abs($left + $width / 2 - $x) + $row_distance}]
                if {$distance < $best_distance} {
                    set best [list $orient $box]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq {}} {
        error "no free site for [$inst getName] near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
    }
    lassign $best orient box
    dict lappend taken [lindex $box 1] $box
    dict set sites $inst $box
    $inst setOrient $orient
    $inst setLocation {*}[lrange $box 0 1]
    $inst setPlacementStatus FIRM
    return $best_distance
}

proc release_site {inst} {
    global taken sites
    set box [dict get $sites $inst]
    dict set taken [lindex $box 1] [lsearch -all -inline -not -exact [dict get $taken [lindex $box 1]] $box]
}

# CLUSTERS
# A set of points {iterm x y} that lies on both sides of a macro, with nothing beside it, is
# cut along the macro first, because a wire between the sides would have to go round it.
proc macro_cut {points} {
    global obstacles
    set widest 0
    set cut {}
    foreach axis {1 2} {
        set across [expr {3 - $axis}]
        foreach obstacle $obstacles {
            set low [lindex $obstacle [expr {$axis - 1}]]
            set high [lindex $obstacle [expr {$axis + 1}]]
            set side_low [lindex $obstacle [expr {$across - 1}]]
            set side_high [lindex $obstacle [expr {$across + 1}]]
            set middle [expr {($low + $high) / 2}]
            set below {}
            set above {}
            set beside 0
            foreach point $points {
                set along [lindex $point $axis]
                set other [lindex $point $across]
                if {$along > $low && $along < $high && ($other < $side_low || $other > $side_high)} {
                    set beside 1
                    break
                }
                if {$along < $middle} { lappend below $point } else { lappend above $point }
            }
            if {!$beside && [llength $below] > 0 && [llength $above] > 0 && $high - $low > $widest} {
                set widest [expr {$high - $low}]
                set cut [list $below $above]
            }
        }
    }
    return $cut
}

proc bisect {points size} {
    set count [llength $points]
    if {$count <= $size} { return [list $points] }
    set cut [macro_cut $points]
    if {$cut ne {}} {
        return [concat [bisect [lindex $cut 0] $size] [bisect [lindex $cut 1] $size]]
    }
    set parts [expr {($count + $size - 1) / $size}]
    set first_parts [expr {$parts / 2}]
    set first [expr {int(round(double($count) * $first_parts / $parts))}]
    set first [expr {max($count - ($parts - $first_parts) * $size, min($first_parts * $size, $first))}]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $points]
    concat [bisect [lrange $sorted 0 $first-1] $size] [bisect [lrange $sorted $first end] $size]
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# BUFFERS
# Each level is built with the smallest cell. Its estimated loads then give each buffer the
# smallest cell that keeps the repair margins on the capacitance and slew limits, with the
# wire's own slew added to the drive's as a root sum of squares.
proc make_buffer {name points x y group} {
    global block db scan_enable_buffers tree_buffers tree_nets shifts
    set inst [odb::dbInst_create $block [$db findMaster [lindex $scan_enable_buffers 0]] scan_enable_buffer_$name]
    set net [odb::dbNet_create $block scan_enable_$name]
    [$inst findITerm X] connect $net
    foreach point $points {
        [lindex $point 0] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    lappend shifts [place_near $inst $x $y]
    lappend tree_buffers [$inst getName]
    lappend tree_nets [$net getName]
    return $inst
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc size_buffers {level insts} {
    global db scan_enable_buffers buffer_limits slew_limit built
    estimate_parasitics -placement
    foreach inst $insts {
        set output [$inst findITerm X]
        set load [get_property [get_nets [[$output getNet] getName]] capacitance]
        set driver_slew [get_property [get_pins [pin_name $output]] slew_max]
        set wire_slew 0
        foreach iterm [[$output getNet] getITerms] {
            set load_slew [get_property [get_pins [pin_name $iterm]] slew_max]
            set wire_slew [expr {max($wire_slew, sqrt(max(0, $load_slew ** 2 - $driver_slew ** 2)))}]
        }
        set master {}
        foreach buffer $scan_enable_buffers {
            lassign [dict get $buffer_limits $buffer] cap_allowed drive
            if {$load <= $cap_allowed && hypot($drive * $load, $wire_slew) <= $slew_limit} {
                set master $buffer
                break
            }
        }
        if {$master eq {}} {
            error [format "no buffer drives %.3f pF from [$inst getName] within the limits" $load]
        }
        if {$master ne [[$inst getMaster] getName]} {
            lassign [center_of $inst] x y
            release_site $inst
            $inst swapMaster [$db findMaster $master]
            place_near $inst $x $y
        }
        dict lappend built $level [list $master [expr {[llength [[$output getNet] getITerms]] - 1}]]
    }
}

proc add_repeaters {inst} {
    global max_wire repeaters
    set net [[$inst findITerm X] getNet]
    lassign [center_of $inst] x y
    set added {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [center_of [$iterm getInst]] to_x to_y
        set across [expr {abs($to_x - $x)}]
        set distance [expr {$across + abs($to_y - $y)}]
        set count [expr {int(ceil(double($distance) / $max_wire)) - 1}]
        if {$count <= 0} continue
        $iterm disconnect
        set from $net
        for {set step 1} {$step <= $count} {incr step} {
            set along [expr {$distance * $step / ($count + 1)}]
            if {$along <= $across} {
                set point [list [expr {$x + ($to_x > $x ? $along : -$along)}] $y]
            } else {
                set point [list $to_x [expr {$y + ($to_y > $y ? $along - $across : $across - $along)}]]
            }
            set repeater [make_buffer repeater_[incr repeaters] {} {*}$point [fence_at {*}$point]]
            [$repeater findITerm A] connect $from
            set from [[$repeater findITerm X] getNet]
            lappend added $repeater
        }
        $iterm connect $from
    }
    return $added
}

proc build_level {level clusters} {
    global built
    set insts {}
    set index [expr {[dict exists $built $level] ? [llength [dict get $built $level]] : 0}]
    foreach cluster $clusters {
        set xs [lmap point $cluster { lindex $point 1 }]
        set ys [lmap point $cluster { lindex $point 2 }]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lappend insts [make_buffer ${level}_$index $cluster $x $y [fence_at $x $y]]
        incr index
    }
    set added [concat {*}[lmap inst $insts { add_repeaters $inst }]]
    size_buffers $level $insts
    size_buffers repeaters $added
    return [lmap inst $insts { list [$inst findITerm A] {*}[center_of $inst] }]
}

# LONGEST WIRE
# The longest wire that a buffer drives within the slew limit, shortened for the slew margin.
# The wire's own slew grows with the square of its length.
set dbu [$block getDbUnitsPerMicron]
set max_wire [expr {int([rsz::find_max_wire_length] * 1e6 * sqrt(1 - $slew_margin / 100.0) * $dbu)}]
puts [format "longest tree wire %.0f um" [expr {double($max_wire) / $dbu}]]
set repeaters 0

# LEAVES
# Scan enables are clustered by location alone, fences or not. Clusters kept to one bit-slice
# fence ran up its narrow column and took vertical tracks, which are the scarce ones there.
set db [ord::get_db]
set taken {}
set sites {}

# The spare cells are fixed already, so their sites are taken.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set built {}
set shifts {}
set tree_buffers {}
set tree_nets {}
set points [lmap iterm $sinks { list $iterm {*}[center_of [$iterm getInst]] }]
set level 1
set drivers [build_level $level [bisect $points $leaf_size]]

# UPPER LEVELS AND ROOT
while {[llength $drivers] > $max_fanout} {
    set drivers [build_level [incr level] [bisect $drivers $max_fanout]]
}
set port [$block findBTerm scan_en]
set root [make_buffer root $drivers [[$port getBBox] xMin] [[$port getBBox] yMin] NULL]
[$root findITerm A] connect $port_net
set added [add_repeaters $root]
size_buffers root [list $root]
size_buffers repeaters $added

# KEEP OUT OF REPAIR
set_dont_touch [get_cells $tree_buffers]
set_dont_touch [get_nets [concat scan_en $tree_nets]]
global_connect

# REPORT
lassign [trace_scan_enable] traced buffers
set depths [lsort -integer -unique [lmap item $traced { lindex $item 1 }]]
if {[llength $traced] != [llength $sinks] || [llength $buffers] != [llength $tree_buffers]} {
    error "the scan_en tree reaches [llength $traced] scan enables through [llength $buffers] buffers"
}
dict for {level entries} $built {
    set masters {}
    foreach entry $entries { dict incr masters [lindex $entry 0] }
    set loads [lmap entry $entries { lindex $entry 1 }]
    set label [expr {[string is integer $level] ? "level $level" : $level}]
    puts [format "scan_en tree %-10s %4d buffers (%s), %d to %d loads each" $label: [llength $entries] \
        [join [lmap {master count} $masters { string cat "$count $master" }] ", "] \
        [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
}
puts [format "scan_en tree: %d buffers, %d to %d levels, placed a mean of %.1f um and at most %.1f um from their cluster centres" \
    [llength $tree_buffers] [lindex $depths 0] [lindex $depths end] [expr {[tcl::mathop::+ {*}$shifts] / double([llength $shifts]) / $dbu}] \
    [expr {[tcl::mathfunc::max {*}$shifts] / double($dbu)}]]

# ESTIMATED TIMING
estimate_parasitics -placement
set worst_slew 0
set late 0
foreach name $tree_buffers {
    foreach pin [get_pins $name/*] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
}
foreach iterm $sinks {
    set pin [get_pins [pin_name $iterm]]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    set late [expr {max($late, [get_property $pin arrival_max])}]
}
puts [format "scan_en tree, estimated: worst slew %.3f ns (limit %.3f ns), insertion delay %.2f ns at the slow corner" \
    $worst_slew $max_slew $late]
if {$worst_slew > $max_slew} {
    error "the scan_en tree breaks the slew limit"
}

save_stage 6_scan_enable
