#!/usr/bin/env python3
"""Spare cell check"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
parser.add_argument("--level", required=True, help="design name of the level, as the DEF gives it")
parser.add_argument("--release", required=True, help="release of the layout, such as 2.1")
parser.add_argument("--spec", required=True, help="specification, whose section Spares in use lists the used spares")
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
USED_TITLE = "Spares in use"
USED_COLUMNS = ["instance", "level", "release", "net", "function"]
NONE_ROW = "None"
failures = 0


def miss(message):
    global failures
    failures += 1
    print(f"spares: FAIL {message}")


def cannot_run(message):
    print(f"spares: FAIL cannot run, {message}")
    sys.exit(1)


def verdict(item, start, passed):
    """One line per checked item, with the faults found since start"""
    faults = failures - start
    if faults:
        print(f"spares: FAIL {item}: {faults} faults")
    else:
        print(f"spares: PASS {item}: {passed}")


def release_key(text):
    return tuple(int(part) for part in text.split("."))


for path in [arguments.layout, arguments.spec, *arguments.lef, *arguments.liberty]:
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
if not re.fullmatch(r"\d+(\.\d+)+", arguments.release):
    cannot_run(f"release {arguments.release} is not of the form 2.1")
kit = {}
for entry in arguments.kit:
    cell, _, count = entry.partition("=")
    if not count.isdigit():
        cannot_run(f"kit entry {entry} is not CELL=COUNT")
    kit[cell] = int(count)


def read_used(path):
    """Rows of the simple table in the specification's section Spares in use"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    heading = re.compile(r"^([=\-~^\"'`#*+])\1{2,}\s*$")
    start = next((index for index in range(len(lines) - 1)
                  if lines[index].strip() == USED_TITLE and heading.match(lines[index + 1])), None)
    if start is None:
        cannot_run(f"{path} has no section {USED_TITLE}")
    end = next((index for index in range(start + 3, len(lines))
                if heading.match(lines[index]) and lines[index - 1].strip()), len(lines) + 1) - 1
    border = re.compile(r"^=+( +=+)+\s*$")
    borders = [index for index in range(start + 2, end) if border.match(lines[index])]
    if len(borders) != 3:
        cannot_run(f"section {USED_TITLE} holds {len(borders)} table borders, not the 3 of one simple table")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(number):
        line = lines[number]
        text = []
        for column, (left, right) in enumerate(spans):
            last = column == len(spans) - 1
            text.append(line[left:] if last else line[left:right])
            gap = "" if last else line[right:spans[column + 1][0]]
            if gap.strip():
                cannot_run(f"{path} line {number + 1} has text between the table's columns: {line.strip()}")
        if line[:spans[0][0]].strip():
            cannot_run(f"{path} line {number + 1} starts left of the table: {line.strip()}")
        return [cell.strip() for cell in text]

    header = [cell.lower() for cell in cells(borders[0] + 1)]
    if borders[1] != borders[0] + 2 or header != USED_COLUMNS:
        cannot_run(f"section {USED_TITLE} has the columns {header}, not {USED_COLUMNS}")
    rows = []
    for number in range(borders[1] + 1, borders[2]):
        if not lines[number].strip():
            continue
        row = cells(number)
        if not row[0]:
            if not rows:
                cannot_run(f"{path} line {number + 1} continues no row")
            rows[-1]["function"] += " " + " ".join(cell for cell in row if cell)
            if any(row[1:-1]):
                cannot_run(f"{path} line {number + 1} continues a column other than Function")
            continue
        literal = [re.fullmatch(r"``(\S+)``", cell) for cell in row]

        # A None row states that the level uses no spare at that release
        if row[0] == NONE_ROW:
            if not (literal[1] and re.fullmatch(r"\d+(\.\d+)+", row[2])) or row[3]:
                cannot_run(f"{path} line {number + 1} is not a None, ``level``, release row with no net: "
                           f"{lines[number].strip()}")
            rows.append({"instance": None, "level": literal[1].group(1), "release": row[2], "net": None,
                         "function": row[4], "line": number + 1})
            continue
        if not (literal[0] and literal[1] and re.fullmatch(r"\d+(\.\d+)+", row[2])):
            cannot_run(f"{path} line {number + 1} is not a ``spare``, ``level``, release row: {lines[number].strip()}")
        rows.append({"instance": literal[0].group(1), "level": literal[1].group(1), "release": row[2],
                     "net": literal[3].group(1) if literal[3] else None, "function": row[4], "line": number + 1})
    return rows


def read_lefs(paths):
    """Size, class and pin directions of every macro, in um"""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "pins": {}}
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and len(words) > 1:
                    masters[name]["pins"][pin] = words[1].rstrip(";").lower()
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = pin = None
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
    """Design, units, components, port directions and net connections of a DEF"""
    design = units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*DESIGN (\S+)", line)
            if found:
                design = found.group(1)
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if design and units:
                break
    if design is None or units is None:
        cannot_run(f"{path} has no DESIGN or UNITS line")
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
    return design, units, components, ports, nets


# Read the list of used spares
used_rows = read_used(arguments.spec)
print(f"spares: section {USED_TITLE} of {arguments.spec} holds {len(used_rows)} rows, "
      f"{sum(1 for row in used_rows if row['instance'])} of them used spares")

# Find the level's first release in the table
# The table restarts at a release that lays a level out anew, so a release ahead of the level's first row is not
# covered, and a level without rows is an omission rather than a level without spares in use.
level_rows = [row for row in used_rows if row["level"] == arguments.level]
if not level_rows:
    cannot_run(f"section {USED_TITLE} has no row for {arguments.level}; a level that uses no spare has a "
               f"{NONE_ROW} row")
first = min(level_rows, key=lambda row: release_key(row["release"]))
if release_key(arguments.release) < release_key(first["release"]):
    cannot_run(f"section {USED_TITLE} covers {arguments.level} from release {first['release']} on, "
               f"not release {arguments.release}")
for row in level_rows:
    if row["instance"] is None and any(other["instance"] and other["release"] == row["release"]
                                       for other in level_rows):
        cannot_run(f"line {row['line']} says that {arguments.level} uses no spare at release {row['release']}, "
                   "and other rows list spares there")

listed = {}
for row in level_rows:
    if release_key(row["release"]) > release_key(arguments.release):
        continue
    if row["instance"] is None:
        print(f"spares: no spare of {arguments.level} in use at release {row['release']}: {row['function']}")
        continue
    if row["instance"] in listed:
        cannot_run(f"{row['instance']} is listed twice for {arguments.level}, on lines "
                   f"{listed[row['instance']]['line']} and {row['line']}")
    listed[row["instance"]] = row
print(f"spares: {len(listed)} used in {arguments.level} up to release {arguments.release}"
      + "".join(f"\nspares:   {name}, release {row['release']}, drives {row['net'] or 'a new net'}: {row['function']}"
                for name, row in sorted(listed.items())))

# Read the layout
print(f"spares: reading {arguments.layout}")
masters = read_lefs(arguments.lef)
directions = read_directions(arguments.liberty)
design, units, components, ports, nets = read_def(arguments.layout)
if design != arguments.level:
    cannot_run(f"{arguments.layout} holds {design}, not the level {arguments.level}")
print(f"spares: {design}, {len(components)} components, {len(nets)} nets, {len(masters)} LEF macros, "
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
    found = directions.get(master, {}).get(pin)
    if found is None:
        found = masters.get(master, {}).get("pins", {}).get(pin, "unknown")
    return found


def drivers_of(net):
    return [end for end in nets[net] if direction(*end) in ("output", "inout", "unknown")]


# Pins of every instance, by net
pins_of = {}
for net, ends in nets.items():
    for instance, pin in ends:
        if instance != "PIN":
            pins_of.setdefault(instance, {})[pin] = net

# Sort the spares into groups
spares = sorted(name for name in components if name.startswith(arguments.prefix))
groups = {}
group_of = {}
pattern = re.compile(re.escape(arguments.prefix) + r"(g\d+)_")
start = failures
if not spares:
    miss(f"no instance named {arguments.prefix}*")
for name in spares:
    found = pattern.match(name)
    if not found:
        miss(f"{name} belongs to no group ({arguments.prefix}gNNN_*)")
        continue
    groups.setdefault(found.group(1), []).append(name)
    group_of[name] = found.group(1)
verdict("named groups", start, f"{len(spares)} spare cells in {len(groups)} groups")

# Check that every spare is placed
start = failures
unplaced = [name for name in spares if not components[name]["placed"]]
for name in unplaced[:10]:
    miss(f"{name} is not placed")
if len(unplaced) > 10:
    miss(f"{len(unplaced) - 10} more spare cells are not placed")
verdict("placement", start, "every spare cell placed")

# Check every group against the kit
start = failures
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
verdict("groups", start, f"{len(groups)} groups hold the kit of {sum(kit.values())} cells and their tie cells")

# Check the listed spares
# A listed spare drives its net alone and with a load, the listed net where the list names one, and each input
# is on a net with exactly one driver.
start = failures
for name, row in sorted(listed.items()):
    where = f"{name} (listed for release {row['release']})"
    if name not in components:
        miss(f"{where} is not in {arguments.layout}")
        continue
    master = components[name]["master"]
    if master not in directions:
        miss(f"{where} is a {master}, which no Liberty file gives")
        continue
    driven = []
    inputs = 0
    for pin, pin_direction in sorted(directions[master].items()):
        net = pins_of.get(name, {}).get(pin)
        if pin_direction == "input":
            drivers = drivers_of(net) if net else []
            if len(drivers) != 1:
                miss(f"{where} input {pin} is on {net or 'no net'}, driven by {drivers or 'nothing'}, not by one driver")
            else:
                inputs += 1
        elif pin_direction == "output" and net:
            others = [end for end in nets[net] if end != (name, pin)]
            loads = [end for end in others if direction(*end) == "input"]
            drivers = [end for end in others if direction(*end) != "input"]
            if drivers:
                miss(f"{where} output {pin} shares {net} with {drivers}")
            elif loads:
                driven.append((pin, net, len(loads)))
    named = [entry for entry in driven if row["net"] in (None, entry[1])]
    if not driven:
        miss(f"{where} drives no net, its outputs are open or reach no load")
    elif not named:
        miss(f"{where} drives {', '.join(net for _, net, _ in driven)}, not the listed {row['net']}")
    else:
        pin, net, loads = named[0]
        print(f"spares: PASS {where}: {pin} drives {net} with {loads} loads, {inputs} inputs driven")
verdict("listed spares", start, f"{len(listed)} listed spares each drive their net" if listed else "none listed")

# Check that every unlisted spare leaves its outputs open
start = failures
opened = 0
for name in spares:
    master = components[name]["master"]
    if name in listed or TIE_CELL.match(master) or master not in directions:
        continue
    for pin, pin_direction in sorted(directions[master].items()):
        net = pins_of.get(name, {}).get(pin)
        if pin_direction != "output":
            continue
        loads = [end for end in nets[net] if end != (name, pin)] if net else []
        if loads:
            miss(f"{name}/{pin} drives {net} with {len(loads)} pins, such as {loads[0][0]}/{loads[0][1]}, "
                 f"and is not listed for {arguments.level} up to release {arguments.release}")
        else:
            opened += 1
verdict("unlisted spare outputs", start, f"{opened} outputs of unlisted spares open")

# Check that every input of an unused spare is tied by its own group
start = failures
tied = 0
for name in spares:
    master = components[name]["master"]
    if name in listed:
        continue
    if master not in directions:
        miss(f"{name} is a {master}, which no Liberty file gives")
        continue
    for pin, pin_direction in sorted(directions[master].items()):
        if pin_direction != "input":
            continue
        net = pins_of.get(name, {}).get(pin)
        if net is None:
            miss(f"{name}/{pin} is on no net")
            continue
        drivers = drivers_of(net)
        ties = [end for end in drivers if end[0] != "PIN" and TIE_CELL.match(components[end[0]]["master"])]
        if len(drivers) != 1 or len(ties) != 1:
            miss(f"{name}/{pin} is on {net}, driven by {drivers or 'nothing'}, not by one tie cell alone")
        elif group_of.get(ties[0][0]) != group_of.get(name):
            miss(f"{name}/{pin} is tied by {ties[0][0]}, outside its group")
        else:
            tied += 1
verdict("unused spare inputs", start, f"{tied} inputs of unused spares tied, each by one tie cell of its group")

# Check that no spare is a scan cell and no unused spare reaches a scan pin
start = failures
for name in spares:
    if any(SCAN_PIN.match(pin) for pin in directions.get(components[name]["master"], {})):
        miss(f"{name} is a scan cell")
    if name in listed:
        continue
    for pin, net in sorted(pins_of.get(name, {}).items()):
        if any(SCAN_PIN.match(end[1]) or (end[0] == "PIN" and SCAN_PORT.match(end[1])) for end in nets[net]):
            miss(f"{name}/{pin} is on {net}, which reaches a scan pin or port")
verdict("scan", start, "no spare is a scan cell, and no unused spare is on a net that reaches a scan pin or port")

# Check the distance from every standard cell to its nearest group
centers = {}
spread = (0.0, None)
for group, members in groups.items():
    places = [center(name) for name in members if components[name]["placed"]]
    if places:
        cx, cy = sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)
        centers[group] = (cx, cy)
        spread = max(spread, max((abs(x - cx) + abs(y - cy), group) for x, y in places))
print(f"spares: a group's cells lie up to {spread[0]:.1f} um from its center ({spread[1]})")
start = failures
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
if worst > arguments.distance:
    miss(f"{beyond} standard cells lie farther than {arguments.distance:.0f} um from every group, "
         f"the farthest {worst:.1f} um ({farthest})")
verdict("distance", start, f"{logic_cells} standard cells (fill, tap, antenna and spare cells aside) within "
        f"{arguments.distance:.0f} um of a group, the farthest {worst:.1f} um ({farthest})")

if failures:
    print(f"spares: FAIL {arguments.level} release {arguments.release}, {failures} faults")
    sys.exit(1)
print(f"spares: PASS {arguments.level} release {arguments.release}")
