#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from scan_in[i] to scan_out[i]."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spares as spare_cells  # noqa: E402

CHAINS = 4

# output pins of the kit's cells, pads included
OUTPUTS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def cell_kind(cell):
    """The cell family without the kit prefix and drive strength (sg13g2_buf_4 is buf)."""
    return re.sub(r"_\d+$", "", cell[len("sg13g2_"):]) if cell.startswith("sg13g2_") else cell


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    loads = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in output_pins(cell):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads, drivers


def output_pins(cell):
    if cell.startswith("RM_"):
        return set()
    return OUTPUTS


def is_buffer(kind):
    return kind.startswith("buf") or kind.startswith("dlygate")


def is_inverter(kind):
    return kind.startswith("inv")


def is_scan_flop(cell):
    return cell_kind(cell).startswith("sdf")


def is_lockup(cell):
    return cell_kind(cell) == "dllrq"


def clock_source(instances, drivers, net, depth=0):
    """The port that clocks a net in test mode, and whether it arrives inverted."""
    if depth > 200:
        return "a loop", 0
    if net not in drivers:
        return net, 0
    name, _pin = drivers[net]
    cell, pins = instances[name]
    kind = cell_kind(cell)
    if is_buffer(kind) or kind.startswith("IOPadIn"):
        return clock_source(instances, drivers, pins["A" if is_buffer(kind) else "pad"], depth + 1)
    if is_inverter(kind):
        source, inverted = clock_source(instances, drivers, pins["A"], depth + 1)
        return source, inverted ^ 1
    if kind in ("slgcp", "lgcp"):
        return clock_source(instances, drivers, pins["CLK"], depth + 1)
    if kind.startswith("mux2"):
        # A test clock mux picks A1 while test_mode is high. Any other clock mux must have the
        # same clock on both inputs in test mode, as the FIFO's port A mux has.
        if clock_source(instances, drivers, pins["S"], depth + 1)[0] == "test_mode":
            return clock_source(instances, drivers, pins["A1"], depth + 1)
        first = clock_source(instances, drivers, pins["A0"], depth + 1)
        second = clock_source(instances, drivers, pins["A1"], depth + 1)
        if first == second:
            return first
    return f"{name} ({cell})", 0


def successors(instances, loads, net, inverted=0, seen=None):
    """Scan inputs reached from a net through buffers and inverters."""
    seen = seen if seen is not None else set()
    found = []
    if net in seen:
        return found
    seen.add(net)
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        kind = cell_kind(cell)
        if is_scan_flop(cell) and pin == "SCD":
            found.append((name, inverted))
        elif is_lockup(cell) and pin == "D":
            found.append((name, inverted))
        elif kind.startswith("IOPadOut") and re.fullmatch(r"u_pad_scan_out_\d+", name):
            found.append((name, inverted))
        elif is_buffer(kind) and pin == "A":
            found += successors(instances, loads, pins["X"], inverted, seen)
        elif kind.startswith("and2") and pin == "B" and re.fullmatch(r"scan_out_gate_\d+", name):
            # the scan_en gate ahead of each scan output pad, open in shift
            found += successors(instances, loads, pins["X"], inverted, seen)
        elif is_inverter(kind) and pin == "A":
            found += successors(instances, loads, pins["Y"], inverted ^ 1, seen)
    return found


