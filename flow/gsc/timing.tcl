# Timing session of the chip's later stages
#
# The clock tree, routing and ECO stages time the chip in four scenes: the
# functional and the shift mode, each at the slow and the fast corner, as
# sign-off does. Repair then sees the shift mode's hold paths (the scan inputs
# into each chain's first flop, the reset bypass), which a session of the
# functional mode alone leaves untouched.

source flow/parasitics.tcl
set timing_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set timing_modes [list func $func_sdc shift $shift_sdc]
set timing_scenes {}
foreach {mode sdc} $timing_modes {
    foreach {corner name} $timing_corners { lappend timing_scenes ${mode}_$corner }
}

# Run a script with the constraints of one mode
# set_mode does not change the mode that constraint commands go to in this
# OpenSTA; the command scene does.
proc in_mode {mode script} {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    uplevel 1 $script
}

# Read the Liberty of both corners and the constraints of both modes
proc read_timing {tree_built} {
    global timing_corners timing_modes platform
    foreach {corner name} $timing_corners {
        foreach lib [corner_libs $name] { read_liberty $lib }
    }
    set ::clock_tree_built $tree_built
    foreach {mode sdc} $timing_modes {
        read_sdc -mode $mode $sdc
    }
    foreach {mode sdc} $timing_modes {
        foreach {corner name} $timing_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $name]
        }
    }
    foreach {mode sdc} $timing_modes {
        in_mode $mode {
            # Hold every net to 1.0 ns of slew
            # The kit's default of 2.5 ns let a nor4_1 drive a clock gate's
            # enable over 2 mm (7.8 ns once routed) and an output flop drive
            # its scan link over 3 mm.
            set_max_transition 1.0 [current_design]
            if {$tree_built} { set_propagated_clock [all_clocks] }
        }
    }
    source $platform/setRC.tcl
    set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

    # Keep the weakest buffer out of repair, as at placement
    set_dont_use [get_lib_cells sg13g2_buf_1]
}

# Leave the forwarded outputs out of repair, or take them in again
# In one session with both corners, the forwarded clocks' latency mixes the
# corners' pad delays, so these outputs read several ns wrong both ways. They
# are timed one corner at a time, as sign-off does.
proc forwarded_outputs {}  {
    return [get_ports {res_d[*] res_valid chg_code[*] chg_dir[*] chg_strobe}]
}
proc leave_out_forwarded_outputs {} {
    in_mode func { set_false_path -to [forwarded_outputs] }
}
proc take_in_forwarded_outputs {} {
    in_mode func { unset_path_exceptions -to [forwarded_outputs] }
}

# Worst setup and hold slack of every scene, one line each
proc scene_slacks {} {
    global timing_scenes
    set lines {}
    foreach name $timing_scenes {
        set scene [sta::find_scene $name]
        lappend lines [format "%-10s setup WNS %s ns, TNS %s ns, hold WNS %s ns" $name \
            [sta::format_time [sta::worst_slack_scene $scene max] 3] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] \
            [sta::format_time [sta::worst_slack_scene $scene min] 3]]
    }
    return [join $lines \n]
}

# Paths, slew, capacitance and fanout of every scene into one report
proc report_scenes {file} {
    global timing_scenes
    set out [open $file w]
    close $out
    foreach name $timing_scenes {
        foreach delay {max min} {
            tee -file $file -append -quiet [list report_checks -scenes $name -path_delay $delay \
                -group_path_count 5 -format full_clock_expanded -digits 3]
        }
    }
    tee -file $file -append -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
}

# Read extracted parasitics into every scene, scaled to its corner
proc read_routed_parasitics {spef} {
    global timing_modes
    foreach corner {slow fast} {
        set copy [corner_spef $spef $corner]
        foreach {mode sdc} $timing_modes {
            read_spef -corner ${mode}_$corner $copy
        }
    }
}
