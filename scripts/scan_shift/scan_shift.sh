#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh - scan shift simulation of the stitched netlist
# ============================================================================
#
# Usage: scripts/scan_shift/scan_shift.sh DATABASE.odb|NETLIST.v [--demo]
# --demo swaps scan_in[0] and scan_in[1] in a copy of the netlist, and
# succeeds only if the simulation finds each chain carrying the other's
# sequence.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${SCAN_SHIFT_WORK:-$root/build/scan_shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$flow_home/platforms/asap7/lib/NLDM

die() {
    echo "SCAN-SHIFT FAIL: $*"
    exit 1
}

[ $# -ge 1 ] || die "usage: scan_shift.sh DATABASE.odb|NETLIST.v [--demo]"
design=$1
demo=0
case "${2:-}" in
    "")     ;;
    --demo) demo=1 ;;
    *)      die "unknown argument $2" ;;
esac
[ -f "$design" ] || die "$design not found"

if [ "$demo" = 1 ]; then
    work=$work/demo
fi
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
netlist=$work/netlist.v
case "$design" in
    *.odb)
        echo "read_db $design" > "$work/write_netlist.tcl"
        echo "write_verilog $netlist" >> "$work/write_netlist.tcl"
        openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
            die "openroad could not write the netlist (log in $work/write_netlist.log)"
        ;;
    *)
        cp "$design" "$netlist"
        ;;
esac
[ -s "$netlist" ] || die "no netlist written from $design"

if [ "$demo" = 1 ]; then
    grep -q 'scan_in\[1\]' "$netlist" || die "the netlist has no scan_in[1] to swap"
    sed -i 's/scan_in\[0\]/scan_in_swap/g; s/scan_in\[1\]/scan_in[0]/g; s/scan_in_swap/scan_in[1]/g' "$netlist"
    echo "demonstration: scan_in[0] and scan_in[1] swapped in the netlist"
fi

# ----------------------------------------------------------------------------
# Chains and shift-mode netlist
# ----------------------------------------------------------------------------
traced=0
python3 "$here/trace_chains.py" "$netlist" "$work/shift" || traced=$?
case $traced in
    0) ;;
    2) echo "chains traced with faults, simulated all the same" ;;
    *) die "the chains could not be traced" ;;
esac

chains=$(wc -l < "$work/shift.chains")
plusargs=()
while read -r _ chain _ length _ inverted _ _; do
    plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
done < "$work/shift.chains"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functions from the kit's typical Liberty of each Vt. Liberty gives no model
# of the clock gate, which is written here.
read_commands=""
for vt in LVT RVT SLVT; do
    for library in "$libraries"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_${vt}_TT_nldm_*.lib* \
                   "$libraries"/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib; do
        [ -f "$library" ] || die "$library not found"
        read_commands+="read_liberty -ignore_miss_func $library; "
    done
done
yosys -q -p "$read_commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 ||
    die "Yosys could not read the Liberty files (log in $work/cells.log)"

clock_gates=$work/clock_gates.v
: > "$clock_gates"
while read -r cell; do
    if [ -f "$root/tb/models/$cell.sv" ] || grep -q "^module $cell(" "$work/cells.v"; then
        continue
    elif [[ $cell == ICGx*_ASAP7_75t_* ]]; then
        cat >> "$clock_gates" <<EOF
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
    else
        die "no model for cell $cell"
    fi
done < "$work/shift.cells"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Verilator, two-state: an open or unknown chain input reads as a constant,
# which the pseudo-random pattern shows as wrong bits
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module scan_shift_tb -GCHAINS="$chains" -Mdir "$work/verilator" \
        "$here/scan_shift_tb.sv" "$work/shift.v" "$work/cells.v" "$clock_gates" "$root"/tb/models/*.sv \
        > "$work/compile.log" 2>&1; then
    grep -m 20 "%Error" "$work/compile.log" || tail -20 "$work/compile.log"
    die "Verilator could not build the simulation (log in $work/compile.log)"
fi

if ! "$work/verilator/Vscan_shift_tb" "${plusargs[@]}" > "$work/scan_shift.log" 2>&1; then
    tail -20 "$work/scan_shift.log"
    die "the simulation stopped with an error (log in $work/scan_shift.log)"
fi

grep -v "^- " "$work/scan_shift.log" | tail -40

if [ "$demo" = 1 ]; then
    if grep -q "scan_out\[0\] carries the sequence of scan_in\[1\]" "$work/scan_shift.log" &&
            grep -q "scan_out\[1\] carries the sequence of scan_in\[0\]" "$work/scan_shift.log"; then
        echo "demonstration: the swapped chains were found, as they must be"
        exit 0
    fi
    echo "SCAN-SHIFT FAIL: the swapped chains were not found"
    exit 1
fi

if [ "$traced" != 0 ] || grep -q "SCAN-SHIFT FAIL" "$work/scan_shift.log" ||
        ! grep -q "^SCAN-SHIFT PASS$" "$work/scan_shift.log"; then
    echo "SCAN-SHIFT FAIL"
    exit 1
fi
echo "scan shift: $chains chains shift every bit through"
