set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views_dir $::env(VIEWS_DIR)
set view_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# CORNERS
# Each view corner: the sign-off's corner name, its standard-cell and SRAM Liberty suffixes and
# the factor on extracted capacitance.
set view_corners {
    slow {name slow_1p08V_125C cells slow_1p08V_125C macros slow_1p08V_125C capacitance 1.12}
    fast {name fast_1p32V_m40C cells fast_1p32V_m40C macros fast_1p32V_m55C capacitance 0.88}
}

proc view_corner {corner key} {
    global view_corners
    dict get $view_corners $corner $key
}

# LIBERTY
# The views read the Liberty that the sign-off times with. Its standard cells are the flow
# platform's revision 0.1.3, whereas the layout stages read the kit's 0.1.4, which is 0.23 ns
# slower on the worst path. The platform's copy of the 512x64 SRAM view gives its max_capacitance
# as a string, so the kit's copy of that view is read, as for the other two SRAMs.
proc read_view_liberty {corner} {
    global pdk platform view_masters
    read_liberty $platform/lib/sg13g2_stdcell_[view_corner $corner cells].lib
    foreach master $view_masters {
        read_liberty $pdk/sg13g2_sram/lib/${master}_[view_corner $corner macros].lib
    }
}

# PORT CONSTRAINTS
# The hand-off SDC is the sign-off SDC of its mode with each mean-arrival clock written out as
# its reference register, so it reads without the sign-off's SDC procedures. Left without
# references and drivers, the same text times the block and its model alike from the clock pins.
proc port_constraints {mode references drivers} {
    set input [open constraints/fre_$mode.sdc]
    set lines [split [string trimright [read $input]] \n]
    close $input
    set text {}
    foreach line $lines {
        if {[regexp {^source .*/sdc\.tcl$} $line]} {
            continue
        }
        if {!$drivers && [regexp {^set_driving_cell } $line]} {
            continue
        }
        while {[regexp {\[at_mean_arrival (\w+)\]} $line match clock]} {
            if {[dict exists $references $clock]} {
                set value "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
            } else {
                set value "\[list -clock $clock\]"
            }
            set line [string map [list $match $value] $line]
        }
        lappend text $line
    }
    join $text \n
}
