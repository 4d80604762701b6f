#!/bin/sh
# STATUS and the requests at the end of MBIST; give another RTL folder or file list to test that
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/status
source=${1:-$root/rtl}
build=${BUILD_DIR:-$root/build/units/status}
log=$build/run.log

# A file list names its files from the project's root.
files=
for module in cell_sync cell_clock_gate reg_file mbist_ctrl; do
    if [ -d "$source" ]; then
        file=$source/$module.v
    else
        file=$(sed -e 's|//.*||' -e 's|#.*||' "$source" | grep -E "(^|/)$module\.v[[:space:]]*$" | tr -d '[:space:]')
        case $file in
            /*) ;;
            ?*) file=$root/$file ;;
        esac
    fi
    if [ ! -f "$file" ]; then
        echo "FAIL (no $module.v in $source)"
        exit 1
    fi
    files="$files $file"
done

mkdir -p "$build"

# shellcheck disable=SC2086
if ! verilator --binary --timing -j 2 -Wno-fatal --top-module status_tb -Mdir "$build/obj" \
        "$here/status_tb.sv" $files "$root/tests/units/corr/sg13g2_slgcp_1.v" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL (build)"
    exit 1
fi

echo "RTL:$files" >> "$log"
timeout 120 "$build/obj/Vstatus_tb" >> "$log" 2>&1
grep -E '^(FAIL|time-out|run|CHIP_ID)' "$log" | head -n 60
result=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
if [ "$result" = "PASS" ]; then
    echo "PASS"
    exit 0
fi
echo "FAIL"
exit 1
