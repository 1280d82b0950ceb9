#!/usr/bin/env python3
"""Fold the clock trunk's gate copies, whose extra latches leave registers unpaired in equivalence."""

import re
import sys
from collections import defaultdict

from netlist_cells import instances

PORT = re.compile(r"^\s*(?:input|output|inout)\s*(?:\[[^\]]*\])?\s*([^;]+);", re.M)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
COPY_NAME = re.compile(r"^(.+)_(\d+[we]?|strip)$")

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
GATE_PINS = {"ENA", "SE", "CLK", "GCLK"}


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for names in PORT.findall(text):
        ports.update(name.strip() for name in names.split(","))
    cells = {}
    spans = {}
    for match, master, name, _, connections in instances(text):
        cells[name.lstrip("\\")] = (master, connections)
        spans[name.lstrip("\\")] = match.span()
    return text, ports, cells, spans


def buffer_drivers(cells):
    """Input net and inversion of every net that a buffer or inverter drives."""
    drivers = defaultdict(list)
    for name, (master, pins) in cells.items():
        if master.startswith(BUFFERS + INVERTERS) and set(pins) == {"A", "Y"}:
            drivers[pins["Y"]].append((pins["A"], master.startswith(INVERTERS), name))
    return drivers


def sources(net, drivers):
    """Nets from this one back through buffers and inverters, each with its inversion count."""
    found = {}
    inversions = 0
    while net not in found:
        found[net] = inversions
        if len(drivers.get(net, ())) != 1:
            break
        net, inverting, _ = drivers[net][0]
        inversions += inverting
    return found


def common_sources(first, second, drivers):
    """Nets that both nets come from, nearest first, with the inversions from each to either net."""
    first_sources = sources(first, drivers)
    return [(net, first_sources[net], inversions)
            for net, inversions in sources(second, drivers).items() if net in first_sources]


def check_copy(copy, original, cells, drivers, ports):
    """Reason that the copy may not be folded, or None."""
    copy_pins = cells[copy][1]
    original_master, original_pins = cells[original]
    if not original_master.startswith("ICG"):
        return f"its original {original} is a {original_master}, not a clock gate"
    if set(copy_pins) != set(original_pins) or not set(copy_pins) <= GATE_PINS:
        return f"pins {sorted(copy_pins)} differ from its original's {sorted(original_pins)}"
    if "GCLK" in copy_pins and copy_pins["GCLK"] in ports:
        return f"GCLK drives the port {copy_pins['GCLK']}"
    if "GCLK" in copy_pins and copy_pins["GCLK"] == original_pins.get("GCLK"):
        return "GCLK shares its original's net"

    for pin in ("ENA", "SE", "CLK"):
        if pin not in copy_pins:
            continue
        common = common_sources(copy_pins[pin], original_pins[pin], drivers)
        if not common:
            return f"{pin} ({copy_pins[pin]}) and its original's ({original_pins[pin]}) share no source net"

        # Equal parity from one net gives both pins the same value
        valid = [source for source in common if source[1] % 2 == source[2] % 2]
        if not valid:
            net, copy_inversions, original_inversions = common[0]
            return (f"{pin} has {copy_inversions} inversions from {net}, its original's "
                    f"has {original_inversions}")
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fold_gate_copies.py NETLIST_IN NETLIST_OUT")
    text, ports, cells, spans = read_netlist(sys.argv[1])
    drivers = buffer_drivers(cells)

    # Copies and their originals
    gates = {name for name, (master, _) in cells.items() if master.startswith("ICG")}
    copies = {}
    unmatched = []
    for name in sorted(gates):
        match = COPY_NAME.match(name)
        if not match:
            continue
        if match.group(1) in cells:
            copies[name] = match.group(1)
        else:
            unmatched.append(name)
    if unmatched and not copies:
        sys.exit(f"fold_gate_copies: {len(unmatched)} clock gates look like copies but match no "
                 f"original, {unmatched[0]} first")

    # Structural checks
    failures = []
    for copy, original in copies.items():
        reason = check_copy(copy, original, cells, drivers, ports)
        if reason:
            failures.append(f"{copy}: {reason}")
    if failures:
        sys.exit("fold_gate_copies: " + "\n  ".join([f"{len(failures)} of {len(copies)} copies fail"] + failures))

    # A verified copy can be folded. Its latch is transparent while the clock is low, so a
    # copy and its original take the same enable before any rising edge and gate every
    # edge alike.
    joined = {}
    removed = []
    for copy, original in copies.items():
        removed.append(spans[copy])
        copy_net = cells[copy][1].get("GCLK")
        if copy_net:
            joined[copy_net] = cells[original][1]["GCLK"]
    for net in joined:
        while joined[net] in joined:
            joined[net] = joined[joined[net]]

    # An escaped name ends at white space, so it must not meet the closing bracket
    for net in joined:
        if joined[net].startswith("\\"):
            joined[net] += " "

    # Declarations of the joined nets go, or the original's net is declared twice
    for net in joined:
        declaration = re.search(r"^[ \t]*wire[ \t]+" + re.escape(net) + r"\s*;[ \t]*\n", text, re.M)
        if declaration:
            removed.append(declaration.span())

    pieces = []
    position = 0
    for start, end in sorted(removed):
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    folded = TOKEN.sub(lambda token: joined.get(token.group(0), token.group(0)), "".join(pieces))

    with open(sys.argv[2], "w") as out:
        out.write(folded)
    print(f"fold_gate_copies: {len(copies)} clock gate copies folded into their originals")
    if unmatched:
        print(f"fold_gate_copies: {len(unmatched)} gates with copy names and no original kept, "
              f"{unmatched[0]} first")


if __name__ == "__main__":
    main()
