source flow/view_setup.tcl
set sdc $::env(VIEW_SDC)

# NETLIST AND LIBERTY ALONE
read_view_liberty slow
read_verilog $views_dir/fre_top.v
link_design fre_top

# UNFOUND OBJECTS
# Each query of the SDC is noted when it finds nothing. A query that stops with an error
# counts as well.
set unfound {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$query ::view_$query
    proc ::$query {args} [format {
        if {[catch { uplevel 1 [list ::view_%1$s {*}$args] } found]} {
            lappend ::unfound "%1$s $args: $found"
            return {}
        }
        if {![llength $found]} {
            lappend ::unfound "%1$s $args"
        }
        return $found
    } $query]
}

set input [open $sdc]
set text [read $input]
close $input
set failures {}
if {[regexp -line {^\s*source\s} $text]} {
    lappend failures "$sdc sources another file"
}
if {[catch { read_sdc $sdc } message]} {
    lappend failures "$sdc: $message"
}
foreach query $unfound {
    lappend failures "$sdc: nothing found for $query"
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "the hand-off SDC does not read with the view netlist alone"
}
puts "hand-off SDC $sdc reads with the view netlist and Liberty alone"
