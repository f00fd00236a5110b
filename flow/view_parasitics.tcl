source flow/setup.tcl
source flow/view_setup.tcl
read_views
read_def $flow_dir/route/final.def

# EXTRACTION
# One extraction with the kit's rules and the technology's cut resistances, as the sign-off
# extracts. Each corner's file then scales capacitance by the sign-off's factor, and resistance
# stays nominal there too.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $pdk/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $views_dir/fre_top_nominal.spef
write_spef $nominal

# CORNER FILES
set input [open $nominal]
set text [read $input]
close $input
regsub {\*DATE "[^"]*"} $text {*DATE ""} text
foreach corner {slow fast} {
    set output [open $views_dir/fre_top_[view_corner $corner name].spef w]
    puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [view_corner $corner capacitance] PF"]
    close $output
}
file delete $nominal
