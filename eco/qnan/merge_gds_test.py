#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

MERGE = Path(__file__).resolve().parent / "merge_gds.py"
METAL = db.LayerInfo(19, 0)
VIA = db.LayerInfo(21, 0)


def leaf(layout, name, box, layer=METAL):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer)).insert(box)
    return cell


def block(path, name="reduction_slice", inverter=db.Box(0, 0, 100, 200), extra_via=False, second_top=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(name)
    for x, cell in enumerate([leaf(layout, "INVx1", inverter), leaf(layout, "VIA_12", db.Box(0, 0, 20, 20), VIA)]):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(1000 * x, 0))))
    top.shapes(layout.layer(METAL)).insert(db.Box(0, 500, 3000, 540))
    if extra_via:
        top.insert(db.CellInstArray(leaf(layout, "VIA_23", db.Box(0, 0, 30, 30), VIA).cell_index(), db.Trans()))
    if second_top:
        leaf(layout, "stray", db.Box(0, 0, 10, 10))
    layout.write(str(path))


def top(path):
    layout = db.Layout()
    layout.dbu = 0.00025
    engine = layout.create_cell("allreduce_engine")
    slot = layout.create_cell("reduction_slice")
    inverter = leaf(layout, "INVx1", db.Box(0, 0, 100, 200))
    old = leaf(layout, "OLDx1", db.Box(0, 0, 50, 50))
    for cell in (inverter, old):
        slot.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    for x in range(2):
        engine.insert(db.CellInstArray(slot.cell_index(), db.Trans(db.Vector(10000 * x, 0))))
    engine.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Vector(0, 9000))))
    layout.write(str(path))


def merge(work, case, block_path):
    output = work / f"{case}_merged.gds"
    result = subprocess.run([sys.executable, str(MERGE), "--top", str(work / "top.gds"), "--block", str(block_path),
                             "--output", str(output)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, output


def main():
    parser = argparse.ArgumentParser(description="merge_gds.py on small layouts, good and broken")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    top(work / "top.gds")

    # GOOD BLOCK
    failures = []
    block(work / "good.gds", extra_via=True)
    code, text, output = merge(work, "good", work / "good.gds")
    if code != 0 or not output.exists():
        failures.append(f"good block: exit {code}\n{text}")
    else:
        merged = db.Layout()
        merged.read(str(output))
        names = sorted(cell.name for cell in merged.each_cell())
        if names != ["INVx1", "VIA_12", "VIA_23", "allreduce_engine", "reduction_slice"]:
            failures.append(f"good block: merged cells are {names}")
        if merged.cell("allreduce_engine").child_instances() != 3:
            failures.append("good block: the top lost or gained instances")

    # BROKEN BLOCKS
    broken = {
        "changed_cell": (dict(inverter=db.Box(0, 0, 120, 200)), "FAIL cell INVx1 differs"),
        "wrong_name": (dict(name="other_slice"), "FAIL the top allreduce_engine has no cell other_slice"),
        "two_tops": (dict(second_top=True), "FAIL 1 top cells in the top, 2 in the block"),
    }
    for case, (options, expected) in broken.items():
        block(work / f"{case}.gds", **options)
        code, text, output = merge(work, case, work / f"{case}.gds")
        if code == 0 or expected not in text or output.exists():
            failures.append(f"{case}: exit {code}, expected '{expected}'\n{text}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"merge-gds-test: {1 + len(broken) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
