# Clock budget report

# Report the chip clock's arrival part by part, at slow (late) and fast (early)
# The tiles' flops are estimated as their pin's arrival plus the tile's own
# tree, since the tile is an abstract here. The input domain's flops take clk
# through the test clock mux in shift, and their late arrival is that path's
# as long as clk reaches the mux after ev_clk does. Their early arrival is
# ev_clk's, so at fast they are left out.
proc clock_budget {file title} {
    global trunk_hub tile_insertion tile_insertion_fast
    set block [ord::get_db_block]
    set parts {}
    foreach kind {max min} {
        set pad [get_property [get_pins u_pad_clk/p2c] arrival_${kind}_rise]
        set hub [get_property [get_pins $trunk_hub/X] arrival_${kind}_rise]
        set free {}
        set gated {}
        set srams {}
        set tiles {}
        set input {}
        foreach pin [get_pins -hierarchical {*/CLK */A_CLK */clk}] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {!([string match sg13g2_sdf* $master] || [string match RM_IHPSG13_* $master] || $master eq "ecu")} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set arrival [get_property $pin arrival_${kind}_rise]
            if {$arrival eq "" || [string match *INF* $arrival]} continue
            if {[string match RM_IHPSG13_* $master]} {
                lappend srams $arrival
            } elseif {$master eq "ecu"} {
                lappend tiles $arrival
            } else {
                # Flops behind a clock gate, in the clk domain only
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [[$other getInst] getMaster] }
                }
                set gate 0
                set walk $net
                set source ""
                for {set depth 0} {$depth < 24} {incr depth} {
                    set source ""
                    foreach other [$walk getITerms] {
                        if {[$other isOutputSignal]} { set source [$other getInst] }
                    }
                    if {$source eq ""} break
                    set source_master [[$source getMaster] getName]
                    if {$source_master eq "sg13g2_slgcp_1"} {
                        set gate 1
                        set walk [[$source findITerm CLK] getNet]
                    } elseif {[string match sg13g2_buf_* $source_master]} {
                        set walk [[$source findITerm A] getNet]
                    } else {
                        break
                    }
                }
                if {$source ne "" && [$source getName] eq "u_pad_clk"} {
                    lappend [expr {$gate ? "gated" : "free"}] $arrival
                } elseif {$source ne "" && [string match *u_input_clock.u_mux [$source getName]] && $kind eq "max"} {
                    lappend input $arrival
                }
            }
        }
        dict set parts $kind [list $pad $hub $free $gated $srams $tiles $input]
    }
    set out [open $file a]
    puts $out "$title"
    foreach {kind corner} {max slow min fast} {
        lassign [dict get $parts $kind] pad hub free gated srams tiles input
        set tile_flops {}
        set inside [expr {$corner eq "slow" ? $tile_insertion : $tile_insertion_fast}]
        foreach arrival $tiles { lappend tile_flops [expr {$arrival + $inside}] }
        set flops [concat $free $gated $tile_flops]
        set lines [list [format "  %s: pad %.3f ns, hub %.3f ns (trunk %.3f ns)" $corner $pad $hub [expr {$hub - $pad}]]]
        set groups [list "free-running flops" $free "gated flops" $gated "SRAM clock pins" $srams \
            "tile clock pins" $tiles "tile flops (estimate)" $tile_flops "all flops" $flops]
        if {$corner eq "slow"} {
            lappend groups "input domain, shift" $input "all flops, shift" [concat $flops $input]
        }
        foreach {name values} $groups {
            if {![llength $values]} {
                lappend lines "  $corner: $name: none"
                continue
            }
            set sorted [lsort -real $values]
            set sum 0.0
            foreach value $sorted { set sum [expr {$sum + $value}] }
            lappend lines [format "  %s: %-22s %5d pins, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $corner $name \
                [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $sorted]}] \
                [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        }
        puts $out [join $lines \n]
        puts [join $lines \n]
    }
    close $out
}
