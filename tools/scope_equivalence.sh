#!/bin/bash
# Modules that a change leaves alone, each proved both ways against a commit's
#   LIBERTY='stdcell.lib io.lib macro.lib..' tools/scope_equivalence.sh OUT_DIR REVISION SOURCE_DIR [TOUCHED..]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?output folder}
revision=${2:?revision}
source=$(realpath "${3:?source folder}")
shift 3
touched=" $* "
threads=${THREADS:-4}
budget=${SCOPE_BUDGET:-900}
liberty=(${LIBERTY:?Liberty files, standard cells first})
library_flags=()
for file in "${liberty[@]}"; do
    test -f "$file" || { echo "no Liberty file $file"; exit 1; }
    library_flags+=(--lib "$file")
done
job_start=$EPOCHREALTIME

seconds_since() {
    awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - start }'
}

# eqcheck refuses links and inputs in its working folder
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# sources of both sides, the working side taken once at the start
entries() {
    sed -e 's|//.*||' -e 's|#.*||' | tr -s ' \t' '\n\n' | grep -v '^$' || true
}

mkdir -p "$out/sources/old" "$out/sources/new"
entries < "$source/files.f" > "$out/sources/new/files.f"
git -C "$root" show "$revision:rtl/files.f" | entries > "$out/sources/old/files.f"
modules=()
while read -r entry; do
    name=$(basename "$entry" .v)
    cp "$source/$name.v" "$out/sources/new/$name.v"
    grep -Eq "^[[:space:]]*module[[:space:]]+$name([[:space:]]|#|\(|\$)" "$out/sources/new/$name.v" \
        || { echo "$entry does not declare module $name"; exit 1; }
    modules+=("$name")
done < "$out/sources/new/files.f"
while read -r entry; do
    git -C "$root" show "$revision:$entry" > "$out/sources/old/$(basename "$entry")"
done < "$out/sources/old/files.f"
(cd "$out/sources" && sha256sum new/*.v > new.sha256 && sha256sum old/*.v > old.sha256)

# the touched list names modules of the file list only
status=0
for name in $touched; do
    case " ${modules[*]} " in
        *" $name "*) ;;
        *) echo "touched module $name is not in files.f"; status=1 ;;
    esac
done
[ $status = 0 ] || exit 1
untouched=()
for name in "${modules[@]}"; do
    case "$touched" in *" $name "*) ;; *) untouched+=("$name") ;; esac
done

# A touched module whose text has not changed could be proved instead, so it is named.
for name in $touched; do
    if cmp -s "$out/sources/old/$name.v" "$out/sources/new/$name.v"; then
        echo "touched, but its text is that of $revision: $name"
    fi
done

# modules that a source of one side instantiates, among that side's modules
side_modules() {
    sed 's|.*/||; s|\.v$||' "$out/sources/$1/files.f"
}

instances() {
    local side=$1 name=$2 other
    for other in $(side_modules "$side"); do
        [ "$other" != "$name" ] || continue
        if grep -Eq "^[[:space:]]*$other([[:space:]]|#|\(|\$)" "$out/sources/$side/$name.v"; then
            echo "$other"
        fi
    done
}

# a module and all below it, down to touched modules, which stay boxes
closure() {
    local side=$1 found=" $2 " queue=$2 current sub
    while [ -n "$queue" ]; do
        current=${queue%% *}
        queue=${queue#"$current"}
        queue=${queue# }
        case "$touched" in *" $current "*) continue ;; esac
        test -f "$out/sources/$side/$current.v" || continue
        for sub in $(instances "$side" "$current"); do
            case "$found" in *" $sub "*) ;; *) found="$found$sub "; queue="$queue $sub"; queue=${queue# } ;; esac
        done
    done
    echo $found
}

