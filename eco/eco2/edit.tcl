# ECO 2: STATUS bit 4, SCORE_FAILED, wired from release 1.3's spare cells in metal alone
#
# The RTL patch (eco/eco2/rtl.patch) gives
#   next = write_start ? 0 : score_fail_set | (score_failed & !(write_status & req_wdata[4]))
#   read data bit 4 of STATUS = score_failed on a read access
# and the spares build it from proved taps (build/eco2/taps/taps.rpt):
#   set_n  = nand2(score_fail, !search_failed)      score_fail is search done and (search
#                                                   failed or score low) in SEARCH
#   hold_n = o21ai(!req_wdata[4], !write_status, q) = !(q & !(write_status & req_wdata[4]))
#   next   = a21oi(hold_n, set_n, write_start)
#   select = nor2(nand2(status access taken), req_write)
#   value  = inv(a21oi(select, q, old value))       into the A1 input of ack_rdata[4]'s load mux
# Every cell keeps its master and its place. The equivalence proof of the routed netlist against
# the patched RTL, not these names, is what shows the edit right.
set eco_db $::env(ECO_START_DB)
source eco/session.tcl
source $::env(ECO_TAPS)

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set max_fanout 8
set touched_nets {}
set mapped {}

# SPARES USED
# The flop and the set and hold gates come from the clk group beside u_ctrl's score-fail logic,
# so that the long wires carry the flop's output and the APB strobes, each with most of a cycle.
# The read term's gates come from the group beside u_regs' address decode.
set spare(flop)        spare_g030_sdfrbpq_0
set spare(search_inv)  spare_g030_inv_0
set spare(set_nand)    spare_g030_nand2_0
set spare(hold_oai)    spare_g030_o21ai_0
set spare(next_aoi)    spare_g030_a21oi_0
set spare(access_nand) spare_g039_nand2_0
set spare(select_nor)  spare_g039_nor2_0
set spare(value_aoi)   spare_g039_a21oi_0
set spare(value_inv)   spare_g039_inv_0

# HELPERS
proc find_net {name} {
    global block
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} { error "no net $name in the database" }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
    }
    expr {$count + [llength [$net getBTerms]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "[$net getName] has no driving cell"
}

# The first buffer's input, back to the net that drives the tree
proc tree_root {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)_} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# A spare is free while every input (a flop's D alone) is on one of its group's tie nets.
proc check_free {inst} {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_sdfrbpq* $master] && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_g*_tie* [$net getName]]} {
            error "spare [$inst getName] is not free: [[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
    }
}

# Of a tap's proved nets, the nearest to CELL whose fanout leaves room for one more load
proc tap {name cell} {
    global tap max_fanout
    if {![info exists tap($name)]} { error "tap $name was not proved" }
    set best NULL
    foreach nets $tap($name) {
        if {[llength $nets] != 1} continue
        set net [find_net [lindex $nets 0]]
        if {[input_loads $net] >= $max_fanout} continue
        set far [distance [center [driver_of $net]] [center [find_inst $cell]]]
        if {$best eq "NULL" || $far < $best_far} {
            set best $net
            set best_far $far
        }
    }
    if {$best eq "NULL"} { error "every proved net of tap $name is at the fanout limit" }
    puts "tap $name: [$best getName], [format %.0f [expr {$best_far / 1000.0}]] um from $cell"
    return $best
}

# Spare cells are dont_touch, which also bars changes to their connections.
proc connect {cell pin net} {
    set inst [find_inst $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$cell has no pin $pin" }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach item [list [$iterm getNet] $net] {
        if {$item ne "NULL"} {
            touch $item
            set net_held($item) [$item isDoNotTouch]
            $item setDoNotTouch 0
        }
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach {item value} [array get net_held] { $item setDoNotTouch $value }
    $inst setDoNotTouch $held
}

proc output_net {cell name} {
    global block
    set inst [find_inst $cell]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} { return [$iterm getNet] }
            set net [odb::dbNet_create $block $name]
            connect $cell [[$iterm getMTerm] getName] $net
            return $net
        }
    }
    error "$cell has no output"
}

proc use {role as} {
    global spare mapped
    set inst [find_inst $spare($role)]
    lappend mapped [list $as $spare($role) [[$inst getMaster] getName]]
}

# CHECKS BEFORE THE EDIT
foreach role [array names spare] { check_free [find_inst $spare($role)] }

# The flop must already be a core-side register: the clock, reset and scan enable of STATUS.
set status_flop [find_inst {u_regs.done$_DFF_PN0_}]
set flop [find_inst $spare(flop)]
foreach pin {CLK RESET_B SCE} {
    set ours [tree_root [[$flop findITerm $pin] getNet]]
    set theirs [tree_root [[$status_flop findITerm $pin] getNet]]
    if {$ours ne $theirs} {
        error "$spare(flop)/$pin is on [$ours getName], not on STATUS's [$theirs getName]"
    }
}

