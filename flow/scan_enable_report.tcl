set corners {}
source flow/setup.tcl
source flow/view_setup.tcl
set corner $::env(VIEW_CORNER)

# ROUTED BLOCK IN SHIFT MODE
# The sign-off's Liberty and the views' extraction at one corner, with the hand-off shift SDC.
read_view_liberty $corner
read_views
read_def $flow_dir/route/final.def
read_spef $views_dir/fre_top_[view_corner $corner name].spef
read_sdc $views_dir/fre_top_shift.sdc
set_propagated_clock [all_clocks]

# TREE
set block [ord::get_db_block]
set buffers {}
set sinks {}
set depths {}
set pending [list [list [$block findNet scan_en] 0]]
while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            dict incr depths $depth
        }
    }
}
if {[llength $sinks] == 0} {
    error "scan_en reaches no scan enable"
}
set levels [lsort -integer [dict keys $depths]]

# FIGURES
report_worst_slack -max
report_worst_slack -min
proc late {pin} { expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])} }
proc early {pin} { expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])} }
set port [sta::get_port_pin [get_ports scan_en]]
set latest 0
set earliest inf
set setup inf
set hold inf
set worst_slew 0
foreach name $sinks {
    set pin [get_pins $name]
    set latest [expr {max($latest, [late $pin] - [late $port])}]
    set earliest [expr {min($earliest, [early $pin] - [early $port])}]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    if {[get_property $pin slack_max] < $setup} {
        set setup [get_property $pin slack_max]
        set setup_pin $name
    }
    if {[get_property $pin slack_min] < $hold} {
        set hold [get_property $pin slack_min]
        set hold_pin $name
    }
}
foreach name $buffers {
    foreach pin [get_pins $name/*] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
}
puts [format "scan_en %s: %d buffers, %d scan enables, %d to %d levels, insertion %.2f to %.2f ns, worst slew %.3f ns" \
    $corner [llength $buffers] [llength $sinks] [lindex $levels 0] [lindex $levels end] $earliest $latest $worst_slew]
puts [format "scan_en %s: setup slack %.3f ns at %s, hold slack %.3f ns at %s" $corner $setup $setup_pin $hold $hold_pin]
set foreign [lsearch -all -inline -not -glob $buffers scan_enable_buffer_*]
puts "scan_en $corner: [llength $foreign] buffers that the tree stage did not build[expr {[llength $foreign] ? ", such as [join [lrange $foreign 0 4] {, }]" : ""}]"
