#!/bin/sh
# MBIST controller unit test: a clean pass, then one fault at a time
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/mbist
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/rtlc/mbist}
if [ -z "${PDK_ROOT:-}" ]; then
    echo "FAIL (PDK_ROOT is not set)"
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
log=$build/build.log
status=0

mkdir -p "$build"

if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-LATCH +define+FUNCTIONAL \
        --top-module mbist_tb -Mdir "$build/obj" \
        "$here/mbist_tb.sv" "$rtl/mbist_ctrl.v" "$rtl/cell_clock_gate.v" "$rtl/cell_clock_mux.v" \
        "$rtl/ram_2p_512x32.v" "$rtl/ram_2p_256x32.v" "$rtl/ram_1p_512x32.v" "$rtl/ram_1p_512x64.v" \
        "$here/../corr/sg13g2_slgcp_1.v" "$here/../spi/sg13g2_mux2_2.v" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL (build)"
    exit 1
fi

# name, then plusargs
while read -r name arguments; do
    run_log=$build/$name.log
    # shellcheck disable=SC2086
    timeout 120 "$build/obj/Vmbist_tb" $arguments > "$run_log" 2>&1
    result=$(grep -E '^(PASS|FAIL)' "$run_log" | tail -n 1)
    grep -E '^run|FAIL|within|switched|BIST_EN|idle|time-out' "$run_log" | sed "s/^/$name: /"
    if [ "$result" = "PASS" ]; then
        echo "$name: PASS"
    else
        echo "$name: FAIL"
        status=1
    fi
done <<'RUNS'
clean
fifo_ram0_cell +fault_macro=0 +fault_address=300 +fault_bit=31
fifo_ram1_cell +fault_macro=1 +fault_address=0 +fault_bit=0
fft_ram0_cell +fault_macro=2 +fault_address=255 +fault_bit=17
fft_ram1_cell +fault_macro=3 +fault_address=128 +fault_bit=4
eq_ram_cell +fault_macro=4 +fault_address=511 +fault_bit=9
state_ram_cell +fault_macro=5 +fault_address=77 +fault_bit=63
pp_ram0_cell +fault_macro=6 +fault_address=256 +fault_bit=12
pp_ram1_cell +fault_macro=7 +fault_address=3 +fault_bit=30
fifo_ram0_port_b +fault_macro=0 +fault_port_b=1 +fault_address=500 +fault_bit=2
fifo_ram1_port_b +fault_macro=1 +fault_port_b=1 +fault_address=9 +fault_bit=21
fft_ram0_port_b +fault_macro=2 +fault_port_b=1 +fault_address=254 +fault_bit=8
fft_ram1_port_b +fault_macro=3 +fault_port_b=1 +fault_address=1 +fault_bit=16
ack_last_cycle +ack_wait=510
ack_late +ack_wait=511
no_adc_clk +ack_wait=-1
no_adc_clk_fault +ack_wait=-1 +fault_macro=5 +fault_address=77 +fault_bit=63
RUNS

if [ $status -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit $status
