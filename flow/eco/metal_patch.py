#!/usr/bin/env python3
# Metal-only patch from spare cells

import argparse
import itertools
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patch as signatures  # noqa: E402
from patch import (BIASES, BLOCK, Simulator, compile_function, plain, read_def, read_lef_directions, read_liberty,  # noqa: E402
                   read_verilog)

# Sample sets, each a salt of the leaf seeds: two side by side for the search, and two more pairs for the check
SEARCH_SALTS = ("", "/1")
CHECK_SALTS = (("/2", "/3"), ("/4", "/5"))
MASK = signatures.MASK
UNSALTED = signatures.leaf_vector


def use_samples(salts):
    global MASK
    bits = len(BIASES) * BLOCK
    signatures.leaf_vector = lambda key: sum(UNSALTED(key + salt) << (index * bits)
                                             for index, salt in enumerate(salts))
    signatures.BITS = bits * len(salts)
    signatures.MASK = MASK = (1 << signatures.BITS) - 1


# Delay estimates for ranking fixes by timing: a spare gate of x2 size, and a wire on Metal2 to Metal4
GATE_NS = 0.35
WIRE_NS_PER_UM = 0.002
# A wire that a start net's own driver, often a small cell, must take to a spare
WEAK_WIRE_NS_PER_UM = 0.006

# Free multiplexer groups nearest the cut's loads that the selection tree's placement tries
TREE_GROUPS = 10

# Data inputs of a multiplexer tried for each select, besides the constants and the old function
LIMIT = 16

