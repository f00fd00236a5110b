source flow/setup.tcl
read_db $::env(OVERFLOW_DB)
read_sdc constraints/fre_flow.sdc
set out $::env(OVERFLOW_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
proc um {value} { return [format %.2f [expr {double($value) / $::units}]] }

# LAYER OVERFLOW
# The router leaves its end state in the gcell grid of the database: each routing layer's
# capacity before adjustment, and its usage with the tracks taken by the adjustments and
# blockages added. Usage above capacity is therefore the overflow against the adjusted
# capacity, the figure of GRT-9010, per layer.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "overflow report: $::env(OVERFLOW_DB) holds no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $signal_bottom] getRoutingLevel]
            && [$layer getRoutingLevel] <= [[$tech findLayer $signal_top] getRoutingLevel]} {
        lappend layers $layer
    }
}
set edges [open $out/edges.tsv w]
puts $edges "layer\tdirection\tix\tiy\tx0\ty0\tx1\ty1\toverflow"
set used 0
for {set ix 0} {$ix < [llength $grid_x] - 1} {incr ix} {
    for {set iy 0} {$iy < [llength $grid_y] - 1} {incr iy} {
        foreach layer $layers {
            set usage [$grid getUsage $layer $ix $iy]
            set capacity [$grid getCapacity $layer $ix $iy]
            set used [expr {$used + $usage}]
            set overflow($ix,$iy,[$layer getName]) [expr {$usage - $capacity}]
            if {$usage > $capacity} {
                puts $edges [join [list [$layer getName] [string tolower [$layer getDirection]] $ix $iy \
                    [um [lindex $grid_x $ix]] [um [lindex $grid_y $iy]] \
                    [um [lindex $grid_x [expr {$ix + 1}]]] [um [lindex $grid_y [expr {$iy + 1}]]] \
                    [expr {int($usage - $capacity)}]] \t]
            }
        }
    }
}
close $edges
if {$used == 0} {
    error "overflow report: the gcell grid of $::env(OVERFLOW_DB) carries no usage"
}

# ROUTER REPORT
# Every over-capacity edge of the router's report, with the layers' overflow from the grid at
# the same gcell, which must add up to the report's usage less capacity.
set congestion_file $::env(OVERFLOW_CONGESTION)
set report [open $congestion_file]
set entries {}
set entry {}
while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
        set entry [dict create direction [string tolower $direction]]
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
        dict set entry nets [lmap source [split [string trim $sources]] { string range $source 4 end }]
    } elseif {[regexp {^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $line -> capacity usage excess]} {
        dict set entry capacity $capacity
        dict set entry usage $usage
        dict set entry congestion $excess
    } elseif {[regexp {^\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer -$} $line -> x0 y0 x1 y1]} {
        foreach key {direction nets capacity} {
            if {![dict exists $entry $key]} {
                error "overflow report: entry without $key before line '$line' in $congestion_file"
            }
        }
        dict set entry ix [$grid getXIdx [expr {round(($x0 + $x1) / 2 * $units)}]]
        dict set entry iy [$grid getYIdx [expr {round(($y0 + $y1) / 2 * $units)}]]
        dict set entry box [list $x0 $y0 $x1 $y1]
        lappend entries $entry
        set entry {}
    } elseif {[string trim $line] ne ""} {
        error "overflow report: unparsed line in $congestion_file: $line"
    }
}
close $report
if {[llength $entries] == 0} {
    error "overflow report: no over-capacity edge in $congestion_file"
}
set agree 0
set router [open $out/router_edges.tsv w]
puts $router "direction\tix\tiy\tx0\ty0\tx1\ty1\tcapacity\tusage\tcongestion\tgrid_overflow\tlayers\tnets"
foreach entry $entries {
    set direction [dict get $entry direction]
    set sum 0
    set split {}
    foreach layer $layers {
        if {[string tolower [$layer getDirection]] ne $direction} { continue }
        set value $overflow([dict get $entry ix],[dict get $entry iy],[$layer getName])
        set sum [expr {$sum + $value}]
        lappend split [$layer getName]:[expr {int($value)}]
    }
    if {int($sum) == [dict get $entry usage] - [dict get $entry capacity]} { incr agree }
    puts $router [join [list $direction [dict get $entry ix] [dict get $entry iy] {*}[dict get $entry box] \
        [dict get $entry capacity] [dict get $entry usage] [dict get $entry congestion] [expr {int($sum)}] \
        [join $split ,] [join [dict get $entry nets] " "]] \t]
}
close $router
puts "overflow report: grid and router agree on $agree of [llength $entries] edges of $congestion_file"
# The database is saved after the antenna repair, which reroutes the nets that take a diode
# after the router wrote its report. Those nets' old path shows as edges that disagree.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_cell} {
        set nets [lmap iterm [$inst getITerms] { if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} { continue }; [$iterm getNet] getName }]
        puts "overflow report: diode [$inst getName] on [expr {[llength $nets] ? [join $nets] : "no signal net"}]"
    }
}
if {$agree < 0.9 * [llength $entries]} {
    error "overflow report: the gcell grid does not match the router's report"
}

