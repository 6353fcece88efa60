#!/bin/bash
set -uo pipefail
design=${1:-}
name=$(basename "${design:-none}" .odb)
build=${BUILD:-build}/scripts/idle_power/$name
limit_pct=15
mkdir -p "$build"

fail() {
    echo "CHECK idle_power FAIL $*"
    exit 1
}

[ -n "$design" ] && [ -s "$design" ] || fail "no database ${design:-given}"
[ -z "${SPEF:-}" ] || [ -s "$SPEF" ] || fail "no SPEF $SPEF for $design"

# netlist and simulator
# The workload runs on the netlist of the database, so that every name in the activity matches it.
netlist=$build/$name.v
DESIGN=$design NETLIST=$netlist openroad -no_init -exit scripts/write_netlist.tcl > "$build/netlist.log" 2>&1
[ -s "$netlist" ] || { tail -5 "$build/netlist.log"; fail "no netlist from $design"; }
echo "idle_power: database $design, netlist $netlist, parasitics ${SPEF:-estimated from placement}"
cells=${BUILD:-build}/scripts/models/cells.v
[ -s "$cells" ] || scripts/cell_models.sh "$cells" > /dev/null || fail "no cell models"
bench=$(ls tb/hix_model.sv tb/axi_memory.sv tb/apb_master.sv tb/hix_tb.sv)
sources=(scripts/power_tb.sv $bench "$netlist" "$cells" scripts/models/fakeram.v scripts/models/clock_gate.v)
# The simulator is built again only when a source changes, since a build takes minutes.
sha256sum "${sources[@]}" > "$build/sources.sum.new"
if ! [ -x "$build/obj/sim" ] || ! cmp -s "$build/sources.sum.new" "$build/sources.sum"; then
    # Yosys and OpenROAD name most nets and cells with a leading underscore, which Verilator leaves out of a trace by default.
    verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module power_tb \
        -Mdir "$build/obj" -o sim "${sources[@]}" > "$build/verilator.log" 2>&1 \
        || { grep %Error "$build/verilator.log" | head -5; fail "verilator could not build the workload on $netlist"; }
fi
mv "$build/sources.sum.new" "$build/sources.sum"

# windows from the workload on the netlist
run() {
    timeout 1800 "$build/obj/sim" +test=workload +period_ns=0.943 "$@"
}
run > "$build/workload.log" 2>&1
grep -q '^BENCH PASS' "$build/workload.log" || { grep 'BENCH FAIL' "$build/workload.log" | head -3; fail "the workload does not pass on $netlist"; }
figure_of() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$build/workload.log"
}
load_start=$(figure_of load_start_ns)
load_end=$(figure_of load_end_ns)
read -r idle_from idle_to <<< "${IDLE_WINDOW:-idle_start_ns idle_end_ns}"
idle_start=$(figure_of "$idle_from")
idle_end=$(figure_of "$idle_to")
[ -n "$load_start" ] && [ -n "$load_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] || fail "the workload printed no load and idle windows"
echo "idle_power: load window $load_start to $load_end ns, idle window $idle_start to $idle_end ns"

# activity of each window, and its power
for window in load idle; do
    from=${window}_start
    to=${window}_end
    run +dump_file="$build/$window.vcd" +dump_from_ns=${!from} +dump_to_ns=${!to} > "$build/$window.log" 2>&1
    grep -q '^power_tb: dumped' "$build/$window.log" || fail "no activity dumped for the $window window"
done
DESIGN=$design WINDOWS="load $build/load.vcd idle $build/idle.vcd" \
    openroad -no_init -exit scripts/window_power.tcl > "$build/power.log" 2>&1
grep '^idle_power:\|^CHECK\|^Annotated' "$build/power.log"
grep -q '^CHECK idle_power FAIL' "$build/power.log" && exit 1
[ "$(grep -c '^POWER' "$build/power.log")" -eq 2 ] || fail "no power for the two windows (see $build/power.log)"

awk -v limit="$limit_pct" '
    $1 == "POWER" { cells[$2] = $3; macros[$2] = $4 }
    END {
        printf "idle_power: standard cells %.3f mW at load and %.3f mW idle, macros %.3f and %.3f mW\n", cells["load"], cells["idle"], macros["load"], macros["idle"]
        printf "FIGURE load_cell_power_mw %.3f\n", cells["load"]
        printf "FIGURE idle_cell_power_mw %.3f\n", cells["idle"]
        if (cells["load"] <= 0) { print "CHECK idle_power FAIL no load power"; exit 1 }
        share = 100 * cells["idle"] / cells["load"]
        printf "FIGURE idle_power_pct %.2f\n", share
        if (share > limit) { printf "CHECK idle_power FAIL idle power is %.2f%% of full load, limit %d%%\n", share, limit; exit 1 }
        print "CHECK idle_power PASS"
    }' "$build/power.log"
