set corners typ
source flow/setup.tcl
read_db $::env(POWER_DB)
read_sdc constraints/fre_flow.sdc
source $platform/setRC.tcl

# PARASITICS
# Placement estimates up to the tree, and after routing an extraction with the kit's own rules,
# which are those of the typical corner.
set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "extraction"} {
    extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
} else {
    error "power estimate: POWER_PARASITICS is $parasitics"
}
set ::clock_tree_built 1
read_sdc constraints/fre_flow.sdc
set_propagated_clock [all_clocks]

source flow/power_activity.tcl

# GROUPS
set name $::env(POWER_NAME)
report_power -digits 6 > $flow_dir/power_$name.groups
puts [exec cat $flow_dir/power_$name.groups]
set groups [dict create]
foreach line [split [exec cat $flow_dir/power_$name.groups] \n] {
    if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}
set lines [list [format "power %-14s %8s" group mW]]
foreach {group label} {Total total Clock clock Sequential sequential Combinational combinational Macro macro} {
    if {![dict exists $groups $group]} {
        error "power estimate: no $group line in the power report"
    }
    lappend lines [format "power %-14s %8.3f" $label [expr {[dict get $groups $group] * 1e3}]]
}

# FLOPS BY UNIT
# The lanes, the register file and the memory wrappers' read registers are counted apart.
proc flop_unit {name} {
    foreach pattern {{^(u_corr\.g_lane\[\d+\])\.} {^(u_fit\.u_regfile)\.} {^([a-z_0-9]+\.dout_reg)} {^(spare)_} {^([a-z_0-9]+)\.}} {
        if {[regexp $pattern $name -> unit]} { return $unit }
    }
    return top
}
set units [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*"] {
    set unit [flop_unit [get_full_name $cell]]
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
    dict update units $unit entry {
        dict incr entry count
        dict set entry power [expr {([dict exists $entry power] ? [dict get $entry power] : 0) + $total}]
    }
}
lappend lines [format "flops %-22s %6s %8s" unit count mW]
foreach unit [lsort [dict keys $units]] {
    lappend lines [format "flops %-22s %6d %8.3f" $unit [dict get $units $unit count] [expr {[dict get $units $unit power] * 1e3}]]
}
set report [open $flow_dir/power_$name.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
