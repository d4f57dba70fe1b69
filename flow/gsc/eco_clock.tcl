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

# Measure, and move the buffer if that helps; returns the nets to route again
proc eco_clock::run {} {
    global tile_insertion eco_skew_limit clock_wire_limit cts_cluster_size
    set block [ord::get_db_block]

    # The hub is the trunk's last buffer, and the register tree hangs on its net
    set last 0
    foreach inst [$block getInsts] {
        if {[regexp {^clock_trunk_(\d+)$} [$inst getName] -> index]} { set last [expr {max($last, $index)}] }
    }
    if {$last == 0} { error "eco: no clock trunk" }
    set hub [$block findInst clock_trunk_$last]
    set trunk_net [[$hub findITerm X] getNet]
    set mux ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_mux2_2" && [string match *u_input_clock* [$inst getName]]} {
            set mux $inst
        }
    }
    if {$mux eq ""} { error "eco: no clock mux of the input domain" }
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
