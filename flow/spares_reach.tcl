source flow/setup.tcl
source $flow_dir/spares_reach_plan.tcl
read_db $flow_dir/7_gates.odb
set block [ord::get_db_block]

# RECORD
# A group that takes its flops back takes their clock as well.
set refilled {}
foreach refill $spare_refills {
    dict set refilled [lindex $refill 0] [lindex $refill 3]
}
set handle [open $flow_dir/spares_topup.tsv]
set record [open $flow_dir/spares.tsv w]
puts $record [gets $handle]
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[dict exists $refilled [lindex $fields 5]]} {
        lset fields 6 [dict get $refilled [lindex $fields 5]]
    }
    puts $record [join $fields "\t"]
}
close $handle
if {[llength $spare_sites] == 0 && [llength $spare_refills] == 0} {
    close $record
    puts "spares: every cell and register of the repaired placement is within its bound, no group added"
    save_stage 7_spares_reach
    exit
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
set spare_reset_record $flow_dir/spares_topup.tsv
source flow/spare_groups.tcl
close $record

# SCAN ENABLES AND CHAINS
# The scan_en tree and the chains are built by now, so each flop takes a leaf of the tree and
# goes into the chain before the chain flop that the plan names.
foreach link $spare_links {
    lassign $link group next first_enable second_enable
    set flops [list [$block findInst spare_${group}_sdfrbpq_0] [$block findInst spare_${group}_sdfrbpq_1]]
    # The scan_en tree's nets are dont_touch, and the database refuses a new load on them.
    foreach flop $flops leaf [list $first_enable $second_enable] {
        set net [$block findNet $leaf]
        $net setDoNotTouch 0
        [$flop findITerm SCE] connect $net
        $net setDoNotTouch 1
    }

    set next_inst [$block findInst $next]
    if {$next_inst eq "NULL"} {
        error "chain flop $next is not in the layout"
    }
    set scd [$next_inst findITerm SCD]
    set previous [$scd getNet]
    $scd disconnect
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [odb::dbNet_create $block "[$flop getName].scan_q"]
        [$flop findITerm Q] connect $previous
    }
    $scd connect $previous
    puts "spares: $group flops before $next on the chain, scan enables on $first_enable and $second_enable"
}

# LEGALIZE
# The groups sit on the freest spots near their cover points, so only the cells that they
# overlap move.
detailed_placement
check_placement

set largest 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > 0} {
        incr moved
        if {$distance > $largest} {
            set largest $distance
            set farthest $name
        }
    }
}
puts [format "spares: legalizing moved %d cells, the largest move %.2f um%s" $moved [ord::dbu_to_microns $largest] \
    [expr {$moved ? " ($farthest)" : ""}]]

save_stage 7_spares_reach
