"""Outline faults on a copy of a layout"""

import argparse
import re
import sys

import klayout.db as db

# Layer, datatype, edge, overhang past the edge (um)
OVERHANGS = (
    (10, 0, "north", 0.5),
    (50, 0, "south", 0.3),
    (126, 0, "west", 1.0),
    (8, 0, "west", 0.2),
)

# Layer, datatype, edge, gap to the edge (um)
CLEARANCE = (30, 0, "north", 0.1)

# Layer, datatype and overhang (um) of a shape in the partition cell, past the west edge at its westmost copy
PARTITION_OVERHANG = (67, 0, 1.0)


def die_area(path):
    with open(path) as handle:
        text = handle.read(2_000_000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"add_faults: FAIL {path} has no UNITS or rectangular DIEAREA line")
    return [int(value) / int(units.group(1)) for value in die.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA is the outline")
    parser.add_argument("--partition", required=True, help="cell placed several times under the top")
    args = parser.parse_args()

    # Read the layout and its outline
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"add_faults: FAIL {args.input} has no cell {args.top}")
    x1, y1, x2, y2 = die_area(args.def_file)
    print(f"add_faults: {args.top} outline ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um")

    # Add a shape across each edge, spread along it
    for number, (layer, datatype, edge, reach) in enumerate(OVERHANGS):
        along_x = x1 + (x2 - x1) * (0.25 + 0.05 * number)
        along_y = y1 + (y2 - y1) * (0.25 + 0.05 * number)
        box = {
            "north": db.DBox(along_x, y2 - 2.0, along_x + 1.0, y2 + reach),
            "south": db.DBox(along_x, y1 - reach, along_x + 1.0, y1 + 2.0),
            "west": db.DBox(x1 - reach, along_y, x1 + 2.0, along_y + 1.0),
        }[edge]
        top.shapes(layout.layer(layer, datatype)).insert(box)
        print(f"add_faults: {layer}/{datatype} shape {box} reaches {reach:.3f} um past the {edge} edge")

    # Add a shape just inside one edge, touching nothing at it
    layer, datatype, edge, gap = CLEARANCE
    along_x = x1 + (x2 - x1) * 0.6
    box = {"north": db.DBox(along_x, y2 - gap - 0.5, along_x + 1.0, y2 - gap),
           "south": db.DBox(along_x, y1 + gap, along_x + 1.0, y1 + gap + 0.5)}[edge]
    top.shapes(layout.layer(layer, datatype)).insert(box)
    print(f"add_faults: {layer}/{datatype} shape {box} lies {gap:.3f} um inside the {edge} edge")

    # Add a shape to the partition cell, so that it reaches past the outline through its placements
    # The copies that are mirrored about a vertical axis carry it past the east edge as well.
    copies = [instance for instance in top.each_inst() if instance.cell.name == args.partition]
    if not copies:
        sys.exit(f"add_faults: FAIL {args.top} places no {args.partition}")
    westmost = min(copies, key=lambda instance: instance.dbbox().left)
    layer, datatype, reach = PARTITION_OVERHANG
    middle = westmost.dbbox().center().y
    placed = db.DBox(x1 - reach, middle, x1 + 2.0, middle + 1.0)
    local = placed.transformed(westmost.dcplx_trans.inverted())
    layout.cell(args.partition).shapes(layout.layer(layer, datatype)).insert(local)
    print(f"add_faults: {layer}/{datatype} shape {local} in {args.partition}, placed at {placed} in "
          f"{westmost.cell.name} {westmost.dcplx_trans}, {len(copies)} copies")

    layout.write(args.output)
    print(f"add_faults: {args.output} from {args.input}")


if __name__ == "__main__":
    main()
