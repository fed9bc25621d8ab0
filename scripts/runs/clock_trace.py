#!/usr/bin/env python3
"""Clock tree of two builds, stage by stage"""

import argparse
import difflib
import hashlib
import re
import statistics
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", nargs=2, action="append", metavar=("LABEL", "FOLDER"),
                    help="folder with the tree table of clock_trace.tcl and the DEF of each level, before first")
parser.add_argument("--samples", type=int, default=8, help="top register paths to print")
parser.add_argument("--threshold", type=float, default=5.0, help="stage change in ps worth listing")
parser.add_argument("--swap", nargs=2, metavar=("BEFORE_SPEF", "AFTER_SPEF"),
                    help="write the after SPEF with the before wires of some nets, in place of the comparison")
parser.add_argument("--nets", nargs="+", default=[], help="nets to swap")
parser.add_argument("--output", help="SPEF file with the nets swapped")
arguments = parser.parse_args()

PARTITION = re.compile(r"^(u_core\d+)/(.*)$")
ANTENNA = re.compile(r"antenna", re.IGNORECASE)
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"clock_trace: FAIL cannot run, {message}")
    sys.exit(2)


def read_tree(path):
    """Stages, sinks and the port of one build's tree table"""
    stages = {}
    sinks = {}
    port = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["kind", "name"]:
            fail(f"{path} has no header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            kind = row["kind"]
            try:
                for key in ("arrival", "slew", "out_arrival", "out_slew", "load", "wire_load"):
                    if key in row:
                        row[key] = float(row[key])
                if "fanout" in row:
                    row["fanout"] = int(row["fanout"])
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            if kind == "port":
                port = row
            elif kind == "stage":
                stages[row["name"]] = row
            elif kind == "sink":
                sinks[row["name"]] = row
            elif kind != "other":
                fail(f"unparsed line {number} of {path}: {line.strip()}")
    if port is None or not sinks:
        fail(f"{path} has no clock port or no sinks")
    return port, stages, sinks


def read_def(path, wanted_nets):
    """Routed length, vias, pins and a route signature of the wanted nets"""
    nets = {}
    units = None
    section = None
    entry = []
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                entry = []
                continue
            if section is None:
                continue
            if text.startswith("- ") and entry:
                entry = []
            entry.append(text)
            if not text.endswith(";"):
                continue
            statement = " ".join(entry)
            entry = []
            name = statement.split()[1].replace("\\", "")
            if name in wanted_nets:
                nets[name] = measure_net(statement)
    if units is None:
        fail(f"{path} gives no distance units")
    for net in nets.values():
        net["length"] /= units
    return nets


def measure_net(statement):
    """Length and vias of the routed wires of one DEF net"""
    head, _, wiring = statement.partition("+ ROUTED ")
    pins = re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])
    diodes = sum(1 for instance, _ in pins if ANTENNA.search(instance))
    wiring = wiring.split(" + ")[0].replace(";", "")
    length = 0
    vias = 0
    segments = wiring.split(" NEW ")
    for segment in segments:
        tokens = segment.split()
        last = None
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token in ("(", "VIRTUAL", "RECT"):
                opening = tokens.index("(", position)
                closing = tokens.index(")", opening)
                point = tokens[opening + 1:closing]
                if token != "RECT":
                    x = last[0] if point[0] == "*" else int(point[0])
                    y = last[1] if point[1] == "*" else int(point[1])
                    if token == "(" and last is not None:
                        length += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                position = closing + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif token in ORIENTATIONS or token == "TAPER":
                position += 1
            else:
                vias += 1
                position += 1
    signature = hashlib.sha1(" ".join(sorted(segments)).encode()).hexdigest()[:12]
    return {"length": length, "vias": vias, "pins": len(pins), "diodes": diodes, "route": signature}


def read_spef(path, wanted_nets):
    """Total wire resistance of the wanted nets"""
    names = {}
    resistance = {}
    net = None
    in_resistors = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, key).replace("\\", "")
                in_resistors = False
                if net in wanted_nets:
                    resistance[net] = 0.0
            elif net not in resistance:
                if line.startswith("*") and line[1:2].isdigit() and net is None:
                    key, _, name = line.partition(" ")
                    names[key] = name.strip()
            elif line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*"):
                in_resistors = False
            elif in_resistors and line.strip():
                resistance[net] += float(line.split()[3])
    return resistance


