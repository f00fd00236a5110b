source flow/setup.tcl
read_db $flow_dir/7_placed.odb
set block [ord::get_db_block]

# RELEASE THE FENCES
# Clock and repair buffers join no group, so with the fit-cluster fences in place the tree
# drove the register-file slices from outside the cluster, over leaf wires of up to 1.2 mm, and
# an entry's clock gate, which clocks a flop in every slice, stayed up to 283 um from them.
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
# A centroid over a macro or its halo goes straight up, down, left or right to the nearest point
# clear of every halo. Left there, the legalizer took one gate 943 um away. The channels between
# facing macros count as halos too, since their tracks are all needed for wires.
set halo_boxes {}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
source $flow_dir/floorplan_plan.tcl
foreach channel $channel_boxes {
    lappend halo_boxes [lmap value $channel {ord::microns_to_dbu $value}]
}
proc out_of_halos {x y} {
    set step [ord::microns_to_dbu 1.0]
    set best {}
    foreach {axis sign} {0 -1 0 1 1 -1 1 1} {
        set spot [list $x $y]
        for {set round 0} {$round <= [llength $::halo_boxes]} {incr round} {
            set inside {}
            foreach box $::halo_boxes {
                lassign $box x_min y_min x_max y_max
                lassign $spot spot_x spot_y
                if {$x_min <= $spot_x && $spot_x <= $x_max && $y_min <= $spot_y && $spot_y <= $y_max} {
                    lappend inside $box
                }
            }
            if {[llength $inside] == 0} {
                set distance [expr {abs([lindex $spot $axis] - [lindex [list $x $y] $axis])}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $spot]
                }
                break
            }
            set edges [lmap box $inside {lindex $box [expr {$sign < 0 ? $axis : $axis + 2}]}]
            set edge [expr {$sign < 0 ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}]
            lset spot $axis [expr {$edge + $sign * $step}]
        }
    }
    return [expr {$best eq "" ? [list $x $y] : [lindex $best 1]}]
}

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
    lassign [out_of_halos [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] x y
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

check_placement
save_stage 7_gates
