#!/bin/sh
# capture and correlator unit test at three window sizes, on a frame stream, on a frame
# through an echo of half the amplitude 64 samples late, on streams whose plateau is
# one sample short of arming or just long enough, and on streams whose negative C
# comes just inside or just outside the time-out
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/corr
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/rtlc/corr}
windows=${WINDOWS:-"64 32 96"}
status=0

mkdir -p "$build"

for window in $windows; do
    objects=$build/obj_w$window
    log=$build/build_w$window.log

    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-LATCH -GCORR_WINDOW="$window" \
            --top-module corr_tb -Mdir "$objects" \
            "$here/corr_tb.sv" "$rtl/cap_adc.v" "$rtl/pre_delay.v" "$rtl/pre_corr.v" "$rtl/cell_clock_gate.v" \
            "$rtl/cell_latch.v" "$here/sg13g2_dlhrq_1.v" \
            "$here/sg13g2_slgcp_1.v" >> "$log" 2>&1; then
        echo "window $window: FAIL (build)"
        status=1
        continue
    fi

    timeout=$((window * 5 / 8))
    for stream in frames echo plateau63 plateau64 inside outside; do
        name="window $window, $stream"
        vectors=$build/vectors_w${window}_$stream
        log=$build/run_w${window}_$stream.log
        case $stream in
            frames) options="" ;;
            echo) options="--echo" ;;
            plateau63) options="--plateau 63" ;;
            plateau64) options="--plateau 64" ;;
            inside) options="--gap $timeout" ;;
            outside) options="--gap $((timeout + 1))" ;;
        esac
        # shellcheck disable=SC2086
        if ! python3 "$here/corr_vectors.py" --window "$window" $options --out "$vectors" > "$log" 2>&1; then
            tail -n 3 "$log"
            echo "$name: FAIL (vector generation)"
            status=1
            continue
        fi
        timeout 120 "$objects/Vcorr_tb" +vectors="$vectors" >> "$log" 2>&1
        result=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
        grep -E 'checked|^sum|^word|expected|frame starts' "$log" | sed "s/^/$name: /"
        if [ "$result" = "PASS" ]; then
            echo "$name: PASS"
        else
            echo "$name: FAIL"
            status=1
        fi
    done
done

if [ $status -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit $status
