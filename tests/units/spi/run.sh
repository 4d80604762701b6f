#!/bin/sh
# SPI slave and register file unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/spi
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/rtlc/spi}
log=$build/run.log

mkdir -p "$build"

if ! verilator --binary --timing -j 2 -Wno-fatal --top-module spi_tb -Mdir "$build/obj" \
        "$here/spi_tb.sv" "$rtl/clk_rst.v" "$rtl/spi_slave.v" "$rtl/reg_file.v" \
        "$rtl/cell_sync.v" "$rtl/cell_clock_mux.v" "$rtl/cell_reset_mux.v" "$here/sg13g2_mux2_2.v" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL (build)"
    exit 1
fi

timeout 300 "$build/obj/Vspi_tb" >> "$log" 2>&1
grep -E 'read|checks|watchdog|restart|MBIST' "$log" | grep -v '^%' | head -n 40
result=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
if [ "$result" = "PASS" ]; then
    echo "PASS"
    exit 0
fi
echo "FAIL"
exit 1
