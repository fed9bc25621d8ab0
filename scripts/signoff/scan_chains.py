#!/usr/bin/env python3
"""Scan chain trace"""
import argparse
import json
import sys

import netlist as nl

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("MODULE", "NETLIST"),
                    help="each level, partitions first and the top last")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--limit", type=int, default=1000)
parser.add_argument("--per-partition", type=int, default=4, help="top chains 4C to 4C+3 pass through partition C")
parser.add_argument("--work", required=True)
parser.add_argument("--output", help="chain lengths and inversions as JSON, for the shift simulation")
parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, which need no chain")
arguments = parser.parse_args()

failures = 0


def miss(message):
    global failures
    failures += 1
    print(f"scan_chains: FAIL {message}")


def drives_nothing(design, cell):
    """A cell whose outputs reach no pin and no port"""
    directions = design.cells[cell].get("port_directions", {})
    for pin, bits in design.cells[cell]["connections"].items():
        if directions.get(pin) == "output" and any(design.loads.get(bit) for bit in bits if not isinstance(bit, str)):
            return False
    return True


def trace(design, chain, partitions):
    """Walk one chain: its segments, its flops' clock roots, the port it ends on and its inversion"""
    segments = []
    roots = set()
    bit = design.port_bit("scan_in", chain)
    inverted = False
    flops = set()
    for _ in range(100000):
        loads = design.reach(bit)
        steps = [load for load in loads if load[0] and nl.SCAN_FLOP.match(design.type_of(load[0])) and load[1] == "SCD"]
        steps += [load for load in loads if load[0] and design.type_of(load[0]) in partitions and load[1] == "scan_in"]
        ends = [load for load in loads if load[0] == "" and load[1] == "scan_out"]
        if len(steps) + len(ends) != 1:
            miss(f"{design.name} chain {chain}: {len(steps)} scan loads and {len(ends)} scan outputs after {len(flops)} flops")
            return None
        if ends:
            _, _, index, flip = ends[0]
            return {"segments": segments, "roots": roots, "end": index, "inverted": inverted != flip}
        cell, _, index, flip = steps[0]
        inverted = inverted != flip
        if design.type_of(cell) in partitions:
            if partitions[design.type_of(cell)][index] is None:
                miss(f"{design.name} chain {chain} passes through {cell} chain {index}, which did not trace")
                return None
            segments.append((cell, index))
            roots.add(design.clock_root(cell, "clk")[0])
            bit = design.bit(cell, "scan_out", index)
            inverted = inverted != partitions[design.type_of(cell)][index]["inverted"]
            continue
        if cell in flops:
            miss(f"{design.name} chain {chain} loops at {cell}")
            return None
        flops.add(cell)
        if not segments or segments[-1][0] != "own":
            segments.append(("own", []))
        segments[-1][1].append(cell)
        roots.add(design.clock_root(cell)[0])
        bit = design.bit(cell, "Q")
    miss(f"{design.name} chain {chain} does not end")
    return None


report = {}
boxes = []
for module, path in arguments.level:
    design = nl.load(path, module, arguments.liberty, boxes, arguments.work)
    boxes.append(path)
    if "scan_in" not in design.ports or "scan_out" not in design.ports:
        miss(f"{module} has no scan ports")
        continue
    # A spare flop is left out by its name only while it drives nothing
    spare_flops = {cell for cell in design.cells_of(nl.FLOP)
                   if cell.startswith(arguments.spare_prefix) and drives_nothing(design, cell)}
    scan_flops = set(design.cells_of(nl.SCAN_FLOP)) - spare_flops
    plain_flops = set(design.cells_of(nl.FLOP)) - scan_flops - spare_flops
    chained = set()
    chains = []
    for chain in range(design.port_width("scan_in")):
        walk = trace(design, chain, report)
        if walk is None:
            chains.append(None)
            continue
        length = 0
        parts = []
        for owner, content in walk["segments"]:
            if owner == "own":
                length += len(content)
                chained.update(content)
                parts.append(f"{len(content)} own")
            else:
                inner = report[design.type_of(owner)][content]["length"]
                length += inner
                parts.append(f"{inner} in {owner} chain {content}")
        chains.append({"length": length, "inverted": walk["inverted"], "end": walk["end"],
                       "partitions": [owner for owner, _ in walk["segments"] if owner != "own"]})
        roots = ", ".join(sorted(walk["roots"]))
        print(f"scan_chains: {module} chain {chain}: {length} flops ({' + '.join(parts) or 'none'}), "
              f"clock {roots}, ends at scan_out[{walk['end']}]{', inverted' if walk['inverted'] else ''}")

        # Judge the chain
        if walk["end"] != chain:
            miss(f"{module} chain {chain} ends at scan_out[{walk['end']}]")
        if length > arguments.limit:
            miss(f"{module} chain {chain} holds {length} flops, over {arguments.limit}")
        if length == 0:
            miss(f"{module} chain {chain} holds no flop")
        if len(walk["roots"]) != 1 or not all(root in design.ports for root in walk["roots"]):
            miss(f"{module} chain {chain} is clocked from {roots}, not from one clock port")
        if len(walk["segments"]) > 1 and any(owner != "own" for owner, _ in walk["segments"]):
            miss(f"{module} chain {chain} crosses a partition boundary")
        owners = chains[-1]["partitions"]
        if report and any(owners) and not owners[0].endswith(str(chain // arguments.per_partition)):
            miss(f"{module} chain {chain} passes through {owners[0]}, not partition {chain // arguments.per_partition}")
    report[module] = chains
    unchained = sorted((scan_flops | plain_flops) - chained)
    print(f"scan_chains: {module}: {len(chained)} of {len(scan_flops)} scan flops on {len(chains)} chains, "
          f"{len(scan_flops - chained)} scan flops and {len(plain_flops)} plain flops on no chain, "
          f"{len(spare_flops)} unused spare flops ({arguments.spare_prefix}*) left out")
    if unchained:
        miss(f"{module}: {len(unchained)} functional flops on no chain, such as {unchained[0]}")

if arguments.output:
    with open(arguments.output, "w") as handle:
        json.dump(report, handle, indent=1)

if failures:
    print(f"scan_chains: FAIL {failures} faults")
    sys.exit(1)
print("scan_chains: PASS")
