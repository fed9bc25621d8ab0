#!/usr/bin/env python3
# Functional patch of a routed level

import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

BITS = 16384
MASK = (1 << BITS) - 1
SCAN_FLOPS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# Liberty: pin directions, output functions, sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth:
                char = text[index]
                depth += char == "{"
                depth -= char == "}"
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                pin_depth, pin_index = 1, pin_start
                while pin_depth:
                    char = body[pin_index]
                    pin_depth += char == "{"
                    pin_depth -= char == "}"
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def read_lef_directions(paths, cells):
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells.setdefault(macro, {"pins": {}, "sequential": True})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and pin not in cells[macro]["pins"]:
                cells[macro]["pins"][pin] = (words[1].lower(), None)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


# Boolean functions of the cells, on bit vectors
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() == "!" or peek() == "(" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()

    def evaluate(node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return evaluate(node[1], values) ^ MASK
        left, right = evaluate(node[1], values), evaluate(node[2], values)
        return left & right if kind == "and" else left | right if kind == "or" else left ^ right

    return lambda values: evaluate(tree, values)


# Netlists as instances, pins and nets
class Netlist:
    def __init__(self):
        self.instances = {}       # name -> master
        self.connections = {}     # name -> {pin: net}
        self.inputs = set()       # input port bits
        self.outputs = set()      # output port bits
        self.port_nets = {}       # port bit -> net
        self.locations = {}       # name -> (x, y)

    def index(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[self.port_nets[port]] = ("PIN", port)
        for port in self.outputs:
            self.loads[self.port_nets[port]].append(("PIN", port))
        for inst, pins in self.connections.items():
            master = cells.get(self.instances[inst])
            for pin, net in pins.items():
                direction = master["pins"].get(pin, ("input", None))[0] if master else "input"
                if master and pin not in master["pins"]:
                    base = pin.split("[")[0]
                    direction = master["pins"].get(base, ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    widths = {}
    token = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    for kind, rng, names in re.findall(r"\b(input|output|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = plain(name.strip())
            if rng:
                msb, lsb = map(int, re.findall(r"\d+", rng))
                widths[name] = (msb, lsb)
                bits = [f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
            else:
                bits = [name]
            if kind == "input":
                netlist.inputs.update(bits)
            elif kind == "output":
                netlist.outputs.update(bits)

    def expand(expr):
        expr = expr.strip()
        if not expr:
            return []
        if expr.startswith("{"):
            bits = []
            for part in split_top(expr[1:-1]):
                bits.extend(expand(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expr)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return [f"const{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        name = plain(expr).strip()
        select = re.fullmatch(r"(.+?)\s*\[(\d+)\]", name)
        if select and select.group(1) in widths:
            return [f"{select.group(1)}[{select.group(2)}]"]
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def split_top(body):
        parts, depth, current = [], 0, ""
        for char in body:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return parts

    body = text[text.index(");") + 2:]
    for match in re.finditer(r"(?m)^\s*" + token + r"\s*" + token + r"\s*\((.*?)\);", body, flags=re.S):
        master, inst, pins = plain(match.group(1).strip()), plain(match.group(2).strip()), match.group(3)
        if master in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        netlist.instances[inst] = master
        connections = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            bits = expand(expr)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
        netlist.connections[inst] = connections
    for port in netlist.inputs | netlist.outputs:
        netlist.port_nets[port] = port
    return netlist


def read_def(path):
    netlist = Netlist()
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if section == "COMPONENTS":
            netlist.instances[words[1]] = words[2]
            netlist.connections.setdefault(words[1], {})
            if "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                netlist.locations[words[1]] = (int(words[at + 1]), int(words[at + 2]))
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            (netlist.inputs if direction == "INPUT" else netlist.outputs).add(words[1])
            netlist.port_nets[words[1]] = words[4] if words[2] == "+" and words[3] == "NET" else words[1]
        elif section == "NETS":
            net = words[1]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement_of(words)):
                if inst != "PIN":
                    netlist.connections.setdefault(inst, {})[pin] = net
    return netlist


def statement_of(words):
    text = " ".join(words)
    return text.split("+")[0] if "+" in text else text


# Bit-vector signatures: equal leaves get equal random vectors in both netlists
# Uniform bits alone leave a wide OR (a clock-gate enable) at 1 in every sample. After two uniform blocks,
# every leaf takes one strong bias towards 0 or 1 in each of six blocks, and a bias of its own in each of the
# last eight. A bias is made by ANDing or ORing uniform words. Signatures only find logic to reuse and confirm
# what is unchanged; every net that a new register reaches is built anew (depends_on_new below).
BLOCK = 1024
BIASES = [("any", 1), ("any", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 8), ("or", 8),
          ("and", 6), ("or", 6), ("and", 3), ("or", 3), ("and", 5), ("or", 5), ("and", 7), ("or", 7)]


def leaf_vector(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    source = random.Random(seed)
    vector = 0
    for index in range(len(BIASES)):
        kind, words = BIASES[index] if index < 9 else source.choice(BIASES)
        block = source.getrandbits(BLOCK)
        for _ in range(words - 1):
            word = source.getrandbits(BLOCK)
            block = block & word if kind == "and" else block | word
        vector |= block << (index * BLOCK)
    return vector


class Simulator:
    def __init__(self, netlist, cells, functions, constant_nets=()):
        self.netlist = netlist
        self.cells = cells
        self.functions = functions
        self.values = {}
        self.constants = set(constant_nets)

    def leaf_key(self, driver):
        inst, pin = driver
        return f"port:{pin}" if inst == "PIN" else f"{plain(inst)}/{pin}"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("const0", "const1"):
            return 0 if net == "const0" else MASK
        driver = self.netlist.driver.get(net)
        if driver is None:
            result = 0
        elif driver[0] == "PIN":
            result = leaf_vector(self.leaf_key(driver))
        else:
            master = self.netlist.instances[driver[0]]
            cell = self.cells.get(master)
            function = self.functions.get((master, driver[1]))
            if cell is None or cell["sequential"] or function is None:
                result = leaf_vector(self.leaf_key(driver))
            else:
                self.values[net] = 0
                pins = self.netlist.connections[driver[0]]
                inputs = {pin: self.value(pins[pin]) if pin in pins else 0
                          for pin, (direction, _) in cell["pins"].items() if direction == "input"}
                result = function(inputs)
        self.values[net] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--scan-enable-pin", default="SCE")
    parser.add_argument("--scan-data-pin", default="SCD")
    parser.add_argument("--chains", nargs="+", default=[], help="scan_in:scan_out port pairs to append new flops to")
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--scan-ports", default="scan_out", help="outputs that scan insertion rewired")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    read_lef_directions(args.lef, cells)
    functions = {}
    for name, cell in cells.items():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function and not cell["sequential"]:
                functions[(name, pin)] = compile_function(function)
    print(f"patch: {len(cells)} cells read, {len(functions)} output functions")

    new = read_verilog(args.new)
    new.index(cells)
    old = read_def(args.def_file)
    old.index(cells)
    print(f"patch: new netlist {len(new.instances)} instances, start database {len(old.instances)} components")

    old_by_plain = {plain(name): name for name in old.instances}
    new_sim = Simulator(new, cells, functions)
    old_sim = Simulator(old, cells, functions)

    def is_sequential(netlist, inst):
        cell = cells.get(netlist.instances[inst])
        return cell is not None and cell["sequential"]

    # Start cells by signature, for reuse
    reuse = {}
    for net, driver in old.driver.items():
        if driver[0] == "PIN" or net.startswith("clknet") or not old.loads.get(net):
            continue
        value = old_sim.value(net)
        ones = bin(value).count("1")
        if BITS // 100 < ones < BITS - BITS // 100:
            reuse.setdefault(value, net)
    print(f"patch: {len(reuse)} start nets indexed by their function")

    # Endpoints of the new netlist: sequential and macro inputs, output ports
    endpoints = []
    logic_masters = functions_masters(functions)
    for inst, pins in new.connections.items():
        if not is_sequential(new, inst) and new.instances[inst] in logic_masters:
            continue
        for pin, net in pins.items():
            direction = cells.get(new.instances[inst], {"pins": {}})["pins"].get(pin.split("[")[0], ("input", None))[0]
            if pin in cells.get(new.instances[inst], {"pins": {}})["pins"]:
                direction = cells[new.instances[inst]]["pins"][pin][0]
            if direction != "input" or pin == "CLK" or pin.endswith("_CLK") or pin == "clk":
                continue
            endpoints.append((inst, pin, net))
    for port in new.outputs:
        if not port.startswith(args.scan_ports):
            endpoints.append(("PIN", port, new.port_nets[port]))

    added, removed, edits = [], [], []
    created_nets = {}
    counter = [0]

    def new_name(prefix):
        counter[0] += 1
        return f"{prefix}_{counter[0]}"

    new_flops = [inst for inst in new.instances if is_sequential(new, inst) and inst not in old_by_plain
                 and new.instances[inst] in SCAN_FLOPS]
    missing = [inst for inst in new.instances if inst not in old_by_plain and inst not in new_flops
               and is_sequential(new, inst)]
    if missing:
        sys.exit(f"patch: FAIL new sequential cells that are not flops: {missing[:5]}")
    flop_q = {}
    for inst in new_flops:
        name = escaped(inst)
        added.append((name, SCAN_FLOPS[new.instances[inst]], "new register"))
        flop_q[inst] = f"eco_{plain(new.connections[inst]['Q']).replace('.', '_').replace('[', '_').replace(']', '')}"

    new_flop_set = set(new_flops)
    dependence = {}

    def depends_on_new(net):
        if net in dependence:
            return dependence[net]
        dependence[net] = False
        driver = new.driver.get(net)
        result = False
        if driver and driver[0] != "PIN":
            inst = driver[0]
            if inst in new_flop_set:
                result = True
            elif not is_sequential(new, inst) and new.instances[inst] in logic_masters:
                result = any(depends_on_new(other) for pin, other in new.connections[inst].items() if pin != driver[1])
        dependence[net] = result
        return result

    def realize(net, near):
        driver = new.driver.get(net)
        if net in ("const0", "const1") or (driver and new.instances.get(driver[0], "").startswith("sg13g2_tie")):
            high = net == "const1" or (driver and "tiehi" in new.instances[driver[0]])
            tie = new_name("eco_tie")
            added.append((tie, "sg13g2_tiehi" if high else "sg13g2_tielo", "constant input of " + near))
            tie_net = tie + "_net"
            edits.append(("connect", tie, "L_HI" if high else "L_LO", tie_net))
            return tie_net
        if driver is None:
            sys.exit(f"patch: FAIL net {net} of the new netlist has no driver")
        if driver[0] == "PIN":
            return old.port_nets[driver[1]]
        inst, pin = driver
        if inst in flop_q:
            return flop_q[inst]
        if is_sequential(new, inst) or inst not in new.instances or new.instances[inst] not in logic_masters:
            old_inst = old_by_plain.get(inst)
            if old_inst is None:
                sys.exit(f"patch: FAIL leaf {inst}/{pin} is not in the start database")
            old_net = old.connections[old_inst].get(pin)
            if old_net is None:
                old_net = new_name("eco_out") + "_net"
                edits.append(("connect", old_inst, pin, old_net))
            return old_net
        value = new_sim.value(net)
        if value in reuse and not depends_on_new(net):
            return reuse[value]
        if net in created_nets:
            return created_nets[net]
        cell = new_name("eco")
        cell_net = cell + "_net"
        created_nets[net] = cell_net
        added.append((cell, new.instances[inst], "logic of " + near))
        edits.append(("connect", cell, pin, cell_net))
        for input_pin, input_net in new.connections[inst].items():
            if input_pin != pin:
                edits.append(("connect", cell, input_pin, realize(input_net, near)))
        return cell_net

    changed = []
    for inst, pin, net in endpoints:
        if inst == "PIN":
            old_net = old.port_nets.get(pin)
            target = ("PIN", pin)
        elif inst in flop_q:
            old_net = None
            target = (escaped(inst), pin)
        else:
            old_inst = old_by_plain.get(inst)
            if old_inst is None:
                sys.exit(f"patch: FAIL endpoint {inst}/{pin} is not in the start database")
            old_net = old.connections[old_inst].get(pin)
            target = (old_inst, pin)
        if old_net is not None and not depends_on_new(net) and new_sim.value(net) == old_sim.value(old_net):
            continue
        changed.append(f"{plain(target[0])}/{pin}")
        realized = realize(net, plain(target[0]))
        if realized != old_net:
            edits.append(("connect", target[0], pin, realized))
    print(f"patch: {len(endpoints)} endpoints compared, {len(changed)} changed")
    for name in changed:
        print(f"patch: changed {name}")

    # New flops: scan enable of a neighbor, clock on a leaf of their gate's tree
    for inst in new_flops:
        edits.append(("connect", escaped(inst), "Q", flop_q[inst]))
    leaves = defaultdict(list)
    for inst in new_flops:
        gate = new.driver.get(new.connections[inst]["CLK"])
        siblings = [other for other, pins in new.connections.items()
                    if other in old_by_plain and is_sequential(new, other) and pins.get("CLK") == new.connections[inst]["CLK"]]
        if not siblings:
            sys.exit(f"patch: FAIL no start register shares the clock of {inst}")
        leaves[tuple(sorted({old.connections[old_by_plain[s]]["CLK"] for s in siblings}))].append(inst)
        unit = inst.split(".")[0]
        same_unit = [s for s in siblings if s.startswith(unit + ".")] or siblings
        enable = old.connections[old_by_plain[same_unit[0]]][args.scan_enable_pin]
        edits.append(("connect", escaped(inst), args.scan_enable_pin, enable))
    # The router hangs each group of new flops on a leaf buffer of its own, next to the tree's first leaf net
    for nets, flops in leaves.items():
        for inst in flops:
            edits.append(("connect", escaped(inst), "CLK", nets[0]))

    # Scan: append the new flops to the shortest of the given chains
    chains = []
    for pair in args.chains:
        scan_in, scan_out = pair.split(":")
        length, last, tail = trace_chain(old, scan_in, scan_out, args.scan_data_pin)
        chains.append((length, scan_in, scan_out, last, tail))
        print(f"patch: chain {scan_in} to {scan_out}: {length} flops")
    if new_flops:
        if not chains:
            sys.exit("patch: FAIL new flops and no scan chain given")
        length, scan_in, scan_out, last, tail = min(chains)
        previous = old.connections[last]["Q"]
        for inst in sorted(new_flops):
            edits.append(("connect", escaped(inst), args.scan_data_pin, previous))
            previous = flop_q[inst]
        edits.append(("connect", tail[0], tail[1], previous))
        print(f"patch: {len(new_flops)} new flops appended to the chain {scan_in} to {scan_out}, now {length + len(new_flops)}")

    # Sweep start cells left without loads
    connected = {}
    for kind, inst, pin, net in edits:
        if kind == "connect":
            connected[(inst, pin)] = net
    antennas = {inst for inst, master in old.instances.items() if master.startswith("sg13g2_antenna")}
    loads = defaultdict(set)
    for net, items in old.loads.items():
        for item in items:
            if item[0] not in antennas:
                loads[net].add(item)
    for (inst, pin), net in connected.items():
        old_net = old.connections.get(inst, {}).get(pin)
        if old_net is not None and old_net != net:
            loads[old_net].discard((inst, pin))
        # A start net that the patch reuses keeps its driver
        loads[net].add((inst, pin))
    swept = set()
    candidates = [inst for inst in old.instances if (old.instances[inst], "X") in functions or (old.instances[inst], "Y") in functions]
    while True:
        dead = []
        for inst in candidates:
            if inst in swept:
                continue
            outputs = [net for pin, net in old.connections[inst].items()
                       if cells[old.instances[inst]]["pins"].get(pin, ("input",))[0] == "output"]
            if outputs and all(not [l for l in loads[net] if l[0] not in swept] for net in outputs):
                dead.append(inst)
        if not dead:
            break
        for inst in dead:
            swept.add(inst)
            for pin, net in old.connections[inst].items():
                loads[net].discard((inst, pin))
    for inst in sorted(swept):
        removed.append((inst, old.instances[inst], "dead after the patch"))
    dead_nets = {net for inst in swept for pin, net in old.connections[inst].items()
                 if cells[old.instances[inst]]["pins"].get(pin, ("input",))[0] == "output"}
    for net in sorted(dead_nets):
        for inst, pin in old.loads.get(net, []):
            if inst in antennas:
                edits.append(("disconnect", inst, pin, None))

    # Tcl for the router
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by flow/eco/patch.py from the new netlist and the start DEF\n")
        for name, master, reason in added:
            tcl.write(f"eco_add {{{name}}} {master}\n")
        for kind, inst, pin, net in edits:
            if kind == "disconnect":
                tcl.write(f"eco_disconnect {{{inst}}} {{{pin}}}\n")
            elif kind == "connect" and inst == "PIN":
                tcl.write(f"eco_connect_port {{{pin}}} {{{net}}}\n")
            elif kind == "connect":
                tcl.write(f"eco_connect {{{inst}}} {{{pin}}} {{{net}}}\n")
            elif inst == "PIN":
                tcl.write(f"eco_connect_port {{{pin}}} {{{net}}}\n")
            else:
                tcl.write(f"eco_connect {{{inst}}} {{{pin}}} {{{net}}}\n")
        for name, master, reason in removed:
            tcl.write(f"eco_remove {{{name}}}\n")
    report = {"changed_endpoints": changed, "added": added, "removed": removed,
              "new_registers": [plain(i) for i in new_flops]}
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"patch: {len(added)} cells added ({len(new_flops)} registers), {len(removed)} removed, "
          f"{len(edits)} connections made")


def functions_masters(functions):
    return {master for master, pin in functions}


def trace_chain(netlist, scan_in, scan_out, data_pin):
    end = f"scan_out_buffer_{scan_out.split('[')[1].rstrip(']')}"
    net = netlist.port_nets[scan_in]
    length, last = 0, None
    for _ in range(100000):
        # Next scan load through buffers only
        frontier, seen, found = [net], {net}, None
        while frontier and found is None:
            following = []
            for current in frontier:
                for inst, pin in netlist.loads.get(current, []):
                    if inst == end or pin == data_pin:
                        found = (inst, pin, current)
                        break
                    if inst != "PIN" and pin == "A" and netlist.instances[inst].startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
                        output = netlist.connections[inst].get("X") or netlist.connections[inst].get("Y")
                        if output and output not in seen:
                            seen.add(output)
                            following.append(output)
                if found:
                    break
            frontier = following
        if found is None:
            sys.exit(f"patch: FAIL the chain from {scan_in} does not reach {end}")
        if found[0] == end:
            return length, last, (found[0], found[1])
        length += 1
        last = found[0]
        net = netlist.connections[last]["Q"]
    sys.exit(f"patch: FAIL the chain from {scan_in} does not end")


if __name__ == "__main__":
    main()
