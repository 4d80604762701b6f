#!/bin/sh
# MBIST over SPI on a layout netlist: tests/netsim/check_mbist.sh NETLIST [WORK_DIR [SRAM_LIST]]
set -u
cd "$(dirname "$0")/../.."

netlist=${1:?give the netlist}
work=${2:-build/netsim/mbist}
srams=${3:-tests/netsim/kit_srams.f}
mkdir -p "$work"

fail() {
    echo "$1"
    echo "FAIL: MBIST on $netlist"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"

tools/netsim.sh "$work/simulation.log" 300 mbist_tb -f tests/netsim/kit_cells.f -f "$srams" \
    "$netlist" tests/netsim/mbist_tb.sv \
    || fail "MBIST did not pass every macro"

echo "PASS: MBIST on $netlist"
