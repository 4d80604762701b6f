#!/bin/sh
# Runs one bench in poppy: tools/netsim.sh LOG SECONDS TOP SOURCES...
set -u

log=$1
limit=$2
top=$3
shift 3
mkdir -p "$(dirname "$log")"

# The kit's cell models run without their specify blocks, whose delays are all zero and whose
# timing checks would only report the zero-delay races between clock and data.
start=$(date +%s)
timeout "$limit" poppy sim -nospecify --threads "${NETSIM_THREADS:-2}" --seed "${NETSIM_SEED:-1}" \
    --top "$top" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -v -e ': warning: ' "$log" | tail -n 40
if [ $status -eq 124 ]; then
    echo "the simulation ran out of its $limit s"
    exit 1
fi

# poppy exits 1 on $error, $fatal and a failed assertion, and the bench must say PASS itself
if [ $status -ne 0 ] || ! grep -q '^PASS: ' "$log" || grep -q -e '^ERROR: ' -e '^FATAL: ' -e '^FAIL: ' "$log"; then
    echo "the simulation failed after $seconds s (exit $status), log in $log"
    exit 1
fi
echo "the simulation passed in $seconds s, log in $log"
