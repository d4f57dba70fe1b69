# GSC gate sort controller, chip level after its first functional ECO
# (single-cell sort mode). The limits are the chip's, unchanged.
kind = "block"
kit = "ihp-sg13g2"

# Planned size of this level alone, tiles excluded: a ceiling at twice the
# estimate of 9,400 cells (the whole chip is about 31,000 cells).
cells = 18800

# Setup at the slow corner (1.08 V, 125 C); hold also at the fast corner.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static IR drop per rail: 3% in all, shared as 2% at the chip level and 1%
# inside each tile, since the drops add.
[limits]
ir_drop_pct = 2

[decks]
density = true             # the chip is filled

# Core clock and the digitizer's forwarded clock: 100 MHz.
[[timing.clock]]
name = ["clk", "ev_clk"]
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# Every other clock in the functional mode (the two forwarded output clocks).
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# Scan shift at 25 MHz through the core clock pin.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# Event inputs: 1.0 ns min, 5.0 ns max after the digitizer clock at its pin.
[[timing.port]]
name = ["ev_d*", "ev_valid", "ev_frame"]
modes = ["func"]
input_ns = [1.0, 5.0]
against = "pin"

# Result and charge outputs: 3.5 ns setup and 1.0 ns hold at the board receiver
# against their forwarded clock.
[[timing.port]]
name = ["res_d*", "res_valid", "chg_code*", "chg_dir*", "chg_strobe"]
modes = ["func"]
output_ns = [-1.0, 3.5]
against = "pin"

# Every output drives 10 pF on the board, in every mode.
[[timing.port]]
name = ["*"]
load_ff = 10000

# Throughput: one event every 32 core cycles. The workload run prints
# 'FIGURE event_interval_cycles N'.
[[goal]]
figure = "bench_event_interval_cycles"
max = 32

# Latency: at most 136 core cycles from an event's last word at the pins to
# its result record (the board's abort window). The workload run prints
# 'FIGURE latency_cycles N'.
[[goal]]
figure = "bench_latency_cycles"
max = 136

# Signal and clock wires on Metal1 to Metal5; the grid also uses TopMetal1 and
# TopMetal2. The chip's ports are the bond pads on TopMetal2, which the routing
# check's top_layer counts as nets above it, so the rule is held on the routed
# wire lengths of the two top metals instead.
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# Die fixed at RTL freeze: 2,427 um square (5,890,329 um2), set by 53% core
# utilization, which is larger than the pad ring's need.
[[goal]]
figure = "die_area_um2"
min = 5889000
max = 5891000
