#!/usr/bin/env python3
"""Show that no output of a design depends on a register, through logic, flip-flops and macros.

register_cone.py DESIGN.json REGISTER [--bit N] [--work DIR] [--reuse]

REGISTER is the register's name after flattening, such as u_slot_ctrl.g_slot[37].near_q. The
design is read as its sign-off description gives it, flattened and mapped to single-bit gates,
so every path is followed bit by bit. A single-port RAM macro passes data bit i only from its
write data bit i to its read data bit i, and its address, enables and clock reach every read
bit. Any other cell that has no model reaches all of its outputs from all of its inputs. The
script exits with 1 and prints a path when some output port is reached, and with 0 when none is.
"""

import argparse
import json
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Single-port RAM macros: (write data pin, read data pin); every other input reaches all read bits
RAM_PINS = {
    "fakeram_256x128": ("wd_in", "rd_out"),
    "fakeram7_64x256": ("wd_in", "rd_out"),
}

# Cells whose models are read as black boxes
BOX_FILES = ["tb/sram/fakeram_256x128.sv", "tb/sram/fakeram7_64x256.sv", "tb/cells/ICGx1_ASAP7_75t_L.sv"]


def netlist(design, work):
    """Bit-level JSON of the flattened design, made by Yosys."""
    files = " ".join(str(ROOT / f) for f in design["files"])
    boxes = " ".join(str(ROOT / f) for f in BOX_FILES)
    out = work / f"{design['top']}_bits.json"
    script = "; ".join([
        f"read_slang {boxes} {files} --top {design['top']} "
        + " ".join(f"--blackboxed-module {Path(f).stem}" for f in BOX_FILES),
        f"hierarchy -top {design['top']}",
        "proc", "flatten", "opt_clean", "memory_map", "techmap", "opt_clean",
        f"write_json {out}",
    ])
    log = work / f"{design['top']}_bits.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"register_cone: Yosys failed, see {log}")
    return json.loads(out.read_text())


def edges(module):
    """Map of each net bit to the net bits that it drives."""
    fanout = {}

    def add(source, target):
        if isinstance(source, int) and isinstance(target, int):
            fanout.setdefault(source, set()).add(target)

    for name, cell in module["cells"].items():
        kind = cell["type"]
        ports = cell["connections"]
        directions = cell.get("port_directions", {})
        inputs = [p for p in ports if directions.get(p) == "input"]
        outputs = [p for p in ports if directions.get(p) == "output"]
        if not outputs:
            sys.exit(f"register_cone: cell {name} ({kind}) has no known output pin")
        if kind in RAM_PINS:
            write, read = RAM_PINS[kind]
            for bit, source in enumerate(ports[write]):
                add(source, ports[read][bit])
            for pin in inputs:
                if pin != write:
                    for source in ports[pin]:
                        for target in ports[read]:
                            add(source, target)
            continue
        for pin in inputs:
            for source in ports[pin]:
                for out_pin in outputs:
                    for target in ports[out_pin]:
                        add(source, target)
    return fanout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", type=Path)
    parser.add_argument("register")
    parser.add_argument("--bit", type=int, help="only this bit of the register")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "cone")
    parser.add_argument("--reuse", action="store_true", help="read the netlist of an earlier call from --work")
    args = parser.parse_args()
    design = json.loads(args.design.read_text())
    args.work.mkdir(parents=True, exist_ok=True)

    saved = args.work / f"{design['top']}_bits.json"
    data = json.loads(saved.read_text()) if args.reuse and saved.exists() else netlist(design, args.work)
    module = data["modules"][design["top"]]
    names = {}
    for name, net in module["netnames"].items():
        for bit, value in enumerate(net["bits"]):
            if isinstance(value, int):
                names.setdefault(value, f"{name}[{bit}]")

    # Start bits: the register's outputs
    if args.register not in module["netnames"]:
        close = [n for n in module["netnames"] if args.register.split(".")[-1] in n][:8]
        sys.exit(f"register_cone: no net {args.register}; similar: {close}")
    bits = module["netnames"][args.register]["bits"]
    if args.bit is not None:
        bits = [bits[args.bit]]
    starts = [b for b in bits if isinstance(b, int)]
    if not starts:
        sys.exit(f"register_cone: {args.register} is constant")

    # Output port bits
    outputs = {}
    for port, info in module["ports"].items():
        if info["direction"] in ("output", "inout"):
            for bit, value in enumerate(info["bits"]):
                if isinstance(value, int):
                    outputs[value] = f"{port}[{bit}]"

    # Forward search
    fanout = edges(module)
    came_from = {b: None for b in starts}
    queue = deque(starts)
    while queue:
        bit = queue.popleft()
        if bit in outputs:
            path = []
            while bit is not None:
                path.append(names.get(bit, str(bit)))
                bit = came_from[bit]
            print(f"FAIL {args.register} reaches output {path[0]}:")
            for step in reversed(path):
                print(f"  {step}")
            sys.exit(1)
        for target in fanout.get(bit, ()):
            if target not in came_from:
                came_from[target] = bit
                queue.append(target)

    ram_bits = {}
    for name, cell in module["cells"].items():
        if cell["type"] in RAM_PINS:
            read = cell["connections"][RAM_PINS[cell["type"]][1]]
            reached = [bit for bit, value in enumerate(read) if value in came_from]
            if reached:
                ram_bits[name] = f"{min(reached)}..{max(reached)} ({len(reached)} bits)"
    print(f"PASS {args.register}: {len(starts)} bits reach {len(came_from)} net bits and no output "
          f"of {design['top']} ({len(outputs)} output bits, {len(module['cells'])} cells)")
    for name, text in sorted(ram_bits.items()):
        print(f"  through read data {text} of {name}")


if __name__ == "__main__":
    main()
