# Edge-crossing tile
include = "signoff/ecu.limits.toml"
design = "designs/ecu.json"

[files]
synth = "build/ecu/synth.v"
odb = "build/ecu/6_final.odb"
gds = "build/ecu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecu_shift.sdc"]

# Port budgets, given by the chip: inputs from spine registers arrive by
# 4.0 ns, and outputs leave within 4.0 ns of the mean clock at the registers,
# the registered crossing results within 2.5 ns.
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 30

# Registered outputs leave within 2.5 ns, the read-back bus within 4.0 ns
[[timing.port]]
name = ["x_*"]
modes = ["func"]
output_ns = [0.0, 7.5]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The tile is tested where it stands in the chip's bench, which needs the
# chip's other SRAMs and its pads
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Scan, inserted by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin after synthesis and stitches the tile's one chain by location"
