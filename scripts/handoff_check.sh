#!/bin/bash
# Read-back of the hand-off views

cd "$(dirname "$0")/.."
dir=${1:?usage: handoff_check.sh DIR}
logs=${HANDOFF_CHECK_LOGS:?HANDOFF_CHECK_LOGS is not set}
jobs=${HANDOFF_CHECK_JOBS:-4}
: "${HANDOFF_FILES:?HANDOFF_FILES is not set}"
rm -rf "$logs"
mkdir -p "$logs"

sta_check=(sta -no_init -no_splash -exit -threads 1 scripts/handoff_check.tcl)

# Name one corner's Liberty
corner_libs() {
    local var=HANDOFF_CHECK_LIBS_$1
    [ -n "${!var}" ] || { echo "FAIL $name: no Liberty named for the corner $1"; return 1; }
    echo "${!var}"
}

# Read one view back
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
            # Time only the chip's model with its own constraints, because they name
            # ports only. The tile's constraints budget its registers.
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

# Check one view
check_view() {
    local name=$1 path=$dir/$1 log=$logs/$1.log

    # Missing or empty view
    if [ ! -e "$path" ]; then
        echo "FAIL $name: missing"
        return
    fi
    if [ ! -s "$path" ]; then
        echo "FAIL $name: empty (0 bytes)"
        return
    fi

    # Take the last verdict
    # A tool that stops without a verdict, or prints PASS and then exits
    # nonzero, fails the view.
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

# Check the views in parallel
names=(MANIFEST.tsv $HANDOFF_FILES)
for name in "${names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    check_view "$name" > "$logs/$name.verdict" &
done
wait

# Print the verdicts in order
passed=0
failed=0
for name in "${names[@]}"; do
    line=$(cat "$logs/$name.verdict")
    echo "$line"
    if [ "${line%% *}" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "handoff-check: $dir: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
