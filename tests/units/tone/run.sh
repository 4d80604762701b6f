#!/bin/sh
# tone_pass and noise_map unit testbench; extra arguments go to the simulation (for example +bad=timing),
# and UNIT_WORK names another build folder
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="${UNIT_WORK:-$root/build/rtlb/tone}"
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

if ! verilator --binary --timing -j 2 --top-module tone_tb -Mdir "$work/obj" \
        --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD +define+FUNCTIONAL \
        "$here/tone_tb.sv" "$here/sg13g2_slgcp_1.v" \
        "$root/rtl/tone_pass.v" "$root/rtl/tone_dot.v" "$root/rtl/tone_square.v" "$root/rtl/tone_divider.v" \
        "$root/rtl/tone_slicer.v" "$root/rtl/tone_twiddle.v" "$root/rtl/noise_map.v" \
        "$root/rtl/cell_clock_gate.v" "$root/rtl/ram_1p_512x32.v" "$root/rtl/ram_1p_512x64.v" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL: build"
    exit 1
fi

cd "$work/vectors" || exit 1
timeout 300 "$work/obj/Vtone_tb" +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$work/run.log" 2>&1
grep -v -e '^- ' -e '^pass mode' "$work/run.log" | tail -25
grep '^pass mode' "$work/run.log"
if grep -q '^PASS$' "$work/run.log" && ! grep -q '^FAIL' "$work/run.log"; then
    echo "PASS"
    exit 0
fi
echo "FAIL"
exit 1
