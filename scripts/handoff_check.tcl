# Read-back of one hand-off view

source [file join [file dirname [info script]] flat_session.tcl]

# Verdict line and exit
proc verdict {status text} {
    puts "$status $::env(CHECK_NAME): $text"
    exit [expr {$status ne "PASS"}]
}

# Module ports, bit by bit
proc module_ports {netlist module} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set start [string first "module $module (" $text]
    if {$start < 0} { error "$netlist has no module $module" }
    set end [string first endmodule $text $start]
    set body [string range $text $start $end]
    set bits {}
    foreach {- direction from to name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $body] {
        if {$from eq ""} {
            lappend bits [list $name $direction]
        } else {
            set step [expr {$from > $to ? -1 : 1}]
            for {set bit $from} {$bit != $to + $step} {incr bit $step} { lappend bits [list "$name\[$bit\]" $direction] }
        }
    }
    if {![llength $bits]} { error "$netlist declares no ports of $module" }
    return $bits
}

# One-cell wrapper module
proc write_wrapper {top ports wrapper} {
    set buses {}
    foreach port $ports {
        lassign $port name direction
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set names [dict keys $buses]
    set file [open $wrapper w]
    puts $file "module handoff_wrapper ([join $names {, }]);"
    dict for {name bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $file " [dict get $directions $name] $range$name;"
    }
    puts $file " $top u_model ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $file endmodule
    close $file
}

# Read constraints, return warnings
# Set clock_tree_built first, as the flat session does, because the tile's
# port budgets (at_mean_arrival) measure the propagated clock only once the
# tree is built.
proc read_constraints {sdc} {
    set ::clock_tree_built 1
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} error]
    set text [sta::redirect_string_end]
    if {$failed} { error "read_sdc $sdc: $error" }
    set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
    return $warnings
}

# Worst slacks, if constrained
proc slack_text {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    if {$setup > 1e20 || $hold > 1e20} { return "" }
    return "setup WNS [sta::format_time $setup 3] ns, hold WNS [sta::format_time $hold 3] ns"
}

