#!/bin/bash
set -uo pipefail
netlist=${1:-}
name=$(basename "${netlist:-none}" .v)
build=${BUILD:-build}/scripts/scan_shift/$name
mkdir -p "$build"

fail() {
    echo "CHECK scan_shift FAIL $*"
    exit 1
}

[ -n "$netlist" ] && [ -s "$netlist" ] || fail "no netlist ${netlist:-given}"
echo "scan_shift: netlist $netlist"

# chains by structure
DESIGN=$netlist CHAINS=$build/chains.txt openroad -no_init -exit scripts/scan_chains.tcl > "$build/chains.log" 2>&1
grep '^scan_shift:\|^FIGURE\|^CHECK' "$build/chains.log"
grep -q '^CHECK scan_shift FAIL' "$build/chains.log" && exit 1
[ -s "$build/chains.txt" ] && [ "$(wc -l < "$build/chains.txt")" -eq 8 ] || fail "the chain trace stopped (see $build/chains.log)"
arguments=$(awk '{printf "+length%d=%d +inverted%d=%d ", $1, $2, $1, $3}' "$build/chains.txt")

# shift through every chain
cells=${BUILD:-build}/scripts/models/cells.v
[ -s "$cells" ] || scripts/cell_models.sh "$cells" > /dev/null || fail "no cell models"
iverilog -g2012 -o "$build/shift.vvp" -s scan_shift_tb scripts/scan_shift_tb.sv "$netlist" "$cells" \
    scripts/models/fakeram.v scripts/models/clock_gate.v > "$build/compile.log" 2>&1 \
    || fail "iverilog could not compile $netlist: $(grep -m1 -i error "$build/compile.log")"
timeout 3600 vvp -n "$build/shift.vvp" $arguments > "$build/shift.log" 2>&1 || { tail -5 "$build/shift.log"; fail "shift simulation stopped"; }
grep '^scan_shift:' "$build/shift.log"
grep -q '^scan_shift: done' "$build/shift.log" || fail "shift simulation ended early (see $build/shift.log)"

errors=$(awk '/^scan_shift: chain .* errors/ {sum += $NF} END {print sum + 0}' "$build/shift.log")
unchecked=$(awk '/^scan_shift: chain .* checked/ && $7 == 0 {count++} END {print count + 0}' "$build/shift.log")
echo "FIGURE scan_shift_errors $errors"
[ "$unchecked" -eq 0 ] || fail "$unchecked chains were not checked"
[ "$errors" -eq 0 ] || fail "$errors shifted bits arrived wrong or unknown at scan_out"
echo "CHECK scan_shift PASS"
