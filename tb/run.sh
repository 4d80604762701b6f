#!/bin/sh
# Builds the top-level testbench with Verilator and runs it; give run names to pick some of them
set -u

cd "$(dirname "$0")/.."

runs="${*:-workload backtoback twoframes preamble short long guardmax impulse erasure spi mbist resets}"
period=${BENCH_PERIOD_NS:-8.51}
out=${BENCH_DIR:-build/tb}
build=$out/sim
logs=$out/logs/$period
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if ! printf '%s\n' "$period" | grep -Eq '^[0-9]+(\.[0-9]+)?$'; then
    echo "BENCH_PERIOD_NS must be a period in ns, not '$period'"
    exit 1
fi

# A patched copy (build/eco after make eco-source) has its own rtl/files.f, whose paths are
# relative to the repository like those of rtl/files.f.
root=${BENCH_SOURCE:-.}
root=${root%/}
prefix=""
if [ "$root" != "." ]; then
    prefix="$root/"
fi
mkdir -p "$build" "$logs"

for file in "${prefix}rtl/files.f" "${prefix}tb/cells.v" "${prefix}tb/plrx_tb.sv"; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        exit 1
    fi
done
echo "bench from $root at a clk period of $period ns, logs in $logs"

# The kit's SRAM models run in their FUNCTIONAL form, without timing checks. The old binary
# goes first, so that a failed build never runs one made from other sources.
rm -f "$build/plrx_tb"
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
    --top-module plrx_tb -Mdir "$build" -o plrx_tb +define+FUNCTIONAL \
    -f "${prefix}rtl/files.f" "${prefix}tb/cells.v" "${prefix}tb/plrx_tb.sv" \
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
    timeout 600 "$build/plrx_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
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
