source flow/setup.tcl
read_db $flow_dir/3_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

# PLAIN FLOPS
set plain {}
foreach cell [all_registers -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    if {![$master isBlock] && $master ne $scan_master} {
        lappend plain $inst
    }
}

# SWAP
# The scan flop has two more pins than the plain one, so each flop is rebuilt under its own
# name rather than swapped in place. SCD stays open until the chains are stitched.
foreach inst $plain {
    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master "${name}.scan_swap"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {$pin ni {D CLK RESET_B Q}} {
            error "$name: pin $pin of [[$inst getMaster] getName] has no scan flop counterpart"
        }
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    odb::dbInst_destroy $inst
    $scan rename $name
}
global_connect
puts "swapped [llength $plain] flops to $scan_flop"

save_stage 4_scan_swap
