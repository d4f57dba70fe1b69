# GSC chip level, release 1.2

include = ["signoff/gsc.limits.toml", "signoff/gsc_chip.toml"]
design = "design.json"

[files]
synth = "build/gsc/synth.v"
odb = "build/gsc/final.odb"
gds = "build/gsc/final.gds"
