#!/bin/sh
# Scan shift on a layout netlist: tests/netsim/check_scan.sh NETLIST [WORK_DIR]
set -u
cd "$(dirname "$0")/../.."

netlist=${1:?give the netlist}
work=${2:-build/netsim/scan}
mkdir -p "$work"

fail() {
    echo "$1"
    echo "FAIL: scan shift on $netlist"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"

echo "chains of $netlist"
python3 tests/netsim/scan_chains.py "$netlist" --order "$work/chains.txt" --plusargs "$work/chains.f" \
    || fail "the chains do not run from scan_in to scan_out"

tools/netsim.sh "$work/simulation.log" 300 scan_tb -f tests/netsim/kit_cells.f -f tests/netsim/kit_srams.f \
    "$netlist" tests/netsim/scan_tb.sv -f "$work/chains.f" \
    || fail "a chain did not shift its pattern end to end"

echo "PASS: scan shift on $netlist"
