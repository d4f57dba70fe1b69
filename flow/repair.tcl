# Repair helpers

# Remove the chains of rebuffers that setup repair strings on side paths
# repair_timing can put dozens of single-input buffers in series on one path
# and then fail on it; a chain of three or more is taken out whole.
proc remove_rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [string match rebuffer* [$driver getName]]} continue

        # Follow the chain from its head
        set chain [list $inst]
        while {1} {
            set loads [lsearch -all -inline -not -exact [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
            if {[llength $loads] != 1} break
            set next [[lindex $loads 0] getInst]
            if {![string match rebuffer* [$next getName]]} break
            lappend chain $next
            set inst $next
        }
        if {[llength $chain] >= $min_length} {
            foreach member $chain { lappend names [$member getName] }
        }
    }
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    puts "repair: removed [llength $names] buffers in rebuffer chains of $min_length or more"
    return [llength $names]
}

# Tell whether a net only carries a tie cell's constant
proc tied_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            return 1
        }
    }
    return 0
}
