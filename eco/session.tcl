# ECO SESSION
# Every ECO stage opens its database ($eco_db) with the flow's setup, constraints and RC.
set corners {slow fast}
source flow/setup.tcl
read_db $eco_db
set ::clock_tree_built 1
read_sdc constraints/fre_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top

# HELPERS
# The database keeps a bracket that is part of a name escaped, as in u_regs.edge_min\[9\], and
# the netlist's names are written so too.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc touch {net} {
    global touched_nets
    dict set touched_nets [$net getName] $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Every touched net within the library's fanout limit, counted by LOADS (a proc of one net)
proc check_touched_fanout {loads limit} {
    global touched_nets
    set over 0
    foreach net [dict values $touched_nets] {
        if {[$loads $net] > $limit} {
            puts "FAIL fanout [$loads $net] on [$net getName]"
            incr over
        }
    }
    if {$over > 0} { error "$over nets over the fanout limit" }
}

# The touched nets lose their wires, and the incremental global route ends on them.
proc route_touched {report} {
    global touched_nets
    foreach net [dict values $touched_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $report
}
