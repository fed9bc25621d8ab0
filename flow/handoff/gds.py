#!/usr/bin/env python3
"""Check the cluster's merged GDS block by block and copy it for hand-off."""

import argparse
import re
import shutil
import sys

import klayout.db as db


def instance_counts(netlist, masters):
    text = open(netlist).read()
    return {master: len(re.findall(rf"^ {re.escape(master)} ", text, re.M)) for master in masters}


def placements(layout, top):
    # Count every placement of each cell below the top, level by level
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return {layout.cell(index).name: count for index, count in counts.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--memories", nargs="+", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--kit-gds", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: {args.gds}, top cell {', '.join(tops)}, {layout.cells()} cells")
    failures = []
    if tops != [args.top]:
        failures.append(f"top cells are {tops}, not {args.top} alone")
    top = layout.cell(args.top)

    # Report the layers that reach past the outline
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", open(args.def_file).read(), re.M)
    if not area:
        print(f"gds: FAIL cannot run, {args.def_file} has no DIEAREA")
        return 2
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(args.def_file).read(), re.M).group(1))
    outline = db.DBox(*(int(value) / units for value in area.groups()))
    beyond = []
    if top is not None:
        for layer in layout.layer_indexes():
            extent = top.dbbox_per_layer(layer)
            if extent.empty():
                continue
            reach = max(outline.left - extent.left, outline.bottom - extent.bottom,
                        extent.right - outline.right, extent.top - outline.top)
            if reach > 1e-6:
                beyond.append((reach, str(layout.get_info(layer))))
    if beyond:
        print(f"gds: note {len(beyond)} layers reach past the outline of {outline.width():.2f} x "
              f"{outline.height():.2f} um: " + ", ".join(f"{name} by {reach:.2f} um" for reach, name in sorted(beyond, reverse=True)))

    # Write the cell list
    with open(args.cells, "w") as listing:
        for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            listing.write(f"{cell.name}\t{cell.child_instances()} instances\t{shapes} shapes\n")
    print(f"gds: cell list in {args.cells}")

    # Count the partitions and memories against the netlists
    if top is not None:
        top_counts = instance_counts(args.top_netlist, [args.partition] + args.memories)
        partition_counts = instance_counts(args.partition_netlist, args.memories)
        placed = placements(layout, top)
        for name in [args.partition] + args.memories:
            expected = top_counts[name] + top_counts[args.partition] * partition_counts.get(name, 0)
            found = placed.get(name, 0)
            cell = layout.cell(name)
            drawn = cell is not None and not cell.is_empty()
            print(f"gds: {name} placed {found} times, {expected} in the netlists, "
                  f"{'with its layout' if drawn else 'without a layout'}")
            if found != expected:
                failures.append(f"{name} is placed {found} times, the netlists hold {expected}")
            if not drawn:
                failures.append(f"{name} has no layout")

    # Empty cells are accepted only where the kit's own layout has them empty
    kit_empty = set()
    for path in args.kit_gds:
        kit = db.Layout()
        kit.read(path)
        kit_empty.update(cell.name for cell in kit.each_cell() if cell.is_empty())
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    own_empty = [name for name in empty if name not in kit_empty]
    print(f"gds: {len(empty)} empty cells, {len(empty) - len(own_empty)} of them empty in the kit's memory layouts too"
          + (f": {', '.join(name for name in empty if name in kit_empty)}" if empty else ""))
    if own_empty:
        failures.append(f"empty cells not from the kit: {', '.join(own_empty)}")

    for failure in failures:
        print(f"gds: FAIL {failure}")
    if failures:
        return 1

    # The layout is merged already, so it is copied as it is
    shutil.copyfile(args.gds, args.output)
    print(f"gds: merged layout copied to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
