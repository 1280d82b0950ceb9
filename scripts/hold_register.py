#!/usr/bin/env python3
"""Copy a netlist in which the register behind an output port holds its state and ignores reset.

hold_register.py NETLIST PORT OUT.v
"""

import re
import sys

from scan_chains import read_netlist

OUTPUT_PINS = ("Y", "QN")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    path, port, out_path = sys.argv[1:]
    text, cells, _ = read_netlist(path)

    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    # Back from the port through buffers and inverters to its register
    net = port
    while net in drivers:
        name = drivers[net]
        master, connections = cells[name]
        if master.startswith("SDFH"):
            break
        if not master.startswith(("BUF", "HB", "INV")):
            sys.exit(f"hold_register: {port} comes from {master} {name}, not from a register")
        net = connections["A"]
    else:
        sys.exit(f"hold_register: no register drives {port}")

    # The register's D input takes its own state back through an inverter.
    output = connections["QN"]
    header_end = text.index(");", text.index("module ")) + 2
    start = text.index(name + " ")
    end = text.index(");", start)
    close = text.index("endmodule", end)
    instance = re.sub(r"\.D\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".D(hold_state)", text[start:end])
    inverter = f" INVx1_ASAP7_75t_L hold_inverter (.A({output} ), .Y(hold_state));\n"
    with open(out_path, "w") as out:
        out.write(text[:header_end] + "\n wire hold_state;" + text[header_end:start] + instance
                  + text[end:close] + inverter + text[close:])
    print(f"{master} {name} behind {port} holds its state through reset")


if __name__ == "__main__":
    main()
