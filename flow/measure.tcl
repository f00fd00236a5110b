source flow/setup.tcl
source flow/regfile_slices.tcl
read_views
read_verilog $::env(NETLIST)
link_design fre_top

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set scan_area [expr {[$block dbuAreaToMicrons [$scan_master getArea]]}]

# FLOPS AS SCAN FLOPS
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {![[$inst getMaster] isBlock]} { dict set flops [$inst getName] 1 }
}

# AREA BY UNIT
set unit_area {}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
            [$inst getName] [$master getName] \
            [$block dbuToMicrons [$master getWidth]] [$block dbuToMicrons [$master getHeight]]]
        continue
    }
    if {[dict exists $flops [$inst getName]]} {
        set area $scan_area
    } else {
        set area [$block dbuAreaToMicrons [$master getArea]]
    }
    set unit [lindex [split [string map {\\ {}} [$inst getName]] ./] 0]
    if {![string match u_* $unit]} { set unit top }
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    set cell_area [expr {$cell_area + $area}]
}

# REGISTER-FILE SLICES
set slice_areas {}
foreach slice [regfile_slices $block] {
    set area 0.0
    foreach inst $slice {
        if {[dict exists $flops [$inst getName]]} {
            set area [expr {$area + $scan_area}]
        } else {
            set area [expr {$area + [$block dbuAreaToMicrons [[$inst getMaster] getArea]]}]
        }
    }
    lappend slice_areas [format %.1f $area]
}

set out [open $flow_dir/measure.json w]
puts $out "{"
puts $out [format {  "cell_area": %.1f,} $cell_area]
puts $out [format {  "flops": %d,} [dict size $flops]]
puts $out "  \"units\": {"
puts $out [join [lmap unit [lsort [dict keys $unit_area]] {format {    "%s": %.1f} $unit [dict get $unit_area $unit]}] ",\n"]
puts $out "  },"
puts $out "  \"regfile_slices\": \[[join $slice_areas {, }]\],"
puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \]"
puts $out "}"
close $out
