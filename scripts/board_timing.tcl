# Board timing figures

source [file join [file dirname [info script]] flat_session.tcl]

# Add the typical corner to open_session
# open_session names only the slow and fast views, but the sign-off run holds typical parasitics and the kit has
# typical views of the cells, pads and SRAMs, so the session's corner table is extended here in memory.
set typical {typ {cells typ_1p20V_25C pads typ_1p2V_3p3V_25C srams typ_1p20V_25C}}
set session_body [info body open_session]
set extended [regsub {(\n\s*)(fast \{cells )} $session_body "\\1$typical\\1\\2"]
if {$extended eq $session_body} { error "open_session has no corner table to extend with typ" }
proc open_session {} $extended

proc figure {item value {unit ns}} {
    puts "board_timing: $item $::role $value $unit"
}

proc name_figure {item name} {
    puts "board_timing: $item $::role $name"
}

proc seconds {ns} { expr {$ns * 1e-9} }

proc period_of {clock} { seconds [get_property [get_clocks $clock] period] }

# Read the loaded constraints back
# write_sdc gives every command with its ports listed one by one and its variables resolved, so the figures follow
# the constraint files as the tool read them.
proc loaded_constraints {file} {
    write_sdc -no_timestamp $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set commands {}
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend commands [regsub -all {\s+} $line " "]
    }
    return $commands
}

# Port delays of one kind, as port -> {clock min max}
proc port_delays {commands kind} {
    set delays {}
    foreach command $commands {
        if {[lindex [split $command " "] 0] ne "set_$kind\_delay"} continue
        if {![regexp {^\S+ (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -\S+)*) \[get_ports \{(\S+)\}\]$} $command \
                -> value clock flags port]} {
            error "unparsed $kind delay: $command"
        }
        set sides {}
        foreach flag $flags {
            switch -- $flag {
                -min { lappend sides min }
                -max { lappend sides max }
                -add_delay {}
                default { error "$kind delay with $flag is not handled: $command" }
            }
        }
        if {![llength $sides]} { set sides {min max} }
        if {[dict exists $delays $port clock] && [dict get $delays $port clock] ne $clock} {
            error "$port has $kind delays against two clocks"
        }
        dict set delays $port clock $clock
        foreach side $sides { dict set delays $port $side $value }
    }
    return $delays
}

# Board load, which must be the same on every output
proc output_load {commands} {
    set loads {}
    foreach command $commands {
        if {[lindex [split $command " "] 0] ne "set_load"} continue
        if {![regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $command -> value port]} {
            error "unparsed load: $command"
        }
        dict set loads $port $value
    }
    set outputs [lmap port [all_outputs] { get_full_name $port }]
    foreach port $outputs {
        if {![dict exists $loads $port]} { error "$port has no board load" }
    }
    set values [lsort -unique -real [lmap port $outputs { dict get $loads $port }]]
    if {[llength $values] != 1} { error "the outputs have different loads: $values" }
    format %.3f [lindex $values 0]
}

# Budget of a group of ports, which must be the same on every port
proc group_delay {delays ports side} {
    set values [lsort -unique -real [lmap port $ports {
        if {![dict exists $delays $port $side]} { error "$port has no $side delay" }
        dict get $delays $port $side
    }]]
    if {[llength $values] != 1} { error "the ports [join $ports {, }] have different $side delays: $values" }
    return [lindex $values 0]
}

proc group_clock {delays ports} {
    set clocks [lsort -unique [lmap port $ports { dict get $delays $port clock }]]
    if {[llength $clocks] != 1} { error "the ports [join $ports {, }] are timed against [join $clocks { and }]" }
    return [lindex $clocks 0]
}

proc expand_ports {patterns} {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    if {![llength $names]} { error "no ports match $patterns" }
    return [lsort -dictionary $names]
}

# Worst path end of one side through a port, captured by the given clock
proc worst_end {direction port side clock} {
    set ends [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1000 \
        -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} { error "no $side path $direction $port is captured by $clock" }
    return $worst
}

