# Activity for report_power, sourced with the tree built and the clocks propagated. The clock
# networks are left to propagate from their clocks, so each gate passes its enable's duty on.

# Nets from a driver pin through buffers and inverters, and through clock gates when asked
proc buffered_nets {pins through_gates} {
    global clock_gate_masters
    set nets {}
    while {[llength $pins]} {
        set next {}
        foreach net [get_nets -quiet -of_objects $pins] {
            lappend nets $net
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set master [get_property $cell ref_name]
                set passes [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
                if {$through_gates && [string match $clock_gate_masters $master]} {
                    set passes [expr {[get_property $load lib_pin_name] eq "CLK"}]
                }
                if {$passes} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set pins $next
    }
    return $nets
}

# CLOCK AND HELD NETS
set clock_nets {}
foreach tree_clock [all_clocks] {
    lappend clock_nets {*}[buffered_nets [get_property $tree_clock sources] 1]
}
set held_nets [buffered_nets [get_ports $power_static_ports] 0]
foreach tie [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"] {
    lappend held_nets {*}[get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
}
set skipped [dict create]
foreach net [concat $clock_nets $held_nets] {
    dict set skipped [get_full_name $net] 1
}

# DATA PINS
set data_nets [lmap net [get_nets -hierarchical *] {
    if {[dict exists $skipped [get_full_name $net]]} continue
    set net
}]
set_power_activity -input -activity $power_activity -duty $power_duty
set_power_activity -pins [get_pins -of_objects $data_nets] -activity $power_activity -duty $power_duty
set_power_activity -input_ports [get_ports $power_static_ports] -activity 0 -duty 0
set_power_activity -pins [get_pins -of_objects $held_nets] -activity 0 -duty 0
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach macro $macros {
    set macro_name [get_full_name $macro]
    set_power_activity -pins [get_pins [lmap pin $power_macro_enables {string cat $macro_name/ $pin}]] \
        -activity $power_activity -duty $power_macro_enable_duty
    set_power_activity -pins [get_pins [lmap pin $power_macro_idle {string cat $macro_name/ $pin}]] -activity 0 -duty 0
}
puts [format "activity: %d data nets at %.3f a cycle and duty %.2f, %d clock nets, %d held nets" \
    [llength $data_nets] $power_activity $power_duty [llength $clock_nets] [llength $held_nets]]
puts [format "activity: %d macros with enables at duty %.2f" [llength $macros] $power_macro_enable_duty]

# GATE DUTIES
# Each line of the duty file names a clock gate, as its cell or the instance around it, and the
# share of clk cycles in which its enable is high.
set gate_cells [get_cells -hierarchical -filter "ref_name =~ $clock_gate_masters"]
set gate_duty [dict create]
foreach gate_cell $gate_cells {
    dict set gate_duty [get_full_name $gate_cell] $gate_default_duty
}
set duty_file [expr {[info exists ::env(GATE_DUTY)] ? $::env(GATE_DUTY) : ""}]
set annotated {}
if {$duty_file ne "" && [file exists $duty_file]} {
    set handle [open $duty_file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*(\S+)\s+([0-9.eE+-]+)\s*$} $line -> gate duty] || ![string is double $duty]
            || $duty < 0 || $duty > 1} {
            error "gate duty: $duty_file:$number: unparsed line: $line"
        }
        if {![dict exists $gate_duty $gate] && [dict exists $gate_duty $gate.u_cell]} {
            set gate $gate.u_cell
        }
        if {![dict exists $gate_duty $gate]} {
            error "gate duty: $duty_file:$number: $gate is no clock gate of the design"
        }
        if {$gate in $annotated} {
            error "gate duty: $duty_file:$number: $gate is given twice"
        }
        dict set gate_duty $gate $duty
        lappend annotated $gate
    }
    close $handle
}
dict for {gate duty} $gate_duty {
    set activity [expr {$duty > 0 && $duty < 1 ? $gate_enable_activity : 0}]
    set_power_activity -pins [get_pins $gate/GATE] -activity $activity -duty $duty
}
set defaulted [expr {[dict size $gate_duty] - [llength $annotated]}]
if {$duty_file eq "" || ![file exists $duty_file]} {
    set gate_duty_note "gate duty: no duty file '$duty_file', every one of [dict size $gate_duty] clock gates at the default duty $gate_default_duty"
} else {
    set gate_duty_note "gate duty: [llength $annotated] of [dict size $gate_duty] clock gates from $duty_file, $defaulted at the default duty $gate_default_duty"
}
puts $gate_duty_note
if {$defaulted > 0 && [llength $annotated] > 0} {
    foreach gate [dict keys $gate_duty] {
        if {$gate ni $annotated} { puts "gate duty: default $gate_default_duty for $gate" }
    }
}
