#!/bin/bash
# A netlist of the routed chip against the sign-off's, register by register, with eqcheck
#   LIBERTY='stdcell.lib macro.lib..' PAD_MODELS=sg13g2_io.v tools/netlist_equivalence.sh OUT_DIR GOLDEN CANDIDATE
set -eu

out=${1:?output folder}
golden=${2:?the sign-off netlist}
candidate=${3:?the netlist to prove}
threads=${THREADS:-1}
budget=${EQUIV_BUDGET:-300}
pad_models=${PAD_MODELS:?the kit pad models}
liberty=(${LIBERTY:?Liberty files})
for file in "$golden" "$candidate" "$pad_models" "${liberty[@]}"; do
    test -s "$file" || { echo "FAIL: no file $file"; exit 1; }
done

# eqcheck refuses links and inputs in its working folder
rm -rf "$out"
mkdir -p "$out/inputs"
out=$(realpath "$out")
cp "$golden" "$out/inputs/golden.v"
cp "$candidate" "$out/inputs/candidate.v"

# The input and output pads become logic, with their pad pins given a direction, so that
# both sides are compared through them. The sign-off's writer leaves out every cell without
# a signal pin (supply, corner and filler pads, filler cells), and the candidate's are ignored.
sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^`/d' "$pad_models" \
    | awk '/^module/ { cell = $2; skip = cell !~ /^sg13g2_IOPad(In|Out[0-9]+mA)$/ }
        /inout pad;/ { if (cell == "sg13g2_IOPadIn") sub(/inout/, "input"); else sub(/inout/, "output") }
        !skip { print } /^endmodule/ { skip = 0 }' > "$out/inputs/pad_models.v"
grep -q '^module sg13g2_IOPadIn ' "$out/inputs/pad_models.v" || { echo "FAIL: no input pad in $pad_models"; exit 1; }

libraries=$(printf "'%s', " "${liberty[@]}")
printf '%s\n' \
    "input_paths:" \
    "  - ['inputs/golden.v', 'inputs/pad_models.v']" \
    "  - ['inputs/candidate.v', 'inputs/pad_models.v']" \
    "verilog_design1_top: 'plrx_chip'" \
    "verilog_design2_top: 'plrx_chip'" \
    "liberty_files: [${libraries%, }]" \
    "registers: paired" \
    "clock: [clk, adc_clk, spi_sclk]" \
    "ignored_cells: ['sg13g2_IOPad*Vdd', 'sg13g2_IOPad*Vss', 'sg13g2_Corner', 'sg13g2_Filler*', 'sg13g2_fill_*']" \
    "threads: $threads" \
    "budget_wall_s: $budget" \
    "report_json: report.json" \
    "log_file: equivalence.log" > "$out/job.yaml"

# An answer other than equivalent fails, an undecided one (exit 2) too. The wall clock
# stops a job that its own budget does not.
status=0
(cd "$out" && timeout $((budget + 120)) eqcheck --config job.yaml > job.out 2>&1) || status=$?
verdict=$(grep -h 'Verdict:' "$out/job.out" | sed 's/^.*\] //')
echo "${verdict:-no verdict in $out/job.out}"
if [ $status != 0 ]; then
    echo "FAIL: $candidate against $golden, exit $status"
    exit 1
fi
case $verdict in
    *"instances dropped: 0 in the golden"*) ;;
    *) echo "FAIL: the job dropped instances of the sign-off netlist"; exit 1 ;;
esac
echo "PASS: $candidate is equivalent to $golden"
