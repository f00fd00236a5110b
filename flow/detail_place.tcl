source flow/setup.tcl
read_db $flow_dir/6_scan_enable.odb
read_sdc constraints/fre_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top
set_dont_use $dont_use

# ONE-SITE MOVE
# SITE_MOVE="instance sites" shifts one cell by whole sites before the repairs, to measure how far
# the flow's figures move on their own. The default build leaves it unset.
if {[info exists ::env(SITE_MOVE)] && $::env(SITE_MOVE) ne ""} {
    lassign $::env(SITE_MOVE) move_name move_sites
    set move_inst [[ord::get_db_block] findInst $move_name]
    if {$move_inst eq "NULL"} {
        puts "ERROR: SITE_MOVE names no instance $move_name"
        exit 1
    }
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    lassign [$move_inst getLocation] move_x move_y
    $move_inst setLocation [expr {$move_x + $move_sites * $site_width}] $move_y
    puts "site move: $move_name by $move_sites sites to [ord::dbu_to_microns [expr {$move_x + $move_sites * $site_width}]] [ord::dbu_to_microns $move_y] um"
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# FENCE MEMBERS
# Repair buffers join no group, and the regions are fences. A new cell whose neighbours all
# lie in one group joins it, so that its buffers stay inside that fence. The scan_en tree has
# fixed its buffers and chosen their fences already, so it is left as it is.
proc adopt {block} {
    set added 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[llength [$net getBTerms]] > 0} { dict set groups NULL 1 }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} { dict set groups [[$other getInst] getGroup] 1 }
            }
        }
        if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "NULL"} {
            [lindex [dict keys $groups] 0] addInst $inst
            incr added
        }
    }
    return $added
}
set block [ord::get_db_block]
while {[adopt $block] > 0} {}
detailed_placement

# SECOND REPAIR
# Legalizing moves cells by a few microns, and a second pass on the legal placement closes
# what the first one left.
estimate_parasitics -placement
repair_timing -setup
while {[adopt $block] > 0} {}

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/placed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/placed_drv.rpt

save_stage 7_placed
