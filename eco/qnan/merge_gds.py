#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def merged(cell, layer):
    region = db.Region(cell.begin_shapes_rec(layer))
    region.merge()
    return region


def layer_map(source, target):
    return {layer: target.layer(source.get_info(layer)) for layer in source.layer_indexes()}


def differing_layers(source, source_cell, target, target_cell, layers):
    return [str(source.get_info(layer)) for layer, other in layers.items()
            if not (merged(source_cell, layer) ^ merged(target_cell, other)).is_empty()]


class Merge:
    """Copies the block's GDS under the top's cell of the same name, reusing the top's cells of equal names."""

    def __init__(self, top, block):
        self.top = top
        self.block = block
        self.layers = layer_map(block, top)
        self.cells = {}
        self.problems = []
        self.reused = 0
        self.created = 0

    def target(self, index):
        if index in self.cells:
            return self.cells[index]
        source = self.block.cell(index)
        existing = self.top.cell(source.name)
        if existing is not None:
            # A cell of the same name is reused only when its merged shapes are the block's, since the
            # top's own via and fill cells may share names with the block's.
            layers = differing_layers(self.block, source, self.top, existing, self.layers)
            if layers:
                self.problems.append(f"cell {source.name} differs from the top's on {', '.join(layers)}")
            self.reused += 1
            self.cells[index] = existing.cell_index()
        else:
            created = self.top.create_cell(source.name)
            self.cells[index] = created.cell_index()
            self.fill(created, source)
            self.created += 1
        return self.cells[index]

    def fill(self, target, source):
        for layer, other in self.layers.items():
            target.shapes(other).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.target(instance.cell_index)
            target.insert(array)


def prune_orphans(layout, keep):
    removed = []
    while True:
        orphans = [cell for cell in layout.top_cells() if cell.cell_index() != keep]
        if not orphans:
            return removed
        for cell in orphans:
            removed.append(cell.name)
            layout.delete_cell(cell.cell_index())


def main():
    parser = argparse.ArgumentParser(description="Put a revised block's GDS into the top's GDS in place of the old one.")
    parser.add_argument("--top", required=True, help="GDS of the top")
    parser.add_argument("--block", required=True, help="GDS of the revised block, whose top cell is the block")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # READ
    top = db.Layout()
    top.read(args.top)
    block = db.Layout()
    block.read(args.block)
    failures = []
    if top.dbu != block.dbu:
        failures.append(f"database units differ: {top.dbu} in the top, {block.dbu} in the block")
    if len(top.top_cells()) != 1 or len(block.top_cells()) != 1:
        failures.append(f"{len(top.top_cells())} top cells in the top, {len(block.top_cells())} in the block, one each expected")
    if failures:
        print("\n".join(f"FAIL {failure}" for failure in failures))
        return 1

    top_cell = top.top_cells()[0]
    block_cell = block.top_cells()[0]
    name = block_cell.name
    slot = top.cell(name)
    if slot is None or slot.cell_index() == top_cell.cell_index():
        print(f"FAIL the top {top_cell.name} has no cell {name} to replace")
        return 1
    placements = slot.parent_cells()
    top_shapes = sum(top_cell.shapes(layer).size() for layer in top.layer_indexes())
    top_instances = top_cell.child_instances()

    # REPLACE
    slot.clear()
    merge = Merge(top, block)
    merge.cells[block_cell.cell_index()] = slot.cell_index()
    merge.fill(slot, block_cell)
    removed = prune_orphans(top, top_cell.cell_index())

    # CHECK
    failures = merge.problems
    layers = differing_layers(block, block_cell, top, slot, merge.layers)
    if layers:
        failures.append(f"{name} in the merged GDS differs from the block on {', '.join(layers)}")
    if top_cell.child_instances() != top_instances or \
            sum(top_cell.shapes(layer).size() for layer in top.layer_indexes()) != top_shapes:
        failures.append(f"the cell {top_cell.name} itself changed")
    if slot.parent_cells() != placements:
        failures.append(f"{name} is placed under {slot.parent_cells()} cells, was {placements}")
    if failures:
        print("\n".join(f"FAIL {failure}" for failure in failures))
        return 1

    top.write(args.output)
    print(f"{name}: {merge.reused} cells reused, {merge.created} created, {len(removed)} removed "
          f"({', '.join(sorted(removed)) or 'none'})")
    print(f"PASS {name} of {args.block} merged under {top_cell.name}, equal to the block on every layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
