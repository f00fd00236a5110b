set corners [list $::env(HOLD_CORNER)]
source flow/setup.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc constraints/fre_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# The routed repair extracts with the rules scaled to the sign-off's slow corner at both
# corners, so the hold buffers are judged on the same wires here.
extract_parasitics -for_timing -ext_model_file $flow_dir/rcx_slow.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner $::env(HOLD_CORNER)
set record [open $::env(HOLD_RECORD) w]

# NETLIST WALKS
proc pass_through {inst} {
    regexp {^sg13g2_(buf|inv|dlygate|dlyhold)} [[$inst getMaster] getName]
}

proc pin_name {term} {
    if {[$term getTypeName] eq "dbBTerm"} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Input pins and output ports that a net reaches past buffers, inverters and delay cells
proc sinks_of {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[pass_through $inst]} {
                set output [single_output $inst]
                if {$output ne "NULL"} { lappend nets [$output getNet] }
            } else {
                lappend found [pin_name $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
        }
    }
    return $found
}

# The driving pin of a net before buffers, inverters and delay cells, and the hold cells passed
proc origin_of {net} {
    set hold_cells 0
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq "NULL"} { return [list NULL $hold_cells] }
        set from [driver $net]
        if {$from eq "NULL"} { return [list NULL $hold_cells] }
        if {[$from getTypeName] eq "dbBTerm"} { return [list [$from getName] $hold_cells] }
        set inst [$from getInst]
        if {![pass_through $inst]} { return [list [pin_name $from] $hold_cells] }
        if {[regexp {^(hold|dlygate)} [$inst getName]]} { incr hold_cells }
        set net [[$inst findITerm A] getNet]
    }
    return [list NULL $hold_cells]
}

# Clock gates and clock network pins between a clock pin and its port, nearest first
proc clock_route_of {iterm} {
    set gates {}
    set route {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq "NULL"} { return [list unclocked $gates $route] }
        set from [driver $net]
        if {$from eq "NULL"} { return [list undriven $gates $route] }
        if {[$from getTypeName] eq "dbBTerm"} { return [list [$from getName] $gates $route] }
        set inst [$from getInst]
        set master [[$inst getMaster] getName]
        lappend route [pin_name $from]
        if {[regexp {^sg13g2_(buf|inv)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "driven by $master" $gates $route]
        }
    }
    return [list loop $gates $route]
}

# SELF-TEST
# HOLD_CUT names a hold cell whose output is disconnected, so that its trace reaches nothing.
if {[info exists ::env(HOLD_CUT)]} {
    [single_output [$block findInst $::env(HOLD_CUT)]] disconnect
}

# HOLD BUFFERS
# One line a buffer: master, area, the pin it is fed from and the pins it reaches
set buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^(hold|dlygate)} [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set input [$inst findITerm A]
    set output [single_output $inst]
    set origin [lindex [origin_of [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]] 0]
    set sinks [expr {$output eq "NULL" ? {} : [sinks_of [$output getNet]]}]
    puts $record [join [list buffer [$inst getName] [$master getName] [format %.4f $area] $origin [join $sinks " "]] \t]
    lappend buffers $inst
}

# CLOCK PINS
# The clock pin of a register or macro that launches or captures a path. A macro output is
# launched from the macro's functional clock pin.
proc clock_pin_of {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} { return "" }
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A_CLK"]
    }
    return [lindex [get_pins -quiet -of_objects $cell -filter "is_clock"] 0]
}

set clock_pins {}
proc note_clock_pin {pin} {
    global clock_pins
    if {$pin eq ""} { return - }
    set name [get_full_name $pin]
    dict set clock_pins $name 1
    return $name
}

# WORST HOLD PATH THROUGH EACH BUFFER
# A port start has no clock pin, and its early data arrival stands for the launch clock.
foreach inst $buffers {
    set name [$inst getName]
    set output [single_output $inst]
    if {$output eq "NULL"} continue
    set paths [find_timing_paths -through [get_pins $name/[[$output getMTerm] getName]] \
        -path_delay min -group_path_count 1]
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} continue
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    if {![string match */* [get_full_name $start]]} {
        set launch_pin port
        set launch [get_property $start arrival_min_rise]
    } else {
        set launch_pin [note_clock_pin [clock_pin_of $start]]
        set launch -
    }
    set capture_pin [note_clock_pin [get_property $worst endpoint_clock_pin]]
    set end_cell [get_cells -quiet -of_objects $end]
    set end_master [expr {[string match */* [get_full_name $end]] ? [get_property $end_cell ref_name] : "port"}]
    puts $record [join [list path $name $corner [format %.4f [get_property $worst slack]] \
        [get_full_name $start] [get_full_name $end] $end_master $launch_pin $launch $capture_pin] \t]
}

# SCAN HOPS
# Every SCD pin with the pin that drives it past buffers and the hold cells on the way
set scan_cells {}
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
    lassign [origin_of [$scd getNet]] origin hold_cells
    set launch_pin -
    if {$origin ne "NULL" && [string match */* $origin]} {
        set launch_pin [note_clock_pin [clock_pin_of [get_pins $origin]]]
    }
    set capture_pin [note_clock_pin [clock_pin_of [get_pins [pin_name $scd]]]]
    puts $record [join [list hop [pin_name $scd] $origin $hold_cells $launch_pin $capture_pin] \t]
}

# CLOCK ARRIVALS AND GATES
# Late and early arrival at every clock pin named above and at the clock network pins above it,
# so that the common part of two clock routes, which pessimism removal credits, can be found
set nodes {}
foreach name [lsort [dict keys $clock_pins]] {
    regexp {^(.*)/([^/]+)$} $name -> instance terminal
    set iterm [[$block findInst $instance] findITerm $terminal]
    lassign [clock_route_of $iterm] root gates route
    set pin [get_pins $name]
    puts $record [join [list clock $name $corner [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        $root [expr {[llength $gates] ? [join $gates " "] : "-"}] [expr {[llength $route] ? [join $route " "] : "-"}]] \t]
    foreach node $route { dict set nodes $node 1 }
}
foreach node [lsort [dict keys $nodes]] {
    set pin [get_pins $node]
    puts $record [join [list node $node $corner [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
close $record
puts "hold trace: [llength $buffers] hold cells, [dict size $clock_pins] clock pins at $corner"
