lassign $argv stages_dir threads
set argv [lrange $argv 2 end]

# STAGED SYNTHESIS
# The flow's own script runs unchanged, with -stages added to its synthesize call. The netlist
# does not depend on the thread count, so the cap here changes only the run time.
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize -stages $::stages_dir {*}$args
}
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count [expr {min($count, $::threads)}]
}

source tools/synth.tcl
