# Design slew limit of the chip's later stages

# Hold every net to 1.0 ns of slew
# The kit's default of 2.5 ns let a nor4_1 drive a clock gate's enable over
# 2 mm (7.8 ns once routed) and an output flop drive its scan link over 3 mm.
set_max_transition 1.0 [current_design]
