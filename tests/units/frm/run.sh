#!/bin/sh
# frm_ctrl and cap_fifo unit test: Verilator build, one run per group of scenarios
# RTL_DIR may point at another copy of rtl/ (used to show the test failing on a broken unit).
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${BUILD_DIR:-$root/build/rtla/frm}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

if [ ! -d "$sram" ]; then
    echo "FAIL: SRAM models not found under $sram"
    exit 1
fi

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    +define+FUNCTIONAL --top-module frm_fifo_tb -Mdir "$work/obj" -o frm_fifo_tb \
    "$here/frm_fifo_tb.sv" "$here/sg13g2_mux2_2.v" \
    "$rtl/frm_ctrl.v" "$rtl/cap_fifo.v" "$rtl/cell_sync.v" "$rtl/cell_clock_mux.v" "$rtl/ram_2p_512x32.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "FAIL: build"; exit 1; }

status=0
# every run starts its flops and the FIFO macros from random values
for test in windows restart disable commit; do
    if ! "$work/obj/frm_fifo_tb" +test=$test +verilator+seed+7 +verilator+rand+reset+2 \
            > "$work/run_$test.log" 2>&1; then
        status=1
    fi
    echo "$test:"
    grep -v '^-' "$work/run_$test.log" | tail -6
done

if [ $status -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit $status
