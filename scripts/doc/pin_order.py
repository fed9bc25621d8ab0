#!/usr/bin/env python3
"""Pin order of a block, by edge"""

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

EDGES = ("north", "east", "south", "west")
BIT_NAME = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    print(f"pin_order: FAIL {message}")
    sys.exit(1)


class Pin:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction.lower()
        self.use = use.lower()
        self.shapes = []

    def supply(self):
        return self.use in ("power", "ground")


# Read a LEF abstract
def read_lef(path, macro):
    pins = []
    width = height = None
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE" and pin is None:
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = Pin(words[1], "input", "signal")
            elif pin is not None and words[0] == "DIRECTION":
                pin.direction = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin.use = words[1].lower()
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin.name:
                pins.append(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if width is None:
        fail(f"no MACRO {macro} with a SIZE in {path}")
    return pins, (0.0, 0.0, width, height)


# Turn a shape about its pin's location
def orient(shape, origin, orientation):
    x0, y0, x1, y1 = shape
    corners = [(x0, y0), (x1, y1)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        fail(f"unknown pin orientation {orientation}")
    points = [turns[orientation](x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


# Read the pins of a DEF
def read_def(path):
    pins = []
    die = None
    units = None
    in_pins = False
    pin = None
    pending = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                die = tuple(numbers[:4])
            elif text.startswith("PINS "):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                if text.startswith("- "):
                    words = text.split()
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "input"
                    use = words[words.index("USE") + 1] if "USE" in words else "signal"
                    pin = Pin(words[1], direction, use)
                    pending = []
                match = re.search(r"\+ LAYER (\S+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if pin is not None and match:
                    pending.append((match.group(1), tuple(float(value) for value in match.groups()[1:])))
                match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if pin is not None and match:
                    origin = (float(match.group(1)), float(match.group(2)))
                    for layer, shape in pending:
                        box = orient(shape, origin, match.group(3))
                        pin.shapes.append((layer,) + tuple(value / units for value in box))
                    pending = []
                if pin is not None and text.endswith(";"):
                    if pending:
                        fail(f"pin {pin.name} has shapes but no location")
                    pins.append(pin)
                    pin = None
    if die is None or units is None:
        fail(f"no DIEAREA or UNITS in {path}")
    return pins, tuple(value / units for value in die)


# Find the edge that a signal pin sits on, and its offset along it
def place(pin, box):
    if len(pin.shapes) != 1:
        fail(f"signal pin {pin.name} has {len(pin.shapes)} shapes, expected one")
    layer, x0, y0, x1, y1 = pin.shapes[0]
    west, south, east, north = box
    close = 0.001
    if abs(y1 - north) < close:
        return "north", layer, (x0 + x1) / 2
    if abs(y0 - south) < close:
        return "south", layer, (x0 + x1) / 2
    if abs(x1 - east) < close:
        return "east", layer, (y0 + y1) / 2
    if abs(x0 - west) < close:
        return "west", layer, (y0 + y1) / 2
    fail(f"signal pin {pin.name} touches no edge")


def microns(value):
    return f"{value:.3f}"


# Join bits of one bus into runs of constant pitch and a repeating layer pattern
def runs(placed):
    by_bus = defaultdict(list)
    singles = []
    for name, direction, layer, offset in placed:
        match = BIT_NAME.match(name)
        if match:
            by_bus[(match.group(1), direction)].append((int(match.group(2)), layer, offset))
        else:
            singles.append({"name": name, "direction": direction, "layers": [layer], "offsets": [offset]})
    rows = list(singles)
    for (bus, direction), bits in by_bus.items():
        bits.sort(key=lambda bit: bit[2])
        current = [bits[0]]
        for bit in bits[1:]:
            if fits(current, bit):
                current.append(bit)
            else:
                rows.append(bus_row(bus, direction, current))
                current = [bit]
        rows.append(bus_row(bus, direction, current))
    rows.sort(key=lambda row: row["offsets"][0])
    return rows


def fits(current, bit):
    last = current[-1]
    if len(current) == 1:
        return abs(bit[0] - last[0]) == 1 and bit[2] > last[2]
    step = current[1][0] - current[0][0]
    pitch = current[1][2] - current[0][2]
    if bit[0] - last[0] != step or abs(bit[2] - last[2] - pitch) > 0.0015:
        return False
    layers = [entry[1] for entry in current] + [bit[1]]
    return all(layer == layers[index % 2] for index, layer in enumerate(layers))


def bus_row(bus, direction, bits):
    first, last = bits[0][0], bits[-1][0]
    name = f"{bus}[{first}]" if first == last else f"{bus}[{first}:{last}]"
    return {"name": name, "direction": direction, "layers": [bit[1] for bit in bits],
            "offsets": [bit[2] for bit in bits]}


def layer_text(layers):
    distinct = list(dict.fromkeys(layers))
    if len(distinct) == 1:
        return distinct[0]
    return f"{distinct[0]} and {distinct[1]} alternately"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# Describe supply shapes: full-length straps by layer and width, then the shorter shapes by the edges they touch
def supply_rows(pin, box):
    west, south, east, north = box
    straps = defaultdict(list)
    others = defaultdict(list)
    for layer, x0, y0, x1, y1 in pin.shapes:
        if y1 - y0 >= 0.9 * (north - south):
            straps[(layer, "north-south", round(x1 - x0, 3))].append((x0 + x1) / 2)
        elif x1 - x0 >= 0.9 * (east - west):
            straps[(layer, "east-west", round(y1 - y0, 3))].append((y0 + y1) / 2)
        else:
            others[layer].append((x0, y0, x1, y1))
    rows = []
    covered = 0
    for (layer, course, width), entries in sorted(straps.items(), key=lambda item: (item[0][0], -item[0][2])):
        centers = sorted(set(round(center, 4) for center in entries))
        gaps = sorted(set(round(after - before, 3) for before, after in zip(centers, centers[1:])))
        axis = "x" if course == "north-south" else "y"
        if len(gaps) == 1 and len(centers) > 2:
            where, pitch = f"{axis} {microns(centers[0])} to {microns(centers[-1])}", microns(gaps[0])
        else:
            where, pitch = f"{axis} {', '.join(microns(center) for center in centers)}", "-"
        noun = "strap" if len(centers) == 1 else "straps"
        rows.append((f"``{pin.name}``", layer, f"{len(centers)} {noun} {course}, {microns(width)} wide", where, pitch))
        covered += len(entries)
    for layer, boxes in sorted(others.items()):
        touched = set()
        for x0, y0, x1, y1 in boxes:
            touched.update(edge for edge, near in (("north", abs(y1 - north)), ("south", abs(y0 - south)),
                                                   ("east", abs(x1 - east)), ("west", abs(x0 - west))) if near < 0.001)
        sides = [edge for edge in EDGES if edge in touched]
        where = f"{' and '.join(sides)} edge" + ("s" if len(sides) > 1 else "") if sides else "no edge"
        xs = [value for shape in boxes for value in (shape[0], shape[2])]
        ys = [value for shape in boxes for value in (shape[1], shape[3])]
        rows.append((f"``{pin.name}``", layer, f"{len(boxes)} shorter shapes on the {where}",
                     f"x {microns(min(xs))} to {microns(max(xs))}, y {microns(min(ys))} to {microns(max(ys))}", "-"))
        covered += len(boxes)
    if covered != len(pin.shapes):
        fail(f"supply pin {pin.name}: {covered} of {len(pin.shapes)} shapes described")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", help="abstract to read")
    parser.add_argument("--macro", help="MACRO of the abstract")
    parser.add_argument("--def", dest="def_file", help="DEF to read instead")
    parser.add_argument("--input-name", required=True, help="input as the header names it")
    parser.add_argument("--origin", required=True, help="the origin as the text names it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.def_file):
        if path and not os.path.isfile(path):
            fail(f"cannot run, {path} is missing")
    if arguments.lef:
        print(f"pin_order: reading {arguments.lef}")
        pins, box = read_lef(arguments.lef, arguments.macro)
        block = arguments.macro
    elif arguments.def_file:
        print(f"pin_order: reading {arguments.def_file}")
        pins, box = read_def(arguments.def_file)
        block = None
    else:
        fail("give --lef or --def")
    if not pins:
        fail("no pins read")

    # Sort the signal pins onto their edges
    placed = defaultdict(list)
    signals = [pin for pin in pins if not pin.supply()]
    for pin in signals:
        edge, layer, offset = place(pin, box)
        placed[edge].append((pin.name, pin.direction, layer, offset))

    lines = [
        ".. Generated file, do not edit. Made by scripts/doc/pin_order.py from",
        f"   {arguments.input_name}.",
        "   make pin-order checks it and make pin-order-update writes it again.",
        "",
    ]
    width, height = box[2] - box[0], box[3] - box[1]
    lines += textwrap.wrap(
        f"The block is {microns(width)} x {microns(height)} um. Offsets are pin centers in um from "
        f"{arguments.origin}, along x on the north and south edges and along y on the east and west edges. A row "
        f"joins the bits of a bus that follow at one pitch. Rows whose ranges overlap are interleaved along the "
        f"edge.", width=79)
    lines.append("")
    covered = 0
    row_count = 0
    for edge in EDGES:
        edge_rows = runs(placed[edge])
        title = f"{edge.capitalize()} edge"
        lines += [title, "^" * len(title), ""]
        if not edge_rows:
            lines += ["No signal pins.", ""]
            continue
        cells = []
        for row in edge_rows:
            offsets = row["offsets"]
            count = len(offsets)
            pitch = microns((offsets[-1] - offsets[0]) / (count - 1)) if count > 1 else "-"
            span = microns(offsets[0]) if count == 1 else f"{microns(offsets[0])} to {microns(offsets[-1])}"
            cells.append((f"``{row['name']}``", row["direction"], layer_text(row["layers"]), span, pitch, count))
            covered += count
        row_count += len(cells)
        lines += table(("Pins", "Dir", "Layer", "Offset (um)", "Pitch (um)", "Count"), cells)
        lines += ["", f"{sum(len(row['offsets']) for row in edge_rows)} pins.", ""]

    supplies = [pin for pin in pins if pin.supply()]
    if supplies:
        lines += ["Supply pins", "^^^^^^^^^^^", ""]
        cells = []
        for pin in supplies:
            cells += supply_rows(pin, box)
        lines += table(("Pin", "Layer", "Shapes", "Centers (um)", "Pitch (um)"), cells)
        lines.append("")

    if covered != len(signals):
        fail(f"{covered} of {len(signals)} signal pins in the tables")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    name = block or "the DEF"
    print(f"pin_order: {name}: {len(signals)} signal pins in {row_count} rows, {len(supplies)} supply pins, "
          f"into {arguments.output}")


if __name__ == "__main__":
    main()
