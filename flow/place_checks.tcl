source flow/setup.tcl
set database $::env(PLACED_DB)
set sdc_file $::env(CHECK_SDC)
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

# CONSTRAINTS MATCH
# The timer only warns about a name that matches nothing and then drops the constraint, so
# every warning or error printed while the file is read counts as a failure.
if {[catch {with_output_to_variable messages [list read_sdc $sdc_file]} error]} {
    fail "$sdc_file: $error"
    set messages ""
}
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "$sdc_file: $line"
    }
}

# UNCONSTRAINED ENDPOINTS
# The timer also lists endpoints whose only check is a set_max_delay with its hold path cut
# (synchronizer inputs, resets). Those keep a setup bound, so only endpoints without any
# finite setup slack fail.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
set section ""
set bounded 0
foreach line [split $report "\n"] {
    if {[regexp {^Warning: .*unconstrained endpoint} $line]} {
        set section endpoints
    } elseif {[regexp {^Warning: .*clock} $line]} {
        set section clocks
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        if {$section eq "clocks"} {
            fail "$sdc_file: no clock reaches $name"
            continue
        }
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports -quiet $name]
        }
        if {![llength $object]} {
            fail "$sdc_file: endpoint $name cannot be found"
        } elseif {[get_property $object slack_max] eq "INF"} {
            fail "$sdc_file: endpoint $name is unconstrained"
        } else {
            incr bounded
        }
    }
}
puts "$sdc_file: $bounded endpoints bounded by set_max_delay alone"

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "the database holds no macro"
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name reaches outside the core"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$edge % $grid} {
            fail "macro $name has an edge off the manufacturing grid"
            break
        }
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        fail "macro $name is off the site grid"
    }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    foreach other [lrange $macros $first+1 end] {
        set two [$other getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax]
                && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            fail "macros [[lindex $macros $first] getName] and [$other getName] overlap"
        }
    }
}

# Standard cells against rows, sites, macros and each other
if {[catch {check_placement -verbose} error]} {
    fail "check_placement: $error"
}

# SUPPLY PINS
# Every power pin must sit on a POWER net and every ground pin on a GROUND net, macros included.
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict lappend supply_nets [$net getSigType] [$net getName]
    }
}
foreach type {POWER GROUND} {
    if {![dict exists $supply_nets $type] || [llength [dict get $supply_nets $type]] != 1} {
        fail "expected one $type net, found [expr {[dict exists $supply_nets $type] ? [dict get $supply_nets $type] : {none}}]"
    }
}

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins are not on their net"
}

# Every shape and pin of each supply net must join the grid
dict for {type names} $supply_nets {
    foreach name $names {
        if {[catch {check_power_grid -net $name} connected] || !$connected} {
            fail "the $name grid is not connected: $connected"
        }
    }
}

puts "[llength $macros] macros, [llength [$block getInsts]] instances checked"
if {$failures} {
    puts "placement checks failed: $failures"
    exit 1
}
puts "placement checks passed"
