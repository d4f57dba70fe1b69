# Port slacks, flat or model

source [file join [file dirname [info script]] handoff_check.tcl]

proc main {} {
    set side [setting COMPARE_SIDE]
    set sdc [setting CHECK_VIEW]

    # Flat chip or model wrapper
    if {$side eq "flat"} {
        load_level [setting CHECK_SPEF]
    } elseif {$side eq "model"} {
        foreach lib [setting CHECK_LIBS] { read_liberty [need_file $lib Liberty] }
        read_liberty [need_file [setting COMPARE_MODEL] "the chip's timing model"]
        set top [setting CHECK_TOP]
        set work [setting CHECK_WORK]
        file mkdir $work
        set wrapper [file join $work wrapper_compare.v]
        write_wrapper $top [module_ports [setting CHECK_NETLIST] $top] $wrapper
        read_verilog $wrapper
        link_design handoff_wrapper
    } else {
        error "COMPARE_SIDE is $side, not flat or model"
    }

    # Read the chip's functional constraints
    set warnings [read_constraints $sdc]
    if {[llength $warnings]} { error "[llength $warnings] warnings from $sdc: [lindex $warnings 0]" }
    set_propagated_clock [all_clocks]

    # Worst slack per port
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    set out [open [setting COMPARE_OUT] w]
    set inputs [all_inputs]
    foreach port [concat $inputs [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clocks} continue
        set way [expr {$port in $inputs ? "-from" : "-to"}]
        foreach check {max min} {
            set worst ""
            foreach end [find_timing_paths $way $port -path_delay $check -group_path_count 1] {
                set slack [$end slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            puts $out "$name $check [expr {$worst eq "" ? "none" : [sta::format_time $worst 3]}]"
        }
    }
    close $out
    puts "handoff-compare: $side slacks in [setting COMPARE_OUT]"
}

if {[catch main error]} {
    puts "ERROR handoff-compare: $error"
    exit 1
}
