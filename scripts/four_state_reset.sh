#!/usr/bin/env bash
# ============================================================================
# four_state_reset.sh - Icarus four-state simulation of the reset
# ============================================================================
#
# Usage: scripts/four_state_reset.sh [--demo]
# --demo runs the same check on a copy of the RTL in which the report queue's
# output register has lost its reset, and succeeds only if the check finds
# rpt_valid unknown there.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOUR_STATE_WORK:-$root/build/four_state}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=()
for group in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
    kit_models+=("$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_$group.v")
done

die() {
    echo "FOUR-STATE FAIL: $*"
    exit 1
}

demo=0
case "${1:-}" in
    "")     ;;
    --demo) demo=1 ;;
    *)      die "unknown argument $1" ;;
esac

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
cd "$root"
[ -f design.json ] || die "design.json not found"
for file in "${kit_models[@]}"; do
    [ -f "$file" ] || die "$file not found"
done
mapfile -t rtl < <(jq -r '.files[]' design.json)
[ "${#rtl[@]}" -gt 0 ] || die "design.json lists no RTL files"
top=$(jq -r '.top' design.json)

mkdir -p "$work"
if [ "$demo" = 1 ]; then
    work=$work/demo
    rm -rf "$work"
    mkdir -p "$work/rtl"
    cp rtl/*.sv "$work/rtl/"
    queue=$work/rtl/report_queue.sv
    sed -i "/if (!rst_n) begin/,/end else/ {/^ *output_valid <= 1'b0;$/d}" "$queue"
    if cmp -s rtl/report_queue.sv "$queue"; then
        die "the demonstration patch did not apply to rtl/report_queue.sv"
    fi
    echo "demonstration: output_valid in report_queue.sv has no reset"
    for index in "${!rtl[@]}"; do
        rtl[$index]=$work/${rtl[$index]}
    done
fi

for file in "${rtl[@]}" tb/models/*.sv; do
    [ -f "$file" ] || die "$file not found"
done

# ----------------------------------------------------------------------------
# Minimum reset lengths
# ----------------------------------------------------------------------------
# The table of the specification's section "Minimum length and first
# accepting cycle" gives each length in cycles and, in parentheses, in ns
spec=doc/specification.rst
[ -f "$spec" ] || die "$spec not found"

reset_ns() {
    awk -v port="$1" '
        /Minimum length and first accepting cycle/ { inside = 1; next }
        inside && /^[0-9]+\. / { exit }
        inside && $1 == port {
            if (match($0, /\(([0-9.]+) ns\)/)) {
                print substr($0, RSTART + 1, RLENGTH - 5)
                exit
            }
        }' "$spec"
}

core_ns=$(reset_ns core_rst_n)
apb_ns=$(reset_ns apb_rst_n)
lane_ns=$(reset_ns laneN_rst_n)
[ -n "$core_ns" ] || die "no minimum length for core_rst_n in $spec"
[ -n "$apb_ns" ]  || die "no minimum length for apb_rst_n in $spec"
[ -n "$lane_ns" ] || die "no minimum length for laneN_rst_n in $spec"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Assertions are left out: Icarus does not support the concurrent ones, and
# the immediate ones fire on the unknown state before the resets.
# The clock gate and the spare cells are the kit's own models, read in
# place.
if ! iverilog -g2012 -gno-assertions -o "$work/four_state.vvp" \
        -s four_state_reset_tb \
        scripts/four_state_reset_tb.sv "${rtl[@]}" tb/models/*.sv "${kit_models[@]}" \
        > "$work/compile.log" 2>&1; then
    grep -v "sorry: \(ifnone\|constant selects\)" "$work/compile.log" | head -20
    die "Icarus could not build the simulation (log in $work/compile.log)"
fi

if ! vvp -n "$work/four_state.vvp" \
        +core_reset_ns="$core_ns" +apb_reset_ns="$apb_ns" +lane_reset_ns="$lane_ns" \
        > "$work/four_state.log" 2>&1; then
    tail -20 "$work/four_state.log"
    die "the simulation stopped with an error (log in $work/four_state.log)"
fi

grep -v "^VCD\|^WARNING" "$work/four_state.log" | tail -25

if [ "$demo" = 1 ]; then
    if grep -q "FOUR-STATE FAIL at .*rpt_valid is x" "$work/four_state.log"; then
        echo "demonstration: the check found rpt_valid unknown, as it must"
        exit 0
    fi
    echo "FOUR-STATE FAIL: the check did not find rpt_valid unknown in the copy without a reset"
    exit 1
fi

if grep -q "FOUR-STATE FAIL" "$work/four_state.log" || ! grep -q "^FOUR-STATE PASS$" "$work/four_state.log"; then
    exit 1
fi
echo "four-state reset of $top: no unknown control output after minimum-length resets"
