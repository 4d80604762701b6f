#!/bin/bash
# Hand-off views read back in OpenROAD and OpenSTA: read_views.sh VIEWS_DIR OUT_DIR THREADS SIGNOFF_DIR BOND_PADS
# SIGNOFF_DIR "none" leaves out the comparison with a sign-off run's port timing, and says so.

views=$(readlink -m "${1:?give the views folder}")
out=$(readlink -m "${2:?give the output folder}")
threads=${3:-1}
signoff=${4:?give the sign-off run folder, or none}
[ "$signoff" = none ] || signoff=$(readlink -m "$signoff")
bond_pads=$(readlink -m "${5:?give the bond pad record}")
cd "$(dirname "$0")/.."
corners="slow typical fast"
modes="func shift mbist"

rm -rf "$out"
mkdir -p "$out"

# every view present
missing=0
for view in gds/plrx_chip.gds lef/plrx_chip.lef netlist/plrx_chip.v netlist/plrx_chip.pg.v \
    $(for corner in $corners; do echo lib/plrx_chip_$corner.lib spef/plrx_chip_$corner.spef; done) \
    $(for mode in $modes; do echo sdc/plrx_chip_$mode.sdc; done); do
    if [ ! -s "$views/$view" ]; then
        echo "FAIL: view $view is missing or empty"
        missing=1
    fi
done

# the sign-off's port timing, which the timing models are compared with
if [ "$signoff" = none ]; then
    echo "note: no sign-off run given, so the views are not compared with its port timing"
fi
for mode in $([ "$signoff" = none ] || echo func shift); do
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
        if [ ! -s "$signoff/timing/$mode/$corner/sta.tsv" ]; then
            echo "FAIL: the sign-off's report $signoff/timing/$mode/$corner/sta.tsv is missing or empty"
            missing=1
        fi
    done
done
[ $missing = 0 ] || exit 1

# bond pads of the finished GDS as lines for the readers: the chip box, then one line for
# each pad with its pin, a port's name or a supply net's, and its metal and opening
if ! python3 -c '
import json, sys
record = json.load(open(sys.argv[1]))
print("chip", *record["chip"])
for pad in record["pads"]:
    print("pad", pad["port"] or pad["net"], pad["instance"], *pad["metal"], *pad["opening"])
' "$bond_pads" > "$out/bond_pads.txt"; then
    echo "FAIL: the bond pad record $bond_pads could not be read"
    exit 1
fi

# accepted warnings
# The kit ships the pad ring's corner and filler cells without Liberty, so they link as
# black boxes.
accepted='ORD-2011\] LEF master sg13g2_(Corner|Filler[0-9]+) has no liberty cell|'
accepted+='Warning 198: .* module sg13g2_(Corner|Filler[0-9]+) not found\. Creating black box|'
# OpenSTA warns on every timing group whose related pin is an output, and the LLR bus's
# arcs count from the forwarded clock llr_clk. The model step lets no other such arc pass.
accepted+='(Warning 1212|\[WARNING STA-1212\]).*plrx_chip_[a-z]+\.lib line [0-9]+, timing group from output port\.'

# one session: STEP [CORNER MODE]
session() {
    local name=$1${2:+_$2}${3:+_$3}
    local tool="sta -no_init -no_splash -threads 1 -exit scripts/read_views.tcl"
    case $1 in
        netlist|pg|abstract) tool="openroad -no_init -no_splash -threads 1 -exit scripts/read_views.tcl" ;;
        gds) tool="klayout -b -r scripts/read_gds.py -rd gds=$views/gds/plrx_chip.gds -rd ports=$out/ports.txt \
            -rd bond_pads=$out/bond_pads.txt" ;;
        lef) tool="klayout -b -r scripts/read_lef_gds.py -rd lef=$views/lef/plrx_chip.lef -rd gds=$views/gds/plrx_chip.gds \
            -rd map=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map" ;;
    esac
    READ_STEP=$1 READ_CORNER=$2 READ_MODE=$3 READ_VIEWS=$views READ_OUT=$out READ_SIGNOFF=$signoff \
        timeout 1200 $tool > "$out/$name.log" 2>&1
    local status=$?

    # A reader's warning fails the session too, because it marks a line that was skipped or
    # an object that was not found.
    local findings
    findings=$( (sed '/^-- end of reads/q' "$out/$name.log" | grep -E '^(Error|ERROR|Warning)|\[(ERROR|WARNING)' \
        | grep -Ev "$accepted"; grep '^FAIL' "$out/$name.log"))
    if [ $status != 0 ] || [ -n "$findings" ]; then
        echo "$findings" | head -20 | sed "s|^|$name: |"
        echo "FAIL: $name, exit status $status, log $out/$name.log"
        return 1
    fi
    grep '^views: ' "$out/$name.log"
}

