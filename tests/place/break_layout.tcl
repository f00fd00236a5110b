read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# FAULTS
switch $::env(FAULT) {
    macro {
        # The coarse template macro is pushed onto the quarter-scale macro, half a site off the grid.
        set target [$block findInst u_quarter.u_macro]
        set moved [$block findInst u_coarse_tmpl.u_macro]
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        lassign [$target getLocation] x y
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {$x + 40 * $site_width + $site_width / 2}] $y
        $moved setPlacementStatus LOCKED
    }
    supply {
        # The power pin of the first NAND gate is left open.
        foreach inst [$block getInsts] {
            if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} break
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
            }
        }
        puts "opened the power pin of [$inst getName]"
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}

write_db $::env(BROKEN_DB)