class Build:
    def __init__(self, label, folder):
        self.label = label
        self.port, self.stages, self.sinks = read_tree(f"{folder}/tree.tsv")
        self.loads = defaultdict(list)
        for name, row in list(self.stages.items()) + list(self.sinks.items()):
            self.loads[row["driver"]].append(name)

        # Nets and cells of the tree in each DEF, the partition's without their instance prefix
        top_nets, partition_nets = {self.port["out_net"]}, set()
        for row in self.stages.values():
            match = PARTITION.match(row["out_net"])
            if match:
                partition_nets.add(match.group(2))
            else:
                top_nets.add(row["out_net"])
        self.top_nets = read_def(f"{folder}/pleione_er.def", top_nets)
        self.partition_nets = read_def(f"{folder}/core_router.def", partition_nets)
        top_resistance = read_spef(f"{folder}/pleione_er.spef", top_nets)
        partition_resistance = read_spef(f"{folder}/core_router.spef", partition_nets)
        for nets, resistance in ((self.top_nets, top_resistance), (self.partition_nets, partition_resistance)):
            for name, net in nets.items():
                net["resistance"] = resistance.get(name)
        missing = [net for net in top_nets if net not in self.top_nets]
        missing += [net for net in partition_nets if net not in self.partition_nets]
        missing += [net for net in top_nets if top_resistance.get(net) is None]
        missing += [net for net in partition_nets if partition_resistance.get(net) is None]
        if missing:
            fail(f"{len(missing)} clock nets of {label} are not in its DEF or SPEF, first {missing[0]}")

        # Sinks below each stage, and the clock gate above each sink
        self.below = defaultdict(int)
        self.gate_of = {}
        for name in self.sinks:
            gate = None
            for stage in self.path(name)[:-1]:
                self.below[stage] += 1
                if self.stages[stage]["gate"] == "1":
                    gate = stage
            self.gate_of[name] = gate or "(no gate)"

    def path(self, name):
        """Stages from the port down to a stage or sink, that one last"""
        names = [name]
        row = self.stages.get(name) or self.sinks[name]
        while row["driver"] != self.port["name"]:
            names.append(row["driver"])
            row = self.stages[row["driver"]]
        return names[::-1]

    def row(self, name):
        return self.stages.get(name) or self.sinks.get(name)

    def driver_arrival(self, row):
        driver = row["driver"]
        return self.port["out_arrival"] if driver == self.port["name"] else self.stages[driver]["out_arrival"]

    def net(self, name):
        match = PARTITION.match(name)
        return self.partition_nets[match.group(2)] if match else self.top_nets[name]

    def first_loads(self):
        """Latest arrival at each partition's first clock loads"""
        arrivals = {}
        for name, row in list(self.stages.items()) + list(self.sinks.items()):
            match = PARTITION.match(name)
            if match and not PARTITION.match(row["driver"]):
                instance = match.group(1)
                if row["arrival"] > arrivals.get(instance, (-1.0, ""))[0]:
                    arrivals[instance] = (row["arrival"], name)
        return arrivals


def read_blocks(path, wanted_nets):
    """D_NET blocks of the wanted nets, with every mapped name written out and each coupling grounded"""
    names = {}
    blocks = {}
    block = None
    with open(path) as stream:
        for line in stream:
            if not blocks and block is None and re.match(r"^\*\d+ ", line):
                key, _, name = line.partition(" ")
                names[key] = name.strip()
                continue
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, key).replace("\\", "")
                block = [] if net in wanted_nets else None
                if block is not None:
                    blocks[net] = block
            if block is None:
                continue
            if line.startswith("*"):
                section = line.split()[0]

            # Ground a coupling on the net's own node, as the timer does without crosstalk
            fields = line.split()
            if section == "*CAP" and len(fields) == 4:
                own = fields[2] if fields[2].split(":")[0] == key else fields[1]
                line = f"{fields[0]} {own} {fields[3]}\n"
            block.append(re.sub(r"\*\d+", lambda match: names.get(match.group(0), match.group(0)), line))
            if line.startswith("*END"):
                block = None
    missing = [net for net in wanted_nets if net not in blocks]
    if missing:
        fail(f"{path} has no net {missing[0]}")
    return blocks


def swap_nets(before_path, after_path, nets, output):
    """Write the after SPEF with the before build's wires on the given nets"""
    replacements = read_blocks(before_path, nets)
    skipping = False
    with open(after_path) as source, open(output, "w") as target:
        names = {}
        for line in source:
            if re.match(r"^\*\d+ ", line) and not skipping:
                key, _, name = line.partition(" ")
                names[key] = name.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1])
                if net in replacements:
                    target.writelines(replacements[net])
                    skipping = True
                    continue
            if skipping:
                skipping = not line.startswith("*END")
                continue
            target.write(line)
    print(f"clock_trace: {after_path} written to {output} with the wires of {', '.join(sorted(nets))} "
          f"from {before_path}")


if arguments.swap:
    if not arguments.nets or not arguments.output:
        fail("--swap needs --nets and --output")
    swap_nets(*arguments.swap, set(arguments.nets), arguments.output)
    sys.exit(0)
if not arguments.build or len(arguments.build) != 2:
    fail("give exactly two builds")
