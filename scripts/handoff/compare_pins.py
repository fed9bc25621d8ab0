#!/usr/bin/env python3
"""Pins of an abstract against a release's pin tables"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc"))
import pin_order  # noqa: E402

EDGES = ("north", "east", "south", "west")
TOLERANCE = 0.001


class CannotRun(Exception):
    pass


# Simple reStructuredText tables under each section title
def read_tables(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"{path} cannot be read ({error.strerror})")
    text = " ".join(lines)
    size = re.search(r"The block is (\d+\.\d+) x (\d+\.\d+) um\.", text)
    if not size:
        raise CannotRun(f"{path} gives no block size")
    sections = {}
    title = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and lines[index + 1] and set(lines[index + 1]) == {"^"}:
            title = line.strip()
            sections[title] = []
            index += 2
            continue
        if title and line.startswith("=") and set(line) <= {"=", " "}:
            starts = [match.start() for match in re.finditer(r"=+", line)]
            rows = []
            index += 1
            while index < len(lines) and not (lines[index].startswith("=") and set(lines[index]) <= {"=", " "}):
                rows.append(lines[index])
                index += 1
            index += 1
            body = []
            while index < len(lines) and not (lines[index].startswith("=") and set(lines[index]) <= {"=", " "}):
                body.append(lines[index])
                index += 1
            header = [cell(rows[0], starts, column) for column in range(len(starts))]
            sections[title] = [dict(zip(header, [cell(row, starts, column) for column in range(len(starts))]))
                               for row in body]
        index += 1
    if "Supply pins" not in sections or not all(f"{edge.capitalize()} edge" in sections for edge in EDGES):
        raise CannotRun(f"{path} lacks an edge or the supply pin section")
    return (float(size.group(1)), float(size.group(2))), sections


def cell(row, starts, column):
    end = starts[column + 1] if column + 1 < len(starts) else len(row)
    return row[starts[column]:end].strip()


# Each pin of a table row: name -> (direction, edge, layer, offset)
def expand(row, edge, path):
    name = row["Pins"].strip("`")
    count = int(row["Count"])
    match = re.match(r"^(.*)\[(\d+)(?::(\d+))?\]$", name)
    if match and match.group(3) is not None:
        first, last = int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        names = [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
    else:
        names = [name]
    offsets = [float(value) for value in row["Offset (um)"].split(" to ")]
    layers = row["Layer"].replace(" alternately", "").split(" and ")
    if len(names) != count or len(offsets) != (1 if count == 1 else 2):
        raise CannotRun(f"{path}: row {row['Pins']} cannot be read")
    pins = {}
    for position, bit in enumerate(names):
        offset = offsets[0] if count == 1 else offsets[0] + position * (offsets[1] - offsets[0]) / (count - 1)
        pins[bit] = (row["Dir"], edge, layers[position % len(layers)], offset)
    return pins


def edge_order(pins, edge):
    return [name for name, pin in sorted(pins.items(), key=lambda item: item[1][3]) if pin[1] == edge]


def shape_count(row):
    return int(row[2].split()[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="pin tables of the earlier release")
    parser.add_argument("--release", required=True, help="the earlier release as the report names it")
    parser.add_argument("--lef", required=True, help="abstract to compare")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layer", help="layer whose supply pin shapes must be equal; others are reported")
    parser.add_argument("--supply-shapes", type=int, help="supply pin shapes on that layer in the tables")
    parser.add_argument("--def", dest="def_file", help="DEF whose supply shapes on the other layers are reported")
    args = parser.parse_args()

    try:
        (width, height), sections = read_tables(args.table)
    except CannotRun as error:
        print(f"compare_pins: FAIL cannot run, {error}")
        return 2
    for path in (args.lef, args.def_file):
        if path and not os.path.isfile(path):
            print(f"compare_pins: FAIL cannot run, {path} is missing")
            return 2
    print(f"compare_pins: {args.macro} from {args.lef} against release {args.release} ({args.table})")
    pins, box = pin_order.read_lef(args.lef, args.macro)
    failures = []

    # Compare the outline
    if abs(box[2] - width) > TOLERANCE or abs(box[3] - height) > TOLERANCE:
        failures.append(f"the block is {box[2]:.3f} x {box[3]:.3f} um, release {args.release} {width:.3f} x {height:.3f} um")
    print(f"compare_pins: block {box[2]:.3f} x {box[3]:.3f} um, release {args.release} {width:.3f} x {height:.3f} um")

    # Compare every signal pin: direction, edge, layer and offset
    expected = {}
    for edge in EDGES:
        for row in sections[f"{edge.capitalize()} edge"]:
            expected.update(expand(row, edge, args.table))
    present = {}
    for pin in pins:
        if not pin.supply():
            edge, layer, offset = pin_order.place(pin, box)
            present[pin.name] = (pin.direction, edge, layer, offset)
    for name in sorted(set(expected) | set(present)):
        if name not in present:
            failures.append(f"{name} is missing, release {args.release} has it on the {expected[name][1]} edge")
        elif name not in expected:
            failures.append(f"{name} on the {present[name][1]} edge is not in release {args.release}")
        else:
            old, new = expected[name], present[name]
            if old[:3] != new[:3] or abs(old[3] - new[3]) > TOLERANCE:
                failures.append(f"{name} is {new[0]} at {new[1]} {new[3]:.3f} um on {new[2]}, release {args.release} "
                                f"{old[0]} at {old[1]} {old[3]:.3f} um on {old[2]}")

    # Compare the order along each edge
    for edge in EDGES:
        present_order, expected_order = edge_order(present, edge), edge_order(expected, edge)
        if present_order != expected_order:
            failures.append(f"the order of the {edge} edge differs from release {args.release}")
        print(f"compare_pins: {edge} edge, {len(present_order)} signal pins, release {args.release} "
              f"{len(expected_order)}")

    # Compare the supply pin shapes on the grid layer, and report the others
    old_rows = [(row["Pin"], row["Layer"], row["Shapes"], row["Centers (um)"], row["Pitch (um)"])
                for row in sections["Supply pins"]]
    new_rows = [row for pin in pins if pin.supply() for row in pin_order.supply_rows(pin, box)]
    if args.def_file:
        def_pins, def_box = pin_order.read_def(args.def_file)
        new_rows = [row for row in new_rows if row[1] == args.supply_layer] + [
            row for pin in def_pins if pin.supply() for row in pin_order.supply_rows(pin, def_box)
            if row[1] != args.supply_layer]
    layers = sorted({row[1] for row in old_rows + new_rows})
    for layer in layers:
        old = Counter(row for row in old_rows if row[1] == layer)
        new = Counter(row for row in new_rows if row[1] == layer)
        old_count = sum(shape_count(row) * times for row, times in old.items())
        new_count = sum(shape_count(row) * times for row, times in new.items())
        compared = layer == args.supply_layer
        verdict = "equal" if old == new else "differ"
        print(f"compare_pins: supply shapes on {layer}: {new_count}, release {args.release} {old_count}, rows {verdict}"
              f"{'' if compared else ' (reported only)'}")
        if old == new:
            continue
        for row in sorted((old - new).elements()):
            print(f"compare_pins:   release {args.release} only: {' | '.join(row)}")
        for row in sorted((new - old).elements()):
            print(f"compare_pins:   {args.lef if not args.def_file or compared else args.def_file} only: "
                  f"{' | '.join(row)}")
        if compared:
            failures.append(f"the supply pin shapes on {layer} differ from release {args.release}")
    if args.supply_layer:
        grid = sum(shape_count(row) for row in old_rows if row[1] == args.supply_layer)
        if args.supply_shapes is not None and grid != args.supply_shapes:
            failures.append(f"release {args.release} holds {grid} supply shapes on {args.supply_layer}, "
                            f"not {args.supply_shapes}")
        print(f"compare_pins: note the shorter supply shapes are compared by count and extent, as the tables give them")

    for failure in failures[:40]:
        print(f"compare_pins: FAIL {failure}")
    if len(failures) > 40:
        print(f"compare_pins: FAIL and {len(failures) - 40} more")
    if failures:
        print(f"compare_pins: FAIL {args.macro} with {len(failures)} faults against release {args.release}")
        return 1
    grid = f" and the {args.supply_layer} supply pin shapes" if args.supply_layer else ""
    print(f"compare_pins: PASS {args.macro}: every signal pin{grid} as in release {args.release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
