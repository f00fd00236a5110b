# EARLY MACRO CLOCKS
# A 512x64 macro's clock-to-output at the slow corner takes nearly the whole 7.142 ns cycle, so
# each macro takes its clock from an earlier point of the tree than its capture registers. A new
# buffer beside the macro's A_CLK hangs on the latest ancestor net of its old leaf that gives the
# lead that the read path needs for macro_clock_margin of read slack. The input
# paths lose that lead, and the timing repair that follows mends them. Sourced by flow/cts.tcl
# with the tree built and the clocks propagated.

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc worst_slack {pins kind} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

# Nets from the leaf upwards, each with the arrival at its driver's output. The tree may hold
# inverters, so a net whose edge is the inverse of the leaf's is left out.
proc tree_ancestors {net} {
    set ancestors {}
    set inverted 0
    while {1} {
        set source [driver $net]
        if {$source eq "NULL" || [catch {$source getInst} buffer]} break
        if {[string match *inv* [[$buffer getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input [input_iterm $buffer]
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set upper [driver $net]
        if {$upper eq "NULL" || [catch {$upper getInst} upper_buffer]} break
        if {!$inverted} {
            lappend ancestors [list $net [pin_arrival [$upper_buffer getName]/[[$upper getMTerm] getName]]]
        }
    }
    return $ancestors
}

proc macro_inputs {macro} {
    return [get_pins -quiet [lmap pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM* A_BIST_EN A_BIST_MEN A_BIST_WEN
        A_BIST_REN A_BIST_ADDR* A_BIST_DIN* A_BIST_BM*} {string cat $macro/ $pattern}]]
}

set macro_clock_buffer [[ord::get_db] findMaster $macro_clock_buffer_master]
set macro_clock_rows {}
foreach macro [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]] {
    set unit [string range $macro 0 end-[string length .u_macro]]
    set inst [$block findInst $macro]
    set clock_pin [$inst findITerm A_CLK]
    set leaf [$clock_pin getNet]
    set captures [get_pins -quiet $unit.dout_reg*/D]
    set capture_clocks [get_pins -quiet $unit.dout_reg*/CLK]
    set inputs [macro_inputs $macro]
    if {[llength $captures] == 0 || [llength $inputs] == 0} {
        error "macro clocks: no capture registers or inputs found for $macro"
    }

    # LEAD NEEDED
    set read_slack [worst_slack $captures slack_max]
    set macro_arrival [pin_arrival $macro/A_CLK]
    set shift [expr {$macro_clock_margin - $read_slack}]
    set target [expr {$macro_arrival - $shift}]

    # TAP
    # The new buffer's own delay is taken from the old leaf buffer's.
    set leaf_buffer [[driver $leaf] getInst]
    set leaf_input [input_iterm $leaf_buffer]
    set leaf_delay [expr {$macro_arrival - [pin_arrival [$leaf_buffer getName]/[[$leaf_input getMTerm] getName]]}]
    # The tap is the latest ancestor that reaches the target, or the earliest if none does. A tap
    # that falls short leaves a read path that no later repair can mend, while the input paths
    # that an early tap costs are repaired.
    set chosen ""
    foreach ancestor [tree_ancestors $leaf] {
        set chosen $ancestor
        if {[lindex $ancestor 1] + $leaf_delay <= $target} {
            break
        }
    }
    if {$chosen eq ""} {
        error "macro clocks: no tree above $macro/A_CLK"
    }
    set tap [lindex $chosen 0]

    set name [string map {. _} $unit]
    set buffer [odb::dbInst_create $block $macro_clock_buffer macro_clock_buffer_$name]
    set net [odb::dbNet_create $block macro_clock_$name]
    $net setSigType CLOCK
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $tap

    # Both clock pins of the macro move to the new buffer, and a leaf left with no load goes.
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set old_buffer [[driver $old] getInst]
            odb::dbInst_destroy $old_buffer
            odb::dbNet_destroy $old
        }
    }
    lappend macro_clock_rows [list $macro $unit $macro_arrival [$tap getName]]
}

# REPORT
estimate_parasitics -placement
set report [open $flow_dir/macro_clocks.rpt w]
puts $report [format "%-24s %8s %8s %8s %8s %8s %8s %8s  %s" macro capture before after lead read input hold tap]
foreach row $macro_clock_rows {
    lassign $row macro unit arrival_before tap
    set capture [tcl::mathfunc::min {*}[lmap pin [get_pins $unit.dout_reg*/CLK] {get_property $pin arrival_max_rise}]]
    set arrival [pin_arrival $macro/A_CLK]
    puts $report [format "%-24s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $macro $capture $arrival_before $arrival \
        [expr {$capture - $arrival}] [worst_slack [get_pins $unit.dout_reg*/D] slack_max] \
        [worst_slack [macro_inputs $macro] slack_max] \
        [worst_slack [get_pins $unit.dout_reg*/D] slack_min] $tap]
}
close $report
puts [exec cat $flow_dir/macro_clocks.rpt]
