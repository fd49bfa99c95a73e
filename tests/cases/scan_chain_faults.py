#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chain_faults.py : gate netlist with one broken scan chain
# ------------------------------------------------------------------
#
# rejects: skip   5 ^FAIL chain 5 forks at
# rejects: enable 2 ^FAIL chain 2: [0-9]+ of
# rejects: edge   6 ^FAIL chain 6: [1-9][0-9]* of

import re
import sys

# Fault, chain, flop positions along the chain
FAULTS = {
    "skip":   (5, 300, 302),
    "enable": (2, 500, None),
    "edge":   (6, 700, None),
}


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = chains.setdefault(int(line.split()[1]), [])
            elif line.strip():
                current.append(line.strip())
    return chains


def instance_span(text, name):
    match = re.search(r"^\s*sg13g2_sdf\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"scan_chain_faults: no scan flop {name} in the netlist")
    return match.start(), text.index(";", match.end())


def pin_net(text, span, pin):
    match = re.compile(r"\." + pin + r"\((\\\S+ |[^()]*)\)").search(text, *span)
    if not match:
        sys.exit(f"scan_chain_faults: no pin {pin} at {text[span[0]:span[0] + 60]}")
    return match


def main():
    fault, netlist, table, output = sys.argv[1:5]
    chain, first, second = FAULTS[fault]
    flops = read_chains(table)[chain]
    with open(netlist) as handle:
        text = handle.read()

    # The flop two places down takes its scan data from the first one,
    # which leaves the flop between them out of the chain
    if fault == "skip":
        source = pin_net(text, instance_span(text, flops[first]), "Q").group(1)
        target = pin_net(text, instance_span(text, flops[second]), "SCD")
        text = text[:target.start(1)] + source + text[target.end(1):]

    # One flop has its scan enable tied low, so it takes functional data
    # in every shift cycle
    if fault == "enable":
        target = pin_net(text, instance_span(text, flops[first]), "SCE")
        text = text[:target.start(1)] + "1'b0" + text[target.end(1):]

    # One flop is clocked on the falling edge, so that the chain loses a
    # cycle while every bit stays known
    if fault == "edge":
        span = instance_span(text, flops[first])
        clock = pin_net(text, span, "CLK")
        inverter = f" sg13g2_inv_1 scan_fault_inverter (.A({clock.group(1)}), .Y(scan_fault_clock));\n"
        text = text[:clock.start(1)] + "scan_fault_clock" + text[clock.end(1):]
        text = text[:span[0]] + inverter + text[span[0]:]

    with open(output, "w") as handle:
        handle.write(text)
    print(f"{fault}: chain {chain}, flop {first} {flops[first]}")


if __name__ == "__main__":
    main()
