#!/usr/bin/env python3
"""The logic cone ahead of one register pin of a gate netlist, as a module of its own."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--pin", required=True, help="INSTANCE/PIN at which the cone ends")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--module", default="cone")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# cells: output pins, and whether they hold state
outputs = {}
stateful = set()
for path in arguments.liberty:
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        following = re.search(r"\bcell\s*\(", text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        outputs[name] = set(re.findall(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", body))
        if re.search(r"\b(ff|latch|ff_bank|latch_bank|memory)\s*\(", body):
            stateful.add(name)
if not outputs:
    sys.exit("FAIL: no cells in the Liberty files")

# the top module's instances and assignments
text = open(arguments.netlist).read()
text = re.sub(r"//[^\n]*", "", text)
top = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(arguments.top), text, re.S)
if not top:
    sys.exit(f"FAIL: no module {arguments.top} in {arguments.netlist}")
body = top.group(1)
identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def signal(token):
    token = token.strip()
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", token)
    if match:
        return name(match.group(1)) + (match.group(2) or "")
    if re.fullmatch(r"1'b[01]", token):
        return token
    raise ValueError(f"connection not understood: {token}")


ports = set()
for kind, names in re.findall(r"\b(input|output|inout)\b\s*(?:\[(?:\d+):(?:\d+)\])?\s*([^;]*);", body):
    for port in names.split(","):
        ports.add(name(port))
drivers = {}
instances = {}
statement = re.compile(r"(%s)\s+(%s)\s*\((.*?)\)\s*;" % (identifier, identifier), re.S)
for match in statement.finditer(body):
    cell, instance, connections = match.group(1), name(match.group(2)), match.group(3)
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    # Corner, filler and tap cells have no Liberty view. A net that only such a cell
    # drives has no driver below, and fails there.
    if cell not in outputs:
        continue
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
        if net.startswith("{"):
            bits = [part for part in net.strip("{}").split(",")]
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = signal(bit)
        elif net:
            pins[pin] = signal(net)
    instances[instance] = (cell, pins)
    for pin, net in pins.items():
        if re.sub(r"\[\d+\]$", "", pin) in outputs[cell]:
            drivers[net] = (instance, pin)
for target, source in re.findall(r"\bassign\s+([^=]+?)\s*=\s*([^;]+?)\s*;", body):
    drivers[signal(target)] = ("assign", signal(source))

# walk back from the pin to registers, memories, pads and ports
instance, pin = arguments.pin.rsplit("/", 1)
if instance not in instances or pin not in instances[instance][1]:
    sys.exit(f"FAIL: no pin {arguments.pin} in {arguments.netlist}")
end = instances[instance][1][pin]
cells = {}
assigns = {}
inputs = {}
todo = [end]
seen = set()
while todo:
    net = todo.pop()
    if net in seen or net.startswith("1'b"):
        continue
    seen.add(net)
    driver = drivers.get(net)
    if driver is None:
        base = re.sub(r"\[\d+\]$", "", net)
        if base not in ports:
            sys.exit(f"FAIL: net {net} has no driver")
        inputs[net] = "port_" + re.sub(r"\W", "_", net)
        continue
    source, source_pin = driver
    if source == "assign":
        assigns[net] = source_pin
        todo.append(source_pin)
        continue
    cell, pins = instances[source]
    if cell in stateful or cell.startswith("RM_") or "IOPad" in cell:
        inputs[net] = "reg_" + re.sub(r"\W", "_", source) + "__" + source_pin
        continue
    cells[source] = (cell, pins)
    for other, connected in pins.items():
        if re.sub(r"\[\d+\]$", "", other) not in outputs[cell]:
            todo.append(connected)

# A register's inverted output is its true output through an inverter, so that the two
# netlists meet on the same inputs wherever one of them uses Q_N.
lines = [f"// cone ahead of {arguments.pin} in {arguments.netlist}, written by scripts/cone.py"]
local = {}


def local_name(net):
    if net.startswith("1'b"):
        return net
    if net not in local:
        local[net] = f"n{len(local)}"
    return local[net]


input_names = sorted(set(re.sub(r"__Q_N$", "__Q", value) for value in inputs.values()))
lines.append(f"module {arguments.module} ({', '.join(input_names + ['cone_out'])});")
for port in input_names:
    lines.append(f"  input {port};")
lines.append("  output cone_out;")
for net in sorted(set(local_name(net) for net in seen if not net.startswith("1'b"))):
    lines.append(f"  wire {net};")
for net, port in sorted(inputs.items()):
    if port.endswith("__Q_N"):
        lines.append(f"  assign {local_name(net)} = ~{port[:-5]}__Q;")
    else:
        lines.append(f"  assign {local_name(net)} = {port};")
for net, source in sorted(assigns.items()):
    lines.append(f"  assign {local_name(net)} = {local_name(source)};")
for instance, (cell, pins) in sorted(cells.items()):
    connections = ", ".join(f".{pin}({local_name(net)})" for pin, net in sorted(pins.items()))
    lines.append(f"  {cell} c{len(lines)} ({connections});")
lines.append(f"  assign cone_out = {local_name(end)};")
lines.append("endmodule")
open(arguments.output, "w").write("\n".join(lines) + "\n")
print(f"cone of {arguments.pin}: {len(cells)} cells, {len(input_names)} inputs")
