#!/bin/bash
set -uo pipefail
build=${BUILD:-build}/scripts/four_state
netlist=${1:-}
mkdir -p "$build"

fail() {
    echo "CHECK four_state FAIL $*"
    exit 1
}

if [ -z "$netlist" ]; then
    name=rtl
    design=$build/hix_rtl.v
    rtl=${FOUR_STATE_RTL:-$(ls rtl/hix_pkg.sv; ls rtl/*.sv | grep -v hix_pkg)}
    HIX_RTL="$rtl" HIX_RTL_OUT=$design yosys -q -l "$build/rtl.yosys.log" -c scripts/rtl_elaborate.tcl > /dev/null \
        || fail "yosys could not elaborate the RTL (see $build/rtl.yosys.log)"
    models=()
else
    [ -s "$netlist" ] || fail "no netlist $netlist"
    name=$(basename "$netlist" .v)
    design=$netlist
    cells=${BUILD:-build}/scripts/models/cells.v
    [ -s "$cells" ] || scripts/cell_models.sh "$cells" > /dev/null || fail "no cell models"
    models=("$cells")
fi
echo "four_state: design $design"

iverilog -g2012 -o "$build/$name.vvp" -s four_state_tb scripts/four_state_tb.sv "$design" "${models[@]}" \
    scripts/models/fakeram.v scripts/models/clock_gate.v > "$build/$name.compile.log" 2>&1 \
    || fail "iverilog could not compile $design: $(grep -m1 -i error "$build/$name.compile.log")"
timeout 1200 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || { tail -5 "$build/$name.log"; fail "simulation of $design stopped"; }
grep '^four_state:\|^FIGURE' "$build/$name.log"

samples=$(awk '$1 == "FIGURE" && $2 == "four_state_samples" {print $3}' "$build/$name.log")
unknown=$(awk '$1 == "FIGURE" && $2 == "four_state_unknown_samples" {print $3}' "$build/$name.log")
answered=$(sed -n 's/.* \([0-9]*\) answered.*/\1/p' "$build/$name.log")
[ -n "$samples" ] && [ -n "$unknown" ] && [ -n "$answered" ] || fail "no result in $build/$name.log"
[ "$unknown" -eq 0 ] || fail "$unknown of $samples samples had an unknown control output on $design"
[ "$answered" -gt 0 ] || fail "no request was answered, so the run shows nothing"
echo "CHECK four_state PASS"
