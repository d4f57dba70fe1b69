#!/bin/bash
# Read every hand-off view back, one line each: PASS or FAIL
#
# Usage: handoff_check.sh DIR
# Each view is loaded into the tool that reads it (doc/handoff.rst): the
# manifest is checked against the folder, GDS in KLayout, LEF in OpenROAD,
# netlists in Yosys, Liberty, SPEF and SDC in OpenSTA. A view that is missing
# or empty fails without a tool. Settings (environment), from flow/handoff.mk:
#   HANDOFF_FILES            the views' file names
#   HANDOFF_CHECK_LOGS       a folder for the logs, emptied first
#   HANDOFF_CHECK_JOBS       checks run at once
#   HANDOFF_CHECK_LIBS_<corner>  each corner's Liberty: cells, pads, SRAMs
#   HANDOFF_CHECK_SDC_CORNER the corner at which the constraints are read
#   HANDOFF_TECH_LEF, HANDOFF_BLACK_BOXES, HANDOFF_BLACK_BOX_LEFS, HANDOFF_TILE_COPIES, PYTHON_EXE
# Exits 1 when any view fails.

cd "$(dirname "$0")/.."
dir=${1:?usage: handoff_check.sh DIR}
logs=${HANDOFF_CHECK_LOGS:?HANDOFF_CHECK_LOGS is not set}
jobs=${HANDOFF_CHECK_JOBS:-4}
: "${HANDOFF_FILES:?HANDOFF_FILES is not set}"
rm -rf "$logs"
mkdir -p "$logs"

sta_check=(sta -no_init -no_splash -exit -threads 1 scripts/handoff_check.tcl)

corner_libs() {
    local var=HANDOFF_CHECK_LIBS_$1
    [ -n "${!var}" ] || { echo "FAIL $name: no Liberty named for the corner $1"; return 1; }
    echo "${!var}"
}

# Run the check of one view, with its output in its log
run_check() {
    local name=$1 path=$dir/$1
    local stem=${name%.*} kind=${name##*.}
    local level=${stem%%_*}
    local rest=${stem#"$level"}
    rest=${rest#_}
    local tile=(CHECK_TILE=none)
    [ "$level" = gsc ] && tile=(CHECK_TILE=ecu CHECK_TILE_COPIES="$HANDOFF_TILE_COPIES"
        CHECK_BLACK_BOXES="$HANDOFF_BLACK_BOXES")
    local common=(CHECK_NAME="$name" CHECK_VIEW="$path" CHECK_TOP="$level" CHECK_NETLIST="$dir/$level.v"
        CHECK_WORK="$logs/work_$stem")
    case $kind in
        tsv)
            python3 scripts/handoff_manifest.py check --dir "$dir" --expect $HANDOFF_FILES ;;
        gds)
            local chip=()
            [ "$level" = gsc ] && chip=(--seal-ring --fill --tile ecu --copies "$HANDOFF_TILE_COPIES")
            "$PYTHON_EXE" scripts/handoff_check_gds.py --name "$name" --gds "$path" --top "$level" "${chip[@]}" ;;
        lef)
            env "${common[@]}" CHECK_KIND=lef CHECK_TECH_LEF="$HANDOFF_TECH_LEF" \
                openroad -no_init -exit -threads 1 scripts/handoff_check.tcl ;;
        v)
            local libs
            libs=$(corner_libs "$HANDOFF_CHECK_SDC_CORNER") || return 1
            env "${common[@]}" "${tile[@]}" CHECK_LIBS="$libs" CHECK_BLACK_BOX_LEFS="$HANDOFF_BLACK_BOX_LEFS" \
                yosys -q -c scripts/handoff_check_yosys.tcl ;;
        lib)
            local libs sdc=none
            libs=$(corner_libs "$rest") || return 1
            # The chip's constraints name ports only and apply to its model; the tile's measure its registers.
            [ "$level" = gsc ] && sdc=$dir/gsc_func.sdc
            env "${common[@]}" CHECK_KIND=liberty CHECK_LIBS="$libs" CHECK_SDC="$sdc" "${sta_check[@]}" ;;
        spef)
            local libs
            libs=$(corner_libs "$rest") || return 1
            env "${common[@]}" "${tile[@]}" CHECK_KIND=spef CHECK_LIBS="$libs" CHECK_CORNER="$rest" \
                CHECK_TILE_SPEF="$dir/ecu_$rest.spef" "${sta_check[@]}" ;;
        sdc)
            local libs corner=$HANDOFF_CHECK_SDC_CORNER
            libs=$(corner_libs "$corner") || return 1
            env "${common[@]}" "${tile[@]}" CHECK_KIND=sdc CHECK_LIBS="$libs" CHECK_CORNER="$corner" \
                CHECK_SPEF="$dir/${level}_$corner.spef" CHECK_TILE_SPEF="$dir/ecu_$corner.spef" "${sta_check[@]}" ;;
        *)
            echo "FAIL $name: no check reads a .$kind view"
            return 1 ;;
    esac
}

# Check one view and print its line
check_view() {
    local name=$1 path=$dir/$1 log=$logs/$1.log
    if [ ! -e "$path" ]; then
        echo "FAIL $name: missing"
        return
    fi
    if [ ! -s "$path" ]; then
        echo "FAIL $name: empty (0 bytes)"
        return
    fi
    run_check "$name" > "$log" 2>&1
    local status=$?
    local line
    line=$(awk -v pass="PASS $name: " -v fail="FAIL $name: " \
        'index($0, pass) == 1 || index($0, fail) == 1 { line = $0 } END { print line }' "$log")
    if [ -z "$line" ]; then
        line="FAIL $name: the check stopped (exit $status) without a verdict; see $log"
    elif [ "$status" -ne 0 ] && [ "${line%% *}" = PASS ]; then
        line="FAIL $name: the check printed PASS but exited $status; see $log"
    fi
    echo "$line"
}

names=(MANIFEST.tsv $HANDOFF_FILES)
for name in "${names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    check_view "$name" > "$logs/$name.verdict" &
done
wait

passed=0
failed=0
for name in "${names[@]}"; do
    line=$(cat "$logs/$name.verdict")
    echo "$line"
    if [ "${line%% *}" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "handoff-check: $dir: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
