#!/bin/sh
# Outputs after reset, on the RTL (a file list) or a netlist: tests/netsim/check_reset.sh SOURCE [WORK_DIR]
set -u
cd "$(dirname "$0")/../.."

source=${1:?give rtl/files.f or a netlist}
work=${2:-build/netsim/reset}
mkdir -p "$work"

fail() {
    echo "$1"
    echo "FAIL: outputs after reset on $source"
    exit 1
}

[ -s "$source" ] || fail "no design at $source"
case "$source" in
    *.f) set -- -f "$source" ;;
    *) set -- "$source" ;;
esac

tools/netsim.sh "$work/simulation.log" 300 reset_tb -f tests/netsim/kit_cells.f -f tests/netsim/kit_srams.f \
    "$@" tests/netsim/reset_tb.sv \
    || fail "an output was unknown after reset"

echo "PASS: outputs after reset on $source"
