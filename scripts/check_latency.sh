#!/bin/sh
# usage: scripts/check_latency.sh [CASE] [+PLUSARG..], with SIM set
set -u
cd "$(dirname "$0")/.."

case_name=${1:-b20_l8}
[ $# -gt 0 ] && shift
build=build/checks
SIM=${SIM:-}

if [ -z "$SIM" ]; then
    echo "check_latency: SIM is not set to the simulator command"
    echo FAIL
    exit 1
fi
mkdir -p "$build" || { echo FAIL; exit 1; }

# The kit's model ORs a write into the old word, so the copy writes plainly.
ram_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x256.v
if ! sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$ram_model" > "$build/fakeram7_256x256.v" \
        || ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram7_256x256.v"; then
    echo "check_latency: cannot make a plain-write copy of $ram_model"
    echo FAIL
    exit 1
fi

files=$(python3 scripts/design_files.py) || { echo FAIL; exit 1; }
printf '%s\n' $files tb/models/ICGx1_ASAP7_75t_L.v tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v \
    tb/models/fakeram7_128x64.v "$build/fakeram7_256x256.v" tests/latency_tb.sv > "$build/latency.f"

log=$build/latency_$case_name.log
start=$(date +%s)
timeout 600 $SIM -f "$build/latency.f" --top latency_tb +case="$case_name" "$@" > "$log" 2>&1
status=$?
grep '^latency:\|^LATENCY' "$log"
echo "log: $log, $(( $(date +%s) - start )) s"

if [ $status -eq 0 ] && grep -q '^LATENCY PASS' "$log"; then
    echo PASS
    exit 0
fi
[ $status -eq 124 ] && echo "check_latency: the simulation timed out"
grep -q '^LATENCY' "$log" || tail -n 20 "$log"
echo FAIL
exit 1
