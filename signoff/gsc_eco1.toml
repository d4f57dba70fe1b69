# GSC chip level, release 1.3: ECO 1 (single-cell sort mode) on release 1.2

include = ["signoff/gsc_eco1.limits.toml", "signoff/gsc_chip.toml", "signoff/gsc_eco1_frozen.toml"]
design = "build/gsc_eco1/src/design.json"

[files]
synth = "build/gsc_eco1/synth.v"
odb = "build/gsc_eco1/final.odb"
gds = "build/gsc_eco1/final.gds"
