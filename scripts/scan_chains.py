#!/usr/bin/env python3
"""Trace the scan chains of a slice netlist, and write what a shift bench expects of them.

scan_chains.py NETLIST CHAINS OUT.svh [--break CHAIN BROKEN.v]
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    loads = defaultdict(list)
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    return text, cells, loads


def next_link(net, cells, loads, chain):
    """The scan input or scan_out port that a net reaches through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            found.append(("port", net, inversions))
        for name, pin in loads[net]:
            master, connections = cells[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversions))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                frontier.append((connections["Y"], inversions))
            elif master.startswith("INV") and pin == "A":
                frontier.append((connections["Y"], inversions + 1))
    if len(found) != 1:
        sys.exit(f"scan_chains: chain {chain} branches or ends at {net}: {found}")
    return found[0]


def trace(chain, cells, loads):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        kind, name, inverted = next_link(net, cells, loads, chain)
        inversions += inverted
        if kind == "port":
            return flops, inversions
        flops.append(name)
        inversions += 1
        net = cells[name][1]["QN"]
        if len(flops) > 100000:
            sys.exit(f"scan_chains: chain {chain} loops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", type=int)
    parser.add_argument("include")
    parser.add_argument("--break", dest="broken", nargs=2, metavar=("CHAIN", "NETLIST"))
    options = parser.parse_args()

    text, cells, loads = read_netlist(options.netlist)
    lengths = []
    inverts = []
    chains = []
    for chain in range(options.chains):
        flops, inversions = trace(chain, cells, loads)
        chains.append(flops)
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    total = sum(lengths)
    flop_count = sum(1 for master, _ in cells.values() if master.startswith("SDFH"))
    print(f"{total} of {flop_count} scan flops on {options.chains} chains")
    if total != flop_count:
        sys.exit("scan_chains: some scan flops are on no chain")

    with open(options.include, "w") as out:
        out.write(f"localparam int CHAINS = {options.chains};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")

    # Broken copy: the flop halfway along the chain takes a constant scan input.
    if options.broken:
        chain = int(options.broken[0])
        victim = chains[chain][len(chains[chain]) // 2]
        start = text.index(victim + " ")
        end = text.index(");", start)
        instance = text[start:end]
        cut = re.sub(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", instance)
        with open(options.broken[1], "w") as out:
            out.write(text[:start] + cut + text[end:])
        print(f"broken copy: {victim} of chain {chain} takes 1'b0 on SI")


if __name__ == "__main__":
    main()