# Window that a group of inputs needs at its pins
# The required setup and hold are the budgets of the constraints less the worst slack.
proc input_window {item ports delays} {
    set clock [group_clock $delays $ports]
    set period [period_of $clock]
    set setup_budget [expr {$period - [seconds [group_delay $delays $ports max]]}]
    set hold_budget [seconds [group_delay $delays $ports min]]
    foreach side {max min} check {setup hold} {
        set worst ""
        foreach port $ports {
            set slack [[worst_end from $port $side $clock] slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_port $port
            }
        }
        set budget [set ${check}_budget]
        figure $item.${check}_budget [ns $budget]
        figure $item.${check}_slack [ns $worst]
        figure $item.${check}_required [ns [expr {$budget - $worst}]]
        name_figure $item.${check}_port $worst_port
    }
    figure $item.drive_earliest [format %.3f [group_delay $delays $ports min]]
    figure $item.drive_latest [format %.3f [group_delay $delays $ports max]]
}

# Change window of a group of outputs after the edge of its clock at the pins
# The latest change is the late data arrival after the early clock edge, and the earliest change the early arrival
# after the late edge, so neither takes credit for the clock path that data and clock share.
proc output_window {item ports delays reference} {
    set clock [group_clock $delays $ports]
    set period [period_of $clock]
    if {$reference eq "forwarded"} {
        set arrivals [clock_arrivals [sta::get_port_pin [get_ports $clock]] $clock]
        if {![dict exists $arrivals "rise min"] || ![dict exists $arrivals "rise max"]} {
            error "$clock has no rising edge at its pin"
        }
        set early_edge [dict get $arrivals "rise min"]
        set late_edge [dict get $arrivals "rise max"]
    } else {
        set early_edge [[sta::find_clock $clock] time rise]
        set late_edge $early_edge
    }
    set latest ""
    set earliest ""
    set setup_slack ""
    set hold_slack ""
    foreach port $ports {
        set end [worst_end to $port max $clock]
        set change [after_edge [launch_delay $end] $early_edge $period]
        if {$latest eq "" || $change > $latest} { set latest $change; set latest_port $port }
        if {$setup_slack eq "" || [$end slack] < $setup_slack} { set setup_slack [$end slack] }

        set end [worst_end to $port min $clock]
        set change [after_edge [launch_delay $end] $late_edge $period]
        if {$earliest eq "" || $change < $earliest} { set earliest $change; set earliest_port $port }
        if {$hold_slack eq "" || [$end slack] < $hold_slack} { set hold_slack [$end slack] }
    }
    if {$earliest > $latest} { error "the changes of $item span an edge of $clock" }
    figure $item.latest_change [ns $latest]
    name_figure $item.latest_port $latest_port
    figure $item.earliest_change [ns $earliest]
    name_figure $item.earliest_port $earliest_port
    figure $item.setup_offered [ns [expr {$period - $latest}]]
    figure $item.hold_offered [ns $earliest]
    figure $item.setup_slack [ns $setup_slack]
    figure $item.hold_slack [ns $hold_slack]
    figure $item.setup_asked [format %.3f [group_delay $delays $ports max]]
    figure $item.hold_asked [format %.3f [expr {-[group_delay $delays $ports min]}]]
}

# Arrival of a path end after the edge of its launching clock
proc launch_delay {end} {
    set path [$end path]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
        error "no launching clock in the tag [$path tag]"
    }
    expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}
}

# Time from the last clock edge at or before a change
proc after_edge {change edge period} {
    set after [expr {$change - $edge}]
    while {$after < 0} { set after [expr {$after + $period}] }
    while {$after >= $period} { set after [expr {$after - $period}] }
    return $after
}

# Arrivals of a clock at a pin, as {rise|fall min|max} -> time
proc clock_arrivals {pin clock} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} continue
                if {$name ne $clock} continue
                if {$kind eq "ideal"} { error "$clock is ideal at [get_full_name $pin]" }
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set key "$edge $side"
                set arrival [$path arrival]
                if {![dict exists $found $key]
                    || ($side eq "max" && $arrival > [dict get $found $key])
                    || ($side eq "min" && $arrival < [dict get $found $key])} {
                    dict set found $key $arrival
                }
            }
            $paths finish
        }
    }
    return $found
}

