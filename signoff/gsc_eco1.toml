# GSC chip level, release 1.3: ECO 1 (single-cell sort mode) on release 1.2
#
# The frozen table starts from the release's final database and keeps its
# ports, pins, pin order, outline, placement and clock tree. make writes it
# from the ECO stages' list of changes (scripts/eco_frozen.py), and
# signoff/gsc_eco1_frozen.toml is the release run's copy, which make
# eco1-frozen-check holds to each build.

include = ["signoff/gsc_eco1.limits.toml", "signoff/gsc_chip.toml", "build/gsc_eco1/frozen.toml"]
design = "build/gsc_eco1/src/design.json"

[files]
synth = "build/gsc_eco1/synth.v"
odb = "build/gsc_eco1/final.odb"
gds = "build/gsc_eco1/final.gds"

# Cells added: the patched netlist's cones of the 369 changed endpoints hold
# 2,647 cells, and the release grew by 1.381 from its synthesized cells
# (16,485) to its placed cells (22,763) in repair, tree and hold, so the
# cones need at most 3,655 cells and the 5 new flops.
[[goal]]
figure = "cells_added"
max = 3660

# Cells removed: the release netlist's cones of the same endpoints hold 2,667
# cells, 3,683 once grown by the same ratio.
[[goal]]
figure = "cells_removed"
max = 3683

# Nets routed again: every such net has a pin on a cell of the two cones,
# which have 19,847 pins.
[[goal]]
figure = "nets_rerouted"
max = 19847

# Slack no worse than release 1.2's (run 16) by more than 10 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.128

[[goal]]
figure = "hold_slack_ns"
min = 0.015
