#!/bin/bash
# Full build and sign-off of both levels

cd "$(dirname "$0")/.."
threads=${THREADS:-4}
build=${BUILD_ROOT:-build}
# RECORD=1 renews runs/signoff.csv with both levels' figures, after a change
# that moves them; commit the file afterwards
record=()
if [ -n "${RECORD:-}" ]; then record=(--record); fi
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

# Build both levels from their sources, and sign off each
step build_ecu make finish-ecu views-ecu THREADS="$threads"
step build_gsc make stream-gsc src THREADS="$threads"
step signoff_ecu signoff run signoff/ecu.toml -j "$threads" --out "$build/signoff/ecu" "${record[@]}"
step signoff_gsc signoff run signoff/gsc.toml -j "$threads" --out "$build/signoff/gsc" "${record[@]}"

# Measure what sign-off does not
for target in measure-flat-timing measure-clock measure-hold-area measure-utilization measure-ir \
    measure-current measure-pinout scan-flush-ecu scan-flush-gsc xcheck; do
    step "$target" make "$target" THREADS="$threads"
done

echo "signoff-all: summary in $summary"
cat "$summary"
exit $failed
