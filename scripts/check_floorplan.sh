#!/usr/bin/env bash
# Floorplan check driver
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
expect_failure=0
if [ "${1:-}" = "--expect-failure" ]; then
    expect_failure=1
    shift
fi
if [ $# -ne 1 ] || [ ! -f "$1" ]; then
    echo "usage: check_floorplan.sh [--expect-failure] DATABASE" >&2
    exit 2
fi
database="$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"

run_check() {
    CHECK_DATABASE="$1" PROJECT_ROOT="$root" \
        openroad -no_init -no_splash -threads 6 -exit "$root/scripts/check_floorplan.tcl"
}

if [ "$expect_failure" -eq 0 ]; then
    echo "check_floorplan: checking $database"
    run_check "$database"
    exit $?
fi

# Break a copy: mirror one history SRAM to R180, move a direction A pin to the south edge
# and swap the scan inputs of a lane group flop and a rule region flop
work="$(dirname "$database")/check"
mkdir -p "$work"
broken="$work/broken.odb"
log="$work/broken.log"
echo "check_floorplan: breaking a copy of $database"
openroad -no_init -no_splash -exit <(cat <<TCL
read_db $database
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {[string match u_bank_a1/* [\$inst getName]] && [[\$inst getMaster] isBlock]} {
        \$inst setPlacementStatus PLACED
        \$inst setOrient R180
    }
}
set bterm [\$block findBTerm {rxa_data[0]}]
set bpin [lindex [\$bterm getBPins] 0]
set box [lindex [\$bpin getBoxes] 0]
set layer [\$box getTechLayer]
set width [\$box getDX]
set height [\$box getDY]
odb::dbBPin_destroy \$bpin
set bpin [odb::dbBPin_create \$bterm]
set x [expr {[[\$block getDieArea] xMax] / 2 + 3000}]
odb::dbBox_create \$bpin \$layer \$x 0 [expr {\$x + \$width}] \$height
\$bpin setPlacementStatus PLACED
set group_flop ""
set rules_flop ""
foreach inst [\$block getInsts] {
    if {![string match SDFH* [[\$inst getMaster] getName]]} {
        continue
    }
    if {\$group_flop eq "" && [string match u_group_a0/* [\$inst getName]]} {
        set group_flop \$inst
    }
    if {\$rules_flop eq "" && [string match u_rules/* [\$inst getName]]} {
        set rules_flop \$inst
    }
}
set group_input [[\$group_flop findITerm SI] getNet]
set rules_input [[\$rules_flop findITerm SI] getNet]
[\$group_flop findITerm SI] connect \$rules_input
[\$rules_flop findITerm SI] connect \$group_input
write_db $broken
TCL
)

echo "check_floorplan: checking the broken copy, which must fail"
set +e
run_check "$broken" >"$log" 2>&1
status=$?
set -e
grep -E "^(FAIL|check_floorplan)" "$log" || true
if [ "$status" -eq 0 ]; then
    echo "check_floorplan: the broken copy passed"
    exit 1
fi
for expected in "u_bank_a1/.* is R180, planned R0" "pin rxa_data\[0\] is on the south side" "chain [0-9]+ crosses the clock regions"; do
    if ! grep -qE "^FAIL .*$expected" "$log"; then
        echo "check_floorplan: the broken copy did not fail with: $expected"
        exit 1
    fi
done
echo "check_floorplan: the broken copy failed as it must"