# Edges and duty cycle of a forwarded clock at its pin
# A generated clock's arrival at its own port holds the whole path from the clk pin, so the delay from the clk edge
# at its pin is the arrival less the generated edge's time.
proc forwarded_clock {clock} {
    set arrivals [clock_arrivals [sta::get_port_pin [get_ports $clock]] $clock]
    set period [period_of $clock]
    foreach side {min max} {
        foreach edge {rise fall} {
            set key "$edge $side"
            if {![dict exists $arrivals $key]} { error "$clock has no $side $edge arrival at its pin" }
            figure $clock.${edge}_delay_$side [ns [expr {[dict get $arrivals $key] - [[sta::find_clock $clock] time $edge]}]]
        }
        set high [expr {[dict get $arrivals "fall $side"] - [dict get $arrivals "rise $side"]}]
        while {$high <= 0} { set high [expr {$high + $period}] }
        while {$high >= $period} { set high [expr {$high - $period}] }
        figure $clock.duty_$side [format %.1f [expr {100.0 * $high / $period}]] %
    }
}

# Largest value of the check arcs of one role on a pin
proc check_value {pin role} {
    set value ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne $role} continue
        foreach arc [$edge timing_arcs] {
            foreach delay [$edge arc_delays $arc] {
                if {$value eq "" || $delay > $value} { set value $delay }
            }
        }
    }
    $edges finish
    if {$value eq ""} { error "[get_full_name $pin] has no $role check" }
    return $value
}

# Late arrival at a pin from the unclocked inputs
# The input domain's reset synchroniser also sees the reset request from the core, which arrives clocked by clk,
# so only the unclocked arrivals belong to the pin.
proc unclocked_arrival {pin edge} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ unclocked } [$path tag]]} continue
        if {$latest eq "" || [$path arrival] > $latest} { set latest [$path arrival] }
    }
    $paths finish
    if {$latest eq ""} { error "no unclocked $edge arrival at [get_full_name $pin]" }
    return $latest
}

# Synchroniser flop pins that an asynchronous input reaches
proc synchroniser_pins {port} {
    set pins {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        if {[$end check_role] ni {setup recovery}} continue
        set cell [get_cells -of_objects $pin]
        if {[get_pins -quiet [get_full_name $cell]/CLK] eq ""} continue
        lappend pins [get_full_name $pin]
    }
    if {![llength $pins]} { error "$port reaches no flop" }
    return [lsort -unique $pins]
}

# Delays, checks and clock of an asynchronous input's synchroniser
# A pulse is sampled for certain when it covers one period plus the stage's setup and hold at the flop, after the
# pad has stretched or shortened it by the difference of its rise and fall delays.
proc asynchronous_input {port} {
    set period [period_of clk]
    set stages [synchroniser_pins $port]
    set rise ""
    set fall ""
    set slack ""
    set bounds {}
    foreach stage $stages {
        foreach edge {rise fall} {
            set arrival [unclocked_arrival [get_pins $stage] $edge]
            if {[set $edge] eq "" || $arrival > [set $edge]} { set $edge $arrival }
        }
        set end [lindex [find_timing_paths -from [get_ports $port] -to [get_pins $stage] -path_delay max] 0]
        if {$end eq "" || ![$end is_path_delay]} { error "no bound of the constraints from $port to $stage" }
        if {$slack eq "" || [$end slack] < $slack} { set slack [$end slack] }
        lappend bounds [ns [expr {[$end data_required_time] + [$end margin]}]]
    }
    set bounds [lsort -unique $bounds]
    if {[llength $bounds] != 1} { error "$port has different bounds to its synchroniser: $bounds" }
    figure $port.delay_rise [ns $rise]
    figure $port.delay_fall [ns $fall]
    figure $port.bound [lindex $bounds 0]
    figure $port.bound_slack [ns $slack]
    name_figure $port.flops [join [lmap stage $stages { file dirname $stage }] ,]

    if {$port eq "rst_n"} {
        set width ""
        foreach stage $stages {
            set value [check_value [get_pins $stage] width]
            if {$width eq "" || $value > $width} { set width $value }
        }
        figure $port.reset_width [ns $width]
        figure $port.low_min [ns [expr {$width + $fall - $rise}]]
        return
    }

    set setup ""
    set hold ""
    set clock_min ""
    set clock_max ""
    foreach stage $stages {
        set value [check_value [get_pins $stage] setup]
        if {$setup eq "" || $value > $setup} { set setup $value }
        set value [check_value [get_pins $stage] hold]
        if {$hold eq "" || $value > $hold} { set hold $value }
        set arrivals [clock_arrivals [get_pins [file dirname $stage]/CLK] clk]
        if {![dict exists $arrivals "rise min"] || ![dict exists $arrivals "rise max"]} {
            error "clk reaches [file dirname $stage] without a rising edge"
        }
        set early [expr {[dict get $arrivals "rise min"] - [[sta::find_clock clk] time rise]}]
        set late [expr {[dict get $arrivals "rise max"] - [[sta::find_clock clk] time rise]}]
        if {$clock_min eq "" || $early < $clock_min} { set clock_min $early }
        if {$clock_max eq "" || $late > $clock_max} { set clock_max $late }
    }
    set latest [expr {$rise > $fall ? $rise : $fall}]
    figure $port.setup [ns $setup]
    figure $port.hold [ns $hold]
    figure $port.clock_min [ns $clock_min]
    figure $port.clock_max [ns $clock_max]
    figure $port.sample_offset [ns [expr {$latest + $setup - $clock_min}]]
    figure $port.high_min [ns [expr {$period + $setup + $hold + $rise - $fall}]]
    figure $port.low_min [ns [expr {$period + $setup + $hold + $fall - $rise}]]
}