# Parameter sets. Each side's design is read with every untouched module as a box, so the
# boxes name the values with which touched modules and the top instantiate them. A module
# found only inside untouched ones is proved at its defaults, and its users with it. A side
# that does not elaborate fails the job, but the proofs still run on the sets known.
mkdir -p "$out/design"
: > "$out/design/sets"
for side in old new; do
    files=()
    tops=" $(side_modules $side | tr '\n' ' ')"
    for name in $(side_modules $side); do
        files+=("$out/sources/$side/$name.v")
        for sub in $(instances $side "$name"); do tops=${tops/ $sub / }; done
    done
    for top in $tops; do
        boxes=()
        for name in "${untouched[@]}"; do
            [ "$name" != "$top" ] && test -f "$out/sources/$side/$name.v" && boxes+=(--blackbox "$name")
        done
        gatesyn ref --top "$top" "${library_flags[@]}" "${boxes[@]}" --boxes-by-parameters \
            -o "$out/design/$side.$top.v" "${files[@]}" > "$out/design/$side.$top.log" 2>&1 \
            || { echo "the $side design does not elaborate, so its parameter sets are unknown"
                 grep -m 3 'ERROR' "$out/design/$side.$top.log" | sed 's/^/    /'
                 status=1; continue; }
        sed -n 's|^// \([A-Za-z0-9_]*\)__\([0-9a-f]*\): [A-Za-z0-9_]* #(\(.*\))$|\1 \2 \3|p' \
            "$out/design/$side.$top.v.boxes" >> "$out/design/sets"
        sed -n 's|^module \([A-Za-z0-9_]*\)(.*|\1|p' "$out/design/$side.$top.v.boxes" | grep -v '__' \
            | sed 's|$| -|' >> "$out/design/sets" || true
    done
done
for name in "${untouched[@]}"; do
    grep -q "^$name " "$out/design/sets" || echo "$name -" >> "$out/design/sets"
done
sort -u -o "$out/design/sets" "$out/design/sets"

# one reference and one netlist of each side
prepare() {
    local side=$1 name=$2 dir=$3 file sub
    local files=() boxes=()
    mkdir -p "$dir"
    for sub in $(closure "$side" "$name"); do
        file=$out/sources/$side/$sub.v
        test -f "$file" || { echo "no $sub in the $side sources" > "$dir/reference.log"; return 1; }
        files+=("$file")
        case "$touched" in *" $sub "*) boxes+=(--blackbox "$sub") ;; esac
    done
    printf '%s\n' "${files[@]}" > "$dir/files.txt"
    gatesyn ref --top "$name" "${parameters[@]}" "${library_flags[@]}" "${boxes[@]}" --boxes-by-parameters \
        --findings "$dir/findings.txt" -o "$dir/reference.v" "${files[@]}" \
        > "$dir/reference.log" 2>&1 || return 1
    gatesyn --top "$name" "${parameters[@]}" "${library_flags[@]}" "${boxes[@]}" --boxes-by-parameters \
        --dont-use 'sg13g2_IOPad*' --registers keep --same-polarity --period 8510 \
        --threads "$threads" --stages "$dir/stages" -o "$dir/netlist.v" "${files[@]}" \
        > "$dir/synth.log" 2>&1 || return 1
}

# Each reference against the other side's netlist. Registers are free, and both sides start
# from a reset where the module has one.
prove() {
    local golden=$1 candidate=$2 dir=$3 job=$1_against_$2
    local inputs clocks resets golden_x=free
    inputs=$(sed -n 's/^  input \([A-Za-z0-9_]*\);$/\1/p' "$dir/inputs/$golden/reference.v")
    clocks=$(echo "$inputs" | grep 'clk' | grep -v '_n$' | paste -sd, - | sed 's/,/, /g')
    resets=$(echo "$inputs" | grep -E '(^|_)rst(_[a-z0-9]+)?_n$' | sed 's/$/: 0/' | paste -sd, - | sed 's/,/, /g')
    grep -Eq '^(x|undriven|full_case|parallel_case) ' "$dir/inputs/$golden/findings.txt" && golden_x=dont_care
    {
        echo "input_paths:"
        echo "  - ['inputs/$golden/reference.v', 'inputs/$golden/reference.v.boxes']"
        echo "  - ['inputs/$candidate/netlist.v', 'inputs/$golden/reference.v.boxes']"
        echo "verilog_design1_top: '$name'"
        echo "verilog_design2_top: '$name'"
        echo "liberty_files: [$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')]"
        echo "mode: replace"
        echo "golden_x: $golden_x"
        echo "coarse_cells: true"
        echo "clock: [$clocks]"
        # A clock mux inside (llr_out's divided clock) also gives the golden several clocks.
        if [ "${clocks#*,}" != "$clocks" ] || grep -q '/cell_clock_mux\.v$' "$dir/inputs/$golden/files.txt"; then
            echo "control_rule: off"
        fi
        if [ -n "$resets" ]; then
            echo "reset: {$resets}"
            echo "reset_cycles: 4"
        fi
        echo "hints: ['inputs/$candidate/stages']"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "report_json: $job.json"
        echo "log_file: $job.log"
    } > "$dir/$job.yaml"
    (cd "$dir" && eqcheck --config "$job.yaml" > "$job.out" 2>&1)
}

