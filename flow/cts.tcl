set corners {slow fast}
source flow/setup.tcl
read_db $flow_dir/7_spares_reach.odb
read_sdc constraints/fre_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top
set_dont_use $dont_use
set block [ord::get_db_block]

# RELEASE THE FENCES
# Clock and repair buffers join no group, so with the fit-cluster fences in place the tree
# drove the register-file slices from outside the cluster, over leaf wires of up to 1.2 mm.
# The fences have placed their members by now, and every later cell may stand inside them.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# CLOCK GATES AT THEIR REGISTERS
# Each clock gate moves to the centroid of the registers that it clocks before the tree is built,
# so that the subtree behind it starts among them and not where placement left the gate.
proc clocked_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[clocked_pins [$output getNet]]
                }
            }
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

set gate_moves {}
foreach gate [$block getInsts] {
    if {!$clock_gates_at_registers || ![string match $clock_gate_masters [[$gate getMaster] getName]] || [$gate isFixed]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set pins [clocked_pins $output]
    if {[llength $pins] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        set box [[$pin getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set box [$gate getBBox]
    set before [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    $gate setLocation [expr {int($x - [$box getDX] / 2.0)}] [expr {int($y - [$box getDY] / 2.0)}]
    $gate setPlacementStatus PLACED
    lappend gate_moves [list $gate $x $y $before]
}
if {[llength $gate_moves]} {
    detailed_placement
}
set distances [lmap move $gate_moves {
    lassign $move gate x y before
    set box [$gate getBBox]
    expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}
}]
if {[llength $gate_moves]} {
    set micron [$block getDbUnitsPerMicron]
    puts [format "clock gates: %d placed at their registers, distance to the centroid mean %.1f um before, %.1f um after, largest after %.1f um" \
        [llength $gate_moves] [expr {[tcl::mathop::+ {*}[lmap move $gate_moves {lindex $move 3}]] / [llength $gate_moves] / $micron}] \
        [expr {[tcl::mathop::+ {*}$distances] / [llength $distances] / $micron}] [expr {[tcl::mathfunc::max {*}$distances] / $micron}]]
}

# PORT BUFFERS
buffer_ports

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too. The skew bound keeps the tree from
# trading skew for slack, which would move port registers off the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# SPARE FLOPS
# The database refuses tree and scan edits on a dont_touch instance, so the spare flops are
# marked only now, with the clock tree, the scan_en tree and the chains built through them.
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# PORT BUDGETS ON THE TREE
# The SDC is read again with the tree in place, so that every port delay counts from the
# register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/fre_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/macro_clocks.tcl

# REPAIR
# The SRAM inputs need hold margin at both corners, and the same margin elsewhere costs little.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Setup repair moves buffers along late paths, and some SRAM outputs ended up driving 0.1 pF
# against their 0.06 pF limit. A second pass buffers them again at the pin.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/cts_drv.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/cts_timing.rpt

save_stage 8_cts
