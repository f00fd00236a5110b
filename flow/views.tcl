source flow/view_setup.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set flow_dir $::env(FLOW_DIR)
read_view_liberty $corner
read_db $flow_dir/route/final.odb
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the SDC, as at sign-off, because the mean clock arrivals that the
# SDC asks for keep each net's reduced model and a later load would be timed on the old one.
set spef $views_dir/fre_top_[view_corner $corner name].spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $views_dir/sdc/fre_${mode}_model.sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# HAND-OFF SDC
if {$corner eq "slow"} {
    set references {}
    foreach clock [all_clocks] {
        set found [at_mean_arrival [get_name $clock]]
        if {[llength $found] == 4} {
            dict set references [get_name $clock] [get_full_name [lindex $found 3]]
        }
    }
    set output [open $views_dir/fre_top_$mode.sdc w]
    puts $output "# Written by flow/views.tcl from constraints/fre_$mode.sdc. Each port delay counts from the"
    puts $output "# clock arrival at the register nearest the mean arrival at the port registers, at the slow corner."
    puts $output [port_constraints $mode $references 1]
    close $output
}

# TIMING MODEL
# Each corner is written in a session of its own. With both corners loaded, the fast model
# took the slow clock-to-output and hid hold misses at the top.
if {$mode eq "func"} {
    set name [view_corner $corner name]
    write_timing_model -library_name fre_top_$name -cell_name fre_top $views_dir/fre_top_$name.lib
}

if {$mode eq "func" && $corner eq "slow"} {
    # ABSTRACT AND NETLISTS
    # The second netlist carries the supply pins for the chip's LVS.
    write_abstract_lef -bloat_occupied_layers $views_dir/fre_top.lef

    # TOPMETAL1 OBSTRUCTION
    # The abstract blocks all of TopMetal1, supply straps included, so the chip's grid could not
    # drop its vias onto them. The obstruction there is rebuilt as the die less the supply pins,
    # slab by slab between the straps' x edges.
    set supply_boxes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set die [$block getDieArea]
    set edges [list [$die xMin] [$die xMax]]
    foreach box $supply_boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set open_rects {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set taken {}
        foreach box $supply_boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend taken [list $y0 $y1]
            }
        }
        set bottom [$die yMin]
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span y0 y1
            if {$y0 > $bottom} {
                lappend open_rects [list $left $bottom $right $y0]
            }
            set bottom [expr {max($bottom, $y1)}]
        }
        if {$bottom < [$die yMax]} {
            lappend open_rects [list $left $bottom $right [$die yMax]]
        }
    }
    set rect_lines [lmap rect $open_rects {
        format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { $block dbuToMicrons $value }]
    }]
    set input [open $views_dir/fre_top.lef]
    set text [read $input]
    close $input
    set pattern {(\n    LAYER TopMetal1 ;\n)(     RECT [^\n]*\n)+}
    if {[regsub $pattern $text "\\1[join $rect_lines \n]\n" text] != 1} {
        error "no TopMetal1 obstruction in the abstract"
    }
    set output [open $views_dir/fre_top.lef w]
    puts -nonewline $output $text
    close $output
    write_verilog $views_dir/fre_top.v
    write_verilog -include_pwr_gnd $views_dir/fre_top_lvs.v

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
