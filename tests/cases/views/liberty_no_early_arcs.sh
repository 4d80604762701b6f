# every corner's timing model with its early arcs removed: the hold checks of the inputs
# and the second, early timing group of each output arc
for corner in slow typical fast; do
    python3 - lib/plrx_chip_$corner.lib > early.lib <<'SCRIPT' || exit 1
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
kept = []
seen = set()
pin = None
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r'\s*pin\("(.+)"\) \{$', line)
    if match:
        pin = match.group(1)
    if line.strip() != "timing() {":
        kept.append(line)
        index += 1
        continue
    depth = 0
    group = []
    while True:
        group.append(lines[index])
        depth += lines[index].count("{") - lines[index].count("}")
        index += 1
        if depth == 0:
            break
    text = "\n".join(group)
    related = re.findall(r'related_pin : "(.+)";', text)
    kind = re.search(r"timing_type : (\w+);", text).group(1)
    delay = kind in ("rising_edge", "falling_edge", "combinational")
    if kind.startswith("hold_") or (delay and (pin, tuple(related), kind) in seen):
        continue
    seen.add((pin, tuple(related), kind))
    kept.extend(group)
print("\n".join(kept), end="")
SCRIPT
    if cmp -s early.lib lib/plrx_chip_$corner.lib; then
        echo "no early arc found in lib/plrx_chip_$corner.lib"
        exit 1
    fi
    mv early.lib lib/plrx_chip_$corner.lib
done
