#!/usr/bin/env python3
"""Turn the clock gate cells of flattened modules into enables of the registers they clock.

gates_to_enables.py IN.json OUT.json MODULE...

Every register clocked by a gate's GCLK is clocked by the gate's CLK instead and loads when
the gate's ENA is high. That is what the cell does when every input of the design changes just
after a rising clock edge, which a proof with one step per cycle assumes. The gate's SE pin must
be the scan_en port, which the proof holds at 0. Anything else on a gated clock is refused.
"""

import json
import sys

GATE = "ICGx1_ASAP7_75t_L"


def convert(module, name):
    ports = module["ports"]
    scan_en = ports["scan_en"]["bits"][0]
    clock = ports["clk"]["bits"][0]
    gates = {}
    for cell_name, cell in list(module["cells"].items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        if pins["CLK"] != [clock] or pins["SE"] not in ([scan_en], ["0"]):
            sys.exit(f"gates_to_enables: {name}/{cell_name} is not on clk or its SE is not scan_en")
        gates[pins["GCLK"][0]] = pins["ENA"][0]
        del module["cells"][cell_name]

    converted = 0
    for cell_name, cell in module["cells"].items():
        pins = cell["connections"]
        uses = [pin for pin, bits in pins.items() if any(b in gates for b in bits)]
        if not uses:
            continue
        if cell["type"] != "$dff" or uses != ["CLK"] or int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            sys.exit(f"gates_to_enables: {name}/{cell_name} ({cell['type']}) uses a gated clock on {uses}")
        gated = pins["CLK"][0]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1".zfill(32)
        pins["CLK"] = [clock]
        pins["EN"] = [gates[gated]]
        cell.setdefault("port_directions", {})["EN"] = "input"
        converted += 1
    print(f"{name}: {len(gates)} clock gates, {converted} registers on enables")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    data = json.load(open(sys.argv[1]))
    for name in sys.argv[3:]:
        convert(data["modules"][name], name)
    json.dump(data, open(sys.argv[2], "w"))


if __name__ == "__main__":
    main()
