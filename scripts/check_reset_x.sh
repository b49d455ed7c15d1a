#!/bin/sh
# usage: scripts/check_reset_x.sh [NETLIST] [+PLUSARG..], with SIM set, and MODELS for a netlist
set -u
cd "$(dirname "$0")/.."

build=build/checks
netlist=
case "${1:-}" in
    ''|+*) ;;
    *) netlist=$1; shift ;;
esac
failed=0

fail() {
    echo "check_reset_x: $1"
    echo FAIL
    exit 1
}

[ -n "${SIM:-}" ] || fail "SIM is not set to the simulator command"
mkdir -p "$build" || fail "cannot make $build"

# The kit's model ORs a write into the old word, so the copy writes plainly.
ram_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x256.v
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$ram_model" > "$build/fakeram7_256x256.v" \
    && grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram7_256x256.v" \
    || fail "cannot make a plain-write copy of $ram_model"

# RTL
files=$(python3 scripts/design_files.py) || fail "no RTL file list"
printf '%s\n' $files tb/models/ICGx1_ASAP7_75t_L.v tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v \
    tb/models/fakeram7_128x64.v "$build/fakeram7_256x256.v" tests/reset_x_tb.sv > "$build/reset_x_rtl.f"
log=$build/reset_x_rtl.log
timeout 300 $SIM -f "$build/reset_x_rtl.f" --top reset_x_tb "$@" > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q '^RESET-X PASS' "$log"; then
    echo "rtl: $(grep '^RESET-X' "$log")"
else
    echo "rtl: $(grep '^RESET-X' "$log" || echo "no verdict, exit $status, see $log")"
    grep '^cycle' "$log" | head -n 3
    failed=1
fi

# netlist, with scan_in forced to 0 from a second top
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    name=$(basename "$netlist" .v)
    python3 scripts/gate_netlist.py models "$netlist" "$build/models" || fail "no cell models"
    printf 'module reset_x_scan_hold;\n    initial force reset_x_tb.dut.scan_in = 16'"'"'h0;\nendmodule\n' \
        > "$build/reset_x_scan_hold.v"
    { cat "$build/models/models.f"; echo "$netlist"; echo tests/reset_x_tb.sv; echo "$build/reset_x_scan_hold.v"; } \
        > "$build/reset_x_$name.f"
    log=$build/reset_x_$name.log
    timeout 600 $SIM -f "$build/reset_x_$name.f" --top reset_x_tb --top reset_x_scan_hold "$@" > "$log" 2>&1
    status=$?

    # In the netlist scan_out is the last flop of each chain, which holds datapath state and has
    # no reset, so only the control field of the bench's report decides.
    verdict=$(grep '^RESET-X' "$log")
    unknown_control=$(grep '^cycle .* control outputs [01]*[^01 ]' "$log" | wc -l)
    unknown_scan=$(grep '^cycle .* scan_out [01]*[^01 ]' "$log" | wc -l)
    if [ -z "$verdict" ] || { [ $status -ne 0 ] && ! echo "$verdict" | grep -q FAIL; }; then
        echo "$name: no verdict, exit $status, see $log"
        failed=1
    elif [ "$unknown_control" -gt 0 ]; then
        echo "$name: control outputs unknown in $unknown_control of 64 cycles after reset"
        grep '^cycle .* control outputs [01]*[^01 ]' "$log" | head -n 3
        failed=1
    else
        echo "$name: no control output unknown in 64 cycles after reset (scan_out unknown in $unknown_scan, not counted)"
    fi
fi

[ $failed -eq 0 ] && echo PASS && exit 0
echo FAIL
exit 1
