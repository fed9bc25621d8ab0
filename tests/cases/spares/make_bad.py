#!/usr/bin/env python3
"""Faulty copies of a final DEF or netlist for the spare and scan checks"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--prefix", default="spare_")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--drive-net", action="store_true", help="put the first spare gate's output on a functional net")
fault.add_argument("--untie-input", action="store_true",
                   help="move input A of the first spare NOR2 from its tie net onto a functional net")
fault.add_argument("--drop-group", nargs=2, type=float, metavar=("X", "Y"),
                   help="remove the spare group nearest to X Y (um) with its tie nets")
fault.add_argument("--unchain-flop", action="store_true",
                   help="take the first scan flop in mid-chain off its chain, its neighbours joined")
arguments = parser.parse_args()

with open(arguments.input) as handle:
    text = handle.read()


def section(name):
    """Start and end of a DEF section's body"""
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"make_bad: no {name} section in {arguments.input}")
    return start.end(), end.start()


def statements(name):
    start, end = section(name)
    return re.findall(r"^\s*- .*?;\n", text[start:end], re.M | re.S)


def replace_section(name, kept):
    global text
    start, end = section(name)
    head = text.rfind("\n", 0, start - 1) + 1
    text = text[:head] + f"{name} {len(kept)} ;\n" + "".join(kept) + text[end:]


def functional_net(nets):
    """Index of the first net outside the spares with two pins or more, no clock, port or scan pin"""
    for index, statement in enumerate(nets):
        words = statement.split()
        if (not words[1].startswith(arguments.prefix) and statement.count("(") >= 2
                and "+ USE CLOCK" not in statement and not re.search(r"\( \S+ (SCD|SCE) \)|\( PIN ", statement)):
            return index
    sys.exit("make_bad: no functional net found")


# Put a spare gate's output on a functional net
if arguments.drive_net:
    gate = None
    for statement in statements("COMPONENTS"):
        words = statement.split()
        if words[1].startswith(arguments.prefix) and re.match(r"sg13g2_(inv|nand2|nor2)_", words[2]):
            gate = words[1]
            break
    if gate is None:
        sys.exit("make_bad: no spare gate found")
    nets = statements("NETS")
    index = functional_net(nets)
    words = nets[index].split()
    nets[index] = nets[index].replace(f"- {words[1]} ", f"- {words[1]} ( {gate} Y ) ", 1)
    replace_section("NETS", nets)
    print(f"make_bad: {gate}/Y now drives {words[1]}")

# Move a spare input off its tie net
if arguments.untie_input:
    spare = next((statement.split()[1] for statement in statements("COMPONENTS")
                  if statement.split()[1].startswith(arguments.prefix) and statement.split()[2].startswith("sg13g2_nor2_")),
                 None)
    if spare is None:
        sys.exit("make_bad: no spare NOR2 found")
    end = re.compile(rf"\( {re.escape(spare)} A \) ?")
    nets = statements("NETS")
    tie = next((index for index, statement in enumerate(nets) if end.search(statement)), None)
    if tie is None:
        sys.exit(f"make_bad: {spare}/A is on no net")
    nets[tie] = end.sub("", nets[tie], count=1)
    index = functional_net(nets)
    words = nets[index].split()
    nets[index] = nets[index].replace(f"- {words[1]} ", f"- {words[1]} ( {spare} A ) ", 1)
    replace_section("NETS", nets)
    print(f"make_bad: {spare}/A moved from {nets[tie].split()[1]} to {words[1]}")

# Remove a group
if arguments.drop_group:
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for statement in statements("COMPONENTS"):
        found = re.match(r"\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", statement, re.S)
        group = re.match(re.escape(arguments.prefix) + r"g\d+_", found.group(1)) if found else None
        if group:
            places.setdefault(group.group(0), []).append((int(found.group(2)) / units, int(found.group(3)) / units))
    if not places:
        sys.exit("make_bad: no spare group found")
    x, y = arguments.drop_group
    nearest = min(places, key=lambda group: min(abs(px - x) + abs(py - y) for px, py in places[group]))
    replace_section("COMPONENTS", [statement for statement in statements("COMPONENTS")
                                   if not statement.split()[1].startswith(nearest)])
    replace_section("NETS", [statement for statement in statements("NETS")
                             if not statement.split()[1].startswith(nearest)])
    print(f"make_bad: removed group {nearest.rstrip('_')}, {len(places[nearest])} cells near "
          f"({x:.0f}, {y:.0f}) um, with its tie nets")

# Take a scan flop off its chain
if arguments.unchain_flop:
    flops = [(match.group(1), match.start(), match.end(), dict(
        (pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))))
        for match in re.finditer(r"\bsg13g2_sdf\w+\s+(\S+)\s*\(([^;]*)\);", text)]
    by_scan_input = {pins.get("SCD"): name for name, _, _, pins in flops}
    for name, start, end, pins in flops:
        following = by_scan_input.get(pins.get("Q"))
        if following and following != name and pins.get("SCD"):
            break
    else:
        sys.exit("make_bad: no scan flop in mid-chain found")
    edits = {name: (f".SCD({pins['SCD']})", ".SCD(1'b0)"), following: (f".SCD({pins['Q']})", f".SCD({pins['SCD']})")}
    for flop, old_start, old_end, old_pins in sorted(flops, key=lambda entry: -entry[1]):
        if flop in edits:
            old, new = edits[flop]
            statement = re.sub(r"\.SCD\(\s*" + re.escape(old[5:-1]) + r"\s*\)", lambda _: new, text[old_start:old_end])
            text = text[:old_start] + statement + text[old_end:]
    print(f"make_bad: {name} taken off its chain, {following} now shifts from {pins['SCD']}")

with open(arguments.output, "w") as handle:
    handle.write(text)