# ack_rdata[4] loads through an inverted AND-OR: A1 and A2 load, B1 and B2 hold. The taps name
# A2 as the load and A1 with A2 as the loaded value, so A1 is the value that the term joins.
set rdata_flop [find_inst {u_regs.ack_rdata[4]$_DFFE_PP_}]
set rdata_inv [driver_of [[$rdata_flop findITerm D] getNet]]
set rdata_mux [driver_of [[$rdata_inv findITerm A] getNet]]
if {[[$rdata_mux getMaster] getName] ne "sg13g2_a22oi_1"} {
    error "ack_rdata[4] loads through [[$rdata_mux getMaster] getName], not the expected a22oi"
}
set old_value [[$rdata_mux findITerm A1] getNet]
set load [[$rdata_mux findITerm A2] getNet]
if {[list [$load getName] [$old_value getName]] ni $tap(rdata4_value) || [list [$load getName]] ni $tap(rdata4_load)} {
    error "the load mux's A1 and A2 are not the proved taps rdata4_value and rdata4_load"
}

# EDIT
global_route -start_incremental

set q [[$flop findITerm Q] getNet]

# Set term
connect $spare(search_inv) A [tap search_failed $spare(search_inv)]
connect $spare(set_nand) A [tap score_fail $spare(set_nand)]
connect $spare(set_nand) B [output_net $spare(search_inv) eco2_search_ok]
use search_inv u_ctrl.score_fail_set/search_inv
use set_nand u_ctrl.score_fail_set/nand

# Hold and clear terms
connect $spare(hold_oai) A1 [tap wdata4_n $spare(hold_oai)]
connect $spare(hold_oai) A2 [tap status_write_n $spare(hold_oai)]
connect $spare(hold_oai) B1 $q
connect $spare(next_aoi) A1 [output_net $spare(hold_oai) eco2_score_failed_hold_n]
connect $spare(next_aoi) A2 [output_net $spare(set_nand) eco2_score_fail_set_n]
connect $spare(next_aoi) B1 [tap start $spare(next_aoi)]
connect $spare(flop) D [output_net $spare(next_aoi) eco2_score_failed_next]
use hold_oai u_regs.score_failed/hold
use next_aoi u_regs.score_failed/next
use flop u_regs.score_failed

# Read term
set access [lindex $tap(status_access) 0]
connect $spare(access_nand) A [find_net [lindex $access 0]]
connect $spare(access_nand) B [find_net [lindex $access 1]]
connect $spare(select_nor) A [output_net $spare(access_nand) eco2_status_access_n]
connect $spare(select_nor) B [tap write $spare(select_nor)]
connect $spare(value_aoi) A1 [output_net $spare(select_nor) eco2_status_read]
connect $spare(value_aoi) A2 $q
connect $spare(value_aoi) B1 $old_value
connect $spare(value_inv) A [output_net $spare(value_aoi) eco2_rdata4_value_n]
set rdata_mux_name [$rdata_mux getName]
connect $rdata_mux_name A1 [output_net $spare(value_inv) eco2_rdata4_value]
use access_nand u_regs.status_read/nand
use select_nor u_regs.status_read/nor
use value_aoi u_regs.rdata4_value/aoi
use value_inv u_regs.rdata4_value/inv

# CHECKS AFTER THE EDIT
check_touched_fanout input_loads $max_fanout
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins $spare(flop)/D] -format full_clock_expanded
report_checks -path_delay max -through [get_pins $spare(value_inv)/Y] -format full_clock_expanded

# GLOBAL ROUTE OF THE TOUCHED NETS
route_touched $eco_dir/congestion.rpt

# RECORD
# The same form as the generic edit's report, which the later stages read.
set listing [open $eco_dir/release_cells.txt w]
foreach inst [$block getInsts] { puts $listing [$inst getName] }
close $listing
set record [open $eco_dir/edit.rpt w]
puts $record "added 0"
puts $record "removed 0"
puts $record "mapped [llength $mapped]"
puts $record "touched_nets [dict size $touched_nets]"
foreach item $mapped { puts $record "mapped_cell [join $item]" }
# Each used spare's connections, which the spare check holds the routed layout to
foreach item $mapped {
    set inst [find_inst [lindex $item 1]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $record "spare_pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
}
foreach name [dict keys $touched_nets] { puts $record "touched_net $name" }
close $record
puts "spares used [llength $mapped], [dict size $touched_nets] nets touched"

write_db $eco_dir/1_edit.odb
