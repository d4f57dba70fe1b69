#!/bin/bash
# Project tests

cd "$(dirname "$0")/.."
threads=${THREADS:-4}
logs=build/tests
mkdir -p "$logs"
passed=0
failed=0
missed=()

# Count one test's result, and show the end of its log when it failed
count_result() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" = pass ]; then
        passed=$((passed + 1))
        echo "test $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "test $name: FAIL ($seconds s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Run one test and keep its log
run_test() {
    local name=$1
    shift
    local started=$SECONDS status=pass
    echo "test $name: running"
    "$@" > "$logs/$name.log" 2>&1 || status=FAIL
    count_result "$name" "$status" $((SECONDS - started))
}

# Start a test in the background, and count it when collected
# The sign-off checks on the sources need nothing that the flow builds, so
# they run beside the tile flow.
background=()
run_test_background() {
    local name=$1
    shift
    echo "test $name: started in the background"
    ( started=$SECONDS
      if "$@" > "$logs/$name.log" 2>&1; then echo "pass $((SECONDS - started))"; else echo "FAIL $((SECONDS - started))"; fi
    ) > "$logs/$name.status" &
    background+=("$name:$!")
}
collect_background() {
    local item name pid status seconds
    for item in "${background[@]}"; do
        name=${item%%:*}
        pid=${item##*:}
        wait "$pid" || true
        status=FAIL
        seconds=?
        read -r status seconds < "$logs/$name.status" || true
        count_result "$name" "$status" "$seconds"
    done
    background=()
}

# Patched copy of the chip's sources, and a patch that must not apply
run_test src make src
run_test src_patch_bad_case make src-patch-bad

# Sign-off on the sources: lock, design description, bench runs and mutants
run_test_background signoff_gsc_function signoff run signoff/gsc.toml --only lock,design,bench,mutants \
    -j "$threads" --out build/signoff/ci_gsc
run_test_background signoff_ecu_function signoff run signoff/ecu.toml --only lock,design,bench,mutants \
    -j "$threads" --out build/signoff/ci_ecu

# Four-state reset check and its bad case
run_test xcheck make xcheck
run_test xcheck_bad_case make xcheck-bad

# Tile flow through placement, its checks and their bad cases
run_test flow_ecu make ci-flow THREADS="$threads"
run_test flow_ecu_bad_cases make ci-flow-bad THREADS="$threads"

# Constraints and taps of both levels before routing
run_test early_ecu signoff run signoff/ecu.toml --early build/ecu/4_place.odb \
    --out build/signoff/ci_ecu_early
run_test views_ecu make views-ecu THREADS="$threads"
run_test views_ecu_bad_case make ci-views-bad THREADS="$threads"
run_test synth_gsc make synth-gsc THREADS="$threads"
run_test early_gsc_signoff signoff run signoff/gsc.toml --early build/gsc/synth.v \
    --out build/signoff/ci_gsc_early

# Chip floorplan and scan targets, and the check's own bad case
run_test floorplan_gsc make check-gsc THREADS="$threads"
run_test floorplan_gsc_bad_case make check-gsc-bad THREADS="$threads"

# Scan flush of the routed tile and its broken-chain case
run_test scan_flush_ecu make scan-flush-ecu
run_test scan_flush_bad_case make scan-flush-bad

# Own measurements, each on an input that it must refuse
run_test signoff_ecu_timing_ir signoff run signoff/ecu.toml --only timing,ir,power,grid \
    -j "$threads" --out build/signoff/ecu
for check in flat-timing clock hold-area utilization ir current pinout; do
    run_test "measure_${check//-/_}_bad_case" make "measure-$check-bad" THREADS="$threads" \
        MEASURE_GSC_ODB=build/gsc/5_place.odb
done
run_test utilization_gsc make measure-utilization THREADS="$threads" MEASURE_GSC_ODB=build/gsc/5_place.odb
run_test measure_pad_list_bad_case make measure-pad-list-bad THREADS="$threads"
run_test pinout_gsc make measure-pinout MEASURE_GSC_ODB=build/gsc/5_place.odb

# Collect the background tests
collect_background

# Summary
if [ "$failed" -gt 0 ]; then
    echo "failed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
