#!/bin/sh
# fft_core unit test: model vectors, Verilator build, run
# RTL_DIR may point at another copy of rtl/ (used to show the test failing on a broken core).
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=$root/build/rtla/fft
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

if [ ! -d "$sram" ]; then
    echo "FAIL: SRAM models not found under $sram"
    exit 1
fi

python3 "$here/gen_vectors.py" "$work/vectors"
cases=$(grep -vc '^//' "$work/vectors/cases.txt")

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    +define+FUNCTIONAL --top-module fft_core_tb -Mdir "$work/obj" -o fft_core_tb \
    "$here/fft_core_tb.sv" "$here/sg13g2_slgcp_1.v" \
    "$rtl/fft_core.v" "$rtl/fft_twiddle.v" "$rtl/cell_clock_gate.v" "$rtl/ram_2p_256x32.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "FAIL: build"; exit 1; }

args="+inputs=$work/vectors/inputs.hex +expected=$work/vectors/expected.hex"
args="$args +names=$work/vectors/cases.txt +cases=$cases"

status=0
# the second run starts every flop and both banks from random values
for seed in 1 2; do
    if ! "$work/obj/fft_core_tb" $args +seed=$seed +verilator+seed+$seed +verilator+rand+reset+$seed \
            > "$work/run_$seed.log" 2>&1; then
        status=1
    fi
    grep -v '^-' "$work/run_$seed.log" | tail -8
done

# the bank assertion must stop a read that meets the butterflies
if "$work/obj/fft_core_tb" $args +collide > "$work/collide.log" 2>&1; then
    echo "collision run passed, but it should have stopped on the bank assertion"
    status=1
elif grep -q "bank_port_a_single" "$work/collide.log"; then
    echo "collision run stopped on the bank assertion, as it should"
else
    tail -5 "$work/collide.log"
    echo "collision run failed without the bank assertion"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit $status
