#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_flush import (CELL_MODELS, CELL_PINS, MEMORY_MODELS, cell_library, connect,  # noqa: E402
                        read_netlists, top_module)


def written(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


# The first flop behind the given net, searched back through logic. Synchronizer flops with an
# asynchronous clear are passed by, since they are not what the check is after.
def flop_behind(module, net):
    seen = {net}
    queue = deque([net])
    while queue:
        net = queue.popleft()
        for name, pin, _ in module.drivers.get(net, []):
            cell = module.instances[name][0]
            cell_pins = CELL_PINS[cell]
            if "CLK" in cell_pins and "D" in cell_pins and "RESETN" not in cell_pins:
                return name
            if "CLK" in cell_pins and not cell.startswith("ICG"):
                continue
            for (other, _), source in module.connections[name].items():
                if cell_pins[other][0] == "input" and source not in seen:
                    seen.add(source)
                    queue.append(source)
    raise SystemExit("no flop found behind the net")


# The flop found keeps its own value for ever, as if it had lost its reset: its D pin is tied to
# its QN pin.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--start", required=True, help="an output port, or instance.pin")
    parser.add_argument("--work", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the top instantiates")
    args = parser.parse_args()

    modules = read_netlists([args.netlist] + args.block)
    top = top_module(modules)
    pins, _ = cell_library(modules, CELL_MODELS, MEMORY_MODELS, Path(args.work) / "cells.v")
    connect(modules, pins)
    if args.start in top.directions:
        net = top.find((args.start, None))
    else:
        instance, pin = args.start.rsplit(".", 1)
        net = top.connections[instance][(pin, None)]
    victim = flop_behind(top, net)
    cell = top.instances[victim][0]

    text = Path(args.netlist).read_text()
    match = re.search(re.escape(cell) + r"\s+" + re.escape(written(victim)) + r"\s*\(.*?\);", text, re.S)
    block = match.group(0)
    output = re.search(r"\.QN\s*\(([^()]*)\)", block).group(1)
    block = re.sub(r"\.D\s*\([^()]*\)", lambda _: f".D({output})", block)
    Path(args.output).write_text(text[:match.start()] + block + text[match.end():])
    print(f"{victim} holds its value behind {args.start}")


if __name__ == "__main__":
    main()
