#!/usr/bin/env python3
# Usage: scan_shift_damage.py CHAINS NETLIST DAMAGED CASE ARGUMENTS...
#   swap FIRST SECOND POSITION  swaps the scan inputs of the flops at POSITION
#                               (counted from 0) of two chains
#   tie CHAIN POSITION          ties the scan input of one flop low
# CHAINS is the chain listing that scan_chains.py writes for the good netlist.

import re
import sys
from pathlib import Path


def chain_flops(listing):
    chains = {}
    current = None
    for line in Path(listing).read_text().splitlines():
        match = re.match(r"# scan_in\[(\d+)\]", line)
        if match:
            current = int(match.group(1))
            chains[current] = []
        elif line.strip():
            chains[current].append(line.split()[0])
    return chains


# The statement of one instance, whose name the netlist may escape.
def instance_span(text, name):
    match = re.search(r"(?:\\" + re.escape(name) + r"|\b" + re.escape(name) + r")\s+\(", text)
    if match is None:
        sys.exit(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.start())


def scan_input(text, name):
    start, end = instance_span(text, name)
    connection = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    if connection is None:
        sys.exit(f"{name} has no SCD connection")
    return start + connection.start(1), start + connection.end(1), connection.group(1)


def replace_scan_input(text, name, net):
    start, end, old = scan_input(text, name)
    print(f"DAMAGE {name}: SCD {old.strip()} -> {net.strip()}")
    return text[:start] + net + text[end:]


def main():
    listing, netlist, damaged, case, *arguments = sys.argv[1:]
    chains = chain_flops(listing)
    text = Path(netlist).read_text()

    if case == "swap":
        first, second, position = (int(value) for value in arguments)
        flop_a = chains[first][position]
        flop_b = chains[second][position]
        net_a = scan_input(text, flop_a)[2]
        net_b = scan_input(text, flop_b)[2]
        text = replace_scan_input(text, flop_a, net_b)
        text = replace_scan_input(text, flop_b, net_a)
    elif case == "tie":
        chain, position = (int(value) for value in arguments)
        text = replace_scan_input(text, chains[chain][position], "1'b0")
    else:
        sys.exit(f"unknown case {case}")

    Path(damaged).write_text(text)


if __name__ == "__main__":
    main()
