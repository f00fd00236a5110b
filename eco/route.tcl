set corners {slow fast}
source flow/setup.tcl
read_db $::env(ECO_DIR)/1_edit.odb
set ::clock_tree_built 1
read_sdc constraints/fre_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top
set eco_dir $::env(ECO_DIR)
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) eq "1"}]
set routed_eco_setup_margin 0.3

# DETAILED ROUTE
# Only the nets that the edit touched have no wires, and the router goes on from the rest.
detailed_route -output_drc $eco_dir/route_drc.rpt -top_routing_layer $signal_top -verbose 1

# REPAIR ON EXTRACTED WIRES
# Sign-off reads the new comparator paths some 0.2 ns worse than the layout tool's own
# extraction, so their setup is repaired with a margin once they are routed. As in the edit,
# only new cells may change, and every cell of the release stays where it is.
# A metal-only ECO has no new cell to repair.
set block [ord::get_db_block]
if {!$metal_only} {
    set release {}
    foreach line [split [read [open $eco_dir/release_cells.txt]] "\n"] {
        if {$line ne ""} { dict set release $line 1 }
    }
    proc new_cell {inst} {
        global release
        expr {![dict exists $release [$inst getName]]}
    }
    set held_insts {}
    set held_nets {}
    set free_nets {}
    set release_status {}
    foreach inst [$block getInsts] {
        if {[new_cell $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { dict set free_nets [[$iterm getNet] getName] 1 }
            }
        } else {
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held_insts $inst
            }
            dict set release_status [$inst getName] [$inst getPlacementStatus]
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
    set_dont_use $dont_use
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # A net whose pins change or move is routed again, and the others keep their wires.
    proc net_pins {net} {
        lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
        }]
    }
    set before {}
    foreach name [dict keys $free_nets] {
        dict set before $name [net_pins [$block findNet $name]]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $routed_eco_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    foreach inst $held_insts { $inst setDoNotTouch 0 }
    foreach net $held_nets { $net setDoNotTouch 0 }
    set rerouted 0
    foreach inst [$block getInsts] {
        if {![new_cell $inst]} {
            $inst setPlacementStatus [dict get $release_status [$inst getName]]
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            if {[dict exists $before [$net getName]] && [dict get $before [$net getName]] eq [net_pins $net]} continue
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "repair changed $rerouted routed nets"
    global_route -end_incremental
    detailed_route -output_drc $eco_dir/route_drc.rpt -top_routing_layer $signal_top -verbose 1
}

# ANTENNAS
# A rerouted long net can break the rule again, so repair and routing repeat until none is left.
# A diode is a new cell, so a metal-only ECO only reports what is left.
if {$metal_only} {
    set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
    if {$antennas > 0} {
        error "metal-only ECO: $antennas nets break the antenna rule, listed in $eco_dir/antennas.rpt"
    }
} else {
    for {set round 0} {$round < 3} {incr round} {
        if {[check_antennas -report_file $eco_dir/antennas.rpt] == 0} break
        repair_antennas $antenna_cell -ratio_margin 30
        detailed_route -output_drc $eco_dir/route_drc.rpt -top_routing_layer $signal_top
    }
}
if {[file size $eco_dir/route_drc.rpt] > 0} {
    error "the last detailed route left violations, listed in $eco_dir/route_drc.rpt"
}

# OPENS
# The router skips a net that has no guide, so every signal net with two pins or more must
# have a wire.
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$open < 20} { puts "FAIL unrouted [$net getName]" }
        incr open
    }
}
if {$open > 0} { error "$open nets have no wire" }
write_db $eco_dir/2_routed.odb

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $eco_dir/routed_timing.rpt
report_checks -path_delay min -group_path_count 5 > $eco_dir/routed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/routed_drv.rpt
