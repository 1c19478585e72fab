#!/usr/bin/env bash
# ============================================================================
# long_window.sh - bench run over a window of 65,600 samples
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${LONG_WINDOW_OUT:-$root/build/checks/long_window}
seconds=${LONG_WINDOW_SECONDS:-1800}
threads=${LONG_WINDOW_THREADS:-4}
seed=${LONG_WINDOW_SEED:-12}

die() {
    echo "LONG-WINDOW FAIL: $*"
    exit 1
}

# --demo runs the test on an RTL copy with bit 12 of the repetition buffer's
# period index stuck at 0, and succeeds only if the test finds a wrong delay
demo=0
case "${1:-}" in
    "")     ;;
    --demo) demo=1 ;;
    *)      die "unknown argument $1" ;;
esac

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
for tool in verilator make jq timeout g++; do
    command -v "$tool" > /dev/null || die "$tool not found"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
cd "$root"
[ -f design.json ] || die "design.json not found"
mapfile -t rtl < <(jq -r '.files[]' design.json)
mapfile -t bench < <(jq -r '.bench.files[]' design.json)
mapfile -t macros < <(jq -r '.macros[]' design.json)
bench_top=$(jq -r '.bench.top' design.json)
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' design.json)
period_ns=$(jq -r '.clocks[0].period_ns' design.json)
[ "${#rtl[@]}" -gt 0 ] || die "design.json lists no RTL files"
[ "${#bench[@]}" -gt 0 ] || die "design.json lists no bench files"

work=$out
if [ "$demo" = 1 ]; then
    work=$out/demo
fi
rm -rf "$work/obj" "$work/rtl"
mkdir -p "$work"

rtl_folder=$root/rtl
if [ "$demo" = 1 ]; then
    rtl_folder=$work/rtl
    cp -r rtl "$rtl_folder"
    buffer=$rtl_folder/repetition_buffer.sv
    sed -i 's/^\( *period_index <= \)x_index;$/\1{x_index[INDEX_W-1:13], 1'"'"'b0, x_index[11:0]};/' "$buffer"
    if cmp -s rtl/repetition_buffer.sv "$buffer"; then
        die "the demonstration patch did not apply to rtl/repetition_buffer.sv"
    fi
    echo "demonstration: period_index[12] in repetition_buffer.sv stuck at 0"
    for index in "${!rtl[@]}"; do
        rtl[$index]=$work/${rtl[$index]}
    done
fi

models=()
for macro in "${macros[@]}"; do
    models+=("$root/tb/models/$macro.sv")
done
for file in "${rtl[@]}" "${bench[@]}" "${models[@]}"; do
    [ -f "$file" ] || die "$file not found"
done

# Functional models of the kit's clock gate and flop. The kit's own Verilog
# models take their inputs through the delayed nets of its specify block, which
# Verilator leaves undriven.
clock_gate_cell=$work/clock_gate_cell.sv
cat > "$clock_gate_cell" << 'EOF'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= !D;
  end

endmodule
EOF

# Combinational spare cells from the kit's own models
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=()
for group in SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
    kit_models+=("$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_$group.v")
done
for file in "${kit_models[@]}"; do
    [ -f "$file" ] || die "$file not found"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The options of the sign-off bench build
build_start=$(date +%s)
if ! verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
        -I"$root/tb" -I"$rtl_folder" -I"$root" \
        "$clock_gate_cell" "${kit_models[@]}" "${models[@]}" "${rtl[@]}" "${bench[@]}" \
        > "$work/build.log" 2>&1; then
    grep "%Error" "$work/build.log" | head -10
    die "Verilator could not build the bench (log in $work/build.log)"
fi

# The largest generated file, which holds the bench's initial process, is
# moved to the slow classes, which compile at -O0 with their own
# precompiled header, because at -O1 it does not finish within an hour.
classes=$work/obj/Vbench_classes.mk
largest=$(ls -S "$work"/obj/Vbench___024root__*.cpp 2> /dev/null | head -n 1)
largest=$(basename "${largest%.cpp}")
grep -q -F -x "  $largest \\" "$classes" || \
    die "the largest generated file ${largest:-(none)} is not a class of its own in $classes"
sed -i "/^  $largest \\\\\$/d" "$classes"
echo "VM_CLASSES_SLOW += $largest" >> "$classes"
grep -q -F -x "  $largest \\" "$classes" && die "$largest is still a fast class in $classes"

if ! make -s -C "$work/obj" -f Vbench.mk -j "$threads" \
        OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/compile.log" 2>&1; then
    grep -i "error" "$work/compile.log" | head -10
    die "the bench did not compile (log in $work/compile.log)"
fi
[ -x "$work/obj/bench" ] || die "no bench executable in $work/obj"
echo "bench built in $(( $(date +%s) - build_start )) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# From the project root, as the sign-off runs the bench
log=$work/run.log
run_start=$(date +%s)
timeout --kill-after=30 "$seconds" "$work/obj/bench" \
    +test=long-window +seed="$seed" +period_ns="$period_ns" > "$log" 2>&1
status=$?
echo "long-window run took $(( $(date +%s) - run_start )) s, log in $log"
grep -E "ok: long window, report|FAIL" "$log" | head -40

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Verilator's closing lines start with "- ", so the bench's own last line
# is the one before them
reason=""
last_line=$(grep -v "^- " "$log" | tail -n 1)
first_failure=$(grep -m 1 -E "FAIL|%Error|Assertion failed" "$log")
if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    reason="time-out after $seconds s"
elif [ -n "$first_failure" ]; then
    reason=$(echo "$first_failure" | sed 's/^\[[^]]*\] //; s/^FAIL: //')
elif [ "$status" != 0 ]; then
    reason="the bench stopped with status $status"
elif [ "$last_line" != "BENCH PASS" ]; then
    reason="the log does not end with BENCH PASS"
elif ! grep -q "ok: long window: 16 of 16 reports equal the model in every field" "$log"; then
    reason="the log has no field check of the 16 reports"
fi

if [ "$demo" = 1 ]; then
    echo "LONG-WINDOW ${reason:+FAIL: }${reason:-PASS} (period_index[12] stuck at 0)"
    if grep -q -E "FAIL: long window, beam [0-9]+: delay [0-9]+, model [0-9]+" "$log"; then
        echo "demonstration: the test found a wrong delay with period_index[12] stuck at 0, as it must"
        exit 0
    fi
    echo "LONG-WINDOW FAIL: the test did not find a wrong delay with period_index[12] stuck at 0"
    exit 1
fi

if [ -n "$reason" ]; then
    die "$reason"
fi
echo "LONG-WINDOW PASS"
