#!/usr/bin/env python3
"""deliberate test bug: the routed netlist with one link of scan chain 0 cut"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netsim"))
import faults  # noqa: E402
import scan_chains  # noqa: E402

netlist = os.environ.get("FAULT_NETLIST", "build/flow/final/plrx_chip.v")

# a quarter along the chain, away from the cut in chain 2 that check-scan-test makes
instances, loads, drivers = scan_chains.read_netlist(netlist)
traced = scan_chains.trace_chain(instances, loads, drivers, 0, [])
if traced is None:
    sys.exit(f"chain 0 of {netlist} cannot be traced")
flops = [member["name"] for member in traced["members"] if not member["latch"]]

# The netlist is replaced, never written in place, because a copied build folder can share
# its files with the real one.
faults.rewire_pin(netlist, netlist + ".cut", flops[len(flops) // 4], "SCD", "1'b0")
os.replace(netlist + ".cut", netlist)
