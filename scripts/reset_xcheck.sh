#!/usr/bin/env bash
# Reset X check driver
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
scripts="$root/scripts"
expect_failure=0
rtl=0
case "${1:-}" in
    --expect-failure) expect_failure=1; shift ;;
    --rtl) rtl=1; shift ;;
esac
if { [ "$rtl" -eq 1 ] && [ $# -ne 0 ]; } || { [ "$rtl" -eq 0 ] && { [ $# -ne 1 ] || [ ! -f "$1" ]; }; }; then
    echo "usage: reset_xcheck.sh [--expect-failure] DATABASE" >&2
    echo "       reset_xcheck.sh --rtl" >&2
    exit 2
fi

# Check the tools and models
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
models=("$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
sequential="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
macros=("$root/sim/macros/fakeram_256x128.v" "$root/sim/macros/fakeregfile_128x64.v")
for tool in openroad iverilog vvp timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL reset_xcheck: $tool is not on the path"
        exit 1
    fi
done
for model in "${models[@]}" "$sequential" "${macros[@]}" "$root/sim/cells/ICGx1_ASAP7_75t_L.v"; do
    if [ ! -f "$model" ]; then
        echo "FAIL reset_xcheck: no model $model"
        exit 1
    fi
done

# Compile and run the bench on a list of sources
simulate() {
    local work="$1"
    shift
    local start=$SECONDS
    echo "reset_xcheck: compiling with Icarus"
    if ! timeout 900 iverilog -g2005 -o "$work/bench.vvp" -s reset_xcheck_tb "$scripts/reset_xcheck_tb.v" "$@" \
        >"$work/compile.log" 2>&1; then
        grep -iE "error" "$work/compile.log" | head -5 || tail -5 "$work/compile.log"
        echo "FAIL reset_xcheck: the bench did not compile (see $work/compile.log)"
        return 1
    fi
    echo "reset_xcheck: simulating ($((SECONDS - start)) s)"
    local status=0
    timeout 1800 vvp -n "$work/bench.vvp" >"$work/simulate.log" 2>&1 || status=$?
    grep -E "^(reset_xcheck|FAIL)" "$work/simulate.log" || true
    echo "reset_xcheck: compile and simulation took $((SECONDS - start)) s"
    if [ "$status" -ne 0 ] || ! grep -qE "^reset_xcheck: [0-9]+ of 3 control outputs unknown" "$work/simulate.log"; then
        echo "FAIL reset_xcheck: the simulation did not finish (see $work/simulate.log)"
        return 1
    fi
    grep -qE "^reset_xcheck: 0 of 3 control outputs unknown" "$work/simulate.log"
}

# Write a netlist, then simulate it with the kit's cells
run_check() {
    local work="$1" break_script="$2"
    rm -rf "$work"
    mkdir -p "$work"

    echo "reset_xcheck: writing the netlist of $database"
    if ! NETLIST_DATABASE="$database" NETLIST_OUTPUT="$work/netlist.v" NETLIST_BREAK="$break_script" \
        timeout 600 openroad -no_init -no_splash -exit "$scripts/write_netlist.tcl" >"$work/netlist.log" 2>&1; then
        tail -5 "$work/netlist.log"
        echo "FAIL reset_xcheck: the netlist was not written (see $work/netlist.log)"
        return 1
    fi
    grep "^break:" "$work/netlist.log" || true

    # Give every cell the kit's RVT name, whose models have the same functions as LVT and SLVT
    sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$work/netlist.v" >"$work/netlist_rvt.v"

    # Delay the flop outputs by 10 ps in a copy of the sequential models
    # Every cell is otherwise without delay, so this keeps a flop from seeing
    # the new value of a flop whose clock arrives through fewer buffers.
    sed -E 's/^(\s*)(buf|not) \((Q|QN), /\1\2 #(0.01) (\3, /' "$sequential" >"$work/sequential.v"
    if ! grep -q "#(0.01) (QN," "$work/sequential.v"; then
        echo "FAIL reset_xcheck: the flop outputs of $sequential were not found"
        return 1
    fi

    simulate "$work" "$work/netlist_rvt.v" "$work/sequential.v" "${models[@]}" "${macros[@]}"
}

if [ "$rtl" -eq 1 ]; then
    work="${CHECK_WORK:-$root/build/check}/reset_xcheck_rtl"
    rm -rf "$work"
    mkdir -p "$work"
    echo "reset_xcheck: checking the RTL"
    simulate "$work" "$root"/rtl/*.v "$root/sim/cells/ICGx1_ASAP7_75t_L.v" "${macros[@]}"
    exit $?
fi

database="$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
work="${CHECK_WORK:-$(dirname "$database")/check}"
if [ "$expect_failure" -eq 0 ]; then
    echo "reset_xcheck: checking $database"
    run_check "$work/reset_xcheck" ""
    exit $?
fi

# Break a copy: cut the input of the flop behind evt_valid
echo "reset_xcheck: checking a broken netlist of $database, which must fail"
log="$work/reset_xcheck_broken.log"
mkdir -p "$work"
set +e
run_check "$work/reset_xcheck_broken" "$scripts/reset_xcheck_break.tcl" >"$log" 2>&1
status=$?
set -e
grep -E "^(FAIL|break|reset_xcheck: .*(control outputs|took))" "$log" || true
if [ "$status" -eq 0 ]; then
    echo "reset_xcheck: the broken netlist passed"
    exit 1
fi
# Expect evt_valid alone to fail
for expected in "^FAIL evt_valid unknown in [0-9]+ of [0-9]+ samples" "^reset_xcheck: apb_pready known" \
    "^reset_xcheck: apb_pslverr known"; do
    if ! grep -qE "$expected" "$log"; then
        echo "reset_xcheck: the broken netlist did not report: $expected"
        exit 1
    fi
done
echo "reset_xcheck: the broken netlist failed as it must"