# Remove the functional constraints
# Clocks take their uncertainty, port delays and clock exceptions with them. What the shift constraints set again
# (load, drive, derate) may stay, and anything else left behind stops the run.
proc clear_constraints {commands file} {
    foreach command $commands {
        if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $command -> port]} {
            unset_case_analysis [get_ports $port]
        }
    }
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} { delete_generated_clock $clock }
    }
    delete_clock [all_clocks]
    unset_path_exceptions -from [all_inputs]
    unset_path_exceptions -to [all_outputs]
    foreach command [loaded_constraints $file] {
        if {[lindex [split $command " "] 0] ni {current_design set_load set_driving_cell set_timing_derate}} {
            error "the functional constraints left behind: $command"
        }
    }
}

set role [setting FLAT_CORNER]
set reports [setting BOARD_TIMING_REPORTS]
file mkdir $reports
if {[catch {
    open_session
    name_figure views [join [lsort [lmap library [get_libs *] { get_name $library }]] ,]

    # Time the functional mode
    puts "session: functional figures at $corner"
    sta::worst_slack_cmd max
    set commands [loaded_constraints $reports/func_$role.sdc]
    set inputs [port_delays $commands input]
    set outputs [port_delays $commands output]
    figure func.period [ns [period_of clk]]
    figure func.load [output_load $commands] pF

    input_window event [expand_ports {ev_d[*] ev_valid ev_frame}] $inputs
    output_window res [expand_ports {res_d[*] res_valid}] $outputs forwarded
    output_window chg [expand_ports {chg_code[*] chg_dir[*] chg_strobe}] $outputs forwarded
    forwarded_clock res_clk
    forwarded_clock chg_clk
    foreach port {drop_sync stream_rdy rst_n} {
        asynchronous_input $port
    }

    # Switch to the shift mode
    set shift_sdc [need_file [setting BOARD_TIMING_SHIFT_SDC] "the shift constraints"]
    puts "session: clearing the functional constraints"
    clear_constraints $commands $reports/cleared_$role.sdc
    puts "session: reading $shift_sdc"
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]

    # Time the scan shift
    puts "session: shift figures at $corner"
    sta::worst_slack_cmd max
    set commands [loaded_constraints $reports/shift_$role.sdc]
    set inputs [port_delays $commands input]
    set outputs [port_delays $commands output]
    figure shift.period [ns [period_of clk]]

    set scan_in [expand_ports {ev_d[0] ev_d[1] ev_d[2] ev_d[3]}]
    set scan_out [expand_ports {res_d[0] res_d[1] res_d[2] res_d[3]}]
    set other_inputs [lsort -dictionary [lmap port [dict keys $inputs] {
        expr {$port in $scan_in || $port eq "scan_en" ? [continue] : $port}
    }]]
    set other_outputs [lsort -dictionary [lmap port [dict keys $outputs] {
        expr {$port in $scan_out ? [continue] : $port}
    }]]
    input_window shift.scan_in $scan_in $inputs
    input_window shift.scan_en scan_en $inputs
    input_window shift.other_in $other_inputs $inputs
    name_figure shift.other_in.ports [join $other_inputs ,]
    output_window shift.scan_out $scan_out $outputs clock
    output_window shift.other_out $other_outputs $outputs clock
    name_figure shift.other_out.ports [join $other_outputs ,]

    puts "board_timing: done $role"
} error]} {
    puts "ERROR board_timing: $error"
    exit 1
}
exit 0
