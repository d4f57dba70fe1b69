# GSC chip, settings that the release and its ECOs share

# The chip's decks and gate-level runs take several times a block's
patience = 4

[vars]
ecu_views = "build/ecu/views"

[[mode]]
name = "func"
sdc = ["constraints/gsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsc_shift.sdc"]

# Pad Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# Hardened edge-crossing tile
[[macro]]
name = "ecu"
lef = "$ecu_views/ecu.lef"
gds = "build/ecu/6_final.gds"
lib = { slow = "$ecu_views/ecu_slow_1p08V_125C.lib", typical = "$ecu_views/ecu_typ_1p20V_25C.lib", fast = "$ecu_views/ecu_fast_1p32V_m40C.lib" }

# Board drive at every input
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# Tester budgets in scan shift, against clk at its pin, derived in the shift SDC
# The tester drives every input between 5 ns and 10 ns after the clk edge, in
# the 40 ns shift cycle (GSC specification, Clocks, resets and modes).
[[timing.port]]
name = ["ev_d*", "ev_valid", "ev_frame", "scan_en", "rst_n"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["res_d*", "res_valid", "chg_code*", "chg_dir*", "chg_strobe"]
modes = ["shift"]
output_ns = [-1.0, 10.0]

# Output pads into the board
[[timing.macro_pin]]
name = ["u_pad_res_*/pad", "u_pad_chg_*/pad", "u_pad_fault/pad"]
reason = "every output drives the board's 10 pF, above the pad's 2.1 pF Liberty limit; its tables reach 15 pF"

# Event FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_evin.u_fifo.g_sync*.u_write_gray.d", "u_core.u_evin.u_fifo.g_sync*.u_read_gray.d"]
reason = "Gray-coded FIFO pointers between ev_clk and clk, one two-flop synchroniser a bit"

# Lost-packet count
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_evin.u_parser.g_lost_sync*.u_sync.d"]
reason = "two-bit Gray count of packets that lost a word, from ev_clk to the parser on clk"

# Event FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_evin.u_fifo.entries"]
reason = "FIFO words written on ev_clk and read on clk only behind the synchronised write pointer"

# Input domain release back to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clkrst.u_input_reset.released"]
reason = "the input domain's reset, released on ev_clk, is brought back to clk by a two-flop synchroniser"

# Fluidics inputs
[[crossing]]
scheme = "synchroniser"
from = ["drop_sync", "stream_rdy"]
reason = "outside pins from the fluidics controller, each through a two-flop synchroniser"

# Resets in the functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.input_reset_request"]
modes = ["func"]
reason = "the pin and the configuration's input reset assert asynchronously and release through a two-flop synchroniser in each domain"

# Reset in the shift mode
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test the reset synchronisers are bypassed and the tester holds rst_n high through shift and capture"

# Scan, inserted by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "ecu/scan_in" = 0 }
ports = []
stage = "layout"
reason = "the flow replaces every flop by its scan twin after synthesis and stitches four chains by location, from ev_d[3:0] through the tiles' chains to the res_d[3:0] test muxes; each tile's scan_in, tied low in the RTL, is driven by a chain in the layout and is read only in shift"
