# Re-tap the input domain's test clock mux on the routed chip
#
# In shift, the ev_clk domain's 642 flops take clk through the test clock mux
# and join the register tree's flops in one skew. The tree stage picks the
# mux's tap by the placement estimate, and both domains' flops fit in 0.6 ns
# only within a window of about 0.3 ns. In run 14 the flow's extraction put
# them 0.612 ns apart at slow, where the placement estimate had predicted
# 0.453 ns. This step measures both sets on the extracted parasitics and,
# when the skew is over eco_skew_limit, moves the mux's own buffer
# (clock_test_mux) to the trunk or tree net that is predicted to give the
# least skew, halfway between that net's driver and the mux. The prediction
# takes each candidate's output arrival as timed, the buffer's delay as
# timed, and the two wires at the delay per um that the present ones show.
# The caller routes the buffer's old and new nets again with the round.

source flow/gsc/clock_balance.tcl
namespace eval eco_clock {}

proc eco_clock::distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The hub is the trunk's last buffer, and the register tree hangs on its net
proc eco_clock::last_trunk {} {
    set last 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_trunk_(\d+)$} [$inst getName] -> index]} { set last [expr {max($last, $index)}] }
    }
    if {$last == 0} { error "eco: no clock trunk" }
    return $last
}

# The test clock mux that gives the input domain clk in shift
proc eco_clock::input_mux {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_mux2_2" && [string match *u_input_clock* [$inst getName]]} {
            return $inst
        }
    }
    error "eco: no clock mux of the input domain"
}

