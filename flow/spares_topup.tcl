source flow/setup.tcl
source $flow_dir/spares_topup_plan.tcl
read_db $flow_dir/5_legalized.odb
set block [ord::get_db_block]

# RECORD
# The record of every spare group, the planned ones first, without the flops that the flop plan
# takes out of the grid and with the grid groups that it moves to another clock.
set spare_reset_record $flow_dir/spares_grid.tsv
set record [open $flow_dir/spares_topup.tsv w]
set handle [open $spare_reset_record]
puts $record [gets $handle]
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    set group [lindex $fields 5]
    if {[lindex $fields 1] eq $scan_flop && $group in $spare_flopless} continue
    if {[dict exists $spare_domains $group]} {
        lset fields 6 [dict get $spare_domains $group]
    }
    puts $record [join $fields "\t"]
}
close $handle
source flow/spare_groups.tcl
close $record

# GRID FLOPS
# The flop plan is made before the chains are stitched, so the flops taken out are never on one.
set removed 0
foreach group $spare_flopless {
    foreach index {0 1} {
        set flop [$block findInst spare_${group}_[kind $scan_flop]_$index]
        if {$flop eq "NULL"} {
            error "group $group has no flop $index"
        }
        # The tie nets are dont_touch, and the database refuses to take a pin off them.
        set tie [[$flop findITerm D] getNet]
        $tie setDoNotTouch 0
        odb::dbInst_destroy $flop
        $tie setDoNotTouch 1
        incr removed
    }
}
dict for {group clock} $spare_domains {
    foreach index {0 1} {
        set flop [$block findInst spare_${group}_[kind $scan_flop]_$index]
        [$flop findITerm CLK] connect [dict get $domain_clock $clock]
        [$flop findITerm RESET_B] connect [dict get $domain_reset $clock]
    }
}
puts "spares: $removed flops taken out of [llength $spare_flopless] grid groups,\
    [dict size $spare_domains] grid groups moved to another clock ([dict keys $spare_domains])"

# LEGALIZE
detailed_placement
check_placement

save_stage 5_spares_topup
