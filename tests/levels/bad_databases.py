import argparse
import sys

import odb

LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=["sparse", "slvt", "channel", "unplaced"])
    parser.add_argument("database")
    parser.add_argument("output")
    return parser.parse_args()


def main():
    options = arguments()
    database = odb.dbDatabase.create()
    odb.read_db(database, options.database)
    block = database.getChip().getBlock()
    logic = [inst for inst in block.getInsts() if inst.getMaster().getType() in LOGIC_TYPES]

    # Every second logic cell removed
    if options.edit == "sparse":
        for inst in logic[::2]:
            odb.dbInst_destroy(inst)

    # Every RVT and LVT cell swapped for its SLVT twin
    elif options.edit == "slvt":
        swapped = 0
        for inst in logic:
            name = inst.getMaster().getName()
            for suffix in ("_R", "_L"):
                if name.endswith(suffix):
                    twin = database.findMaster(name[:-len(suffix)] + "_SL")
                    if twin and inst.swapMaster(twin):
                        swapped += 1
        print(f"swapped {swapped} cells to SLVT")

    # The last north slice moved 4 um east, which widens the channel west of it
    elif options.edit == "channel":
        core = block.getCoreArea()
        middle = (core.yMin() + core.yMax()) // 2
        north = sorted((inst for inst in block.getInsts()
                        if inst.getMaster().isBlock() and inst.getBBox().yMin() >= middle),
                       key=lambda inst: inst.getBBox().xMin())
        moved = north[-1]
        x, y = moved.getLocation()
        moved.setPlacementStatus("PLACED")
        moved.setLocation(x + 4 * block.getDbUnitsPerMicron(), y)
        print(f"moved {moved.getName()} 4 um east")

    # Logic cells unplaced, as before global placement
    elif options.edit == "unplaced":
        for inst in logic:
            inst.setPlacementStatus("NONE")

    odb.write_db(database, options.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