# Liberty view
proc check_liberty {} {
    set top [setting CHECK_TOP]
    set view [setting CHECK_VIEW]
    foreach lib [setting CHECK_LIBS] { read_liberty [need_file $lib Liberty] }
    read_liberty $view
    set cell [sta::find_liberty_cell $top]
    if {$cell eq "NULL" || $cell eq ""} { verdict FAIL "read_liberty finds no cell $top" }
    set ports [module_ports [setting CHECK_NETLIST] $top]

    # Wrap one copy
    set work [setting CHECK_WORK]
    file mkdir $work
    set wrapper [file join $work wrapper_[file rootname [file tail $view]].v]
    write_wrapper $top $ports $wrapper
    read_verilog $wrapper
    link_design handoff_wrapper
    set pins [lsort [lmap pin [get_pins u_model/*] { string range [get_full_name $pin] 8 end }]]
    set expected [lsort [lmap port $ports { lindex $port 0 }]]
    # Pins against netlist ports
    # The tile's Liberty lists VDD and VSS as plain pins, which the netlist
    # leaves out. Supply pins are let through and named in the line.
    set supplies [setting CHECK_SUPPLIES "VDD VSS IOVDD IOVSS"]
    set extra [lmap pin $pins { if {$pin in $expected} continue; set pin }]
    set lacking [lmap pin $expected { if {$pin in $pins} continue; set pin }]
    set supply_pins [lmap pin $extra { if {$pin ni $supplies} continue; set pin }]
    set extra [lmap pin $extra { if {$pin in $supplies} continue; set pin }]
    set pins [lmap pin $pins { if {$pin in $supply_pins} continue; set pin }]
    if {[llength $extra] || [llength $lacking]} {
        verdict FAIL "the cell's pins and the netlist's ports differ: [llength $extra] pins not in the netlist\
            ([join [lrange $extra 0 2] {, }]), [llength $lacking] ports without a pin ([join [lrange $lacking 0 2] {, }])"
    }
    set arcs [exec grep -c {^\s*timing()} $view]

    # Time the wrapper
    # Without constraints that apply to a model, a 10 ns clk and zero port
    # budgets show only that the arcs time.
    set sdc [setting CHECK_SDC none]
    if {$sdc ne "none"} {
        set warnings [read_constraints $sdc]
        if {[llength $warnings]} { verdict FAIL "[llength $warnings] warnings from [file tail $sdc] on the wrapper: [lindex $warnings 0]" }
        set how "[file tail $sdc] on a wrapper"
    } else {
        create_clock -name clk -period 10 [get_ports clk]
        set_input_delay 0 -clock clk [all_inputs -no_clocks]
        set_output_delay 0 -clock clk [all_outputs]
        set how "a 10 ns clk and zero port budgets on a wrapper, which show only that the arcs time"
    }
    set_propagated_clock [all_clocks]
    set slack [slack_text]
    if {$slack eq ""} { verdict FAIL "$how: no constrained path through the model" }
    set plus [expr {[llength $supply_pins] ? " (and supply pins [join $supply_pins {, }] as plain pins)" : ""}]
    verdict PASS "OpenSTA read_liberty: cell $top, [llength $pins] pins as in [file tail [setting CHECK_NETLIST]]$plus,\
        $arcs timing groups; $how: $slack"
}

# Load a level
proc load_level {spef} {
    set top [setting CHECK_TOP]
    foreach lib [setting CHECK_LIBS] { read_liberty [need_file $lib Liberty] }
    read_verilog [setting CHECK_NETLIST]
    link_design $top
    set ::black_boxes [setting CHECK_BLACK_BOXES none]
    check_black_boxes $::black_boxes
    set design [lindex [exec grep -m1 {^\*DESIGN} $spef] 1]
    if {[string trim $design \"] ne $top} { verdict FAIL "the parasitics are of $design, not $top" }
    read_parasitics $spef ""
    set tile [setting CHECK_TILE none]
    set ::copies {}
    if {$tile ne "none"} {
        foreach cell [get_cells -hierarchical *] {
            if {[get_property $cell ref_name] eq $tile} { lappend ::copies [get_full_name $cell] }
        }
        if {[llength $::copies] != [setting CHECK_TILE_COPIES]} {
            verdict FAIL "$top holds [llength $::copies] copies of $tile, not [setting CHECK_TILE_COPIES]"
        }

        # Tile parasitics under each copy
        set tile_spef [setting CHECK_TILE_SPEF]
        foreach copy $::copies { read_parasitics $tile_spef $copy }
    }
    if {[catch check_annotation error]} { verdict FAIL "annotation: $error" }
}

# SPEF view
proc check_spef {} {
    set view [setting CHECK_VIEW]
    load_level $view
    set count [exec grep -c {^\*D_NET} $view]
    set tile [setting CHECK_TILE none]
    set with [expr {$tile eq "none" ? "" : ", with [file tail [setting CHECK_TILE_SPEF]] under its [llength $::copies] copies of $tile"}]
    verdict PASS "OpenSTA read_spef on [file tail [setting CHECK_NETLIST]] at [setting CHECK_CORNER]: $count nets$with,\
        every loaded driver annotated"
}

# SDC view
proc check_sdc {} {
    set view [setting CHECK_VIEW]
    load_level [setting CHECK_SPEF]
    set warnings [read_constraints $view]
    if {[llength $warnings]} { verdict FAIL "[llength $warnings] warnings from read_sdc: [lindex $warnings 0]" }
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    if {![llength $clocks]} { verdict FAIL "read_sdc defines no clock" }
    set_propagated_clock [all_clocks]
    set slack [slack_text]
    if {$slack eq ""} { verdict FAIL "no constrained path" }
    verdict PASS "OpenSTA read_sdc on [file tail [setting CHECK_NETLIST]] with its parasitics at [setting CHECK_CORNER]:\
        no warnings, clocks [join $clocks {, }]; $slack"
}

# LEF view
proc check_lef {} {
    set top [setting CHECK_TOP]
    set view [setting CHECK_VIEW]
    read_lef [need_file [setting CHECK_TECH_LEF] "the technology LEF"]
    read_lef $view
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findMaster $top]
        if {$found ne "NULL" && $found ne ""} { set master $found }
    }
    if {$master eq ""} { verdict FAIL "read_lef finds no macro $top" }
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies [$mterm getName]; continue }
        lappend pins [$mterm getName]
    }
    set ports [lmap port [module_ports [setting CHECK_NETLIST] $top] { lindex $port 0 }]
    set lacking [lmap port $ports { if {$port in $pins} continue; set port }]
    set extra [lmap pin $pins { if {$pin in $ports} continue; set pin }]
    if {[llength $lacking] || [llength $extra]} {
        verdict FAIL "[llength $lacking] ports of the netlist without a pin ([join [lrange $lacking 0 2] {, }]),\
            [llength $extra] signal pins not in the netlist ([join [lrange $extra 0 2] {, }])"
    }
    set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    verdict PASS [format "OpenROAD read_lef: macro %s %.3f x %.3f um, %d signal pins as in %s, supplies %s" \
        $top [expr {[$master getWidth] / $um}] [expr {[$master getHeight] / $um}] [llength $pins] \
        [file tail [setting CHECK_NETLIST]] [join [lsort -unique $supplies] {, }]]
}

# Run the check of CHECK_KIND
# The compare script sources this file for its procs and sets no CHECK_KIND.
if {[info exists ::env(CHECK_KIND)]} {
    if {[catch {check_[setting CHECK_KIND]} error]} {
        puts "FAIL $::env(CHECK_NAME): $error"
        exit 1
    }
}
