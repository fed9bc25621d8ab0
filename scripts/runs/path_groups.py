#!/usr/bin/env python3
"""Path groups under a slack threshold, for the run records"""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--signoff", nargs="*", default=[], metavar="MODE:CORNER:TSV",
                    help="sign-off's sta.tsv of one mode and corner")
parser.add_argument("--flow", nargs="*", default=[], metavar="CORNER:LIST",
                    help="endpoint list of the stage report (kind slack start -> end), functional mode")
parser.add_argument("--threshold", type=float, default=0.5)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

MEMORY = re.compile(r"\.u_macro/A_(\w+?)(\[\d+\])?$")


def unit(name):
    """First level of the hierarchy, with bus and generate indices folded"""
    name = name.split("/")[0]
    first = name.split(".")[0]
    return re.sub(r"\[\d+\]", "", first)


def group(check, start, end):
    """Class of a path from its check and its two ends"""
    if check in ("recovery", "removal"):
        return f"asynchronous reset ({check})"
    if MEMORY.search(start):
        return f"memory read into {unit(end)}"
    if MEMORY.search(end):
        return f"memory address and write in {unit(end)}"
    if "/" not in start or "/" not in end:
        return "ports"
    if unit(start) != unit(end):
        return f"{unit(start)} to {unit(end)}"
    return f"register to register in {unit(end)}"


# Read the endpoints
rows = []
for entry in arguments.signoff:
    mode, corner, path = entry.split(":", 2)
    count = 0
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"path groups: FAIL unparsed slack line in {path}: {line.strip()}")
            kind, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            rows.append((mode, corner, kind, check, slack, start, end))
            count += 1
    if count == 0:
        sys.exit(f"path groups: FAIL no slack lines in {path}")
    print(f"path groups: {count} endpoints from {path} ({mode}, {corner})")

for entry in arguments.flow:
    corner, path = entry.split(":", 1)
    count = 0
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^(max|min) (-?[\d.]+) (\S+) -> (\S+)$", line.strip())
            if not match:
                continue
            kind = match.group(1)
            rows.append(("func", corner, kind, "setup" if kind == "max" else "hold", float(match.group(2)),
                         match.group(3), match.group(4)))
            count += 1
    if count == 0:
        sys.exit(f"path groups: FAIL no endpoint lines in {path}")
    print(f"path groups: {count} endpoints from {path} ({corner}, flow estimate)")

# Group the endpoints under the threshold
groups = defaultdict(list)
for mode, corner, kind, check, slack, start, end in rows:
    if slack < arguments.threshold:
        groups[(mode, corner, kind, group(check, start, end))].append((slack, start, end))

# Write the table
with open(arguments.output, "w") as stream:
    stream.write("mode\tcorner\tcheck\tgroup\tendpoints\tworst_ns\tworst_start\tworst_end\n")
    for key in sorted(groups, key=lambda key: (key[0], key[1], key[2], min(groups[key])[0])):
        worst = min(groups[key])
        stream.write("\t".join([*key, str(len(groups[key])), f"{worst[0]:.3f}", worst[1], worst[2]]) + "\n")
print(f"path groups: {len(groups)} groups under {arguments.threshold} ns into {arguments.output}")
