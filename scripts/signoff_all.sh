#!/bin/bash
# Full build and sign-off of both levels

cd "$(dirname "$0")/.."
threads=${THREADS:-4}
build=${BUILD_ROOT:-build}
# RECORD=1 renews runs/signoff.csv with both levels' figures, after a change
# that moves them; commit the file afterwards
# RECORD_ECO=1 does so for the ECO chip alone, whose first run has no row yet
record=()
if [ -n "${RECORD:-}" ]; then record=(--record); fi
record_eco=("${record[@]}")
if [ -n "${RECORD_ECO:-}" ]; then record_eco=(--record); fi
summary=$build/signoff_all.txt
mkdir -p "$build"
: > "$summary"
failed=0

# Run one step, time it and note its verdict
step() {
    local name=$1
    shift
    local log=$build/logs_signoff_all/$name.log
    mkdir -p "$(dirname "$log")"
    local started=$SECONDS
    echo "signoff-all: $name running, log $log"
    if "$@" > "$log" 2>&1; then
        status=pass
    else
        status=FAIL
        failed=1
    fi
    local verdict
    verdict=$(grep -o 'SIGNOFF [A-Z]*' "$log" | tail -n 1)
    printf '%-22s %-5s %6d s  %s\n' "$name" "$status" $((SECONDS - started)) "$verdict" | tee -a "$summary"
}

# Build both levels from their sources, and sign off the tile
step build_ecu make finish-ecu views-ecu THREADS="$threads"
step build_gsc make stream-gsc THREADS="$threads"
step signoff_ecu signoff run signoff/ecu.toml -j "$threads" --out "$build/signoff/ecu" "${record[@]}"

# Sign off the release chip beside the ECO's build, then the ECO chip
# The release's sign-off takes half the threads while the ECO stages run.
half=$(( (threads + 1) / 2 ))
( step signoff_gsc signoff run signoff/gsc.toml -j "$half" --out "$build/signoff/gsc" "${record[@]}"
  echo "$failed" > "$build/signoff_gsc.failed" ) &
release_signoff=$!
step build_gsc_eco1 make stream-gsc-eco1 eco1-src THREADS="$threads"
step eco1_place_bad_case make eco1-place-bad THREADS="$threads"
wait $release_signoff
if [ "$(cat "$build/signoff_gsc.failed")" != 0 ]; then failed=1; fi
step signoff_gsc_eco1 signoff run signoff/gsc_eco1.toml -j "$threads" --out "$build/signoff/gsc_eco1" "${record_eco[@]}"

# Measure what sign-off does not, on the ECO chip, which is what ships
eco=(MEASURE=$build/measure_eco1 MEASURE_GSC_RUN=$build/signoff/gsc_eco1 MEASURE_GSC_ODB=$build/gsc_eco1/final.odb
     MEASURE_GSC_HOLD_CELLS=$build/gsc_eco1/hold_cells "MEASURE_GSC_HOLD_STAGES=cts route eco1 eco2 eco1_time eco1_time2"
     SCAN_FLUSH_DIR=$build/scanflush_eco1 SCAN_FLUSH_GSC_NETLIST=$build/gsc_eco1/final.v
     SCAN_FLUSH_GSC_CHAINS=$build/gsc_eco1/scan_chains.txt XCHECK_SOURCES=$build/gsc_eco1/src)
for target in measure-flat-timing measure-clock measure-hold-area measure-utilization measure-ir \
    measure-current measure-pinout scan-flush-ecu scan-flush-gsc xcheck; do
    step "$target" make "$target" THREADS="$threads" "${eco[@]}"
done

echo "signoff-all: summary in $summary"
cat "$summary"
exit $failed