before, after = [Build(*entry) for entry in arguments.build]
labels = f"{before.label}/{after.label}"


def names(first, second):
    return first if first == second else f"{first or '-'}/{second or '-'}"


def pair(first, second, scale=1.0, digits=0):
    text = [("-" if value is None else f"{value * scale:.{digits}f}") for value in (first, second)]
    return text[0] if text[0] == text[1] else f"{text[0]}/{text[1]}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    print("\n".join(lines))


# Summary of each build
# The latest sink and the partitions' first loads are the figures of the own insertion-delay check.
print(f"clock_trace: {before.label} before, {after.label} after, slow corner, func")
for build in (before, after):
    latest = max(build.sinks.values(), key=lambda row: row["arrival"])
    print(f"clock_trace: {build.label}: {len(build.stages)} stages, {len(build.sinks)} sinks, "
          f"latest {latest['arrival']:.3f} ns at {latest['name']}")
    for instance, (arrival, name) in sorted(build.first_loads().items()):
        print(f"clock_trace: {build.label}: {instance}: {arrival:.3f} ns to its first clock loads ({name})")

# Shift of the sinks in both builds, by the clock gate above them
common = sorted(set(before.sinks) & set(after.sinks))
if not common:
    fail("the builds have no sink in common")
shifts = {name: 1000 * (after.sinks[name]["arrival"] - before.sinks[name]["arrival"]) for name in common}
print(f"\nSinks in both builds: {len(common)}, only {before.label}: {len(set(before.sinks) - set(after.sinks))}, "
      f"only {after.label}: {len(set(after.sinks) - set(before.sinks))}")
print(f"Arrival shift, ps: mean {statistics.mean(shifts.values()):+.1f}, median "
      f"{statistics.median(shifts.values()):+.1f}, least {min(shifts.values()):+.1f}, most {max(shifts.values()):+.1f}\n")
groups = defaultdict(list)
for name in common:
    groups[after.gate_of[name]].append(shifts[name])
rows = []
for gate, values in sorted(groups.items(), key=lambda item: -statistics.mean(item[1])):
    rows.append([gate, len(values), f"{statistics.mean(values):+.1f}", f"{min(values):+.1f}", f"{max(values):+.1f}"])
table(["Clock gate above", "Sinks", "Mean ps", "Least ps", "Most ps"], rows)

# Count the tree's nets whose wires changed
# Each partition net is counted once, whatever the number of instances.
print()
shared = set(before.stages) & set(after.stages)
for level, inside in (("top", False), ("partition", True)):
    nets = {}
    for name in shared:
        if bool(PARTITION.match(name)) == inside:
            net = after.stages[name]["out_net"]
            nets[PARTITION.sub(r"\2", net)] = before.net(before.stages[name]["out_net"])["route"] != after.net(net)["route"]
    print(f"Clock nets of the {level} driven by stages of both builds: {len(nets)}, rerouted {sum(nets.values())}")


# Stage-by-stage paths
def stage_cells(build, name):
    if name is None:
        return None
    row = build.row(name)
    wire = row["arrival"] - build.driver_arrival(row)
    if name in build.sinks:
        return {"cell": row["cell"], "slew": row["slew"], "wire": wire, "out": row["arrival"]}
    net = build.net(row["out_net"])
    return {"cell": row["cell"], "slew": row["slew"], "load": row["load"], "fanout": row["fanout"],
            "wire_load": row["wire_load"], "length": net["length"], "resistance": net["resistance"],
            "vias": net["vias"], "wire": wire,
            "delay": row["out_arrival"] - row["arrival"], "out": row["out_arrival"], "route": net["route"]}


def get(cells, key):
    return None if cells is None else cells.get(key)


def print_path(title, sink):
    print(f"\n{title}: {sink}")
    names_before = before.path(sink) if sink in before.sinks or sink in before.stages else []
    names_after = after.path(sink) if sink in after.sinks or sink in after.stages else []
    aligned = []
    matcher = difflib.SequenceMatcher(a=names_before, b=names_after, autojunk=False)
    for operation, first, last, first_after, last_after in matcher.get_opcodes():
        if operation == "equal":
            aligned += [(name, name) for name in names_before[first:last]]
        else:
            aligned += [(name, None) for name in names_before[first:last]]
            aligned += [(None, name) for name in names_after[first_after:last_after]]
    rows = []
    shift = 0.0
    for name_before, name_after in aligned:
        one = stage_cells(before, name_before)
        two = stage_cells(after, name_after)
        step = None
        if one and two:
            step = 1000 * (two["out"] - one["out"]) - shift
            shift = 1000 * (two["out"] - one["out"])
        route = ""
        if one and two and "route" in one:
            route = "same" if one["route"] == two["route"] else "rerouted"
        rows.append([name_after or name_before, names(get(one, "cell"), get(two, "cell")).replace("sg13g2_", ""),
                     pair(get(one, "slew"), get(two, "slew"), 1000), pair(get(one, "load"), get(two, "load"), 1000, 1),
                     pair(get(one, "fanout"), get(two, "fanout")),
                     pair(get(one, "wire_load"), get(two, "wire_load"), 1000, 1),
                     pair(get(one, "length"), get(two, "length")), pair(get(one, "vias"), get(two, "vias")),
                     pair(get(one, "resistance"), get(two, "resistance")), route,
                     pair(get(one, "wire"), get(two, "wire"), 1000), pair(get(one, "delay"), get(two, "delay"), 1000),
                     pair(get(one, "out"), get(two, "out"), 1, 3), "-" if step is None else f"{step:+.0f}"])
    table(["Stage", "Cell", "Slew in ps", "Load fF", "Fanout", "Wire fF", "Length um", "Vias", "R ohm", "Route",
           "Wire ps", "Cell ps", "Arrival ns", "Step ps"], rows)


