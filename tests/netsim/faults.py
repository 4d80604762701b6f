#!/usr/bin/env python3
"""Faulty copies of the design and of a kit model, on which the netlist checks must fail."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def middle_flop(netlist, chain):
    instances, loads, drivers = scan_chains.read_netlist(netlist)
    traced = scan_chains.trace_chain(instances, loads, drivers, chain, [])
    if traced is None:
        sys.exit(f"chain {chain} of {netlist} cannot be traced")
    flops = [member["name"] for member in traced["members"] if not member["latch"]]
    return flops[len(flops) // 2]


def rewire_pin(netlist, output, instance, pin, net):
    """Copies the netlist with one pin of one instance on another net."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf" {re.escape(instance)}\s+\(", text)
    if not match:
        sys.exit(f"no instance {instance}")
    start = match.start()
    end = text.index(");", start)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{instance} has no pin {pin}")
    with open(output, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"{instance}: {pin} on {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["scan-enable", "scan-cut", "reset", "stuck-bit"])
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # a flop in the middle of chain 1 that captures its functional input instead of shifting
    if arguments.fault == "scan-enable":
        rewire_pin(arguments.source, arguments.output, middle_flop(arguments.source, 1), "SCE", "1'b0")

    # chain 2 cut in the middle
    elif arguments.fault == "scan-cut":
        rewire_pin(arguments.source, arguments.output, middle_flop(arguments.source, 2), "SCD", "1'b0")

    # llr_valid without its reset (source is rtl/llr_out.v)
    elif arguments.fault == "reset":
        with open(arguments.source) as handle:
            text = handle.read()
        text, count = re.subn(r"\n\s*llr_valid <= 1'b0;", "", text)
        if count != 1:
            sys.exit("no reset of llr_valid found")
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print("llr_valid: reset removed")

    # bit 16 of the read data stuck at 1 (source is the kit's 512x64 model, used by state_ram)
    elif arguments.fault == "stuck-bit":
        with open(arguments.source) as handle:
            text = handle.read()
        text, count = re.subn(r"\.A_DOUT\(A_DOUT\)", ".A_DOUT(dout_model)", text)
        if count == 0:
            sys.exit("no A_DOUT connection found")
        text = text.replace("input [63:0] A_BIST_BM;",
                            "input [63:0] A_BIST_BM;\n    wire [63:0] dout_model;\n"
                            "    assign A_DOUT = dout_model | 64'h0000_0000_0001_0000;", 1)
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print("A_DOUT[16] stuck at 1")


if __name__ == "__main__":
    main()
