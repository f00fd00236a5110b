set corners {slow typ}
source flow/setup.tcl
read_db $::env(CLOCK_DB)
read_sdc constraints/fre_flow.sdc
source $platform/setRC.tcl
set name $::env(CLOCK_NAME)

# TIMING PARASITICS
# The tree is timed at the slow corner, after routing on the rules scaled to the sign-off's.
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "extraction"} {
    extract_parasitics -for_timing -ext_model_file $flow_dir/rcx_slow.rules
} else {
    error "clock report: CLOCK_PARASITICS is $parasitics"
}
set ::clock_tree_built 1
read_sdc constraints/fre_flow.sdc
set_propagated_clock [all_clocks]

# CLK NETWORK
# Cells from the clk port through buffers, inverters and clock gates, and the pins they clock.
# Only the clock pins of sequential cells count as registers. The macros' test clock pins and
# the antenna diodes that the router puts on clk nets are listed apart, and any other load
# fails the report.
set clock [get_clocks clk]
set counts [dict create buffer 0 inverter 0 gate 0]
set network_cells {}
set register_pins {}
set macro_pins {}
set other_pins {}
set unknown {}
set pins [get_property $clock sources]
while {[llength $pins]} {
    set next {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        set pin_name [get_property $load lib_pin_name]
        if {[string match sg13g2_buf_* $master]} {
            dict incr counts buffer
        } elseif {[string match sg13g2_inv_* $master]} {
            dict incr counts inverter
        } elseif {[string match $clock_gate_masters $master] && $pin_name eq "CLK"} {
            dict incr counts gate
        } elseif {[string match RM_IHPSG13_* $master] && $pin_name eq "A_CLK"} {
            lappend macro_pins $load
            continue
        } elseif {[get_property $load is_register_clock]} {
            lappend register_pins $load
            continue
        } elseif {$master eq $antenna_cell || ([string match RM_IHPSG13_* $master] && $pin_name eq "A_BIST_CLK")} {
            lappend other_pins $load
            continue
        } else {
            lappend unknown "[get_full_name $load] ($master)"
            continue
        }
        lappend network_cells $cell
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    set pins $next
}
if {[llength $unknown]} {
    error "clock report: [llength $unknown] clk network load of unknown kind: [join [lrange $unknown 0 9] {, }]"
}
if {[llength $register_pins] == 0} {
    error "clock report: no register clock pin on clk"
}

# SINKS BY LATENCY
set sinks {}
foreach {kind group} [list register $register_pins macro $macro_pins other $other_pins] {
    foreach pin $group {
        lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin] \
            [get_property [get_cells -of_objects $pin] ref_name] $kind]
    }
}
set sink_file [open $flow_dir/clock_$name.sinks w]
puts $sink_file "latency_ns\tpin\tmaster\tkind"
foreach sink [lsort -real -index 0 $sinks] {
    lassign $sink latency pin master kind
    puts $sink_file [format "%.3f\t%s\t%s\t%s" $latency $pin $master $kind]
}
close $sink_file

set latencies [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
set lines {}
lappend lines [format "clock %s period %.3f ns (%.1f MHz)" $name [get_property $clock period] [expr {1e3 / [get_property $clock period]}]]
lappend lines [format "clock %s buffers %d inverters %d clock gates %d" $name \
    [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate]]
lappend lines [format "clock %s registers %d latency slow min %.3f max %.3f ns, spread %.3f ns" $name \
    [llength $register_pins] [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
set masters [dict create]
foreach pin $other_pins {
    dict incr masters [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
}
if {[dict size $masters] == 0} {
    lappend lines "clock $name other loads none"
}
dict for {master count} $masters {
    lappend lines "clock $name other loads $master $count"
}
report_clock_skew -setup -clock clk -corner slow -digits 3 > $flow_dir/clock_$name.skew
set skew ""
foreach line [split [exec cat $flow_dir/clock_$name.skew] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> value] || [regexp {^clk\s+(-?[0-9.]+)} $line -> value]} {
        set skew $value
    }
}
if {$skew eq ""} {
    puts [exec cat $flow_dir/clock_$name.skew]
    error "clock report: no skew for clk in the skew report"
}
# The skew report counts a gate's early clock pin as a capture, so the spread between register
# clock pins above is the tree's own skew.
lappend lines [format "clock %s skew slow %.3f ns by report_clock_skew -setup, gate clock pins included" $name $skew]

# MACRO TAPS
# Each macro's arrival as the tree step left it, in flow/macro_clocks.tcl's report, and now
set rows {}
foreach line [lrange [split [string trim [exec cat $flow_dir/macro_clocks.rpt]] \n] 1 end] {
    lassign $line macro capture before after lead
    dict set rows $macro [list $after $lead]
}
if {[dict size $rows] != [llength $macro_pins]} {
    error "clock report: [dict size $rows] macros in macro_clocks.rpt, [llength $macro_pins] clock pins of macros on clk"
}
foreach pin $macro_pins {
    set macro [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $rows $macro]} {
        error "clock report: $macro is not in macro_clocks.rpt"
    }
    lassign [dict get $rows $macro] after lead
    lappend lines [format "clock %s macro %-22s early arrival %.3f ns, lead %.3f ns at the tree step, arrival now %.3f ns" \
        $name $macro $after $lead [get_property $pin arrival_max_rise]]
}

# POWER
# At the typical corner, after routing on the kit's own rules
if {$parasitics eq "extraction"} {
    extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
}
source flow/power_activity.tcl
report_power -corner typ -instances $network_cells -digits 9 > $flow_dir/clock_$name.power
set internal 0
set switching 0
set found 0
foreach line [split [exec cat $flow_dir/clock_$name.power] \n] {
    if {[regexp {^\s*([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+(\S+)$} $line -> cell_internal cell_switching leakage total cell]} {
        set internal [expr {$internal + $cell_internal}]
        set switching [expr {$switching + $cell_switching}]
        incr found
    }
}
if {$found != [llength $network_cells]} {
    error "clock report: $found of [llength $network_cells] clk network cells in the power report"
}
lappend lines [format "clock %s power typ internal %.3f switching %.3f total %.3f mW over %d cells" $name \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {($internal + $switching) * 1e3}] $found]
lappend lines "clock $name [lindex [split $gate_duty_note \n] 0]"

set report [open $flow_dir/clock_$name.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