# Measure, and move the buffer if that helps; returns the nets to route again
proc eco_clock::run {} {
    global tile_insertion eco_skew_limit clock_wire_limit cts_cluster_size
    set block [ord::get_db_block]
    set hub [$block findInst clock_trunk_[eco_clock::last_trunk]]
    set trunk_net [[$hub findITerm X] getNet]
    set mux [eco_clock::input_mux]
    set buffer [$block findInst clock_test_mux]
    if {$buffer eq "NULL"} {
        puts "eco: the test clock mux has no buffer of its own, left as it is"
        return {}
    }
    set mux_pin [$mux findITerm A1]
    set input [$buffer findITerm A]
    set output [$buffer findITerm X]
    if {[$mux_pin getNet] ne [$output getNet]} { error "eco: clock_test_mux does not drive the test clock mux" }

    # Both sets of flops at slow, the tiles' flops by their pins and trees
    lassign [clock_balance::arrival_range [clock_balance::flops_below [[$mux findITerm X] getNet]]] ev_low ev_high
    lassign [clock_balance::arrival_range [clock_balance::flops_below $trunk_net]] rest_low rest_high
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ecu"} continue
        set tile [expr {[clock_balance::arrival [$inst findITerm clk]] + $tile_insertion}]
        set rest_low [expr {min($rest_low, $tile)}]
        set rest_high [expr {max($rest_high, $tile)}]
    }
    set skew [expr {max($ev_high, $rest_high) - min($ev_low, $rest_low)}]
    puts [format "eco: shift at slow, input domain %.3f to %.3f ns, rest %.3f to %.3f ns (tiles by estimate), skew %.3f ns" \
        $ev_low $ev_high $rest_low $rest_high $skew]
    if {$skew <= $eco_skew_limit} { return {} }

    # Calibrate the buffer's delay and the wires' delay per um as routed
    set source [$input getNet]
    set driver ""
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "eco: clock_test_mux's input has no driver" }
    set buffer_delay [expr {[clock_balance::arrival $output] - [clock_balance::arrival $input]}]
    set wire_delay [expr {[clock_balance::arrival $input] - [clock_balance::arrival $driver] + \
        [clock_balance::arrival $mux_pin] - [clock_balance::arrival $output]}]
    set wire_length [expr {[eco_clock::distance $driver $input] + [eco_clock::distance $output $mux_pin]}]
    set per_um [expr {$wire_delay / max($wire_length, 1.0)}]
    set now [clock_balance::arrival $mux_pin]
    puts [format "eco: clock_test_mux from %s, %.3f ns at the mux; buffer %.3f ns, wires %.5f ns per um" \
        [[$driver getInst] getName] $now $buffer_delay $per_um]

    # Predict each trunk or tree buffer with room, both wires within the limit
    set best ""
    foreach node [$block getInsts] {
        set name [$node getName]
        if {!([string match clock_trunk_* $name] || [string match "clkbuf_*_[$trunk_net getName]_regs" $name])} continue
        set node_output [$node findITerm X]
        if {$node_output eq "NULL" || [$node_output getNet] eq "NULL"} continue
        set loads [expr {[llength [[$node_output getNet] getITerms]] - 1}]
        if {[$node_output getNet] ne $source && $loads >= $cts_cluster_size} continue
        set length [eco_clock::distance $node_output $mux_pin]
        if {$length > 2 * $clock_wire_limit} continue
        set at [expr {[clock_balance::arrival $node_output] + $buffer_delay + $per_um * $length}]
        set shift [expr {$at - $now}]
        set predicted [expr {max($ev_high + $shift, $rest_high) - min($ev_low + $shift, $rest_low)}]
        if {$best eq "" || $predicted < [lindex $best 1]} { set best [list $node $predicted $length $at] }
    }
    if {$best eq ""} {
        puts "eco: no tree net with room near the test clock mux, clock_test_mux left as it is"
        return {}
    }
    lassign $best node predicted length at
    puts [format "eco: best tap %s, %.0f um, %.3f ns at the mux, skew %.3f ns predicted" [$node getName] $length $at $predicted]
    if {$predicted >= $skew - 0.02} {
        puts "eco: no tap predicted to lower the skew, clock_test_mux left as it is"
        return {}
    }

    # Move the buffer onto the chosen net, halfway to the mux
    set target [[$node findITerm X] getNet]
    set nets [list $source [$output getNet] $target]
    $input disconnect
    $input connect $target
    lassign [[$node findITerm X] getAvgXY] found node_x node_y
    lassign [$mux_pin getAvgXY] found mux_x mux_y
    $buffer setLocation [expr {($node_x + $mux_x) / 2}] [expr {($node_y + $mux_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts "eco: clock_test_mux moved to [$node getName]"
    return $nets
}

# Rebalance the register tree and the input domain's tree on the routed chip
# The tree stage balances by the placement estimate. In run 24 the routed
# chip's flops came out at 2.018 to 2.874 ns at slow, with three flops on
# one early tree buffer and leaves three buffers deep, and the input
# domain's at 2.384 to 2.867 ns in shift. This step picks a window of
# eco_window ns that holds the tiles' flops, which lie eco_tile_flops after
# each tile's pin, and the most of the other flops. It then moves the input
# of each unit whose flops lie outside the window to the net of its own
# tree predicted to bring them inside. A unit is a clock gate or a tree
# buffer that drives flops. The input domain's flops count at their shift
# arrival, through the test clock mux. Every move comes from one snapshot
# of the extracted timing, and the caller routes the old and new nets again
# with the round.
proc eco_clock::trees {} {
    set block [ord::get_db_block]
    set trunk_net [[[$block findInst clock_trunk_[eco_clock::last_trunk]] findITerm X] getNet]

    # Walk both trees: their buffers are the nodes, the clock gates they
    # drive and the nodes with flops on their nets are units
    set nodes {}
    set units {}
    set tree {}
    foreach root [list $trunk_net [[[eco_clock::input_mux] findITerm X] getNet]] {
        set queue [list $root]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[clock_balance::is_buffer $load] && [$load getName] ne "clock_test_mux"} {
                    lappend nodes $load
                    dict set tree $load $root
                    lappend queue [[clock_balance::output_pin $load] getNet]
                } elseif {[[$load getMaster] getName] eq "sg13g2_slgcp_1"} {
                    lappend units $load
                    dict set tree $load $root
                }
            }
        }
    }
    foreach node $nodes {
        foreach iterm [[[clock_balance::output_pin $node] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [clock_balance::is_flop [$iterm getInst]]} {
                lappend units $node
                break
            }
        }
    }
    return [list $nodes $units $tree]
}

# Earliest and latest of the tiles' flops, by their pins
proc eco_clock::tile_range {} {
    global eco_tile_flops
    lassign $eco_tile_flops early late
    set low ""
    set high ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "ecu"} continue
        set pin [clock_balance::arrival [$inst findITerm clk]]
        set low [expr {$low eq "" ? $pin + $early : min($low, $pin + $early)}]
        set high [expr {$high eq "" ? $pin + $late : max($high, $pin + $late)}]
    }
    return [list $low $high]
}

# Skew of clk at slow over every flop, the input domain's in shift
proc eco_clock::skew_line {} {
    lassign [eco_clock::trees] nodes units
    lassign [eco_clock::tile_range] tile_low tile_high
    set arrivals {}
    foreach unit $units {
        foreach pin [clock_balance::flops_below [[clock_balance::output_pin $unit] getNet]] {
            dict set arrivals $pin [clock_balance::arrival $pin]
        }
    }
    set arrivals [lsort -real [dict values $arrivals]]
    set skew [expr {max([lindex $arrivals end], $tile_high) - min([lindex $arrivals 0], $tile_low)}]
    return [format "clk at slow, flops %.3f to %.3f ns, tiles' flops %.3f to %.3f ns, skew %.3f ns" \
        [lindex $arrivals 0] [lindex $arrivals end] $tile_low $tile_high $skew]
}

