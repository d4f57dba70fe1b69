# Flat timing session

fconfigure stdout -buffering line

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "$name is not set"
}

proc need_file {path what} {
    if {![file readable $path]} { error "$what is missing: $path" }
    return $path
}

# Record one result
set counts {PASS 0 MISS 0}
proc result {status item text} {
    dict incr ::counts $status
    puts "$status $item: $text"
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# Report the counts and leave with the verdict
proc finish {script} {
    set passed [dict get $::counts PASS]
    set missed [dict get $::counts MISS]
    puts "$script: $passed passed, $missed missed"
    if {$missed || !$passed} { exit 1 }
    exit 0
}

# Run a script body, so that any error ends the run with a failure
proc run_measure {script body} {
    if {[catch {uplevel #0 $body} error]} {
        puts "ERROR $script: $error"
        exit 1
    }
    finish $script
}

proc open_session {} {
    global corner top copies
    set started [clock seconds]

    # Name the corner's views
    # The SRAMs' fast Liberty is named for -55 C, the cells' and pads' for -40 C.
    set role [setting FLAT_CORNER]
    set corners {
        slow {cells slow_1p08V_125C pads slow_1p08V_3p0V_125C srams slow_1p08V_125C}
        fast {cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C srams fast_1p32V_m55C}
    }
    if {![dict exists $corners $role]} { error "FLAT_CORNER is $role, not slow or fast" }
    set corner [dict get $corners $role cells]
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set corner_libs [list \
        $platform/lib/sg13g2_stdcell_$corner.lib \
        $platform/lib/sg13g2_io_[dict get $corners $role pads].lib]
    foreach master [setting FLAT_SRAMS] {
        lappend corner_libs $sram_views/${master}_[dict get $corners $role srams].lib
    }

    # Find each level's netlist and parasitics
    set top [setting FLAT_TOP]
    set top_run [setting FLAT_TOP_RUN]
    set block [setting FLAT_BLOCK none]
    set block_run [setting FLAT_BLOCK_RUN none]
    set netlists [list [need_file $top_run/layout/final.v "the $top netlist"]]
    set top_spef [need_file $top_run/parasitics/$corner.spef "the $top parasitics at $corner"]
    if {$block_run ne "none"} {
        set netlists [linsert $netlists 0 [need_file $block_run/layout/final.v "the $block netlist"]]
        set block_spef [need_file $block_run/parasitics/$corner.spef "the $block parasitics at $corner"]
    }
    set sdc [need_file [setting FLAT_SDC] "the constraints"]

    # Read one corner's Liberty
    # The block's own timing views are left out, so that each copy links to its netlist.
    puts "session: corner $corner"
    foreach lib $corner_libs {
        read_liberty [need_file $lib "Liberty"]
    }

    # Link the levels
    foreach netlist $netlists {
        puts "session: reading $netlist"
        read_verilog $netlist
    }
    link_design $top
    set ::black_boxes [setting FLAT_BLACK_BOXES none]
    check_black_boxes $::black_boxes

    # Find the block's copies
    set copies {}
    if {$block_run ne "none"} {
        foreach cell [get_cells -hierarchical *] {
            if {[get_property $cell ref_name] eq $block} { lappend copies [get_full_name $cell] }
        }
        set expected [setting FLAT_BLOCK_COPIES]
        if {[llength $copies] != $expected} {
            error "$top holds [llength $copies] copies of $block, expected $expected"
        }
        puts "session: [llength $copies] copies of $block: [join $copies {, }]"
    }

    # Read the parasitics, each copy's under its instance
    read_parasitics $top_spef ""
    foreach copy $copies {
        read_parasitics $block_spef $copy
    }
    check_annotation

    # Read the mode's constraints as after the tree
    set ::clock_tree_built 1
    puts "session: reading $sdc"
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "session: loaded in [expr {[clock seconds] - $started}] s"
}

proc read_parasitics {spef path} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider eq ""} { error "$spef has no *DIVIDER line" }
    sta::set_path_divider $divider
    if {$path eq ""} {
        puts "session: reading $spef"
        read_spef $spef
    } else {
        puts "session: reading $spef under $path"
        read_spef -path $path $spef
    }
    sta::set_path_divider /
}

# Refuse unknown cells
# The bond pads have no Liberty and no timing, and are the only cells let through as black boxes.
proc check_black_boxes {allowed} {
    set unknown {}
    foreach cell [get_cells -hierarchical *] {
        set name [get_property $cell ref_name]
        if {[get_property $cell is_hierarchical] || [sta::find_liberty_cell $name] ne "NULL"} continue
        dict incr unknown $name
    }
    dict for {name count} $unknown {
        if {$name ni $allowed} { error "$count instances of $name have no Liberty and no netlist" }
        puts "session: $count instances of $name carry no timing"
    }
}

# Check that every driver with loads has parasitics
# Drivers of unconnected outputs (clock-tree dummy loads, unused SRAM outputs) and the nets between
# a port and its pad carry no wire, so they are counted apart.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set unannotated {}
    set partial {}
    set list ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> total]} {
            set list unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_total]} {
            set list partial
        } elseif {[regexp {^ (\S+)$} $line -> pin] && $list ne ""} {
            lappend $list $pin
        } elseif {[string trim $line] ne ""} {
            error "unparsed line in the annotation report: $line"
        }
    }
    if {![info exists total] || ![info exists partial_total]} { error "the annotation report gave no counts" }
    if {[llength $unannotated] != $total || [llength $partial] != $partial_total} {
        error "the annotation report lists [llength $unannotated] and [llength $partial] drivers, not $total and $partial_total"
    }
    set kinds {unloaded 0 pad 0}
    set bare {}
    foreach name $unannotated {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { error "no pin or port $name" }
        set kind [unannotated_kind $pin]
        if {$kind eq "bare"} {
            lappend bare $name
        } else {
            dict incr kinds $kind
        }
    }
    puts "session: [dict get $kinds unloaded] unloaded drivers, [dict get $kinds pad] port nets on pad pins, no parasitics"
    if {[llength $bare] || [llength $partial]} {
        error "[llength $bare] loaded drivers without parasitics ([join [lrange $bare 0 4] {, }]) and [llength $partial] partly annotated"
    }
}

proc unannotated_kind {pin} {
    if {[sta::get_object_type $pin] eq "port"} {
        set net [get_nets -quiet [get_full_name $pin]]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net in {"" NULL}} { return unloaded }
    set others 0
    set inside 0
    foreach other [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
        if {$other eq $pin} continue
        incr others
        if {![on_pad $other]} { incr inside }
    }
    if {!$others} { return unloaded }
    if {!$inside && [on_pad $pin]} { return pad }
    return bare
}

# A port, or a pin of a pad or bond pad
proc on_pad {object} {
    if {[sta::get_object_type $object] eq "port"} { return 1 }
    set cell [get_property [get_cells -of_objects $object] ref_name]
    expr {[string match sg13g2_IOPad* $cell] || $cell in $::black_boxes}
}

# Level of a pin: the copy that holds it, or the top
proc level_of {name} {
    foreach copy $::copies {
        if {[string first $copy/ $name] == 0} { return $copy }
    }
    return $::top
}
