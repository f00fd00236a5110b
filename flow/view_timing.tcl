source flow/view_setup.tcl
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set name [view_corner $corner name]
set work $::env(VIEW_CHECK_DIR)

# DESIGN OR MODEL
# The routed side is the view netlist with its SPEF. The model side is the Liberty view alone,
# in a wrapper with the block's ports.
if {$side eq "design"} {
    read_view_liberty $corner
    read_verilog $views_dir/fre_top.v
    link_design fre_top
} else {
    set liberty [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$views_dir/fre_top_$name.lib"}]
    read_liberty $liberty
    set buses {}
    foreach pin [get_lib_pins fre_top_$name/fre_top/*] {
        set pin_name [get_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(\w+)\[(\d+)\]$} $pin_name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $pin_name {}
            dict set directions $pin_name $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\] " : ""}]
        lappend declarations "  [dict get $directions $base] $range$base;"
        lappend connections ".$base\($base\)"
    }
    set wrapper [open $work/model_$corner.v w]
    puts $wrapper "module fre_model ([join [dict keys $buses] {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  fre_top block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work/model_$corner.v
    link_design fre_model
}

# CONSTRAINTS
# Both sides take the functional SDC with its port delays counted from the clock pins and
# without drivers, as the model was written. The bounds on the reset and MBIST start pins lose
# -ignore_clock_latency here, because a model's setup arc always holds the clock latency to its
# register. Both sides then time those pins against the clock, so their arcs are still compared.
set context [open $work/context.sdc w]
puts $context [regsub -all -line {^set_max_delay -ignore_clock_latency (\S+ -from \[get_ports)} \
    [port_constraints func {} 0] {set_max_delay \1}]
close $context
read_sdc $work/context.sdc
set_propagated_clock [all_clocks]
if {$side eq "design"} {
    read_spef $views_dir/fre_top_$name.spef
}

# PORT FIGURES
# A bound from a port without -to also ends where case analysis stops its path, at a pin with
# no check and no clock. Such ends stay inside the block, so only ends with a clock count.
proc worst_slack {args} {
    set slacks {}
    foreach path [find_timing_paths {*}$args -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
        if {[get_property $path endpoint_clock] ne ""} {
            lappend slacks [get_property $path slack]
        }
    }
    if {![llength $slacks]} {
        return none
    }
    format %.4f [tcl::mathfunc::min {*}$slacks]
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
}
set figures [open $work/${side}_$corner.csv w]
puts $figures "port,figure,slack_ns"
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    puts $figures "$port,setup,[worst_slack -from [get_ports $port] -path_delay max]"
    puts $figures "$port,hold,[worst_slack -from [get_ports $port] -path_delay min]"
}
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    puts $figures "$port,output_max,[worst_slack -to [get_ports $port] -path_delay max]"
    puts $figures "$port,output_min,[worst_slack -to [get_ports $port] -path_delay min]"
}
close $figures
