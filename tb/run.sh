#!/bin/sh
# Builds the top-level testbench with Verilator and runs it; give run names to pick some of them
set -u

cd "$(dirname "$0")/.."

runs="${*:-workload backtoback twoframes preamble short long guardmax impulse erasure spi mbist resets}"
out=${BENCH_DIR:-build/tb}
build=$out/sim
logs=$out/logs
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build" "$logs"

for file in rtl/files.f tb/cells.v tb/plrx_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        exit 1
    fi
done

# The kit's SRAM models run in their FUNCTIONAL form, without timing checks.
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
    --top-module plrx_tb -Mdir "$build" -o plrx_tb +define+FUNCTIONAL \
    -f rtl/files.f tb/cells.v tb/plrx_tb.sv \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    > "$logs/build.log" 2>&1
if [ ! -x "$build/plrx_tb" ]; then
    grep -m 20 '%Error' "$logs/build.log"
    echo "build failed, see $logs/build.log"
    exit 1
fi

# Verilator's own closing lines start with "- ", so the verdict is the last line before them.
failed=0
for run in $runs; do
    log="$logs/$run.log"
    start=$(date +%s)
    timeout 600 "$build/plrx_tb" "+test=$run" "+period_ns=8.51" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    last=$(grep -v '^- ' "$log" | tail -n 1)
    printf '%-11s %4ds  %s\n' "$run" "$seconds" "$last"
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
            || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "$failed run(s) failed, logs in $logs"
    exit 1
fi
echo "every run passed"
