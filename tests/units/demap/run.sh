#!/bin/sh
# demap and llr_out unit testbench; --bad-input or --bad-expect spoils one vector
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="${BUILD_DIR:-$root/build/rtlb/demap}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
vectors=""

case "${1:-}" in
    --bad-input) vectors="--bad input"; shift ;;
    --bad-expect) vectors="--bad expect"; shift ;;
esac

mkdir -p "$work"
if ! python3 "$here/make_vectors.py" "$work/vectors" $vectors; then
    echo "FAIL: vectors"
    exit 1
fi

if ! verilator --binary --timing -j 2 --top-module demap_tb -Mdir "$work/obj" \
        --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD +define+FUNCTIONAL \
        "$here/demap_tb.sv" "$here/../tone/sg13g2_slgcp_1.v" "$here/sg13g2_mux2_2.v" \
        "$root/rtl/demap.v" "$root/rtl/llr_out.v" \
        "$root/rtl/cell_clock_gate.v" "$root/rtl/cell_clock_mux.v" "$root/rtl/ram_1p_512x32.v" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL: build"
    exit 1
fi

cd "$work/vectors" || exit 1
timeout 300 "$work/obj/Vdemap_tb" +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$work/run.log" 2>&1
grep -v '^- ' "$work/run.log" | tail -30
if grep -q '^PASS$' "$work/run.log" && ! grep -q '^FAIL' "$work/run.log"; then
    echo "PASS"
    exit 0
fi
echo "FAIL"
exit 1
