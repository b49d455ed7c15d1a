#!/bin/sh
# usage: scripts/check_scan.sh [NETLIST [CHAIN_TABLE]], with SIM and MODELS set (ROUTER too if the flow wrote no netlist)
set -u
cd "$(dirname "$0")/.."

build=build/checks
mkdir -p "$build" || { echo FAIL; exit 1; }
start=$(date +%s)

fail() {
    echo "check_scan: $1"
    echo FAIL
    exit 1
}

[ -n "${SIM:-}" ] || fail "SIM is not set to the simulator command"

# netlist: the flow's after placement, or one written from its database
netlist=${1:-build/flow/5_place.v}
if [ $# -eq 0 ] && [ ! -f "$netlist" ]; then
    database=build/flow/5_place.odb
    netlist=$build/5_place.v
    [ -f "$database" ] || fail "neither build/flow/5_place.v nor $database is built"
    if [ ! -f "$netlist" ] || [ "$database" -nt "$netlist" ]; then
        [ -n "${ROUTER:-}" ] || fail "ROUTER is not set, so $netlist cannot be written from $database"
        printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist.part" > "$build/write_netlist.tcl"
        $ROUTER "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 && [ -s "$netlist.part" ] \
            || fail "the router could not write the netlist, see $build/write_netlist.log"
        mv "$netlist.part" "$netlist"
    fi
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
name=$(basename "$netlist" .v)

python3 scripts/gate_netlist.py models "$netlist" "$build/models" || fail "no cell models"

traced=$build/$name.chains
python3 scripts/gate_netlist.py chains "$netlist" "$traced" --models "$build/models/models.f" > "$build/$name.trace.log"
trace_status=$?
grep '^chains:' "$build/$name.trace.log"
table=${2:-$traced}
if [ $trace_status -ne 0 ] && [ $# -lt 2 ]; then
    fail "the chains could not be traced, so nothing was simulated"
fi

# simulation
{ cat "$build/models/models.f"; echo "$netlist"; echo tests/scan_shift_tb.sv; } > "$build/$name.scan.f"
log=$build/$name.scan.log
timeout 900 $SIM -f "$build/$name.scan.f" --top scan_shift_tb +chains="$table" > "$log" 2>&1
status=$?
grep '^scan:\|^SCAN' "$log"
echo "chain table: $table, log: $log, $(( $(date +%s) - start )) s"

if [ $status -eq 0 ] && [ $trace_status -eq 0 ] && grep -q '^SCAN PASS' "$log"; then
    echo PASS
    exit 0
fi
[ $status -eq 124 ] && echo "check_scan: the simulation timed out"
grep -q '^SCAN' "$log" || tail -n 20 "$log"
echo FAIL
exit 1
