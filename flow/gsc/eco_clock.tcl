# Clock fixes on the routed tree, before the timing repair
# Sourced by the ECO stage inside its incremental global route. Each fix
# names the nets whose wires it changes in eco_clock_nets, so that they are
# routed again.
set eco_clock_nets {}
set eco_clock_count 0

# Flop clock pins of the input domain, and the mean arrival of the others
# Pins are taken from the timer's side, since flop names hold brackets.
proc eco_clock_arrivals {mux} {
    sta::worst_slack_cmd max
    set inside {}
    foreach sink [clock_balance::sinks $mux] { dict set inside $sink 1 }
    set own 0.0
    set others 0.0
    set others_count 0
    foreach sta_pin [get_pins */CLK] {
        set pin [sta::sta_to_db_pin $sta_pin]
        if {![clock_balance::is_flop [$pin getInst]]} continue
        set arrival [get_property $sta_pin arrival_max_rise]
        if {[dict exists $inside $pin]} {
            set own [expr {$own + $arrival}]
        } else {
            set others [expr {$others + $arrival}]
            incr others_count
        }
    }
    return [list [expr {$own / max(1, [dict size $inside])}] [expr {$others / max(1, $others_count)}] [dict size $inside]]
}

# Tap the input domain's test clock where its flops land near the others
# Sign-off holds every flop in shift to within 1.2 ns of the flops' mean
# arrival (port skew). Tapped at the nearest trunk buffer, the tree stage
# clocked the input domain's flops 1.60 ns early in run 10. The mux moves to
# the trunk net that brings them 0.5 ns before the other flops' mean, with a
# buffered clock wire estimated at 0.45 ns a mm.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mux ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_mux2_2" && [string match *u_input_clock* [$inst getName]]} { set mux $inst }
}
if {$mux eq ""} { error "eco: no clock mux of the input domain" }
set mux_pin [$mux findITerm A1]
lassign [eco_clock_arrivals $mux] own_mean others_mean own_count
set tap_arrival [clock_balance::arrival $mux_pin]
lassign [$mux_pin getAvgXY] found mux_x mux_y
set wanted [expr {$others_mean - 0.5}]
set best ""
set best_error 0.0
set candidates [list [[[$block findInst u_pad_clk] findITerm p2c] getNet]]
for {set i 1} {[$block findInst clock_trunk_$i] ne "NULL"} {incr i} {
    lappend candidates [$block findNet clock_trunk_${i}_net]
}
foreach net $candidates {
    set driver [clock_balance::driver $net]
    set output [expr {[[$driver getMaster] getName] eq "sg13g2_IOPadIn" ? [$driver findITerm p2c] : [$driver findITerm X]}]
    lassign [$output getAvgXY] found x y
    set distance [expr {double(abs($x - $mux_x) + abs($y - $mux_y)) / $dbu}]
    set predicted [expr {$own_mean - $tap_arrival + [clock_balance::arrival $output] + 0.00045 * $distance}]
    set error [expr {abs($predicted - $wanted)}]
    puts [format "eco: test clock tap at %s would put the input domain at %.3f ns" [$net getName] $predicted]
    if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
    }
}
puts [format "eco: input domain flops (%d) at %.3f ns, the others at %.3f ns; wanted %.3f ns" \
    $own_count $own_mean $others_mean $wanted]
set old_net [$mux_pin getNet]
if {$best ne $old_net} {
    $mux_pin disconnect
    $mux_pin connect $best
    lappend eco_clock_nets $old_net $best
    puts "eco: [$mux getName]/A1 moved from [$old_net getName] to [$best getName]"
}

# Split clock nets that drive more than the fanout limit
# The tree builder gave u_comp's product_clk root 16 loads (run 10); each run
# of eight loads, in order across the die, gets a buffer of the driver's kind.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= $clock_balance::fanout_limit} continue
    set sta_loads {}
    foreach sta_pin [get_pins -of_objects [get_nets -of_objects [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]] {
        dict set sta_loads [sta::sta_to_db_pin $sta_pin] $sta_pin
    }
    set master [[$driver getInst] getMaster]
    set cell [expr {[string match sg13g2_buf_* [$master getName]] ? [$master getName] : "sg13g2_buf_8"}]
    set placed {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend placed [list $iterm $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first $clock_balance::fanout_limit} {
        set group [lrange $placed $first [expr {$first + $clock_balance::fanout_limit - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            lappend pins [dict get $sta_loads $iterm]
            incr sum_x $x
            incr sum_y $y
        }
        incr eco_clock_count
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]] \
            -buffer_name eco_clock_split_$eco_clock_count -net_name eco_clock_split_${eco_clock_count}_net
    }
    lappend eco_clock_nets $net
    puts "eco: [$net getName] had [llength $loads] loads, now split by $cell"
}

# Buffer the long clock wires that the tap leaves, with strong buffers only
set weak [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}]
set_dont_use $weak
repair_clock_nets -max_wire_length 300
unset_dont_use $weak
