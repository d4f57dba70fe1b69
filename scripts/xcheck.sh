#!/bin/bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

# The chip is built from the patched copy of its sources that make src writes
sources=${XCHECK_SOURCES:?XCHECK_SOURCES names the patched copy of the sources}
out=build/xcheck
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

# Strip the kit cells' timing blocks in a run-time copy, since Icarus cannot
# take their edge-sensitive ifnone paths
echo "xcheck: preparing cell models"
sed -e '/^\s*specify/,/^\s*endspecify/d' "$cells/sg13g2_stdcell.v" > "$out/cells.v"

# Build the chip from the design's own file list
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$sources/design.json")
echo "xcheck: building from $sources"
iverilog -g2012 -DFUNCTIONAL -o "$out/sim" "$sources/tb/gsc_xcheck_tb.v" $rtl "$out/cells.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$pads"

echo "xcheck: running $*"
vvp -n "$out/sim" "$@" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
