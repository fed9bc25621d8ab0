#!/usr/bin/env python3
"""Partition utilization and channels"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
parser.add_argument("--partition-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--partition", default="core_router")
parser.add_argument("--band-macro", default="RM_IHPSG13_1P_1024x32_c2_bm_bist",
                    help="the macro whose band is a channel beside an SRAM")
parser.add_argument("--utilization", type=float, default=52.0)
parser.add_argument("--window", type=float, default=2.0)
parser.add_argument("--channel", type=float, default=40.0)
arguments = parser.parse_args()

failures = 0


def miss(message):
    global failures
    failures += 1
    print(f"floorplan_figures: FAIL {message}")


def read_lefs(paths):
    """Size and class of every macro and site, in um"""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(path):
    """DEF statements, each ending at a semicolon or standing alone as a section's END"""
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END ") and not pending.strip():
                yield stripped
                continue
            pending += " " + stripped
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                yield statement


def read_def(path):
    """Units, rows and placed components of a DEF"""
    design = {"units": None, "rows": [], "components": []}
    in_components = False
    for statement in statements(path):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "ROW":
            site = words[2]
            design["rows"].append((site, float(words[3]), float(words[4]), words[5],
                                   int(words[7]), int(words[9]), float(words[11]), float(words[12])))
        elif words[0] == "COMPONENTS":
            in_components = True
            words = words[2:]
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        if in_components and words and words[0] == "-":
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if placed:
                design["components"].append((words[1], words[2], float(placed.group(2)),
                                             float(placed.group(3)), placed.group(4)))
    if design["units"] is None or not design["components"]:
        print(f"floorplan_figures: FAIL cannot run, {path} has no units or no placed components")
        sys.exit(2)
    return design


def footprint(masters, master, orientation):
    if master not in masters or masters[master]["size"] is None:
        print(f"floorplan_figures: FAIL cannot run, no LEF gives the size of {master}")
        sys.exit(2)
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


masters = read_lefs(arguments.lef)

# Partition utilization
partition = read_def(arguments.partition_def)
units = partition["units"]
if not partition["rows"]:
    miss(f"{arguments.partition_def} has no rows, so its core area is unknown")
    sys.exit(1)
left = min(row[1] for row in partition["rows"]) / units
bottom = min(row[2] for row in partition["rows"]) / units
right = max(row[1] + row[4] * row[6] for row in partition["rows"]) / units
top = max(row[2] / units + footprint(masters, row[0], "N")[1] for row in partition["rows"])
cell_area = 0.0
macro_area = 0.0
fillers = 0
for name, master, x, y, orientation in partition["components"]:
    kind = masters.get(master, {}).get("class", "")
    width, height = footprint(masters, master, orientation)
    if kind.startswith("BLOCK"):
        macro_area += width * height
    elif kind == "CORE SPACER":
        fillers += 1
    else:
        cell_area += width * height
core_area = (right - left) * (top - bottom)
utilization = 100 * (cell_area + macro_area) / core_area
print(f"floorplan_figures: {arguments.partition}: cells {cell_area:.0f} um2 ({fillers} fill cells left out), "
      f"macros {macro_area:.0f} um2, core {right - left:.2f} x {top - bottom:.2f} um")
print(f"floorplan_figures: {arguments.partition}: utilization {utilization:.2f} %")
if abs(utilization - arguments.utilization) > arguments.window:
    miss(f"utilization {utilization:.2f} % is outside {arguments.utilization:.0f} +/- {arguments.window:.0f} %")

# Channels between the partitions of the top
cluster = read_def(arguments.top_def)
units = cluster["units"]
boxes = {}
band = None
for name, master, x, y, orientation in cluster["components"]:
    if master == arguments.partition or master == arguments.band_macro:
        width, height = footprint(masters, master, orientation)
        box = (x / units, y / units, x / units + width, y / units + height)
        if master == arguments.partition:
            boxes[name] = box
        else:
            band = box
if len(boxes) < 2:
    miss(f"{arguments.top_def} places {len(boxes)} copies of {arguments.partition}")
    sys.exit(1)
if band is None:
    miss(f"{arguments.top_def} does not place {arguments.band_macro}, so the band is unknown")
    sys.exit(1)
names = sorted(boxes)
widest = 0.0
for first_index, first in enumerate(names):
    for second in names[first_index + 1:]:
        a = boxes[first]
        b = boxes[second]
        rows_overlap = min(a[3], b[3]) - max(a[1], b[1]) > 0
        columns_overlap = min(a[2], b[2]) - max(a[0], b[0]) > 0
        if rows_overlap:
            gap = max(a[0], b[0]) - min(a[2], b[2])
            side = "side by side"
        elif columns_overlap:
            gap = max(a[1], b[1]) - min(a[3], b[3])
            low, high = min(a[3], b[3]), max(a[1], b[1])
            if band[1] >= low - 1e-3 and band[3] <= high + 1e-3:
                print(f"floorplan_figures: {first} and {second}: {gap:.2f} um apart across the band, "
                      f"beside {arguments.band_macro}, excepted")
                continue
            side = "one above the other"
        else:
            continue
        print(f"floorplan_figures: {first} and {second}: channel {gap:.2f} um, {side}")
        widest = max(widest, gap)
        if gap < 0:
            miss(f"{first} and {second} overlap")
        elif gap > arguments.channel:
            miss(f"channel between {first} and {second} is {gap:.2f} um, over {arguments.channel:.0f} um")
print(f"floorplan_figures: widest channel between partitions {widest:.2f} um")

if failures:
    sys.exit(1)
print("floorplan_figures: PASS")
