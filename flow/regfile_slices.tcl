proc is_stop {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp|tie)} [$master getName]]}
}

proc cone {inst pins} {
    set cells {}
    set flops {}
    set seen [dict create $inst 1]
    set frontier {}
    foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend frontier $net }
    }
    while {[llength $frontier]} {
        set following {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set source [$iterm getInst]
                if {[dict exists $seen $source]} continue
                dict set seen $source 1
                if {[is_stop $source]} {
                    lappend flops $source
                    continue
                }
                lappend cells $source
                foreach input [$source getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend following [$input getNet] }
                }
            }
        }
        set frontier $following
    }
    list $cells $flops
}

# The bit slices of the register file, each a list of instances, in the order of their first
# entry flop's name. Operand flops whose D cones reach the same entry flops form one slice, which
# also takes those entry flops, their write logic and the read logic that no other slice uses.
proc regfile_slices {block} {
    set entries {}
    set operands {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match *u_regfile*entry_q* $name]} { dict set entries $inst 1 }
        if {[string match *u_regfile*operand_q* $name]} { lappend operands $inst }
    }
    set slices {}
    foreach operand $operands {
        lassign [cone $operand D] cells flops
        set feeding [lsort [lmap flop $flops { expr {[dict exists $entries $flop] ? $flop : [continue]} }]]
        if {![llength $feeding]} continue
        dict lappend slices $feeding $operand {*}$cells
    }
    # Entry flops bring their own write logic.
    dict for {feeding members} $slices {
        foreach entry $feeding {
            lassign [cone $entry D] cells flops
            lappend members $entry {*}$cells
        }
        dict set slices $feeding $members
    }
    set owner {}
    dict for {feeding members} $slices {
        foreach inst [lsort -unique $members] { dict lappend owner $inst $feeding }
    }
    set ordered {}
    dict for {feeding members} $slices {
        set own [lmap inst [lsort -unique $members] {
            expr {[llength [dict get $owner $inst]] == 1 ? $inst : [continue]}
        }]
        lappend ordered [list [[lindex $feeding 0] getName] $own]
    }
    lmap item [lsort -dictionary -index 0 $ordered] { lindex $item 1 }
}