def trace_chain(instances, loads, drivers, chain, problems):
    """The chain's cells from its input pad to its output pad."""
    start = f"u_pad_scan_in_{chain}"
    end = f"u_pad_scan_out_{chain}"
    if start not in instances or end not in instances:
        problems.append(f"chain {chain}: pad {start} or {end} is missing")
        return None
    net = instances[start][1].get("p2c")
    members = []
    inverted = 0
    while True:
        found = successors(instances, loads, net)
        if len(found) != 1:
            where = members[-1]["name"] if members else start
            what = "ends" if not found else "branches to " + ", ".join(name for name, _ in found)
            problems.append(f"chain {chain}: after {where} the chain {what}")
            return None
        name, flip = found[0]
        inverted ^= flip
        if name == end:
            return {"members": members, "inverted": inverted}
        if any(member["name"] == name for member in members):
            problems.append(f"chain {chain}: loops back to {name}")
            return None
        cell, pins = instances[name]
        clock_pin = "GATE_N" if is_lockup(cell) else "CLK"
        source, clock_inverted = clock_source(instances, drivers, pins.get(clock_pin, ""))
        if source != "clk":
            problems.append(f"chain {chain}: {name} is clocked from {source}, not the clk pad")
        members.append({"name": name, "latch": is_lockup(cell), "negative": clock_inverted})
        net = pins["Q"]


def shift_cycles(members):
    """Cycles from a bit driven in the high phase of clk to its appearance at scan_out, sampled
    at the end of the cycle. Time runs in half periods, with the rising edges at even times."""
    time = 0.5
    for member in members:
        if member["latch"]:
            # open while its clock is low: the low phase for a rising-edge clock
            low_phase = 1 if not member["negative"] else 0
            if int(time) % 2 != low_phase:
                time = int(time) + 1
        else:
            edge = 1 if member["negative"] else 0
            time = int(time) + 1
            if time % 2 != edge:
                time += 1
    return int(time) // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--order", help="write the chain order here")
    parser.add_argument("--plusargs", help="write the bench's chain lengths here")
    arguments = parser.parse_args()

    instances, loads, drivers = read_netlist(arguments.netlist)
    problems = []
    chains = [trace_chain(instances, loads, drivers, chain, problems) for chain in range(CHAINS)]

    scan_flops = {name for name, (cell, _) in instances.items() if is_scan_flop(cell)}
    # Unused spare flops stay out of the chains by design, and are counted apart. A spare flop
    # that an ECO wired into the logic is a flop like any other.
    try:
        spares = spare_cells.sort_spares(*spare_cells.read_verilog(arguments.netlist))
    except ValueError as error:
        sys.exit(f"error: {error}")
    spare_flops = [name for name, spare in spares.items() if spare_cells.is_flop(spare.master) and not spare.used]
    plain_flops = [name for name, (cell, _) in instances.items()
                   if cell_kind(cell) in ("dfrbpq", "dfrbp") and name not in spare_flops]
    on_chains = {member["name"] for chain in chains if chain for member in chain["members"]}
    off_chains = sorted(scan_flops - on_chains)
    if off_chains:
        problems.append(f"{len(off_chains)} scan flops are on no chain, first {off_chains[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input, first {plain_flops[0]}")

    print(f"{len(instances)} cells, {len(scan_flops)} scan flops, {len(spare_flops)} spare flops left out")
    print("\n".join(spare_cells.summary(spares, arguments.netlist)))
    print("chain  flops  lockup  falling  cycles  inverted")
    for index, chain in enumerate(chains):
        if chain is None:
            print(f"{index:5d}  broken")
            continue
        members = chain["members"]
        flops = sum(not member["latch"] for member in members)
        latches = sum(member["latch"] for member in members)
        falling = sum(member["negative"] and not member["latch"] for member in members)
        chain["cycles"] = shift_cycles(members)
        print(f"{index:5d}  {flops:5d}  {latches:6d}  {falling:7d}  {chain['cycles']:6d}  {chain['inverted']:8d}")

    if arguments.order:
        with open(arguments.order, "w") as handle:
            for index, chain in enumerate(chains):
                for position, member in enumerate(chain["members"] if chain else []):
                    handle.write(f"{index} {position} {member['name']}\n")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for index, chain in enumerate(chains):
                if chain:
                    handle.write(f"+chain{index}_cycles={chain['cycles']}\n")
                    handle.write(f"+chain{index}_inverted={chain['inverted']}\n")

    for problem in problems:
        print(f"error: {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
