# Synthesis for either level

yosys -import

set level $::env(LEVEL)
set top $::env(TOP)
set out $::env(OUT_DIR)
set cell_lib $::env(CELL_LIB)
file mkdir $out
set started [clock seconds]
puts "synth: $level, top $top"

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# Read cells, macros and hardened blocks as black boxes
read_liberty -lib $cell_lib
foreach lib [env_list MACRO_LIBS] {
    read_liberty -lib $lib
}
foreach lib [env_list BLOCK_LIBS] {
    puts "synth: black box from $lib"
    read_liberty -lib $lib
}

# Read the RTL
set slang_args [list --top $top --ignore-assertions]
foreach module [env_list BLACKBOXES] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Elaborate and optimise generically
# Booth-encode the multipliers, which saves about a fifth of a tile's cells.
# State machines keep the RTL's encoding: recoded, u_dropt's out_kind gained two
# unnamed state bits that sign-off's rtl check could not pair with the RTL, and
# 42 registers downstream of them failed (run 9).
synth -top $top -flatten -booth -nofsm -run :fine
# At the chip, adders take a Sklansky prefix carry in place of a ripple: the
# comp to xform path then came 0.94 ns shorter (slow corner, no wires) for 0.2%
# more cell area. The tile meets its clock with ripple carry and keeps its netlist.
if {$level eq "gsc"} {
    opt -fast -full
    memory_map
    opt -full
    techmap -map +/techmap.v -map +/choices/sklansky.v
}
synth -top $top -flatten -noabc -nofsm -run fine:check
opt_clean -purge

# Name every flop after the signal it drives
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to the reset flop that has a scan twin
set flop_cell sg13g2_dfrbpq_1
set flop_dont_use {}
foreach pattern {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*} {
    lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$flop_dont_use
opt

# Write the drive and load for ABC
set abc_constr $out/abc.constr
set file [open $abc_constr w]
puts $file "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $file

# Map logic for the clock period
set abc_dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend abc_dont_use -dont_use $pattern
}
# Map with ABC's own delay script, since its buffering and sizing passes
# added half again as many cells and placement repairs timing anyway
abc -D $::env(CLOCK_PERIOD_PS) -constr $abc_constr \
    -liberty $cell_lib {*}$abc_dont_use
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer port feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Read cell areas from the Liberty files
set area [dict create]
foreach lib [concat [list $cell_lib] [env_list MACRO_LIBS] [env_list BLOCK_LIBS]] {
    set file [open $lib]
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set area $cell $value
            set cell ""
        }
    }
    close $file
}

# Count cells by kind
set counts [dict create]
foreach kind {all logic buffer tie flop macro block} {
    dict set counts $kind 0
    dict set counts ${kind}_area 0.0
}
dict for {type cell_area} $area {
    set found [string trim [tee -q -s result.string select -list $top/t:$type]]
    if {$found eq ""} continue
    set number [llength [split $found "\n"]]
    if {[string match sg13g2_buf_* $type]} {
        set kind buffer
    } elseif {$type in {sg13g2_tiehi sg13g2_tielo}} {
        set kind tie
    } elseif {[string match RM_IHPSG13_* $type] || [string match sg13g2_IOPad* $type]} {
        set kind macro
    } elseif {$type in [env_list BLACKBOXES]} {
        set kind block
    } else {
        set kind logic
        if {$type eq $flop_cell} {
            dict incr counts flop $number
        }
    }
    dict incr counts $kind $number
    dict set counts ${kind}_area [expr {[dict get $counts ${kind}_area] + $number * $cell_area}]
    if {$kind in {logic buffer tie}} {
        dict incr counts all $number
        dict set counts all_area [expr {[dict get $counts all_area] + $number * $cell_area}]
    }
}

# Stop on a cell that no Liberty file describes
set total [llength [split [string trim [tee -q -s result.string select -list $top/c:*]] "\n"]]
set known [expr {[dict get $counts all] + [dict get $counts macro] + [dict get $counts block]}]
if {$total != $known} {
    error "synth: [expr {$total - $known}] of $total cells have no Liberty area"
}

# Write the cell report
set report [open $out/synth.rpt w]
puts $report "synthesis of $top ($level) at [expr {$::env(CLOCK_PERIOD_PS) / 1000.0}] ns, [file tail $cell_lib]"
puts $report [format "%-34s %8s %12s" "" cells "area um2"]
puts $report [format "%-34s %8d %12.1f" "logic cells (no buffers or ties)" \
    [dict get $counts logic] [dict get $counts logic_area]]
puts $report [format "%-34s %8d" "  of which flops" [dict get $counts flop]]
puts $report [format "%-34s %8d %12.1f" "buffers" [dict get $counts buffer] [dict get $counts buffer_area]]
puts $report [format "%-34s %8d %12.1f" "ties" [dict get $counts tie] [dict get $counts tie_area]]
puts $report [format "%-34s %8d %12.1f" "all standard cells" [dict get $counts all] [dict get $counts all_area]]
puts $report [format "%-34s %8d %12.1f" "macros and pads" [dict get $counts macro] [dict get $counts macro_area]]
puts $report [format "%-34s %8d %12.1f" "hardened blocks" [dict get $counts block] [dict get $counts block_area]]
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
puts [exec cat $out/synth.rpt]
