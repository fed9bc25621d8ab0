#!/usr/bin/env python3
# Bad inputs of the mask list

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="merged stream")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="pleione_er")
    parser.add_argument("--cell", help="move the lowest-left placement of this cell in the top")
    parser.add_argument("--layer", help="move the lowest-left short wire of this layer (number/datatype) in the top")
    parser.add_argument("--drop-layer", help="delete this layer (number/datatype) from every cell")
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"move: {args.input} has no cell {args.top}")
    shift = db.Vector(round(args.dx / layout.dbu), round(args.dy / layout.dbu))

    # Move one standard cell
    if args.cell:
        placed = [instance for instance in top.each_inst() if instance.cell.name == args.cell]
        if not placed:
            sys.exit(f"move: the top places no {args.cell}")
        instance = min(placed, key=lambda item: (item.bbox().left, item.bbox().bottom))
        before = instance.bbox()
        instance.transform(db.Trans(shift))
        print(f"move: {args.cell} at {before} moved by {args.dx},{args.dy} um to {instance.bbox()}")

    # Move one wire
    if args.layer:
        number, datatype = (int(value) for value in args.layer.split("/"))
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"move: {args.input} has no layer {args.layer}")
        wires = [shape for shape in top.shapes(index).each()
                 if not shape.is_text() and shape.bbox().width() * shape.bbox().height() * layout.dbu ** 2 < 50.0]
        if not wires:
            sys.exit(f"move: the top has no short wire on {args.layer}")
        wire = min(wires, key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
        before = wire.bbox()
        wire.transform(db.Trans(shift))
        print(f"move: wire on {args.layer} at {before} moved by {args.dx},{args.dy} um to {wire.bbox()}")

    # Delete one layer
    if args.drop_layer:
        number, datatype = (int(value) for value in args.drop_layer.split("/"))
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"move: {args.input} has no layer {args.drop_layer}")
        layout.delete_layer(index)
        print(f"move: layer {args.drop_layer} deleted")

    layout.write(args.output)
    print(f"move: written to {args.output}")


if __name__ == "__main__":
    main()
