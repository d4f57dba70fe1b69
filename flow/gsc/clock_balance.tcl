# Balance the chip's register tree by arrival time
#
# The tree builder balances buffer levels, not arrival times. Each clock gate
# then adds its own delay and its own small tree below a leaf, and the move of
# the tree's buffers to their loads' centres changes the wires, so that the
# flops' clock arrivals spread over more than 2 ns (slow corner, placement
# estimate). This step moves the clock input of each clock gate and of each
# leaf buffer that drives flops to another net of the register tree, chosen so
# that its flops' mean arrival comes near one target: the median arrival of
# all flops on the tree. It measures arrivals with the current timing session
# (propagated clocks) and makes every move from one snapshot; run it again to
# refine.

namespace eval clock_balance {
    variable fanout_limit 8
    variable tree_nodes {}
    variable per_um 0.0005
    variable reach 600
    variable tolerance 0.05
}

# The instance that drives a net, or ""
proc clock_balance::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_balance::input_pin {inst} {
    return [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
}

proc clock_balance::output_pin {inst} {
    return [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
}

proc clock_balance::is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_balance::is_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc clock_balance::arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins $name] arrival_max_rise]
}

proc clock_balance::loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# Flop clock pins below an instance, through buffers and clock gates
# The register tree's own buffers are units or nodes of their own, so the walk
# stops at them.
proc clock_balance::sinks {inst} {
    variable tree_nodes
    set result {}
    set net [[clock_balance::output_pin $inst] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[clock_balance::is_flop $load]} {
            lappend result $iterm
        } elseif {[dict exists $tree_nodes $load]} {
            continue
        } elseif {[clock_balance::is_buffer $load] || [[$load getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend result {*}[clock_balance::sinks $load]
        }
    }
    return $result
}

# Flop clock pins below a net, through buffers and clock gates
proc clock_balance::flops_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[clock_balance::is_flop $load]} {
            lappend pins $iterm
        } elseif {[clock_balance::is_buffer $load] || [[$load getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend pins {*}[clock_balance::flops_below [[clock_balance::output_pin $load] getNet]]
        }
    }
    return $pins
}

# Earliest and latest arrival of a set of pins, less a lead
proc clock_balance::arrival_range {pins {lead 0.0}} {
    set low ""
    set high ""
    foreach pin $pins {
        set arrival [expr {[clock_balance::arrival $pin] - $lead}]
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
    }
    return [list $low $high]
}

# Whether inst lies on the path from node up to the root
proc clock_balance::is_above {inst node} {
    for {set depth 0} {$depth < 64 && $node ne ""} {incr depth} {
        if {$node eq $inst} { return 1 }
        set node [clock_balance::driver [[clock_balance::input_pin $node] getNet]]
        if {$node ne "" && ![clock_balance::is_buffer $node] && [[$node getMaster] getName] ne "sg13g2_slgcp_1"} {
            return 0
        }
    }
    return 0
}

