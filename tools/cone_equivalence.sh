#!/bin/bash
# Two cones written by scripts/cone.py, proved equal with eqcheck
#   LIBERTY='stdcell.lib ..' tools/cone_equivalence.sh OUT_DIR GOLDEN_CONE CANDIDATE_CONE
set -eu

out=${1:?output folder}
golden=${2:?the cone of the synthesized netlist}
candidate=${3:?the cone to prove}
budget=${EQUIV_BUDGET:-120}
liberty=(${LIBERTY:?Liberty files})
for file in "$golden" "$candidate" "${liberty[@]}"; do
    test -s "$file" || { echo "FAIL: no file $file"; exit 1; }
done
module=$(sed -n 's/^module \([A-Za-z_0-9]*\) .*/\1/p' "$golden" | head -1)
test -n "$module" || { echo "FAIL: no module in $golden"; exit 1; }

# eqcheck refuses links and inputs in its working folder
rm -rf "$out"
mkdir -p "$out/inputs"
out=$(realpath "$out")
cp "$golden" "$out/inputs/golden.v"
cp "$candidate" "$out/inputs/candidate.v"
libraries=$(printf "'%s', " "${liberty[@]}")
printf '%s\n' \
    "input_paths:" \
    "  - ['inputs/golden.v']" \
    "  - ['inputs/candidate.v']" \
    "verilog_design1_top: '$module'" \
    "verilog_design2_top: '$module'" \
    "liberty_files: [${libraries%, }]" \
    "threads: 1" \
    "budget_wall_s: $budget" \
    "report_json: report.json" \
    "log_file: equivalence.log" > "$out/job.yaml"

# Only exit 0 passes: an undecided answer (exit 2) fails too.
status=0
(cd "$out" && timeout $((budget + 60)) eqcheck --config job.yaml > job.out 2>&1) || status=$?
verdict=$(grep -h 'Verdict:' "$out/job.out" | sed 's/^.*\] //')
echo "${verdict:-no verdict in $out/job.out}"
if [ $status != 0 ]; then
    echo "FAIL: $candidate against $golden, exit $status"
    exit 1
fi
echo "PASS: $candidate is equivalent to $golden"
