#!/usr/bin/env bash
# Scan shift check driver
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
scripts="$root/scripts"
expect_failure=0
if [ "${1:-}" = "--expect-failure" ]; then
    expect_failure=1
    shift
fi
if [ $# -ne 1 ] || [ ! -f "$1" ]; then
    echo "usage: scan_shift.sh [--expect-failure] DATABASE" >&2
    exit 2
fi
database="$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
jobs="${CHECK_JOBS:-4}"

# Check the tools and models
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
models=("$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$root/sim/macros/fakeram_256x128.v" "$root/sim/macros/fakeregfile_128x64.v")
for tool in openroad verilator make c++ timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL scan_shift: $tool is not on the path"
        exit 1
    fi
done
for model in "${models[@]}"; do
    if [ ! -f "$model" ]; then
        echo "FAIL scan_shift: no model $model"
        exit 1
    fi
done

# Write, trace, build and shift one netlist in a folder of its own
run_check() {
    local work="$1" break_script="$2"
    local start=$SECONDS
    rm -rf "$work"
    mkdir -p "$work"

    echo "scan_shift: writing the netlist of $database"
    if ! NETLIST_DATABASE="$database" NETLIST_OUTPUT="$work/netlist.v" NETLIST_BREAK="$break_script" \
        timeout 600 openroad -no_init -no_splash -exit "$scripts/write_netlist.tcl" >"$work/netlist.log" 2>&1; then
        tail -5 "$work/netlist.log"
        echo "FAIL scan_shift: the netlist was not written (see $work/netlist.log)"
        return 1
    fi
    grep "^break:" "$work/netlist.log" || true

    echo "scan_shift: tracing the chains ($((SECONDS - start)) s)"
    local trace_status=0
    TRACE_NETLIST="$work/netlist.v" TRACE_REPORT="$work/chains.txt" \
        timeout 600 openroad -no_init -no_splash -exit "$scripts/scan_shift_trace.tcl" >"$work/trace.log" 2>&1 \
        || trace_status=$?
    grep -E "^(trace|FAIL)" "$work/trace.log" || true
    if ! grep -qE "^trace: [0-9]+ scan flops" "$work/trace.log" || [ "$(wc -l <"$work/chains.txt")" -ne 17 ]; then
        tail -5 "$work/trace.log"
        echo "FAIL scan_shift: the trace did not finish (see $work/trace.log)"
        return 1
    fi

    # Give every cell the kit's RVT name, whose models have the same functions as LVT and SLVT
    echo "scan_shift: building the shift model with Verilator ($((SECONDS - start)) s)"
    sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$work/netlist.v" >"$work/netlist_rvt.v"

    # Skip the kit's table primitives, which Verilator does not read and the shift does not use
    local guards
    guards=$(grep -ho '_udp_def_[a-z0-9_]*_' "${models[@]:0:4}" | sort -u | sed 's/^/-D/')
    # shellcheck disable=SC2086
    if ! timeout 1200 verilator --cc --exe --build -j "$jobs" -fno-dfg \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module anatase_ltc --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $guards \
        --Mdir "$work/obj" -o scan_shift_bench \
        "$work/netlist_rvt.v" "$scripts/scan_shift_cells.v" "${models[@]}" \
        "$scripts/scan_shift_bench.cpp" >"$work/verilator.log" 2>&1; then
        grep -E "%Error" "$work/verilator.log" | head -5 || tail -5 "$work/verilator.log"
        echo "FAIL scan_shift: the shift model did not build (see $work/verilator.log)"
        return 1
    fi

    echo "scan_shift: shifting ($((SECONDS - start)) s)"
    local shift_status=0
    timeout 600 "$work/obj/scan_shift_bench" "$work/chains.txt" >"$work/shift.log" 2>&1 || shift_status=$?
    cat "$work/shift.log"
    if ! grep -qE "^scan_shift: [0-9]+ of 17 chains shift as traced" "$work/shift.log"; then
        echo "FAIL scan_shift: the shift did not finish (see $work/shift.log)"
        return 1
    fi

    echo "scan_shift: done in $((SECONDS - start)) s, trace exit $trace_status, shift exit $shift_status"
    [ "$trace_status" -eq 0 ] && [ "$shift_status" -eq 0 ]
}

work="${CHECK_WORK:-$(dirname "$database")/check}"
if [ "$expect_failure" -eq 0 ]; then
    echo "scan_shift: checking $database"
    run_check "$work/scan_shift" ""
    exit $?
fi

# Break a copy: move part of chain 3 into a ring and hold one scan enable of chain 9 low
echo "scan_shift: checking a broken netlist of $database, which must fail"
log="$work/scan_shift_broken.log"
mkdir -p "$work"
set +e
run_check "$work/scan_shift_broken" "$scripts/scan_shift_break.tcl" >"$log" 2>&1
status=$?
set -e
grep -E "^(FAIL|break|trace: chain +(3|9) |scan_shift: .*(chains shift|done))" "$log" || true
if [ "$status" -eq 0 ]; then
    echo "scan_shift: the broken netlist passed"
    exit 1
fi
for expected in "scan flop .* is on no chain" "chain 9: [0-9]+ of [0-9]+ bits wrong"; do
    if ! grep -qE "^FAIL $expected" "$log"; then
        echo "scan_shift: the broken netlist did not fail with: $expected"
        exit 1
    fi
done
echo "scan_shift: the broken netlist failed as it must"