print(f"\nEach figure is {labels} where the builds differ. Slew in is at the stage's input, Load the capacitance "
      "that it drives (wire and pins), Fanout its loads (antenna diodes too), Wire fF, Length, Vias and R (the "
      "resistance of all its wires, unscaled) its output net, Route whether that net's wires changed, Wire ps the "
      "delay from the driver's output to the stage's input, Cell ps the stage's own delay, Arrival ns at its "
      "output (at the pin for a sink), and Step ps the change of arrival that the stage and its input wire add.")

# Paths to the partitions' first clock loads
for instance, (arrival, name) in sorted(after.first_loads().items()):
    print_path(f"Path to {instance}", name)

# Paths to top registers: the latest sink, then the latest behind each top clock gate
top_common = [name for name in common if not PARTITION.match(name)]
latest = max(top_common, key=lambda name: after.sinks[name]["arrival"])
samples = [latest]
by_gate = defaultdict(list)
for name in top_common:
    by_gate[after.gate_of[name]].append(name)
for gate in sorted(by_gate, key=lambda gate: -statistics.mean(shifts[name] for name in by_gate[gate])):
    name = max(by_gate[gate], key=lambda name: after.sinks[name]["arrival"])
    if name not in samples:
        samples.append(name)
for name in samples[:arguments.samples]:
    gate = after.gate_of[name]
    print_path("Path to an ungated top register" if gate == "(no gate)" else f"Path to a top register behind {gate}",
               name)

# Stages whose delay moved
print(f"\nStages in both builds whose step moved by {arguments.threshold:.0f} ps or more, most first")
rows = []
for name in sorted(set(before.stages) & set(after.stages)):
    one, two = stage_cells(before, name), stage_cells(after, name)
    step = 1000 * ((two["out"] - after.driver_arrival(after.stages[name]))
                   - (one["out"] - before.driver_arrival(before.stages[name])))
    if abs(step) < arguments.threshold:
        continue
    added = sorted(set(after.loads[name]) - set(before.loads[name]))
    removed = sorted(set(before.loads[name]) - set(after.loads[name]))
    changes = []
    if added:
        changes.append(f"+{len(added)} loads ({', '.join(added[:3])}{', ...' if len(added) > 3 else ''})")
    if removed:
        changes.append(f"-{len(removed)} loads")
    if one["route"] != two["route"]:
        changes.append("rerouted")
    if before.stages[name]["driver"] != after.stages[name]["driver"]:
        changes.append(f"driver {before.stages[name]['driver']} to {after.stages[name]['driver']}")
    rows.append([name, names(one["cell"], two["cell"]).replace("sg13g2_", ""), f"{step:+.0f}", after.below[name],
                 pair(one["slew"], two["slew"], 1000), pair(one["load"], two["load"], 1000, 1),
                 pair(one["fanout"], two["fanout"]), pair(one["length"], two["length"]),
                 pair(one["resistance"], two["resistance"]), "; ".join(changes)])
rows.sort(key=lambda row: -abs(float(row[2])))
table(["Stage", "Cell", "Step ps", "Sinks below", "Slew in ps", "Load fF", "Fanout", "Length um", "R ohm", "Change"],
      rows)

# Stages of one build alone
for build, other in ((after, before), (before, after)):
    alone = sorted(set(build.stages) - set(other.stages))
    print(f"\nStages only in {build.label}: {len(alone)}")
    rows = []
    for name in alone:
        row = build.stages[name]
        rows.append([name, row["cell"].replace("sg13g2_", ""), row["driver"], row["fanout"], build.below[name],
                     f"{1000 * row['load']:.1f}", f"{build.net(row['out_net'])['length']:.0f}",
                     f"{row['out_arrival']:.3f}"])
    if rows:
        table(["Stage", "Cell", "Driver", "Fanout", "Sinks below", "Load fF", "Length um", "Arrival ns"], rows)
