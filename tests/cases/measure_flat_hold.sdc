# Tile constraints with 1 ns of hold uncertainty

source constraints/ecu_func.sdc

# Raise the hold uncertainty above every hold slack of the tile
set_clock_uncertainty -hold 1.0 [get_clocks clk]
