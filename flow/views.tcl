set corners [list $::env(VIEW_CORNER)]
set mode $::env(VIEW_MODE)
source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
read_db $flow_dir/route/final.odb
set ::clock_tree_built 1
read_sdc $views_dir/sdc/fre_${mode}_model.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corner [lindex $corners 0]

# CONSTRAINTS AS TIMED
# The port delays are written against the reference register that the tree gave, so the top
# needs no helper to read them.
write_sdc -map_hpins $views_dir/fre_top_$mode.sdc

if {$mode eq "func"} {
    # PARASITICS
    # The kit's extraction rules hold one model. The slow view takes its capacitance 12% higher
    # and the fast view 12% lower, which is the spread that the sign-off applies.
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $views_dir/fre_top_$corner.spef.nominal
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set input [open $views_dir/fre_top_$corner.spef.nominal]
    set output [open $views_dir/fre_top_$corner.spef w]
    set text [read $input]
    close $input
    puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $output
    file delete $views_dir/fre_top_$corner.spef.nominal
    read_spef $views_dir/fre_top_$corner.spef

    # TIMING MODEL
    # Each corner is written in a session of its own. With both corners loaded, the fast model
    # took the slow clock-to-output and hid hold misses at the top.
    write_timing_model -library_name fre_top_$corner -cell_name fre_top $views_dir/fre_top_$corner.lib
    report_worst_slack -max
    report_worst_slack -min
}

if {$mode eq "func" && $corner eq "slow"} {
    # ABSTRACT AND NETLIST
    write_abstract_lef -bloat_occupied_layers $views_dir/fre_top.lef
    write_verilog $views_dir/fre_top.v

    # PIN FILE
    proc edge_of {x y} {
        global block
        set die [$block getDieArea]
        set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        lindex [lsort -integer -stride 2 -index 1 $gaps] 0
    }

    set pins [open $views_dir/fre_top_pins.csv w]
    puts $pins "name,direction,edge,layer,x_um,y_um,width_um,height_um"
    set ordered [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] { list [$bterm getName] $bterm }]]
    foreach item $ordered {
        set bterm [lindex $item 1]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                puts $pins [join [list [$bterm getName] [string tolower [$bterm getIoType]] [edge_of $x $y] \
                    [[$box getTechLayer] getName] \
                    [format %.3f [$block dbuToMicrons $x]] [format %.3f [$block dbuToMicrons $y]] \
                    [format %.3f [$block dbuToMicrons [$box getDX]]] [format %.3f [$block dbuToMicrons [$box getDY]]]] ,]
            }
        }
    }
    close $pins
}