# Balance the tree whose root buffer drives root_net
# Returns the target arrival in ns.
proc clock_balance::run {root_net} {
    variable fanout_limit
    variable reach
    variable tolerance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Collect the register tree's buffers from the root down
    # The nodes are the tree's buffers, which a unit may be moved under. The
    # units are the clock gates that the tree drives and the buffers that
    # drive flops.
    set nodes {}
    set units {}
    set queue [list $root_net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[clock_balance::is_buffer $load]} {
                lappend nodes $load
                lappend queue [[clock_balance::output_pin $load] getNet]
            } elseif {[[$load getMaster] getName] eq "sg13g2_slgcp_1"} {
                lappend units $load
            }
        }
    }
    variable tree_nodes
    set tree_nodes {}
    foreach node $nodes {
        dict set tree_nodes $node 1
    }
    foreach node $nodes {
        foreach iterm [[[clock_balance::output_pin $node] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [clock_balance::is_flop [$iterm getInst]]} {
                lappend units $node
                break
            }
        }
    }

    # Measure each unit: its input's arrival and its flops' mean arrival
    set all {}
    set measured {}
    foreach unit $units {
        set sinks [clock_balance::sinks $unit]
        if {[llength $sinks] == 0} continue
        set sum 0.0
        foreach sink $sinks {
            set arrival [clock_balance::arrival $sink]
            set sum [expr {$sum + $arrival}]
            lappend all $arrival
        }
        set input [clock_balance::input_pin $unit]
        lappend measured [list $unit [clock_balance::arrival $input] [expr {$sum / [llength $sinks]}]]
    }
    set all [lsort -real $all]
    set count [llength $all]
    set target [lindex $all [expr {$count / 2}]]
    puts [format "clock balance: %d units, %d flops, arrival %.3f to %.3f ns, target %.3f ns" \
        [llength $measured] $count [lindex $all 0] [lindex $all end] $target]

    # Calibrate the wire's delay per um from the units' present inputs
    set ratios {}
    foreach item $measured {
        lassign $item unit input_arrival
        set input [clock_balance::input_pin $unit]
        set driver [clock_balance::driver [$input getNet]]
        if {$driver eq ""} continue
        lassign [$input getAvgXY] found x y
        lassign [[clock_balance::output_pin $driver] getAvgXY] found dx dy
        set distance [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
        if {$distance < 50} continue
        set wire [expr {$input_arrival - [clock_balance::arrival [clock_balance::output_pin $driver]]}]
        lappend ratios [expr {max(0.0, $wire) / $distance}]
    }
    set ratios [lsort -real $ratios]
    variable per_um
    set per_um [expr {[llength $ratios] ? [lindex $ratios [expr {[llength $ratios] / 2}]] : 0.0005}]
    puts [format "clock balance: wire delay %.5f ns per um (median of %d inputs)" $per_um [llength $ratios]]

    # Note each node's output arrival, place and room
    set node_data {}
    set room {}
    foreach node $nodes {
        set output [clock_balance::output_pin $node]
        lassign [$output getAvgXY] found x y
        dict set node_data $node [list [clock_balance::arrival $output] $x $y]
        dict set room $node [expr {$fanout_limit - [clock_balance::loads [$output getNet]]}]
    }

    # Move the units with the largest error first
    set order {}
    foreach item $measured {
        lassign $item unit input_arrival sink_arrival
        lappend order [list $unit $input_arrival $sink_arrival [expr {abs($sink_arrival - $target)}]]
    }
    set moved 0
    foreach item [lsort -real -decreasing -index 3 $order] {
        lassign $item unit input_arrival sink_arrival error
        if {$error < $tolerance} break
        set wanted [expr {$input_arrival - ($sink_arrival - $target)}]
        set input [clock_balance::input_pin $unit]
        lassign [$input getAvgXY] found x y
        set best ""
        set best_score 0.0
        dict for {node data} $node_data {
            lassign $data node_arrival node_x node_y
            set distance [expr {double(abs($x - $node_x) + abs($y - $node_y)) / $dbu}]
            if {$distance > $reach || $node eq $unit || [dict get $room $node] <= 0} continue
            set estimate [expr {$node_arrival + $per_um * $distance}]
            set score [expr {abs($estimate - $wanted) + 0.0002 * $distance}]
            if {$best eq "" || $score < $best_score} {
                if {[clock_balance::is_above $unit $node]} continue
                set best $node
                set best_score $score
            }
        }
        if {$best eq "" || $best_score >= $error} continue
        set net [[clock_balance::output_pin $best] getNet]
        if {$net eq [$input getNet]} continue
        set previous [clock_balance::driver [$input getNet]]
        if {[dict exists $room $previous]} { dict incr room $previous }
        dict incr room $best -1
        $input disconnect
        $input connect $net
        incr moved
    }

    # Take out the buffers that the moves left without loads
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach node $nodes {
            if {[$node getName] eq ""} continue
            set net [[clock_balance::output_pin $node] getNet]
            if {$net ne "NULL" && [clock_balance::loads $net] == 0} {
                set nodes [lsearch -all -inline -not -exact $nodes $node]
                odb::dbInst_destroy $node
                odb::dbNet_destroy $net
                incr removed
                set again 1
                break
            }
        }
    }
    puts "clock balance: $moved units moved, $removed buffers left without loads removed"
    return $target
}
