"""Cells of a flat gate-level Verilog netlist, read by pattern."""

import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n?", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DECLARATIONS = ("input", "output", "inout", "wire", "assign", "module")


def instances(text):
    """Each cell after the module's header: its match, master, name, pin text and nets by pin."""
    start = text.index(");", text.index("module ")) + 2
    for match in INSTANCE.finditer(text, start):
        master, name, pins = match.groups()
        if master in DECLARATIONS:
            continue
        yield match, master, name, pins, {pin: net.strip() for pin, net in PIN.findall(pins)}
