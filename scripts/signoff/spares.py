#!/usr/bin/env python3
"""Spare cell check"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, for pin directions")
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--kit", nargs="+", required=True, metavar="CELL=COUNT",
                    help="the gates and flops of one group, tie cells aside")
parser.add_argument("--distance", type=float, required=True, help="um, Manhattan, cell center to group center")
arguments = parser.parse_args()

TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
SCAN_PIN = re.compile(r"^(SCD|SCE)$")
SCAN_PORT = re.compile(r"^scan_")
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
failures = 0


def miss(message):
    global failures
    failures += 1
    print(f"spares: FAIL {message}")


def cannot_run(message):
    print(f"spares: FAIL cannot run, {message}")
    sys.exit(1)


for path in [arguments.layout, *arguments.lef, *arguments.liberty]:
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
kit = {}
for entry in arguments.kit:
    cell, _, count = entry.partition("=")
    if not count.isdigit():
        cannot_run(f"kit entry {entry} is not CELL=COUNT")
    kit[cell] = int(count)


def read_lefs(paths):
    """Size and class of every macro, in um"""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_directions(paths):
    """Direction of every pin of every Liberty cell, bus pins by their bus name"""
    directions = {}
    token = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        cell = pin = None
        for match in token.finditer(text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell, pin = name, None
                directions.setdefault(cell, {})
            elif kind in ("pin", "bus"):
                pin = name
            elif direction and cell and pin:
                directions[cell].setdefault(pin, direction)
    return directions


def statements(path, section):
    """The statements of one DEF section"""
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith(section + " ")
                continue
            if stripped.startswith("END " + section):
                return
            pending += " " + stripped
            if pending.rstrip().endswith(";"):
                yield pending.strip()
                pending = ""
    cannot_run(f"{path} has no {section} section")


def read_def(path):
    """Units, components, port directions and net connections of a DEF"""
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
                break
    if units is None:
        cannot_run(f"{path} has no UNITS line")
    components = {}
    placed = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in statements(path, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            cannot_run(f"unparsed component: {statement[:120]}")
        where = placed.search(statement)
        components[words[1]] = {
            "master": words[2],
            "placed": bool(where),
            "place": (int(where.group(2)) / units, int(where.group(3)) / units, where.group(4)) if where else None,
        }
    ports = {}
    for statement in statements(path, "PINS"):
        words = statement.split()
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        ports[words[1]] = direction.group(1) if direction else "INOUT"
    nets = {}
    for statement in statements(path, "NETS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            cannot_run(f"unparsed net: {statement[:120]}")
        body = statement[len(words[0]) + len(words[1]) + 2:]
        depth = 0
        for index, character in enumerate(body):
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            elif character == "+" and depth == 0:
                body = body[:index]
                break
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return units, components, ports, nets


print(f"spares: reading {arguments.layout}")
masters = read_lefs(arguments.lef)
directions = read_directions(arguments.liberty)
units, components, ports, nets = read_def(arguments.layout)
print(f"spares: {len(components)} components, {len(nets)} nets, {len(masters)} LEF macros, "
      f"{len(directions)} Liberty cells")


def center(name):
    component = components[name]
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        cannot_run(f"no LEF gives the size of {component['master']}")
    x, y, orientation = component["place"]
    width, height = master["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def direction(instance, pin):
    if instance == "PIN":
        return {"INPUT": "output", "OUTPUT": "input"}.get(ports.get(pin), "inout")
    master = components[instance]["master"]
    return directions.get(master, {}).get(pin, "unknown")


# Pins of every instance, by net
pins_of = {}
for net, ends in nets.items():
    for instance, pin in ends:
        if instance != "PIN":
            pins_of.setdefault(instance, {})[pin] = net

# Groups
spares = sorted(name for name in components if name.startswith(arguments.prefix))
if not spares:
    miss(f"no instance named {arguments.prefix}*")
groups = {}
pattern = re.compile(re.escape(arguments.prefix) + r"(g\d+)_")
for name in spares:
    found = pattern.match(name)
    if not found:
        miss(f"{name} belongs to no group ({arguments.prefix}gNNN_*)")
        continue
    groups.setdefault(found.group(1), []).append(name)
print(f"spares: {len(spares)} spare cells in {len(groups)} groups")

# Each spare placed, each group complete
unplaced = [name for name in spares if not components[name]["placed"]]
for name in unplaced[:10]:
    miss(f"{name} is not placed")
if unplaced:
    print(f"spares: {len(unplaced)} spare cells not placed")
for group, members in sorted(groups.items()):
    counts = {}
    for name in members:
        counts[components[name]["master"]] = counts.get(components[name]["master"], 0) + 1
    ties = sum(count for cell, count in counts.items() if TIE_CELL.match(cell))
    logic = {cell: count for cell, count in counts.items() if not TIE_CELL.match(cell)}
    if logic != kit:
        miss(f"group {group} holds {logic}, not the kit {kit}")
    if ties == 0:
        miss(f"group {group} has no tie cell")
print(f"spares: every group checked against the kit of {sum(kit.values())} cells and its tie cells")

# Inputs tied, outputs open, no scan
tied = 0
opened = 0
for name in spares:
    master = components[name]["master"]
    if master not in directions:
        miss(f"{name} is a {master}, which no Liberty file gives")
        continue
    group = pattern.match(name).group(1) if pattern.match(name) else ""
    for pin, pin_direction in directions[master].items():
        net = pins_of.get(name, {}).get(pin)
        if SCAN_PIN.match(pin):
            miss(f"{name} is a scan cell")
        if pin_direction == "input":
            if net is None:
                miss(f"{name}/{pin} is on no net")
                continue
            drivers = [end for end in nets[net] if direction(*end) in ("output", "inout", "unknown")]
            ties = [end for end in drivers if end[0] != "PIN" and TIE_CELL.match(components[end[0]]["master"])]
            if len(drivers) != 1 or len(ties) != 1:
                miss(f"{name}/{pin} is on {net}, driven by {drivers or 'nothing'}, not by one tie cell alone")
            elif not ties[0][0].startswith(f"{arguments.prefix}{group}_"):
                miss(f"{name}/{pin} is tied by {ties[0][0]}, outside its group")
            else:
                tied += 1
        elif pin_direction == "output" and not TIE_CELL.match(master):
            if net is None:
                opened += 1
                continue
            loads = [end for end in nets[net] if end != (name, pin)]
            if loads:
                miss(f"{name}/{pin} drives {net} with {len(loads)} pins, such as {loads[0][0]}/{loads[0][1]}")
            else:
                opened += 1
        if net is not None and any(SCAN_PIN.match(end[1]) or (end[0] == "PIN" and SCAN_PORT.match(end[1]))
                                   for end in nets[net]):
            miss(f"{name}/{pin} is on {net}, which reaches a scan pin or port")
print(f"spares: {tied} spare inputs tied, each by one tie cell of its group, {opened} spare outputs open")

# Distance from every standard cell to its nearest group
centers = {}
spread = (0.0, None)
for group, members in groups.items():
    places = [center(name) for name in members if components[name]["placed"]]
    if places:
        cx, cy = sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)
        centers[group] = (cx, cy)
        spread = max(spread, max((abs(x - cx) + abs(y - cy), group) for x, y in places))
print(f"spares: a group's cells lie up to {spread[0]:.1f} um from its center ({spread[1]})")
worst = 0.0
farthest = None
beyond = 0
logic_cells = 0
for name, component in components.items():
    master = masters.get(component["master"])
    if master is None:
        cannot_run(f"no LEF gives the class of {component['master']}")
    if master["class"] != "CORE" or name.startswith(arguments.prefix):
        if master["class"] not in LEFT_OUT and not master["class"].startswith(("BLOCK", "CORE")):
            cannot_run(f"{component['master']} has LEF class {master['class']}, which the check does not sort")
        continue
    if not component["placed"]:
        miss(f"standard cell {name} is not placed")
        continue
    logic_cells += 1
    x, y = center(name)
    gap = min((abs(x - cx) + abs(y - cy) for cx, cy in centers.values()), default=float("inf"))
    if gap > worst:
        worst, farthest = gap, name
    if gap > arguments.distance:
        beyond += 1
print(f"spares: {logic_cells} standard cells (fill, tap, antenna and spare cells aside), farthest {worst:.1f} um "
      f"from a group ({farthest})")
if beyond:
    miss(f"{beyond} standard cells lie farther than {arguments.distance:.0f} um from every group, "
         f"the farthest {worst:.1f} um ({farthest})")
else:
    print(f"spares: every standard cell within {arguments.distance:.0f} um of a group")

if failures:
    print(f"spares: FAIL {failures} faults")
    sys.exit(1)
print("spares: PASS")
