# Generic netlist for the ECO's comparison

yosys -import

set top $::env(TOP)
set level gsc
puts "eco-generic: $top from [llength $::env(RTL_FILES)] files"

# Read cells, macros and the tile as black boxes
read_liberty -lib $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
}
read_liberty -lib $::env(BLOCK_LIBS)

# Elaborate and map to generic gates as synthesis does, up to the flops' names
# The steps repeat the release's synthesis ahead of flop mapping and ABC, so
# that registers carry the same names and unchanged logic the same structure.
set slang_args [list --top $top --ignore-assertions]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
synth -top $top -flatten -booth -nofsm -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/sklansky.v
synth -top $top -flatten -noabc -nofsm -run fine:check
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT)
