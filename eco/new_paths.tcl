# TIMING OF THE ECO'S NEW PATHS
# Every path through each used spare's output, and into a used flop's data and scan inputs, on
# the ECO's view netlist and SPEF with its hand-off SDC. One corner and mode a session, as the
# sign-off times them.
source flow/view_setup.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(PATH_MODE)
set report $::env(PATH_REPORT)

read_view_liberty $corner
read_verilog $views_dir/fre_top.v
link_design fre_top
read_spef $views_dir/fre_top_[view_corner $corner name].spef
read_sdc $views_dir/fre_top_$mode.sdc
set_propagated_clock [all_clocks]

# The worst over every path group, since the reset pins' max_delay forms a group of its own
proc slack {kind args} {
    set paths [find_timing_paths -path_delay $kind -sort_by_slack {*}$args]
    if {[llength $paths] == 0} { return "untimed" }
    format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

set out [open $report w]
foreach line [split [read [open $::env(ECO_EDIT_REPORT)]] \n] {
    if {[lindex $line 0] ne "mapped_cell"} continue
    set spare [lindex $line 2]
    set master [lindex $line 3]
    if {[string match sg13g2_sdfrbpq* $master]} {
        set points [list "$spare/D" [list -to [get_pins $spare/D]] \
            "$spare/SCD" [list -to [get_pins $spare/SCD]] \
            "$spare/Q" [list -from [get_pins $spare/CLK]]]
    } else {
        set output [lindex [get_pins -of_objects [get_cells $spare] -filter "direction == output"] 0]
        set points [list [get_full_name $output] [list -through $output]]
    }
    foreach {point options} $points {
        puts $out "$mode [view_corner $corner name] [lindex $line 1] $point setup [slack max {*}$options] hold [slack min {*}$options]"
    }
}
close $out