# The netlist step writes the port list and the wrapper that the others read.
session netlist > "$out/netlist.txt"
status=$?
cat "$out/netlist.txt"
[ $status = 0 ] || exit 1

# The model sessions come second, because they read the timing sessions' port slacks.
first=("gds" "lef" "pg" "abstract")
second=()
for corner in $corners; do
    first+=("revision $corner func" "revision $corner shift" "revision $corner mbist")
    second+=("model $corner func" "model $corner shift")
    for mode in $modes; do
        first+=("timing $corner $mode")
    done
done
for mode in $modes; do
    first+=("source slow $mode")
done
steps=("${first[@]}" "${second[@]}")

# sessions in parallel, each with its report in a file of its own
running=0
for index in "${!steps[@]}"; do
    if [ "$index" = "${#first[@]}" ]; then
        wait
        running=0
    fi
    if [ $running -ge "$threads" ]; then
        wait -n
        running=$((running - 1))
    fi
    { session ${steps[$index]} > "$out/session_$index.txt" 2>&1; echo $? > "$out/session_$index.status"; } &
    running=$((running + 1))
done

wait
failed=0
for index in "${!steps[@]}"; do
    cat "$out/session_$index.txt"
    [ "$(cat "$out/session_$index.status" 2>/dev/null)" = 0 ] || failed=$((failed + 1))
done

# The written constraints must time as the mode's source files do.
for mode in $modes; do
    written=$(grep -hE "^views: timing slow $mode: (setup|check_setup)" "$out"/timing_slow_$mode.log | cut -d: -f3-)
    source=$(grep -hE "^views: source slow $mode: (setup|check_setup)" "$out"/source_slow_$mode.log | cut -d: -f3-)
    if [ -z "$written" ] || [ "$written" != "$source" ]; then
        echo "FAIL: sdc/plrx_chip_$mode.sdc gives '$written', its source files '$source'"
        failed=$((failed + 1))
    fi
done

# worst slack of every mode and corner at both revisions of the cell Liberty, the kit's in
# the timing step and the sign-off's in the revision step
table=$out/slack_revisions.txt
{
    echo "# worst slack in ns of the views' netlist and parasitics, written by scripts/read_views.sh"
    echo "# kit: the PDK's cell Liberty; sign-off: the flow platform's copy, which the sign-off reads"
    printf '%-6s %-8s %10s %14s %10s %14s\n' mode corner "setup kit" "setup sign-off" "hold kit" "hold sign-off"
} > "$table"
for mode in $modes; do
    for corner in $corners; do
        figures=()
        for step in timing revision; do
            line=$(grep -h "^views: $step $corner $mode: setup WNS" "$out/${step}_${corner}_$mode.log" 2>/dev/null)
            figures+=("$(echo "$line" | sed -n 's/.*: setup WNS \(-\{0,1\}[0-9]\{1,3\}\.[0-9]\{3\}\) ns TNS .*/\1/p')")
            figures+=("$(echo "$line" | sed -n 's/.*, hold WNS \(-\{0,1\}[0-9]\{1,3\}\.[0-9]\{3\}\) ns TNS .*/\1/p')")
        done
        for figure in "${figures[@]}"; do
            if [ -z "$figure" ]; then
                echo "FAIL: no worst slack figure for $mode at the $corner corner in the timing or revision step"
                failed=$((failed + 1))
                continue 2
            fi
        done
        printf '%-6s %-8s %10s %14s %10s %14s\n' $mode $corner "${figures[0]}" "${figures[2]}" "${figures[1]}" \
            "${figures[3]}" >> "$table"
    done
done
cat "$table"

if [ $failed != 0 ]; then
    echo "FAIL: $failed of the read-back's sessions and comparisons failed"
    exit 1
fi
echo "PASS: every view read back, $((${#steps[@]} + 1)) sessions$([ "$signoff" = none ] && echo ", not compared with a sign-off run")"