proc eco_clock::balance {} {
    global eco_skew_limit eco_window clock_wire_limit
    lassign [eco_clock::trees] nodes units tree

    # Measure each unit by every flop below it
    set measured {}
    set arrivals {}
    foreach unit $units {
        set pins [clock_balance::flops_below [[clock_balance::output_pin $unit] getNet]]
        if {![llength $pins]} continue
        lassign [clock_balance::arrival_range $pins] low high
        lappend measured [list $unit $low $high]
        foreach pin $pins { dict set arrivals $pin [clock_balance::arrival $pin] }
    }
    set arrivals [lsort -real [dict values $arrivals]]

    lassign [eco_clock::tile_range] tile_low tile_high
    set skew [expr {max([lindex $arrivals end], $tile_high) - min([lindex $arrivals 0], $tile_low)}]
    puts "eco: [eco_clock::skew_line]"
    if {$skew <= $eco_skew_limit} { return {} }

    # Slide the window from the tiles' late end to their early end, and keep
    # the place that leaves the fewest flops out
    set first [expr {$tile_high - $eco_window}]
    set last $tile_low
    set best_low ""
    set best_out 0
    for {set step 0} {$step <= 100} {incr step} {
        set low [expr {$first + ($last - $first) * $step / 100.0}]
        set out 0
        foreach arrival $arrivals {
            if {$arrival < $low || $arrival > $low + $eco_window} { incr out }
        }
        if {$best_low eq "" || $out < $best_out} {
            set best_low $low
            set best_out $out
        }
    }
    set low $best_low
    set high [expr {$low + $eco_window}]
    puts [format "eco: window %.3f to %.3f ns leaves %d of %d flops out" $low $high $best_out [llength $arrivals]]

    # Calibrate the wire's delay per um from the units' present inputs
    set ratios {}
    foreach item $measured {
        set input [clock_balance::input_pin [lindex $item 0]]
        set driver [clock_balance::driver [$input getNet]]
        if {$driver eq ""} continue
        set distance [eco_clock::distance $input [clock_balance::output_pin $driver]]
        if {$distance < 50} continue
        set wire [expr {[clock_balance::arrival $input] - [clock_balance::arrival [clock_balance::output_pin $driver]]}]
        lappend ratios [expr {max(0.0, $wire) / $distance}]
    }
    set ratios [lsort -real $ratios]
    set per_um [expr {[llength $ratios] ? [lindex $ratios [expr {[llength $ratios] / 2}]] : 0.0002}]

    # Note each node's output arrival and room
    set taps $nodes
    set tap_arrival {}
    set room {}
    foreach tap $taps {
        set output [clock_balance::output_pin $tap]
        dict set tap_arrival $tap [clock_balance::arrival $output]
        dict set room $tap [expr {$clock_balance::fanout_limit - [clock_balance::loads [$output getNet]]}]
    }

    # Move each unit with flops outside to the net whose predicted shift
    # lands nearest the middle of what the window allows, with 30 ps to spare
    # A unit below one that moved counts that move, and a unit above one
    # that moved stays. A moved unit and the nodes below it are no longer
    # taps, since their arrivals were taken before the move.
    set nets {}
    set moved {}
    set stale {}
    foreach item $measured {
        lassign $item unit unit_low unit_high
        set above 0
        set offset 0.0
        dict for {other other_shift} $moved {
            if {[clock_balance::is_above $unit $other]} { set above 1 }
            if {[clock_balance::is_above $other $unit]} { set offset [expr {$offset + $other_shift}] }
        }
        set unit_low [expr {$unit_low + $offset}]
        set unit_high [expr {$unit_high + $offset}]
        if {$unit_low >= $low && $unit_high <= $high} continue
        if {$above} {
            puts "eco: [$unit getName] lies above a moved unit, left as it is"
            continue
        }
        set least [expr {$low - $unit_low + 0.03}]
        set most [expr {$high - $unit_high - 0.03}]
        if {$least > $most} {
            puts [format "eco: %s spans %.3f to %.3f ns, wider than the window, left as it is" [$unit getName] $unit_low $unit_high]
            continue
        }
        set input [clock_balance::input_pin $unit]
        set now [expr {[clock_balance::arrival $input] + $offset}]
        set reach [expr {$clock_wire_limit / 2}]
        set best ""
        foreach tap $taps {
            if {[dict get $room $tap] <= 0 || $tap eq $unit || [dict get $tree $tap] ne [dict get $tree $unit]} continue
            if {[dict exists $stale $tap]} continue
            set output [clock_balance::output_pin $tap]
            if {[$output getNet] eq [$input getNet]} continue
            set distance [eco_clock::distance $input $output]
            if {$distance > $reach} continue
            set shift [expr {[dict get $tap_arrival $tap] + $per_um * $distance - $now}]
            if {$shift < $least || $shift > $most} continue
            set score [expr {abs($shift - ($least + $most) / 2) + 0.0002 * $distance}]
            if {$best ne "" && $score >= [lindex $best 1]} continue
            if {[clock_balance::is_above $unit $tap]} continue
            set best [list $tap $score $shift $distance]
        }
        # Failing that, move the unit's own flops that lie outside, one by one
        if {$best eq ""} {
            set pins {}
            foreach iterm [[[clock_balance::output_pin $unit] getNet] getITerms] {
                if {![$iterm isOutputSignal] && [clock_balance::is_flop [$iterm getInst]]} { lappend pins $iterm }
            }
            set left 0
            foreach pin $pins {
                set arrival [expr {[clock_balance::arrival $pin] + $offset}]
                if {$arrival >= $low && $arrival <= $high} continue
                set pin_best ""
                foreach tap $taps {
                    if {[dict get $room $tap] <= 0 || $tap eq $unit || [dict get $tree $tap] ne [dict get $tree $unit]} continue
                    if {[dict exists $stale $tap]} continue
                    set output [clock_balance::output_pin $tap]
                    set distance [eco_clock::distance $pin $output]
                    if {$distance > $reach} continue
                    set at [expr {[dict get $tap_arrival $tap] + $per_um * $distance}]
                    if {$at < $low + 0.03 || $at > $high - 0.03} continue
                    set score [expr {abs($at - ($low + $high) / 2) + 0.0002 * $distance}]
                    if {$pin_best eq "" || $score < [lindex $pin_best 1]} { set pin_best [list $tap $score $at] }
                }
                if {$pin_best eq ""} {
                    incr left
                    continue
                }
                lassign $pin_best tap score at
                dict incr room $unit
                dict incr room $tap -1
                lappend nets [$pin getNet] [[clock_balance::output_pin $tap] getNet]
                $pin disconnect
                $pin connect [[clock_balance::output_pin $tap] getNet]
                puts [format "eco: %s (%.3f ns) moved to %s, %.3f ns predicted" \
                    [[$pin getInst] getName] $arrival [$tap getName] $at]
            }
            if {$left} {
                puts [format "eco: no net moves %s (%.3f to %.3f ns) into the window, %d of its flops left as they are" \
                    [$unit getName] $unit_low $unit_high $left]
            }
            continue
        }
        lassign $best tap score shift distance
        set previous [clock_balance::driver [$input getNet]]
        if {[dict exists $room $previous]} { dict incr room $previous }
        dict incr room $tap -1
        lappend nets [$input getNet] [[clock_balance::output_pin $tap] getNet]
        $input disconnect
        $input connect [[clock_balance::output_pin $tap] getNet]
        dict set moved $unit $shift
        set queue [list $unit]
        while {[llength $queue]} {
            set node [lindex $queue 0]
            set queue [lrange $queue 1 end]
            dict set stale $node 1
            foreach iterm [[[clock_balance::output_pin $node] getNet] getITerms] {
                set load [$iterm getInst]
                if {![$iterm isOutputSignal] && [clock_balance::is_buffer $load]} { lappend queue $load }
            }
        }
        puts [format "eco: %s (%.3f to %.3f ns) moved to %s, %.0f um, shift %+.3f ns predicted" \
            [$unit getName] $unit_low $unit_high [$tap getName] $distance $shift]
    }

    # Take out the tree buffers that the moves left without loads
    set again 1
    while {$again} {
        set again 0
        foreach node $nodes {
            set output [clock_balance::output_pin $node]
            if {[clock_balance::loads [$output getNet]] > 0} continue
            set net [$output getNet]
            lappend nets [[clock_balance::input_pin $node] getNet]
            set nets [lsearch -all -inline -not -exact $nets $net]
            set nodes [lsearch -all -inline -not -exact $nodes $node]
            odb::dbInst_destroy $node
            odb::dbNet_destroy $net
            puts "eco: tree buffer left without loads removed"
            set again 1
            break
        }
    }
    puts "eco: [dict size $moved] units moved"
    return [lsort -unique $nets]
}
