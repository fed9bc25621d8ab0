#!/usr/bin/env python3
"""Copy a merged GDS with one cell's layout replaced by that of another stream, or with one placement of it gone."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="merged stream")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--partition", help="stream whose top cell replaces the cell")
    fault.add_argument("--drop-placement", action="store_true", help="delete the cell's lowest-left placement")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    old = layout.cell(args.cell)
    if old is None or old.is_empty():
        print(f"swap_partition: FAIL {args.input} has no drawn cell {args.cell}")
        return 1

    # Delete one placement
    if args.drop_placement:
        placed = [instance for parent in old.each_parent_cell() for instance in layout.cell(parent).each_inst()
                  if instance.cell_index == old.cell_index()]
        instance = min(placed, key=lambda item: (item.bbox().left, item.bbox().bottom))
        where = instance.bbox()
        instance.delete()
        layout.write(args.output)
        print(f"swap_partition: the placement of {args.cell} at {where} deleted, {len(placed) - 1} left, "
              f"written to {args.output}")
        return 0

    # Read the other stream beside it
    # Every cell name that both streams hold is renamed on reading, so the other stream's tree stays whole.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    before = {cell.cell_index() for cell in layout.each_cell()}
    layout.read(args.partition, options)
    added = [cell for cell in layout.top_cells() if cell.cell_index() not in before]
    if len(added) != 1:
        print(f"swap_partition: FAIL {args.partition} adds {len(added)} top cells, not one")
        return 1
    new = added[0]

    # Place the new cell wherever the old one stood
    moved = 0
    for parent in list(old.each_parent_cell()):
        for instance in list(layout.cell(parent).each_inst()):
            if instance.cell_index == old.cell_index():
                instance.cell_index = new.cell_index()
                moved += 1
    old.prune_cell()
    new.name = args.cell
    layout.write(args.output)
    print(f"swap_partition: {args.cell} replaced by the top cell of {args.partition} at {moved} placements, "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
