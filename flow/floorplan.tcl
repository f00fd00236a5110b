source flow/setup.tcl
source flow/regfile_slices.tcl
read_views
read_verilog $::env(NETLIST)
link_design fre_top
source $flow_dir/floorplan_plan.tcl

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACRO ROWS
foreach place $macro_places {
    lassign $place name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set_macro_halo -macro_name $name -halo [list $macro_halo $macro_halo]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# KEEP-OUTS
foreach region $halo_boxes {
    create_blockage -region $region
}
# The channels between facing macros are too narrow for useful logic and every track in them
# is needed for the wires between the court and the north band, so no cell may stand there.
foreach region $channel_boxes {
    create_blockage -region $region
}

# FIT-CLUSTER REGIONS
# Every bit slice of the register file gets its own column fence, and the rest of the fit
# cluster a fence around them. Cells outside the fences stay out.
proc fence {name boxes} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    foreach area $boxes {
        lassign [lmap value $area {ord::microns_to_dbu $value}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    odb::dbGroup_create $region $name
}

set block [ord::get_db_block]
set slices [regfile_slices $block]
if {[llength $slices] != [llength $slice_boxes]} {
    error "found [llength $slices] register-file slices, the plan has [llength $slice_boxes]"
}
foreach slice $slices column $slice_boxes {
    set group [fence regfile_slice_[incr index] [list $column]]
    foreach inst $slice {
        $group addInst $inst
    }
}

# Every instance of the unit that no other fence holds joins the group.
proc fence_unit {group unit} {
    set members 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^$unit\[./\]" [$inst getName]] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "no instance of $unit found for the [$group getName] region"
    }
    return $members
}

set members [fence_unit [fence fit_cluster $fit_boxes] u_fit]
puts "fit cluster: $members instances, and [llength $slices] register-file slices"

# EDGE-SAMPLER REGION
# Left free since its registers were gated, the edge sampler straddled row M beside the quarter
# memory, and its wires took the channel between the macro columns over its capacity.
puts "edge sampler: [fence_unit [fence edge_sampler $edge_boxes] u_edge] instances"

save_stage 1_floorplan
