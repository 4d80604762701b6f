#!/bin/sh
# The census parser on a small census of two paths, then on cut, garbled and missing reports
set -eu
here=$(cd "$(dirname "$0")" && pwd)
census="python3 $here/../../../scripts/census.py"
work=$1
rm -rf "$work"
mkdir -p "$work"

# A census of twelve sessions. func, slow, kit holds the two paths of paths.rpt, the worst of
# release 1.4's noise_map and FIFO read paths at 7.69 ns. Every other report is empty.
lay_out() {
    for mode in func mbist shift; do
        for corner in slow fast; do
            for cells in flow kit; do
                folder=$1/$mode/$corner/$cells
                mkdir -p "$folder"
                count=0
                worst=0.5000
                for report in setup.rpt hold.rpt named_setup.rpt named_hold.rpt; do
                    echo "No paths found." > "$folder/$report"
                done
                if [ "$mode $corner $cells" = "func slow kit" ]; then
                    cp "$here/paths.rpt" "$folder/setup.rpt"
                    cp "$here/paths.rpt" "$folder/named_setup.rpt"
                    count=2
                    worst=-0.1767
                fi
                printf '%s\n' "mode $mode" "corner $corner" "cells $cells census-case.lib" \
                    "layout census-case.odb" "parasitics census-case.spef" "period 7.69" "margin 0.10" \
                    "setup paths $count" "setup worst $worst" "hold paths 0" "hold worst 0.3000" \
                    "setup named $count" "hold named 0" "end" > "$folder/summary.txt"
            done
        done
    done
}

# a bad census must fail, with its reason
refuse() {
    name=$1
    reason=$2
    if $census "$work/$name" > "$work/$name.txt" 2>&1; then
        echo "the census passed the bad input $name"
        exit 1
    fi
    grep -F "$reason" "$work/$name.txt" || { echo "census of $name: no '$reason'"; cat "$work/$name.txt"; exit 1; }
}

lay_out "$work/good"
$census "$work/good" > "$work/good.txt"
grep -F "setup: state update accumulate and compare (noise_map)" "$work/good.txt"
grep -F "setup: FIFO 2P 512x32 reads" "$work/good.txt"
grep -F "fix: macro clock no later than its read flops" "$work/good.txt"

# cut inside the second path, and at the end of the first
lay_out "$work/cut"
head -n 150 "$here/paths.rpt" > "$work/cut/func/slow/kit/setup.rpt"
refuse cut "report ends inside the path to u_core/fifo_ram0/b_dout[23]"
lay_out "$work/cut_between"
head -n 128 "$here/paths.rpt" > "$work/cut_between/func/slow/kit/setup.rpt"
refuse cut_between "1 paths, the session counted 2"

# a digit changed in the FIFO macro's clock-to-output, and a line the timer never writes
lay_out "$work/garbled"
sed 's/6\.9384    9\.1182/6.9884    9.1182/' "$here/paths.rpt" > "$work/garbled/func/slow/kit/setup.rpt"
refuse garbled "times do not add up at u_core/fifo_ram0/u_sram/B_DOUT[23]"
lay_out "$work/foreign"
sed '20a\
    unexpected text' "$here/paths.rpt" > "$work/foreign/func/slow/kit/setup.rpt"
refuse foreign "unparsed line in the path"

# a session that wrote no hold report
lay_out "$work/missing"
rm "$work/missing/mbist/fast/flow/hold.rpt"
refuse missing "mbist/fast/flow/hold.rpt: missing"

echo "the census parser fails on cut, garbled and missing reports, as it must"
