# GSC chip level, release 1.5, built from the patched copy of the sources

include = ["signoff/gsc.limits.toml", "signoff/gsc_chip.toml"]
design = "build/src/design.json"

[files]
synth = "build/gsc/synth.v"
odb = "build/gsc/final.odb"
gds = "build/gsc/final.gds"