# proofs, module by module
: > "$out/results.txt"
proved=()
while read -r name hash values <&3; do
    parameters=()
    label=$name
    folder=$name
    if [ "$hash" != - ]; then
        folder=${name}__$hash
        for value in $(echo "$values" | sed 's/\.\([A-Za-z0-9_]*\)(\([^)]*\))/\1=\2/g; s/,/ /g'); do
            number=${value#*=}
            if [[ $number =~ ^32\'sh([0-9a-f]{8})$ ]]; then
                number=$((16#${BASH_REMATCH[1]}))
                [ "$number" -lt 2147483648 ] || number=$((number - 4294967296))
            fi
            parameters+=(-G "${value%%=*}=$number")
            label="$label ${value%%=*}=$number"
        done
    fi
    dir=$out/$folder
    mkdir -p "$dir/inputs"
    start=$EPOCHREALTIME
    for side in old new; do
        if ! prepare "$side" "$name" "$dir/inputs/$side"; then
            echo "$label: $side side not built"
            tail -q -n 5 "$dir/inputs/$side/reference.log" "$dir/inputs/$side/synth.log" 2>/dev/null | sed 's/^/    /'
            echo "$folder not-built $side" >> "$out/results.txt"
            status=1
            continue 2
        fi
    done
    built=$(seconds_since "$start")
    for pair in "old new" "new old"; do
        set -- $pair
        start=$EPOCHREALTIME
        if prove "$1" "$2" "$dir"; then
            result=pass
        else
            result="fail (exit $?)"
            status=1
        fi
        seconds=$(seconds_since "$start")
        echo "$label: $1 reference against $2 netlist: $result, ${seconds} s"
        verdict=$(grep -h 'Verdict:' "$dir/$1_against_$2.out" | sed 's/^.*\] //' | head -n 1)
        [ "$result" = pass ] || echo "    ${verdict:-no verdict, see $dir/$1_against_$2.out}"
        echo "$folder $1_against_$2 $result built ${built} s proof ${seconds} s: $verdict" >> "$out/results.txt"
    done
done 3< "$out/design/sets"

# every untouched module has every parameter set proved both ways
for name in "${untouched[@]}"; do
    sets=$(grep -c "^$name " "$out/design/sets")
    passes=$(grep -c "^$name\(__[0-9a-f]*\)\? [a-z]*_against_[a-z]* pass " "$out/results.txt" || true)
    others=$(grep "^$name\(__[0-9a-f]*\)\? " "$out/results.txt" | grep -vc ' pass ' || true)
    if [ "$others" = 0 ] && [ "$passes" = $((2 * sets)) ]; then
        proved+=("$name")
    fi
done
echo "proved ${#proved[@]} of ${#untouched[@]} untouched modules, $(echo $touched | wc -w) touched, $(seconds_since "$job_start") s"
for name in "${untouched[@]}"; do
    case " ${proved[*]} " in *" $name "*) ;; *) echo "not proved: $name"; status=1 ;; esac
done
exit $status