# Spare gates that a fix may take, with the function of their output
GATES = {
    "inv": (("A",), lambda a: MASK & ~a),
    "nand2": (("A", "B"), lambda a, b: MASK & ~(a & b)),
    "nor2": (("A", "B"), lambda a, b: MASK & ~(a | b)),
    "mux2": (("A0", "A1", "S"), lambda a0, a1, select: (select & a1) | (MASK & ~select & a0)),
}
OUTPUTS = {"inv": "Y", "nand2": "Y", "nor2": "Y", "mux2": "X"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed start")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco22_")
    parser.add_argument("--scan-ports", default="scan_out")
    parser.add_argument("--edits", required=True, help="JSON of the connections to change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, default=150, help="um from the cut point to a net that a fix may use")
    parser.add_argument("--timing", help="the start's slow-corner arrival and slack of each net, in ns (net, arrival, "
                        "slack; tab-separated)")
    parser.add_argument("--margin", type=float, default=0.1, help="setup slack in ns that a fix must leave at its cut")
    parser.add_argument("--cut", help="take this cut point alone, where timing has decided it")
    parser.add_argument("--group", help="take this spare group alone, where routing has decided it")
    parser.add_argument("--place", default="", help="GATE=GROUP pairs, with commas between them, that place the "
                        "selection tree's multiplexers (pair01, pair23, selected, out) as a measured run decided")
    parser.add_argument("--avoid", default="", help="spare groups, with commas between them, whose pins the router "
                        "could not reach")
    parser.add_argument("--select-terms", help="A,B: a fix that ANDs the cut with the term A[c] & !B[c] of the core c "
                        "that the index selects, built as a tree of spare multiplexers from early nets")
    parser.add_argument("--select-index", help="HIGH,LOW: the registers of the core index that selects the term")
    args = parser.parse_args()
    use_samples(SEARCH_SALTS)

    cells = read_liberty(args.liberty)
    read_lef_directions(args.lef, cells)
    functions = {}
    for name, cell in cells.items():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function and not cell["sequential"]:
                functions[(name, pin)] = compile_function(function)
    new = read_verilog(args.new)
    new.index(cells)
    old = read_def(args.def_file)
    old.index(cells)
    new_sim = Simulator(new, cells, functions)
    old_sim = Simulator(old, cells, functions)
    print(f"metal patch: new netlist {len(new.instances)} instances, start {len(old.instances)} components")

    def is_logic(netlist, inst):
        master = netlist.instances.get(inst)
        cell = cells.get(master)
        return cell is not None and not cell["sequential"] and any((master, pin) in functions for pin in cell["pins"])

    def direction(netlist, inst, pin):
        cell = cells.get(netlist.instances[inst])
        if cell is None:
            return "input"
        return cell["pins"].get(pin, cell["pins"].get(pin.split("[")[0], ("input", None)))[0]

    # Endpoints of the start with the new netlist's function
    # Sequential, clock-gate and macro inputs and output ports. Pins that the new netlist lacks (scan) keep their
    # start function.
    endpoints = []
    for inst, pins in old.connections.items():
        if is_logic(old, inst) or old.instances[inst].startswith(("sg13g2_antenna", "sg13g2_fill", "sg13g2_decap")):
            continue
        for pin, net in pins.items():
            if direction(old, inst, pin) != "input" or pin == "CLK":
                continue
            name = plain(inst)
            target = None
            if name in new.connections and pin in new.connections[name]:
                target = new_sim.value(new.connections[name][pin])
            endpoints.append((f"{name}/{pin}", net, target))
    for port in sorted(old.outputs):
        target = None
        if port in new.port_nets and not port.startswith(args.scan_ports):
            target = new_sim.value(new.port_nets[port])
        endpoints.append((f"port {port}", old.port_nets[port], target))
    changed = [end for end in endpoints if end[2] is not None and old_sim.value(end[1]) != end[2]]
    print(f"metal patch: {len(endpoints)} endpoints compared, {len(changed)} changed")
    groups = defaultdict(int)
    for name, net, target in changed:
        groups[name.split("[")[0].split("$")[0]] += 1
    for name, count in sorted(groups.items()):
        print(f"metal patch: changed {count:4d} x {name}")

    # Logic that can change: the fan-in of the changed endpoints
    def fanin(net, seen):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = old.driver.get(current)
            if driver and driver[0] != "PIN" and is_logic(old, driver[0]):
                for pin, other in old.connections[driver[0]].items():
                    if direction(old, driver[0], pin) == "input":
                        stack.append(other)

    cone = set()
    for name, net, target in changed:
        fanin(net, cone)
    print(f"metal patch: {len(cone)} nets in the fan-in of the changed endpoints")

    def fanout(net):
        reached, frontier = set(), [net]
        while frontier:
            following = []
            for current in frontier:
                for inst, pin in old.loads.get(current, []):
                    if inst == "PIN" or not is_logic(old, inst):
                        continue
                    for other_pin, other in old.connections[inst].items():
                        if direction(old, inst, other_pin) == "output" and other not in reached:
                            reached.add(other)
                            following.append(other)
            frontier = following
        return reached

    def forced(net, value, affected):
        values = {net: value}

        def evaluate(current):
            if current in values:
                return values[current]
            if current not in affected:
                return old_sim.value(current)
            inst, pin = old.driver[current]
            master = old.instances[inst]
            inputs = {name: evaluate(old.connections[inst][name]) if name in old.connections[inst] else 0
                      for name, (kind, _) in cells[master]["pins"].items() if kind == "input"}
            values[current] = functions[(master, pin)](inputs)
            return values[current]
        return evaluate

    # Cut points: nets whose new function alone makes every endpoint equal the new netlist
    # Each endpoint that a net reaches must take its new function for one value of the net in every sample. Bits
    # where both values serve are free.
    by_net = defaultdict(list)
    for end in endpoints:
        by_net[end[1]].append(end)
    changed_names = {end[0] for end in changed}
    cuts = []
    for net in sorted(cone):
        affected = fanout(net)
        reached = [end for current in affected | {net} for end in by_net.get(current, [])]
        if not changed_names <= {end[0] for end in reached}:
            continue
        low, high = forced(net, 0, affected), forced(net, MASK, affected)
        ok_low, ok_high = MASK, MASK
        for name, end_net, target in reached:
            wanted = old_sim.value(end_net) if target is None else target
            ok_low &= MASK & ~(low(end_net) ^ wanted)
            ok_high &= MASK & ~(high(end_net) ^ wanted)
        if ok_low | ok_high != MASK:
            continue
        care = MASK & ~(ok_low & ok_high)
        required = ok_high & care
        cuts.append({"net": net, "affected": affected, "care": care, "required": required, "endpoints": len(reached)})
        driver = old.driver[net]
        print(f"metal patch: cut point {net}, driven by {plain(driver[0])}/{driver[1]} "
              f"({old.instances[driver[0]]}), {len(old.loads[net])} loads, reaches {len(reached)} endpoints")
    if not cuts:
        sys.exit("metal patch: FAIL no single net can take the change; a patch of several cut points is needed")
    if args.cut:
        cuts = [cut for cut in cuts if cut["net"] == args.cut]
        if not cuts:
            sys.exit(f"metal patch: FAIL {args.cut} is not a cut point")
        print(f"metal patch: cut point {args.cut} taken as given")

    # Spares free for the fix: output unloaded, every input on a tie net
    ties = {net for net, driver in old.driver.items()
            if driver[0] != "PIN" and old.instances[driver[0]].startswith(("sg13g2_tiehi", "sg13g2_tielo"))}
    free = defaultdict(lambda: defaultdict(list))
    for inst, master in old.instances.items():
        name = plain(inst)
        if not name.startswith(args.spare_prefix):
            continue
        parts = name[len(args.spare_prefix):].split("_")
        group, role = parts[0], parts[1]
        if role not in GATES:
            continue
        pins = old.connections.get(inst, {})
        output = pins.get(OUTPUTS[role])
        if output is not None and old.loads.get(output):
            continue
        if all(pins.get(pin) in ties for pin in GATES[role][0]):
            free[group][role].append(inst)
    places = {}
    for group, roles in free.items():
        members = [old.locations[inst] for insts in roles.values() for inst in insts]
        places[group] = (sum(x for x, y in members) // len(members), sum(y for x, y in members) // len(members))
    print(f"metal patch: {sum(len(v) for roles in free.values() for v in roles.values())} free spare gates "
          f"in {len(free)} groups")

    # Places of the cells on a net, and distances between them
    def pins_of(net):
        items = []
        driver = old.driver.get(net)
        if driver and driver[0] != "PIN":
            items.append(driver[0])
        items.extend(inst for inst, pin in old.loads.get(net, []) if inst != "PIN")
        return [old.locations[inst] for inst in items if inst in old.locations]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Realizations of a cut point's new function from spare gates
    # One gate first, then a gate of a gate. Inputs are start nets outside the cut's fan-out, or the cut net's old
    # function, which its old driver keeps giving on a new net.
    def search(cut, two_gates, both=False):
        care, required = cut["care"], cut["required"]
        origin = old.locations[old.driver[cut["net"]][0]]
        reach = args.reach * 1000
        pool = [net for net in cone if net not in cut["affected"] and net != cut["net"]
                and not net.startswith("clknet") and old.driver.get(net, ("PIN",))[0] != "PIN"
                and any(distance(origin, place) <= reach for place in pins_of(net))]
        old_value = {net: old_sim.value(net) for net in pool}
        old_value["<cut>"] = old_sim.value(cut["net"])
        pool.append("<cut>")
        # A multiplexer's data input may also take its group's tie cells
        constants = {"<tie0>": 0, "<tie1>": MASK}

        def fits(value, want, mask):
            return not ((value ^ want) & mask)

        def one_gate(want, mask):
            found = []
            for net in pool:
                if fits(MASK & ~old_value[net], want, mask):
                    found.append(("inv", (net,)))
            # NAND2 is 0 only where both inputs are 1; NOR2 is 1 only where both are 0
            for role, needed_one in (("nand2", True), ("nor2", False)):
                fixed = mask & (~want if needed_one else want)
                if needed_one:
                    inputs = [net for net in pool if not (fixed & ~old_value[net])]
                else:
                    inputs = [net for net in pool if not (fixed & old_value[net])]
                for index, first in enumerate(inputs):
                    for second in inputs[index + 1:]:
                        if fits(GATES[role][1](old_value[first], old_value[second]), want, mask):
                            found.append((role, (first, second)))
            # A multiplexer passes A1 where its select is 1 and A0 elsewhere, so each data input is found alone
            data = {**{net: old_value[net] for net in pool}, **constants}
            for select in pool:
                value = old_value[select]
                ones = [net for net, other in data.items() if net != select and fits(other, want, mask & value)]
                zeros = [net for net, other in data.items() if net != select and fits(other, want, mask & ~value)]
                # Where many data inputs fit, the constants and the old function are kept and the rest cut short
                ones = [net for net in ones if net in constants or net == "<cut>"] + \
                    [net for net in ones if net not in constants and net != "<cut>"][:LIMIT]
                zeros = [net for net in zeros if net in constants or net == "<cut>"] + \
                    [net for net in zeros if net not in constants and net != "<cut>"][:LIMIT]
                for one in ones:
                    for zero in zeros:
                        if one != zero:
                            found.append(("mux2", (zero, one, select)))
            return found

        solutions = [[(role, inputs)] for role, inputs in one_gate(required, care)]
        print(f"metal patch: {cut['net']}: {len(solutions)} realizations of one gate")
        if (solutions and not both) or not two_gates:
            return solutions
        for outer in ("nand2", "nor2"):
            for other in pool:
                value = old_value[other]
                # The outer gate's other input decides alone where it is 0 (NAND2) or 1 (NOR2)
                if outer == "nand2":
                    if care & ~required & ~value:
                        continue
                    mask = care & value
                    want = MASK & ~required
                else:
                    if care & required & value:
                        continue
                    mask = care & ~value
                    want = MASK & ~required
                for role, inputs in one_gate(want, mask):
                    solutions.append([(role, inputs), (outer, ("<inner>", other))])
        print(f"metal patch: {cut['net']}: {len(solutions)} realizations of two gates")
        return solutions

    # Connections of the patch
    # The spare's output takes over the cut net, its loads and its wire. The old driver gets a new net where a
    # spare needs the old function, and is disconnected otherwise.
    def connections(cut_net, solution, group):
        edits, used = [], []
        counter = [0]

        def new_net():
            counter[0] += 1
            return f"{args.net_prefix}net_{counter[0]}"

        ties = {}
        for role, level in (("tiehigh", "<tie1>"), ("tielow", "<tie0>")):
            for inst in old.instances:
                if plain(inst).startswith(f"{args.spare_prefix}{group}_{role}"):
                    ties[level] = next(net for pin, net in old.connections[inst].items()
                                       if direction(old, inst, pin) == "output")
        level_of = {"<tie0>": "tielo", "<tie1>": "tiehi"}

        def tie_level(spare, pin):
            driver = old.driver.get(old.connections[spare][pin])
            master = old.instances.get(driver[0], "") if driver else ""
            return "tiehi" if master.startswith("sg13g2_tiehi") else "tielo" if master.startswith("sg13g2_tielo") else None

        old_driver = old.driver[cut_net]
        needs_old = any(net == "<cut>" for role, inputs in solution for net in inputs)
        old_function_net = new_net() if needs_old else None
        edits.append({"instance": old_driver[0], "pin": old_driver[1], "from": cut_net, "to": old_function_net})
        inner_net = None
        spares = {role: sorted(insts) for role, insts in free[group].items()}
        for position, (role, inputs) in enumerate(solution):
            spare = spares[role].pop(0)
            output = cut_net if position == len(solution) - 1 else new_net()
            pins = GATES[role][0]
            sources = [{"<cut>": old_function_net, "<inner>": inner_net, **ties}.get(net, net) for net in inputs]
            # A pin that needs its group's constant and is tied to it already stays as it is
            sources = [old.connections[spare][pin] if net in level_of and level_of[net] == tie_level(spare, pin)
                       else source for pin, net, source in zip(pins, inputs, sources)]
            for pin, source in zip(pins, sources):
                if source != old.connections[spare][pin]:
                    edits.append({"instance": spare, "pin": pin, "from": old.connections[spare][pin], "to": source})
            edits.append({"instance": spare, "pin": OUTPUTS[role], "from": old.connections[spare].get(OUTPUTS[role]),
                          "to": output})
            used.append({"instance": plain(spare), "master": old.instances[spare], "role": role,
                         "inputs": dict(zip(pins, sources)), "output": output})
            inner_net = output
        return edits, used

    # Check each option against the new netlist with fresh samples, and take the first that holds
    # The cut point's free bits come from samples, so an option may lean on a bit that other samples need.
    def holds(cut_net, solution, salts):
        edits, used = connections(cut_net, solution, group_of[id(solution)])
        return differ_after(edits, salts)

    def differ_after(edits, salts):
        use_samples(salts)
        try:
            new_check = Simulator(new, cells, functions)
            old_check = Simulator(old, cells, functions)
            patched = read_def(args.def_file)
            for edit in edits:
                if edit["to"] is None:
                    patched.connections[edit["instance"]].pop(edit["pin"], None)
                else:
                    patched.connections[edit["instance"]][edit["pin"]] = edit["to"]
            patched.index(cells)
            patched_check = Simulator(patched, cells, functions)
            differ = []
            for name, net, target in endpoints:
                wanted = old_check.value(net)
                if target is not None:
                    inst, pin = name.rsplit("/", 1) if not name.startswith("port ") else ("PIN", name[5:])
                    source = new.port_nets[pin] if inst == "PIN" else new.connections[inst][pin]
                    wanted = new_check.value(source)
                if patched_check.value(net) != wanted:
                    differ.append(name)
            return differ
        finally:
            use_samples(SEARCH_SALTS)

    # Timing of the start, where given: a fix's arrival is its latest input's, with a gate delay for each level
    # and a wire delay for the distance to the group, and the cut keeps what is left of its slack
    timing = {}
    if args.timing:
        for line in open(args.timing):
            name, arrival, slack = line.rstrip("\n").split("\t")
            timing[name] = (float(arrival), float(slack))

    def slack_left(cut, solution, group):
        if not timing:
            return 0.0
        arrival = 0.0
        for role, inputs in solution:
            for net in inputs:
                if net in ("<tie0>", "<tie1>", "<inner>"):
                    continue
                source = cut["net"] if net == "<cut>" else net
                wire = min(distance(places[group], place) for place in pins_of(source)) / 1000
                arrival = max(arrival, timing.get(source, (0.0, 0.0))[0] + WIRE_NS_PER_UM * wire)
        arrival += GATE_NS * len(solution)
        arrival += WIRE_NS_PER_UM * sum(distance(places[group], place) for place in pins_of(cut["net"])) / 1000
        before, slack = timing.get(cut["net"], (arrival, 0.0))
        return slack - (arrival - before)

    # Cost: gates first, then the wire from the group to each net that the patch reaches
    # With timing, a fix must leave the margin at its cut: among those, the fewest gates and the shortest wire
    # win, and without one, the most slack.
    def ranked_options(options):
        ranked = []
        for cut, solution in options:
            cut_places = pins_of(cut["net"])
            needs = defaultdict(int)
            for role, inputs in solution:
                needs[role] += 1
            nets = {net for role, inputs in solution for net in inputs
                    if net not in ("<cut>", "<inner>", "<tie0>", "<tie1>")}
            for group, roles in free.items():
                if any(len(roles.get(role, [])) < count for role, count in needs.items()):
                    continue
                if args.group and group != args.group:
                    continue
                wire = sum(min(distance(places[group], place) for place in pins_of(net)) for net in nets)
                wire += sum(distance(places[group], place) for place in cut_places)
                left = slack_left(cut, solution, group)
                late = 1 if timing and left < args.margin else 0
                ranked.append(((late, len(solution), wire if not late else -left, cut["net"], group, str(solution),
                                left, wire), cut, solution, group))
        ranked.sort(key=lambda item: item[0])
        shown = []
        for item in ranked:
            if (item[0][3], item[3]) not in [(entry[0][3], entry[3]) for entry in shown]:
                shown.append(item)
        for cost, cut, solution, group in shown[:6]:
            print(f"metal patch: option {cost[3]} in {group}, {cost[1]} gates, estimated wire "
                  f"{cost[7] / 1000:.1f} um, estimated slack {cost[6]:.2f} ns, {solution}")
        return ranked

    def register_value(name):
        for inst in old.instances:
            if plain(inst).startswith(name + "$"):
                return old_sim.value(old.connections[inst]["Q"])
        sys.exit(f"metal patch: FAIL no register {name}")

    def nets_with(value):
        found = [net for net, driver in old.driver.items() if driver[0] != "PIN" and not net.startswith("clknet")
                 and old_sim.value(net) == value]
        return found

    def arrival(net):
        return timing.get(net, (0.0, 0.0))[0]

    def place_of(net):
        driver = old.driver[net]
        return old.locations[driver[0]]

    def selection_tree():
        cut = next(c for c in cuts if c["net"] == args.cut)
        first, second = args.select_terms.split(",")
        high, low = args.select_index.split(",")
        index = (register_value(high), register_value(low))
        term_value, negated = {}, {}
        chosen_index = {}
        for bit, value in (("high", index[0]), ("low", index[1])):
            options = [(net, False) for net in nets_with(value)] + [(net, True) for net in nets_with(MASK & ~value)]
            if not options:
                sys.exit(f"metal patch: FAIL no net carries the index's {bit} bit")
            chosen_index[bit] = options
        selected = 0
        for core in range(4):
            owes = register_value(f"{first}[{core}]")
            acked = register_value(f"{second}[{core}]")
            term_value[core] = owes & (MASK & ~acked)
            select = (index[0] if core & 2 else MASK & ~index[0]) & (index[1] if core & 1 else MASK & ~index[1])
            selected |= select & term_value[core]
        # The cut's new function must be the old one ANDed with the selected term
        if (cut["required"] ^ (old_sim.value(cut["net"]) & selected)) & cut["care"]:
            sys.exit(f"metal patch: FAIL the cut's new function is not its old one ANDed with the selected term")
        print(f"metal patch: {args.cut}: new function is the old one ANDed with the selected {first} & !{second}")
        gates, edits_plan = [], []
        # Each core's inverted term: an existing net, or a NAND2 of the register and the inverted acknowledge
        terms = {}
        for core in range(4):
            inverted = nets_with(MASK & ~term_value[core])
            if inverted:
                terms[core] = min(inverted, key=arrival)
                continue
            owes_nets = nets_with(register_value(f"{first}[{core}]"))
            acked_nets = nets_with(MASK & ~register_value(f"{second}[{core}]"))
            if not owes_nets or not acked_nets:
                sys.exit(f"metal patch: FAIL no nets to build core {core}'s term")
            a, b = min(owes_nets, key=arrival), min(acked_nets, key=arrival)
            gates.append(("nand2", (a, b), f"term{core}"))
            terms[core] = f"term{core}"
        # Multiplexers: low bit for cores 0/1 and 2/3, high bit for the pairs, then the cut
        gates.append(("mux2", (terms[0], terms[1], "low"), "pair01"))
        gates.append(("mux2", (terms[2], terms[3], "low"), "pair23"))
        gates.append(("mux2", ("pair01", "pair23", "high"), "selected"))
        gates.append(("mux2", ("<cut>", "<tie0>", "selected"), "<out>"))
        return cut, gates, chosen_index

    def tie_low(net):
        driver = old.driver.get(net)
        return bool(driver) and old.instances.get(driver[0], "").startswith("sg13g2_tielo")

    def return_tree(plan):
        cut, gates, chosen_index = plan
        cut_net = cut["net"]
        taken = set()
        located = {}
        edits, used = [], []
        counter = [0]

        def new_net():
            counter[0] += 1
            return f"{args.net_prefix}net_{counter[0]}"

        nets = {}
        old_driver = old.driver[cut_net]
        nets["<cut>"] = new_net()
        edits.append({"instance": old_driver[0], "pin": old_driver[1], "from": cut_net, "to": nets["<cut>"]})
        located["<cut>"] = old.locations[old_driver[0]]
        # Place the gates where the tree's latest arrival is earliest
        # Each input's path to the output is timed with the start's arrivals, a gate delay a level and a wire delay
        # for each stretch between groups, three times as much from a start net's own, often small, driver. The multiplexers try every set of free groups near the cut's loads; a
        # gate that builds a core's term goes to the free group nearest its two inputs.
        producer = {output: (role, inputs) for role, inputs, output in gates}
        consumer = {name: output for role, inputs, output in gates for name in inputs if name in producer}
        loads = pins_of(cut_net)
        avoided = set(args.avoid.split(",")) - {""}
        centre = (sum(x for x, y in loads) // len(loads), sum(y for x, y in loads) // len(loads))
        placed = {}
        for role, inputs, output in gates:
            if role == "mux2":
                continue
            spots = [place_of(name) for name in inputs]
            middle = (sum(x for x, y in spots) // len(spots), sum(y for x, y in spots) // len(spots))
            choice = min((distance(places[group], middle), group, inst) for group, roles in free.items()
                         for inst in roles.get(role, []) if inst not in taken and group not in avoided)
            taken.add(choice[2])
            placed[output] = (choice[1], choice[2])
        muxes = [output for role, inputs, output in gates if role == "mux2"]
        nearby = sorted((distance(places[group], centre), group, inst) for group, roles in free.items()
                        for inst in roles.get("mux2", []) if inst not in taken and group not in avoided)[:TREE_GROUPS]

        def source_time(name, group):
            if name == "<cut>":
                return arrival(cut_net) - GATE_NS + WIRE_NS_PER_UM * distance(
                    old.locations[old_driver[0]], places[group]) / 1000
            if name in producer and name in placed:
                other = placed[name][0]
                return finish[name] + WIRE_NS_PER_UM * distance(places[other], places[group]) / 1000
            return arrival(name) + WEAK_WIRE_NS_PER_UM * distance(place_of(name), places[group]) / 1000

        best = None
        given = dict(item.split("=") for item in args.place.split(",") if item)
        if given:
            given = {("<out>" if name == "out" else name): group for name, group in given.items()}
            nearby = [min((distance(places[group], centre), group, inst) for inst in free[group].get("mux2", [])
                          if inst not in taken) for group in (given[output] for output in muxes)]
        for assignment in itertools.permutations(nearby, len(muxes)):
            if given and [group for d, group, inst in assignment] != [given[output] for output in muxes]:
                continue
            for output, (d, group, inst) in zip(muxes, assignment):
                placed[output] = (group, inst)
            finish = {}
            for role, inputs, output in gates:
                group = placed[output][0]
                finish[output] = max(source_time(name, group) for name in inputs
                                     if name not in ("low", "high", "<tie0>")) + GATE_NS
            last = finish["<out>"] + WIRE_NS_PER_UM * max(distance(places[placed["<out>"][0]], spot)
                                                           for spot in loads) / 1000
            if best is None or last < best[0]:
                best = (last, {output: placed[output] for output in muxes})
        placed.update(best[1])
        for output in muxes:
            taken.add(placed[output][1])
        print(f"metal patch: tree placed for an estimated arrival of {best[0]:.2f} ns at the cut's loads")
        for role, inputs, output in gates:
            group, inst = placed[output]
            located[output] = places[group]
            sources = []
            pins = GATES[role][0]
            swap = False
            for pin, name in zip(pins, inputs):
                if name in ("low", "high"):
                    # The nearest copies within reach, so that no register drives a long new wire
                    options = [item for item in chosen_index[name]
                               if distance(place_of(item[0]), places[group]) <= args.reach * 1000]
                    if not options:
                        options = [min(chosen_index[name], key=lambda item: distance(place_of(item[0]), places[group]))]
                    net, inverted = min(options, key=lambda item: arrival(item[0]) + WIRE_NS_PER_UM *
                                        distance(place_of(item[0]), places[group]) / 1000)
                    swap = inverted
                    sources.append(net)
                elif name == "<tie0>" and tie_low(old.connections[inst][pin]):
                    sources.append(old.connections[inst][pin])
                elif name == "<tie0>":
                    sources.append(next(old.connections[tie][pin_name] for tie in old.instances
                                        if plain(tie).startswith(f"{args.spare_prefix}{group}_tielow")
                                        for pin_name in old.connections[tie]))
                elif name in nets:
                    sources.append(nets[name])
                else:
                    sources.append(name)
            if swap:
                sources[0], sources[1] = sources[1], sources[0]
            output_net = cut_net if output == "<out>" else new_net()
            nets[output] = output_net
            # A pin that stays on its tie net is joined to it again, since the tie wiring that reached it would
            # otherwise cross the pins that leave
            for pin, source in zip(pins, sources):
                edits.append({"instance": inst, "pin": pin, "from": old.connections[inst][pin], "to": source})
            edits.append({"instance": inst, "pin": OUTPUTS[role], "from": old.connections[inst].get(OUTPUTS[role]),
                          "to": output_net})
            used.append({"instance": plain(inst), "master": old.instances[inst], "role": role, "group": group,
                         "inputs": dict(zip(pins, sources)), "output": output_net})
            print(f"metal patch: {plain(inst)} in {group} ({role}) {dict(zip(pins, sources))} drives {output_net}")
        for salts in (SEARCH_SALTS,) + CHECK_SALTS:
            differ = differ_after(edits, salts)
            if differ:
                sys.exit(f"metal patch: FAIL {len(differ)} endpoints differ from the new netlist in sample set "
                         f"{salts}, such as {differ[:3]}")
        print(f"metal patch: every endpoint equals the new netlist in {1 + len(CHECK_SALTS)} sample sets")
        json.dump(edits, open(args.edits, "w"), indent=1)
        report = {"changed_endpoints": [name for name, net, target in changed], "cut_points": [c["net"] for c in cuts],
                  "cut": cut_net, "cut_timing": timing.get(cut_net), "spares": used, "edits": edits,
                  "input_timing": {net: timing.get(net) for item in used for net in item["inputs"].values()}}
        json.dump(report, open(args.report, "w"), indent=1)
        print(f"metal patch: {len(edits)} connections changed, {len(used)} spare gates, no cell added, removed, "
              f"moved or resized")

    # Selection tree: the cut ANDed with the selected core's term, from nets that arrive early
    # The single gates above take the term from the one net that holds it already selected, which may arrive late.
    # The tree selects the term from each core's own net instead: two multiplexers on the index's low bit, one on
    # its high bit, and one that passes the cut's old function or 0. Each net is found by its function, and each
    # gate goes to the free group nearest its inputs.
    if args.select_terms:
        return_tree(selection_tree())
        return

    # Every cut point is tried with one gate before any is tried with two
    group_of = {}
    chosen = None
    tried = {}
    for two_gates in (False, True):
        ranked = ranked_options([(cut, solution) for cut in cuts for solution in search(cut, two_gates)])
        if timing and not two_gates and ranked and ranked[0][0][0]:
            print("metal patch: no fix of one gate leaves the setup margin, so fixes of two gates are searched too")
            ranked = ranked_options([(cut, solution) for cut in cuts for solution in search(cut, True, both=True)])
        for cost, cut, solution, group in ranked:
            group_of[id(solution)] = group
            key = (cost[3], cost[5])
            if key not in tried:
                tried[key] = {salts: holds(cost[3], solution, salts) for salts in CHECK_SALTS}
                bad = {salts: names for salts, names in tried[key].items() if names}
                if bad:
                    salts, names = next(iter(bad.items()))
                    print(f"metal patch: {cost[3]} {cost[5]} rejected: {len(names)} endpoints differ in sample "
                          f"set {salts}, such as {names[:2]}")
            if not any(tried[key].values()):
                chosen = (cost, cut, solution, group)
                print(f"metal patch: {cost[3]} {cost[5]} in {group}: every endpoint equals the new netlist in "
                      f"{len(CHECK_SALTS)} further sample sets of {signatures.BITS}")
                break
        if chosen:
            break
    if chosen is None:
        sys.exit("metal patch: FAIL no option holds in every sample set")
    (late, gates, _, cut_net, group, _, left, wire), cut, solution, group = chosen
    print(f"metal patch: chose cut point {cut_net}, {gates} gates in spare group {group}, "
          f"estimated wire {wire / 1000:.1f} um" + (f", estimated slack {left:.2f} ns" if timing else ""))
    if timing and late:
        print(f"metal patch: no fix leaves the setup margin of {args.margin} ns; this one leaves the most")

    edits, used = connections(cut_net, solution, group)
    for item in used:
        print(f"metal patch: {item['instance']} ({item['master']}) {item['inputs']} drives {item['output']}")

    json.dump(edits, open(args.edits, "w"), indent=1)
    report = {"changed_endpoints": [name for name, net, target in changed], "cut_points": [c["net"] for c in cuts],
              "cut": cut_net, "group": group, "group_place_um": [v / 1000 for v in places[group]],
              "estimated_wire_um": wire / 1000, "estimated_slack_ns": left if timing else None,
              "cut_timing": timing.get(cut_net), "input_timing": {net: timing.get(net) for item in used
                                                                  for net in item["inputs"].values()},
              "spares": used, "edits": edits}
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"metal patch: {len(edits)} connections changed, no cell added, removed, moved or resized")


if __name__ == "__main__":
    main()