# CLOCK AND SCAN ENABLE NETWORKS
# Nets reached from the clock ports through buffers, inverters and clock gates, and from
# scan_en through its buffer tree
proc fanout_nets {start_nets pass} {
    set seen [dict create]
    set queue $start_nets
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set master [[$iterm getInst] getMaster]
            if {![{*}$pass [$master getName] [[$iterm getMTerm] getName]]} { continue }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $seen
}
proc clock_pass {master pin} {
    expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ([string match *lgcp* $master] && $pin eq "CLK")}
}
proc buffer_pass {master pin} {
    regexp {^sg13g2_buf_} $master
}
set clock_starts {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_starts [$block findNet [get_full_name $source]]
    }
}
set clock_nets [fanout_nets $clock_starts clock_pass]
set scan_enable_nets [fanout_nets [list [$block findNet scan_en]] buffer_pass]
if {[dict size $clock_nets] < 2 || [dict size $scan_enable_nets] < 2} {
    error "overflow report: clock or scan enable network not found"
}

# NET KINDS
proc unit {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
    return ""
}
proc is_hold {inst} {
    expr {[string match hold* [$inst getName]] || [string match *dlygate* [[$inst getMaster] getName]]}
}
proc net_kind {net} {
    global clock_nets scan_enable_nets
    set name [$net getName]
    if {[dict exists $clock_nets $name]} { return [list clock ""] }
    if {[dict exists $scan_enable_nets $name]} { return [list "scan enable" ""] }
    set driver [driver $net]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {$driver eq "NULL" && [llength $loads] == 0} { return [list unclassified "no pins"] }
    if {[string match *dbITerm $driver]} {
        set driver_inst [$driver getInst]
        if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
            set spare 1
            foreach load $loads {
                if {![string match spare_g* [[$load getInst] getName]]} { set spare 0 }
            }
            if {$spare && [string match spare_g* [$driver_inst getName]]} { return [list "spare tie" ""] }
            return [list "other tie" ""]
        }
        if {[is_hold $driver_inst]} { return [list hold ""] }
    }
    foreach load $loads {
        if {[is_hold [$load getInst]]} { return [list hold ""] }
    }
    set scan_loads [llength [lmap load $loads { if {[[$load getMTerm] getName] eq "SCD"} { set load } else { continue } }]]
    if {$scan_loads && $scan_loads == [llength $loads] && [llength [$net getBTerms]] == 0} {
        return [list "scan chain" ""]
    }
    set detail [expr {$scan_loads ? "with a scan branch" : ""}]
    set reset_loads [llength [lmap load $loads { if {[[$load getMTerm] getName] eq "RESET_B"} { set load } else { continue } }]]
    if {$reset_loads && [llength [lmap load $loads { if {[[$load getMTerm] getName] eq "RESET_B" || [regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} { continue }; set load }]] == 0} {
        return [list reset ""]
    }
    foreach way {back forward} {
        set units [nearest_units $net $way]
        if {[llength $units] == 1} {
            return [list data $units $detail]
        }
        if {[llength $units] > 1} {
            return [list data top [string trim "$detail, between [join $units {, }]" ", "]]
        }
    }
    if {[llength [$net getBTerms]]} { return [list data port $detail] }
    return [list unclassified "no unit within reach"]
}

# The units first met from a net through the top-level cells that repair and remapping add,
# towards the drivers or towards the loads
proc nearest_units {net way} {
    set seen [dict create [$net getName] 1]
    set front [list $net]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set units {}
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {$way eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                set name [unit [$inst getName]]
                if {$name ne ""} {
                    lappend units $name
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} { continue }
                    if {$way eq "back" ? ![$other isInputSignal] : ![$other isOutputSignal]} { continue }
                    if {[dict exists $seen [$other_net getName]]} { continue }
                    dict set seen [$other_net getName] 1
                    lappend next $other_net
                }
            }
        }
        if {[llength $units]} { return [lsort -unique $units] }
        set front $next
    }
    return {}
}

set kinds [open $out/nets.tsv w]
puts $kinds "net\tkind\tunit\tdetail"
set done [dict create]
foreach entry $entries {
    foreach name [dict get $entry nets] {
        if {[dict exists $done $name]} { continue }
        dict set done $name 1
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            puts $kinds [join [list $name unclassified "" "not in the database"] \t]
            continue
        }
        lassign [net_kind $net] kind unit detail
        if {$kind ne "data"} { set detail $unit; set unit "" }
        puts $kinds [join [list $name $kind $unit $detail] \t]
    }
}
close $kinds

# CELLS FOR THE PICTURE
set cells [open $out/cells.tsv w]
puts $cells "kind\tname\tmaster\tx0\ty0\tx1\ty1"
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master]} { continue }
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match *lgcp* $master]} {
        set kind "clock gate"
    } elseif {[string match spare_g* $name] && [string match sg13g2_tie* $master]} {
        set kind "spare tie"
    } elseif {[string match spare_g* $name]} {
        set kind spare
    } elseif {[string match scan_enable_buffer* $name]} {
        set kind "scan enable buffer"
    } elseif {[is_hold $inst]} {
        set kind hold
    } else {
        set kind cell
    }
    dict incr counts $kind
    set box [$inst getBBox]
    puts $cells [join [list $kind $name $master [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $cells

# Each spare tie net as lines from its tie cell to its loads
set ties [open $out/tie_lines.tsv w]
puts $ties "net\tx0\ty0\tx1\ty1"
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] || ![string match sg13g2_tie* [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] tie_x tie_y
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} { continue }
            lassign [[$load getInst] getLocation] load_x load_y
            puts $ties [join [list [[$iterm getNet] getName] [um $tie_x] [um $tie_y] [um $load_x] [um $load_y]] \t]
        }
    }
}
close $ties
puts "overflow report: cells [join [lmap {kind count} $counts { list $kind $count }] {, }]"
