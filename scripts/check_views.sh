#!/usr/bin/env bash
# View check driver
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
corners="slow typical fast"
expect_failure=0
if [ "${1:-}" = "--expect-failure" ]; then
    expect_failure=1
    shift
fi
if [ $# -ne 1 ] || [ ! -d "$1" ]; then
    echo "usage: check_views.sh [--expect-failure] VIEWS" >&2
    exit 2
fi
views="$(cd "$1" && pwd)"

# Check the files and pins, then each corner's model against the flat
# netlist, the corners side by side
run_check() {
    local folder="$1" work="$2" status=0 pids="" pid
    rm -rf "$work"
    mkdir -p "$work"
    CHECK_STEP=layout CHECK_VIEWS="$folder" CHECK_WORK="$work" \
        sta -no_init -no_splash -exit "$root/scripts/check_views.tcl" >"$work/layout.log" 2>&1 || status=1
    for corner in $corners; do
        (
            export CHECK_VIEWS="$folder" CHECK_WORK="$work" CHECK_CORNER="$corner"
            CHECK_STEP=flat sta -no_init -no_splash -exit "$root/scripts/check_views.tcl" >"$work/$corner.log" 2>&1
            CHECK_STEP=model sta -no_init -no_splash -exit "$root/scripts/check_views.tcl" >>"$work/$corner.log" 2>&1
        ) &
        pids="$pids $!"
    done
    for pid in $pids; do
        wait "$pid" || status=1
    done
    for log in "$work/layout.log" $(for corner in $corners; do echo "$work/$corner.log"; done); do
        grep -E "^(check_views|FAIL|Error)" "$log" || true
    done
    return $status
}

if [ "$expect_failure" -eq 0 ]; then
    echo "check_views: checking $views"
    set +e
    run_check "$views" "$views/check/logs"
    status=$?
    set -e
    echo "check_views: exit $status"
    exit $status
fi

# Break a copy: move one direction A pin to the south edge, slow the
# clock-to-output of evt_valid by 5% in the typical model, and leave out the
# shift mode SDC
broken="$views/check/broken"
rm -rf "$broken"
mkdir -p "$broken"
echo "check_views: breaking a copy of $views in $broken"
for file in "$views"/anatase_ltc*; do
    case "$(basename "$file")" in
        anatase_ltc.lef|anatase_ltc_typical.lib|anatase_ltc_shift.sdc) ;;
        *) ln -s "$file" "$broken/" ;;
    esac
done
VIEWS="$views" BROKEN="$broken" tclsh <(cat <<'TCL'
set views $env(VIEWS)
set broken $env(BROKEN)

# Move the pin rect of rxa_data[0] to the bottom edge
set channel [open $views/anatase_ltc.lef]
set text [read $channel]
close $channel
set start [string first {PIN rxa_data[0]} $text]
if {$start < 0} {
    error "no pin rxa_data\[0\] in the abstract"
}
regexp -indices -start $start {\mRECT\s} $text rect
set start [lindex $rect 0]
set end [string first \; $text $start]
lassign [lrange [string range $text $start [expr {$end - 1}]] 1 4] x1 y1 x2 y2
set text [string replace $text $start [expr {$end - 1}] "RECT  $x1 0 $x2 [format %.3f [expr {$y2 - $y1}]] "]
set channel [open $broken/anatase_ltc.lef w]
puts -nonewline $channel $text
close $channel

# Scale the clock-to-output tables of evt_valid
set channel [open $views/anatase_ltc_typical.lib]
set text [read $channel]
close $channel
set start [string first {pin("evt_valid")} $text]
if {$start < 0} {
    error "no pin evt_valid in the typical model"
}
set end [string first {pin("} $text [expr {$start + 1}]]
set block [string range $text $start [expr {$end - 1}]]
foreach arc {cell_rise cell_fall} {
    set arc_start [string first $arc $block]
    if {$arc_start < 0} {
        error "no $arc table for evt_valid in the typical model"
    }
    set values_start [expr {[string first {values("} $block $arc_start] + 8}]
    set values_end [expr {[string first {")} $block $values_start] - 1}]
    set values [split [string range $block $values_start $values_end] ,]
    set scaled [lmap value $values {format %.5f [expr {[string trim $value] * 1.05}]}]
    set block [string replace $block $values_start $values_end [join $scaled ,]]
}
set text "[string range $text 0 [expr {$start - 1}]]$block[string range $text $end end]"
set channel [open $broken/anatase_ltc_typical.lib w]
puts -nonewline $channel $text
close $channel
TCL
)

echo "check_views: checking the broken copy, which must fail"
set +e
run_check "$broken" "$views/check/broken_logs"
status=$?
set -e
if [ "$status" -eq 0 ]; then
    echo "check_views: the broken copy passed"
    exit 1
fi
for expected in "pin rxa_data\[0\] is on the south side, planned north" \
    "typical +model +evt_valid +clock-to-output" "missing view .*anatase_ltc_shift.sdc"; do
    if ! grep -qE "^FAIL .*$expected" "$views/check/broken_logs"/*.log; then
        echo "check_views: the broken copy did not fail with: $expected"
        exit 1
    fi
done
echo "check_views: the broken copy failed as it must"
