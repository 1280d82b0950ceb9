#!/usr/bin/env python3
"""Trace the scan chains of a netlist, and write what a shift bench expects of them.

scan_chains.py NETLIST CHAINS OUT.svh [--partition MODULE NETLIST] [--break CHAIN BROKEN.v]
"""

import argparse
import re
import sys
from collections import defaultdict

from netlist_cells import instances

BUS_PIN = re.compile(r"\.(scan_in|scan_out)\s*\(\s*\{(.*?)\}\s*\)", re.S)
BUS_NET = re.compile(r"\\\S+\s|[^,\s]+")


def read_netlist(path, partition=None):
    text = open(path).read()
    loads = defaultdict(list)
    cells = {}
    for _, master, name, pins, connections in instances(text):
        # A partition's scan buses are listed most significant bit first.
        if master == partition:
            for port, nets in BUS_PIN.findall(pins):
                for index, net in enumerate(reversed(BUS_NET.findall(nets))):
                    connections[f"{port}[{index}]"] = net.strip()

        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    return text, cells, loads


def next_link(net, cells, loads, chain, partition):
    """The scan input, partition chain or scan_out port that a net reaches through buffers and inverters."""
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
            elif master == partition and pin.startswith("scan_in["):
                found.append(("partition", (name, int(pin[8:-1])), inversions))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                frontier.append((connections["Y"], inversions))
            elif master.startswith(("INV", "CKINV")) and pin == "A":
                frontier.append((connections["Y"], inversions + 1))
    if len(found) != 1:
        sys.exit(f"scan_chains: chain {chain} branches or ends at {net}: {found}")
    return found[0]


def trace(chain, cells, loads, partition=None, inner=None):
    """Flops of this netlist on the chain, partition chains passed, and the inversion count."""
    net = f"scan_in[{chain}]"
    flops = []
    passed = []
    inversions = 0
    while True:
        kind, name, inverted = next_link(net, cells, loads, chain, partition)
        inversions += inverted
        if kind == "port":
            return flops, passed, inversions
        if kind == "partition":
            instance, inner_chain = name
            passed.append((instance, inner_chain))
            inversions += inner[inner_chain][1]
            net = cells[instance][1].get(f"scan_out[{inner_chain}]")
            if net is None:
                sys.exit(f"scan_chains: {instance} scan_out[{inner_chain}] is not connected")
            continue
        flops.append(name)
        inversions += 1
        net = cells[name][1]["QN"]
        if len(flops) > 100000:
            sys.exit(f"scan_chains: chain {chain} loops")


def partition_chains(path):
    """Length and inversion of every chain of a partition netlist."""
    text, cells, loads = read_netlist(path)
    width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
    if not width:
        sys.exit(f"scan_chains: no scan_in bus in {path}")
    chains = []
    for chain in range(int(width.group(1)) + 1):
        flops, _, inversions = trace(chain, cells, loads)
        chains.append((len(flops), inversions % 2))
    flop_count = sum(1 for master, _ in cells.values() if master.startswith("SDFH"))
    if sum(length for length, _ in chains) != flop_count:
        sys.exit(f"scan_chains: some scan flops of {path} are on no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", type=int)
    parser.add_argument("include")
    parser.add_argument("--partition", nargs=2, metavar=("MODULE", "NETLIST"))
    parser.add_argument("--break", dest="broken", nargs=2, metavar=("CHAIN", "NETLIST"))
    options = parser.parse_args()

    partition = inner = None
    if options.partition:
        partition = options.partition[0]
        inner = partition_chains(options.partition[1])
        print(f"{partition}: {len(inner)} chains of {min(inner)[0]} to {max(inner)[0]} flops")

    text, cells, loads = read_netlist(options.netlist, partition)
    instances = sorted(name for name, (master, _) in cells.items() if master == partition)

    lengths = []
    inverts = []
    chains = []
    for chain in range(options.chains):
        flops, passed, inversions = trace(chain, cells, loads, partition, inner)
        chains.append(flops)
        lengths.append(len(flops) + sum(inner[inner_chain][0] for _, inner_chain in passed))
        inverts.append(inversions % 2)
        route = "".join(f", through {instance} chain {inner_chain}" for instance, inner_chain in passed)
        print(f"chain {chain}: {lengths[-1]} flops{route}, {'inverting' if inversions % 2 else 'not inverting'}")

        # Block chain 20s + j is chain j of the partition listed s-th by name.
        if partition:
            expected = [] if chain >= len(instances) * len(inner) else \
                [(instances[chain // len(inner)], chain % len(inner))]
            if passed != expected:
                sys.exit(f"scan_chains: chain {chain} should pass {expected}, passes {passed}")

    total = sum(len(flops) for flops in chains)
    flop_count = sum(1 for master, _ in cells.values() if master.startswith("SDFH"))
    print(f"{total} of {flop_count} scan flops on {options.chains} chains"
          + (f", and {len(instances)} {partition} partitions" if partition else ""))
    if total != flop_count:
        sys.exit("scan_chains: some scan flops are on no chain")

    with open(options.include, "w") as out:
        out.write(f"localparam int CHAINS = {options.chains};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")

    # Broken copy: the flop halfway along the chain takes a constant scan input.
    if options.broken:
        chain = int(options.broken[0])
        if not chains[chain]:
            sys.exit(f"scan_chains: chain {chain} holds no flop of {options.netlist} to cut")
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
