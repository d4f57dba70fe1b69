# Scan insertion procedures

set scan_plain_flop sg13g2_dfrbpq_1
set scan_flop sg13g2_sdfrbpq_1

# Replace every plain flop by its scan twin under the same name
# The twin has two more pins, so the master cannot be swapped in place. The
# instance is made again, which keeps the register names for equivalence.
proc scan_swap {enable_name} {
    set block [ord::get_db_block]
    set enable [$block findNet $enable_name]
    if {$enable eq "NULL"} {
        error "scan: no scan enable net $enable_name"
    }
    set master [[ord::get_db] findMaster $::scan_flop]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::scan_plain_flop} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops replaced by $::scan_flop, enable $enable_name"
    return $swapped
}

# Order items {key x y} in columns, up one column and down the next
proc scan_serpentine {items column_width direction} {
    set columns [dict create]
    foreach item $items {
        dict lappend columns [expr {[lindex $item 1] / $column_width}] $item
    }
    set sense [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]
    set up 1
    set order {}
    foreach column [lsort -integer $sense [dict keys $columns]] {
        set members [lsort -integer -index 2 [expr {$up ? "-increasing" : "-decreasing"}] [dict get $columns $column]]
        foreach member $members {
            lappend order [lindex $member 0]
        }
        set up [expr {!$up}]
    }
    return $order
}

# Split items at their median height: east through the lower half, west back through the upper
proc scan_loop {items column_width} {
    set items [lsort -integer -index 2 $items]
    set half [expr {[llength $items] / 2}]
    set lower [scan_serpentine [lrange $items 0 [expr {$half - 1}]] $column_width east]
    set upper [scan_serpentine [lrange $items $half end] $column_width west]
    return [list $lower $upper]
}

# Flops of the block as items {instance x y}
proc scan_flop_items {} {
    set items {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::scan_flop} continue
        lassign [$inst getLocation] x y
        lappend items [list $inst $x $y]
    }
    return $items
}

# Keep a synchroniser's first stage off the end of a chain
# Its output may feed only the second stage, and a chain end leaves the block.
proc scan_keep_end {elements} {
    set last [expr {[llength $elements] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        set inst [lindex $elements $index 0]
        if {![string match *.stage1_reg [$inst getName]]} break
    }
    if {$index == 0} {
        error "scan: every flop near the chain's end is a synchroniser's first stage"
    }
    if {$index != $last} {
        set element [lindex $elements $index]
        set elements [lreplace $elements $index $index]
        lappend elements $element
    }
    return $elements
}

# Connect a chain: the source net, then each element {instance in_pin out_pin}, then the sink
# The sink is an instance pin or a port, taken off whatever constant drove it.
proc scan_stitch {chain source elements sink} {
    set block [ord::get_db_block]
    set net $source
    set links 0
    foreach element $elements {
        lassign $element inst in_pin out_pin
        set input [$inst findITerm $in_pin]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        set output [$inst findITerm $out_pin]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain${chain}_link[incr links]]
            $output connect $net
        }
    }
    set old [$sink getNet]
    if {$old ne "NULL"} {
        $sink disconnect
    }
    $sink connect $net

    # Remove a tie cell that drives nothing now
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
}

# Write the chains' report and stop on chains more than 5% apart
proc scan_report {file chains} {
    set lengths [dict values [dict map {name chain} $chains {dict get $chain length}]]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    set spread [expr {100.0 * ($longest - $shortest) / $mean}]
    set out [open $file w]
    puts $out "# chain scan_in scan_out length"
    dict for {name chain} $chains {
        puts $out "$name [dict get $chain in] [dict get $chain out] [dict get $chain length]"
    }
    close $out
    puts [format "scan: %d chains of %d to %d flops, %.2f%% apart, written to %s" \
        [dict size $chains] $shortest $longest $spread $file]
    if {$spread > 5.0} {
        error "scan: chains differ by [format %.2f $spread]%, above 5%"
    }
}

# Read the tile's chain length from its report
proc scan_tile_length {file} {
    set in [open $file]
    set lengths {}
    while {[gets $in line] >= 0} {
        if {[string match "#*" $line]} continue
        if {[llength $line] != 4 || ![string is integer -strict [lindex $line 3]]} {
            error "scan: unreadable line in $file: $line"
        }
        lappend lengths [lindex $line 3]
    }
    close $in
    if {[llength $lengths] != 1} {
        error "scan: $file lists [llength $lengths] chains, not one"
    }
    return [lindex $lengths 0]
}
