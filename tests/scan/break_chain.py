#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_flush import CELL_MODELS, MEMORY_MODELS, Tracer, cell_library, connect, read_netlists, top_module  # noqa: E402


def written(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def block_span(text, cell, name):
    match = re.search(re.escape(cell) + r"\s+" + re.escape(written(name)) + r"\s*\(.*?\);", text, re.S)
    if match is None:
        raise SystemExit(f"cannot find {name} in the netlist")
    return match.span()


def pin_text(block, pin):
    match = re.search(r"\." + pin + r"\s*\(([^()]*)\)", block)
    if match is None:
        raise SystemExit(f"no pin {pin} in {block[:80]}")
    return match


def set_pin(text, cell, name, pin, value):
    start, end = block_span(text, cell, name)
    block = text[start:end]
    match = pin_text(block, pin)
    block = block[:match.start(1)] + value + block[match.end(1):]
    return text[:start] + block + text[end:]


# The chain is broken in the middle of one chain of the netlist's top module: an SI pin tied to
# 0, a flop bypassed so that it is left off its chain, or a flop whose scan enable is tied to 0.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["tie", "bypass", "enable"], required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    modules = read_netlists([args.netlist])
    top = top_module(modules)
    pins, _ = cell_library(modules, CELL_MODELS, MEMORY_MODELS, Path(args.work) / "cells.v")
    connect(modules, pins)
    width = len(top.bits("scan_out"))
    _, stages, _ = Tracer(modules).chain(top, top.find(top.bits("scan_out")[width - 1 - args.chain]), "chain")
    flops = [flop for path, flop in stages if not path]
    if len(flops) < 3:
        raise SystemExit("chain too short to break")
    victim = flops[len(flops) // 2]
    following = flops[len(flops) // 2 + 1]
    cell = top.instances[victim][0]

    text = Path(args.netlist).read_text()
    if args.fault == "tie":
        text = set_pin(text, cell, victim, "SI", "1'b0")
    elif args.fault == "enable":
        text = set_pin(text, cell, victim, "SE", "1'b0")
    else:
        start, end = block_span(text, cell, victim)
        source = pin_text(text[start:end], "SI").group(1)
        text = set_pin(text, top.instances[following][0], following, "SI", source)
    Path(args.output).write_text(text)
    print(f"{args.fault}: {victim} on chain {args.chain}")


if __name__ == "__main__":
    main()
