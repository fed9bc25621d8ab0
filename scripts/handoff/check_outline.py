"""Layout outline check"""

import argparse
import re
import sys

import klayout.db as db

LAYER_NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD", 19: "Via1",
    29: "Via2", 30: "Metal3", 31: "NWell", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5",
    125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}
PURPOSES = {0: "", 2: ".pin", 25: ".text"}


def layer_name(info):
    name = LAYER_NAMES.get(info.layer)
    purpose = PURPOSES.get(info.datatype)
    if name is None or purpose is None:
        return f"{info.layer}/{info.datatype}"
    return f"{name}{purpose} ({info.layer}/{info.datatype})"


def def_die(path):
    with open(path) as handle:
        text = handle.read(2_000_000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"outline: FAIL {path} has no UNITS or rectangular DIEAREA line")
    scale = int(units.group(1))
    return [int(value) / scale for value in die.groups()]


def lef_outline(path, macro):
    with open(path) as handle:
        text = handle.read()
    block = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not block:
        sys.exit(f"outline: FAIL {path} has no macro {macro}")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", block.group(1), re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", block.group(1), re.M)
    if not size:
        sys.exit(f"outline: FAIL macro {macro} in {path} has no SIZE")
    x, y = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return [x, y, x + float(size.group(1)), y + float(size.group(2))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA is the outline")
    parser.add_argument("--lef", help="abstract whose outline must equal the outline and the GDS extent")
    parser.add_argument("--clearance", nargs="*", default=[], metavar="EDGE=UM",
                        help="least gap from the edge to every shape that does not touch it")
    args = parser.parse_args()

    # Read the layout and its outline
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"outline: FAIL {args.gds} has no cell {args.top}")
    dbu = layout.dbu
    die = def_die(args.def_file)
    x1, y1, x2, y2 = (int(round(value / dbu)) for value in die)
    print(f"outline: {args.top} outline ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um from {args.def_file}")

    # Measure every shape past each edge, through the whole hierarchy
    far = 10 * max(x2 - x1, y2 - y1)
    outside = {
        "north": db.Box(x1 - far, y2, x2 + far, y2 + far),
        "south": db.Box(x1 - far, y1 - far, x2 + far, y1),
        "east": db.Box(x2, y1 - far, x2 + far, y2 + far),
        "west": db.Box(x1 - far, y1 - far, x1, y2 + far),
    }
    faults = 0
    layers = 0
    print(f"outline: {'layer':<24} {'worst overhang um':>18}  edges")
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        if top.bbox_per_layer(index).empty():
            continue
        layers += 1
        worst = 0
        edges = {}
        for edge, box in outside.items():
            shapes = top.begin_shapes_rec_overlapping(index, box)
            while not shapes.at_end():
                shape = shapes.shape().bbox().transformed(shapes.trans())
                reach = {"north": shape.top - y2, "south": y1 - shape.bottom,
                         "east": shape.right - x2, "west": x1 - shape.left}[edge]
                edges[edge] = max(edges.get(edge, 0), reach)
                worst = max(worst, reach)
                shapes.next()
        listed = ", ".join(f"{edge} {reach * dbu:.3f}" for edge, reach in edges.items()) or "inside"
        print(f"outline: {layer_name(layout.get_info(index)):<24} {worst * dbu:>18.3f}  {listed}")
        if worst > 0:
            faults += 1
    if layers == 0:
        sys.exit(f"outline: FAIL {args.gds} holds no shapes under {args.top}")

    # Measure the gap to each edge of every shape that does not touch it
    # Shapes that touch an edge are the signal pins, their wires and the supply pins that the chip continues.
    band = int(round(10.0 / dbu))
    inside = {
        "north": db.Box(x1, y2 - band, x2, y2), "south": db.Box(x1, y1, x2, y1 + band),
        "east": db.Box(x2 - band, y1, x2, y2), "west": db.Box(x1, y1, x1 + band, y2),
    }
    for edge, box in inside.items():
        gap = None
        nearest = ""
        touching = 0
        for index in layout.layer_indexes():
            shapes = top.begin_shapes_rec_overlapping(index, box)
            while not shapes.at_end():
                if shapes.shape().is_text():
                    shapes.next()
                    continue
                shape = shapes.shape().bbox().transformed(shapes.trans())
                distance = {"north": y2 - shape.top, "south": shape.bottom - y1,
                            "east": x2 - shape.right, "west": shape.left - x1}[edge]
                if shape.width() >= x2 - x1 and shape.height() >= y2 - y1:
                    pass
                elif distance <= 0:
                    touching += 1
                elif gap is None or distance < gap:
                    gap = distance
                    nearest = layer_name(layout.get_info(index))
                shapes.next()
        text = f"{gap * dbu:.3f} um on {nearest}" if gap is not None else "no shape"
        print(f"outline: {edge} edge, {touching} shapes touch it, the nearest other shape is {text}")
        for rule in args.clearance:
            name, _, value = rule.partition("=")
            if name == edge and gap is not None and gap * dbu < float(value):
                print(f"outline: FAIL a shape on {nearest} lies {gap * dbu:.3f} um from the {edge} edge, under {value} um")
                faults += 1

    # Compare the extent with the outline and the abstract
    extent = top.dbbox()
    extent_values = [extent.left, extent.bottom, extent.right, extent.top]
    print("outline: GDS extent ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*extent_values))
    if args.lef:
        abstract = lef_outline(args.lef, args.top)
        print("outline: abstract ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um from {}".format(*abstract, args.lef))
        for name, values in (("outline", die), ("GDS extent", extent_values)):
            if any(abs(a - b) > dbu / 2 for a, b in zip(abstract, values)):
                print(f"outline: FAIL the abstract's outline differs from the {name}")
                faults += 1

    if faults:
        print(f"outline: FAIL {args.top} with {faults} faults in {layers} layers")
        sys.exit(1)
    print(f"outline: PASS {args.top} with every shape of {layers} layers inside the outline")


if __name__ == "__main__":
    main()
