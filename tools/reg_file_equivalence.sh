#!/bin/sh
# reg_file of a commit against the working tree's, proved both ways with gatesyn and eqcheck
#   tools/reg_file_equivalence.sh OUT_DIR [REVISION [SOURCE]]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?output folder}
revision=${2:-HEAD}
source=${3:-$root/rtl/reg_file.v}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# eqcheck refuses links and inputs in its working folder
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
mkdir -p "$out/inputs/old" "$out/inputs/new"

git -C "$root" show "$revision:rtl/reg_file.v" > "$out/inputs/old/reg_file.v"
cp "$source" "$out/inputs/new/reg_file.v"

# reference and netlist of each side
for side in old new; do
    dir=$out/inputs/$side
    gatesyn ref --top reg_file --findings "$dir/findings.txt" -o "$dir/reference.v" \
        "$root/rtl/cell_sync.v" "$dir/reg_file.v" > "$dir/reference.log" 2>&1 \
        || { tail -n 20 "$dir/reference.log"; exit 1; }
    gatesyn --top reg_file --lib "$lib" --registers keep --same-polarity --period 8510 --threads 4 \
        --stages "$dir/stages" -o "$dir/netlist.v" \
        "$root/rtl/cell_sync.v" "$dir/reg_file.v" > "$dir/synth.log" 2>&1 \
        || { tail -n 20 "$dir/synth.log"; exit 1; }
done

# Each reference against the other side's netlist. Registers are free and both sides start
# from a reset, because the netlist stores registers that reset to 1 inverted, and a
# paired job stops on them.
status=0
for pair in "old new" "new old"; do
    set -- $pair
    job=$1_against_$2
    printf '%s\n' \
        "input_paths:" \
        "  - ['inputs/$1/reference.v', 'inputs/$1/reference.v.boxes']" \
        "  - ['inputs/$2/netlist.v']" \
        "verilog_design1_top: 'reg_file'" \
        "verilog_design2_top: 'reg_file'" \
        "liberty_files: ['$lib']" \
        "mode: reset" \
        "reset: {rst_n: 0}" \
        "reset_cycles: 2" \
        "coarse_cells: true" \
        "clock: [clk]" \
        "hints: ['inputs/$2/stages']" \
        "threads: 4" \
        "budget_wall_s: 600" \
        "report_json: $job.json" \
        "log_file: $job.log" > "$out/$job.yaml"
    if (cd "$out" && eqcheck --config "$job.yaml" > "$job.out" 2>&1); then
        result=pass
    else
        result="fail (exit $?)"
        status=1
    fi
    echo "$1 reference against $2 netlist: $result"
    grep 'Verdict:' "$out/$job.out" | sed 's/^.*\] //'
done
exit $status
