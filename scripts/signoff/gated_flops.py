#!/usr/bin/env python3
"""Gated flop count"""
import argparse
import re
import sys

import netlist as nl

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("MODULE", "NETLIST"),
                    help="each level, partitions first and the top last")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--minimum", type=float, default=0.85)
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

# Count each level on its own
levels = []
boxes = []
failures = 0
for module, path in arguments.level:
    design = nl.load(path, module, arguments.liberty, boxes, arguments.work)
    flops = design.cells_of(nl.FLOP)
    if not flops:
        nl.fail(f"gated_flops: FAIL {module} has no flops, so the netlist was not read as expected", 1)
    gated = 0
    roots = {}
    held = 0
    for flop in list(flops):
        root, gates = design.clock_root(flop)
        # A spare flop's clock pin is held at a constant by a tie cell: it is no clocked flop
        if not gates and str(root).startswith("sg13g2_tie"):
            held += 1
            flops.remove(flop)
            continue
        # A gate whose enable is tied high stops nothing, so it does not count
        if any(not design.tied_high(gate, "GATE") for gate in gates):
            gated += 1
        else:
            root = f"{root} through an always enabled gate" if gates else root
            roots[root] = roots.get(root, 0) + 1
    instances = {other: len(design.cells_of(re.compile(f"^{other}$"))) for other, _ in levels}
    levels.append((module, (len(flops), gated, instances)))
    boxes.append(path)
    fraction = gated / len(flops)
    print(f"gated_flops: {module}: {gated} of {len(flops)} flops behind a clock gate ({100 * fraction:.1f} %)")
    if held:
        print(f"gated_flops: {module}: {held} spare flops with the clock pin held by a tie cell left out")
    for root, count in sorted(roots.items()):
        print(f"gated_flops: {module}:   {count} flops clocked straight from {root}")
    if fraction < arguments.minimum:
        print(f"gated_flops: FAIL {module} is below {100 * arguments.minimum:.0f} %")
        failures += 1

# Add up the cluster, each partition as often as the top places it
totals = {}
for module, (flops, gated, instances) in levels:
    for other, count in instances.items():
        flops += count * totals[other][0]
        gated += count * totals[other][1]
    totals[module] = (flops, gated)
    if any(instances.values()):
        placed = ", ".join(f"{count} x {other}" for other, count in instances.items())
        print(f"gated_flops: {module} with {placed}: {gated} of {flops} flops gated ({100 * gated / flops:.1f} %)")
        if gated / flops < arguments.minimum:
            print(f"gated_flops: FAIL the whole of {module} is below {100 * arguments.minimum:.0f} %")
            failures += 1

if failures:
    sys.exit(1)
print("gated_flops: PASS")
