#!/usr/bin/env python3
# Metal-only edit of a routed DEF

import argparse
import json
import re
import sys
from collections import defaultdict

ALLOWED_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4")


# Technology LEF: layer order, default widths, via shapes
def read_tech(path, dbu):
    widths, vias, order = {}, {}, []
    layer = via = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0].upper()
        if key == "LAYER" and via is None and len(words) > 1 and words[1] != ";":
            layer = words[1]
            order.append(layer)
        elif key == "WIDTH" and layer and via is None and layer not in widths and len(words) >= 3 and words[2] == ";":
            widths[layer] = round(float(words[1]) * dbu)
        elif key == "VIA" and len(words) > 1 and words[1] != ";":
            via = words[1]
            vias[via] = []
            layer = None
        elif key == "LAYER" and via is not None:
            layer = words[1]
        elif key == "RECT" and via is not None:
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
            vias[via].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif key == "END" and via is not None and len(words) > 1 and words[1] == via:
            via = None
            layer = None
        elif key == "END" and via is None and len(words) > 1 and words[1] == layer:
            layer = None
    return order, widths, vias


# Cell LEFs: size and pin shapes of each macro
def read_cells(paths, dbu):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0, 0), "pins": defaultdict(list)}
            elif macro and key == "SIZE":
                macros[macro]["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif macro and key == "PIN":
                pin = words[1]
            elif macro and pin and key == "LAYER":
                layer = words[1]
            elif macro and pin and key in ("RECT", "POLYGON"):
                values = [round(float(value) * dbu) for value in words[1:] if value != ";"
                          and not value.upper().startswith("MASK")]
                xs, ys = values[0::2], values[1::2]
                macros[macro]["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif macro and key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def place_rect(rect, location, orient, size):
    (x1, y1, x2, y2), (x, y), (width, height) = rect, location, size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    else:
        raise ValueError(f"orientation {orient} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# DEF text: sections, components and net statements
class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.sections = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS",
                                      "NONDEFAULTRULES") and len(words) > 2:
                self.sections[words[0]] = [index, None]
            elif len(words) == 2 and words[0] == "END" and words[1] in self.sections:
                self.sections[words[1]][1] = index
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:100])).group(1))
        self.components = {}
        start, end = self.sections["COMPONENTS"]
        for line in self.lines[start + 1:end]:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                self.components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                                   match.group(5))
        self.nets = {}
        self.net_order = []
        start, end = self.sections["NETS"]
        statement = []
        for line in self.lines[start + 1:end]:
            statement.append(line)
            if line.rstrip().endswith(";"):
                net = Net("\n".join(statement))
                self.nets[net.name] = net
                self.net_order.append(net.name)
                statement = []
        self.ndr_widths = defaultdict(dict)
        if "NONDEFAULTRULES" in self.sections:
            start, end = self.sections["NONDEFAULTRULES"]
            rule = None
            for line in self.lines[start + 1:end]:
                words = line.split()
                if words and words[0] == "-":
                    rule = words[1]
                for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", line):
                    self.ndr_widths[rule][layer] = int(width)

    def text(self, nets=None, net_names=None):
        start, end = self.sections["NETS"]
        names = net_names if net_names is not None else self.net_order
        body = [f"NETS {len(names)} ;"] + [nets[name].text() for name in names] + ["END NETS"]
        return "\n".join(self.lines[:start] + body + self.lines[end + 1:])


ELEMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+((?:TAPER\s+|TAPERRULE\s+\S+\s+)?(?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)"
                     r"(RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)|\S+)?")


class Net:
    def __init__(self, text):
        head, _, routing = text.partition("+ ROUTED")
        self.header = head.rstrip().rstrip(";").rstrip()
        words = self.header.split()
        self.name = words[1]
        self.pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", self.header.split("+")[0])
        self.attributes = self.header[len(self.header.split("+")[0]):].strip() if "+" in self.header else ""
        self.rule = re.search(r"NONDEFAULTRULE (\S+)", self.attributes)
        self.rule = self.rule.group(1) if self.rule else None
        self.elements = []
        if routing:
            body = ("+ ROUTED" + routing).rstrip().rstrip(";").rstrip()
            for chunk in re.split(r"\s(?=NEW\s)", body):
                chunk = chunk.strip()
                match = ELEMENT.fullmatch(chunk)
                if not match:
                    raise ValueError(f"net {self.name}: wiring not understood: {chunk}")
                self.elements.append(Element(match.group(1), match.group(2), match.group(3)))

    def text(self):
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in self.pins)
        lines = [f"    - {self.name} {pins}" + (f" {self.attributes}" if self.attributes else "")]
        for index, element in enumerate(self.elements):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element.text())
        return "\n".join(lines) + " ;"


class Element:
    def __init__(self, layer, points, extra):
        self.layer = layer
        # A tapered segment takes the layer's default width, not the net's rule
        self.taper = re.match(r"(TAPER|TAPERRULE\s+\S+)\s+", points)
        self.taper = self.taper.group(1) if self.taper else None
        self.points = []
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", points):
            if self.points:
                x = self.points[-1][0] if x == "*" else int(x)
                y = self.points[-1][1] if y == "*" else int(y)
            self.points.append((int(x), int(y)))
        if re.search(r"\(\s*[-\d*]+\s+[-\d*]+\s+-?\d+\s*\)", points):
            raise ValueError(f"wire extensions are not handled: {points}")
        self.via = self.rect = None
        if extra and extra.startswith("RECT"):
            self.rect = tuple(int(value) for value in re.findall(r"-?\d+", extra))
        elif extra:
            self.via = extra

    def text(self):
        points = " ".join(f"( {x} {y} )" for x, y in self.points)
        if self.taper:
            points = f"{self.taper} {points}"
        if self.rect:
            return f"{self.layer} {points} RECT ( {' '.join(str(v) for v in self.rect)} )"
        return f"{self.layer} {points}" + (f" {self.via}" if self.via else "")

    def key(self):
        return self.text()

    def shapes(self, widths, vias, rule_widths):
        shapes = []
        if len(self.points) >= 2:
            half = (widths[self.layer] if self.taper else rule_widths.get(self.layer, widths[self.layer])) // 2
            for (x1, y1), (x2, y2) in zip(self.points, self.points[1:]):
                shapes.append((self.layer, (min(x1, x2) - half, min(y1, y2) - half,
                                            max(x1, x2) + half, max(y1, y2) + half)))
        x, y = self.points[-1]
        if self.via:
            for layer, (x1, y1, x2, y2) in vias[self.via]:
                shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
        if self.rect:
            x1, y1, x2, y2 = self.rect
            shapes.append((self.layer, (x + x1, y + y1, x + x2, y + y2)))
        return shapes

    def layers(self, vias):
        if self.via:
            return {layer for layer, rect in vias[self.via]}
        return {self.layer}


class Geometry:
    def __init__(self, tech, lefs, design):
        self.order, self.widths, self.vias = read_tech(tech, design.dbu)
        self.macros = read_cells(lefs, design.dbu)
        self.design = design

    def pin_shapes(self, inst, pin):
        master, location, orient = self.design.components[inst]
        macro = self.macros[master]
        return [(layer, place_rect(rect, location, orient, macro["size"])) for layer, rect in macro["pins"][pin]]

    def element_shapes(self, net, element):
        return element.shapes(self.widths, self.vias, self.design.ndr_widths.get(net.rule, {}))


# Trim the wiring of a net to what joins its pins
# The wiring is a graph whose nodes are points on a layer: segments join two points, vias join a point on two
# layers, and a point whose shapes meet a pin ends there. Leaves that end on no pin of the net are taken off until
# none is left, then islands reaching fewer than two pins, and patches that no remaining wire touches.
def trim(net, geometry, departed):
    if not net.elements:
        return [], []
    if any(inst == "PIN" for inst, pin in net.pins):
        raise ValueError(f"net {net.name}: trimming a net with a port is not handled")
    edges = {}
    patches = {}
    for index, element in enumerate(net.elements):
        if element.rect:
            patches[index] = (element.layer,) + element.points[-1]
        elif element.via:
            layers = [layer for layer in geometry.order if layer in element.layers(geometry.vias)]
            metals = [layer for layer in layers if layer in geometry.widths and layer.startswith(("Metal", "TopMetal"))]
            x, y = element.points[-1]
            edges[index] = ((metals[0], x, y), (metals[-1], x, y))
        else:
            edges[index] = ((element.layer,) + element.points[0], (element.layer,) + element.points[-1])
    # Split segments at points of the same layer that lie inside them
    nodes = {node for pair in edges.values() for node in pair}
    for index, (first, second) in list(edges.items()):
        if first[0] != second[0]:
            edges[index] = [(first, second)]
            continue
        inside = [node for node in nodes if node[0] == first[0] and node not in (first, second)
                  and min(first[1], second[1]) <= node[1] <= max(first[1], second[1])
                  and min(first[2], second[2]) <= node[2] <= max(first[2], second[2])
                  and (first[1] == second[1] == node[1] or first[2] == second[2] == node[2])]
        if inside:
            chain = sorted([first, second] + inside, key=lambda node: (node[1], node[2]))
            edges[index] = [(a, b) for a, b in zip(chain, chain[1:])]
        else:
            edges[index] = [(first, second)]
    # Pins reached at each node
    # A pin that leaves and joins the net again gets a new branch, so its old one goes like any leaving pin's.
    remaining = [(inst, pin) for inst, pin in net.pins if (inst, pin) not in departed]
    terminal = defaultdict(set)
    touched_departed = []
    for index, element in enumerate(net.elements):
        shapes = geometry.element_shapes(net, element)
        for key in remaining + list(departed):
            pins = geometry.pin_shapes(*key)
            if any(a_layer == b_layer and touches(a, b) for a_layer, a in shapes for b_layer, b in pins):
                if index in edges:
                    for node in {n for pair in edges[index] for n in pair}:
                        if node[0] in {layer for layer, rect in pins}:
                            terminal[node].add(key)
    alive = {index for index in edges}

    def degree():
        count = defaultdict(int)
        for index in alive:
            for first, second in edges[index]:
                count[first] += 1
                count[second] += 1
        return count

    keep_pins = set(remaining)
    changed = True
    while changed:
        changed = False
        count = degree()
        for index in sorted(alive):
            ends = [node for pair in edges[index] for node in pair]
            if any(count[node] == 1 and not (terminal[node] & keep_pins) for node in ends):
                alive.discard(index)
                changed = True
                break
    # Islands reaching fewer than two pins
    adjacency = defaultdict(set)
    for index in alive:
        for first, second in edges[index]:
            adjacency[first].add((second, index))
            adjacency[second].add((first, index))
    seen = set()
    for start in list(adjacency):
        if start in seen:
            continue
        island, members, stack = set(), set(), [start]
        while stack:
            node = stack.pop()
            if node in island:
                continue
            island.add(node)
            for other, index in adjacency[node]:
                members.add(index)
                stack.append(other)
        seen |= island
        if len(set().union(*(terminal[node] & keep_pins for node in island))) < 2:
            alive -= members
    live_shapes = [shape for index in alive for shape in geometry.element_shapes(net, net.elements[index])]
    kept, removed = [], []
    for index, element in enumerate(net.elements):
        if index in patches:
            patch = geometry.element_shapes(net, element)
            stays = any(a_layer == b_layer and touches(a, b) for a_layer, a in patch for b_layer, b in live_shapes)
            (kept if stays else removed).append(element)
        else:
            (kept if index in alive else removed).append(element)
    # No wire that stays may touch a pin that left the net
    for element in kept:
        shapes = geometry.element_shapes(net, element)
        for key in departed:
            if any(a_layer == b_layer and touches(a, b) for a_layer, a in shapes
                   for b_layer, b in geometry.pin_shapes(*key)):
                raise ValueError(f"net {net.name}: {element.text()} stays and touches {'/'.join(key)}, "
                                 f"which left the net")
    return kept, removed


def edit(args):
    design = Def(args.def_file)
    geometry = Geometry(args.tech_lef, args.lef, design)
    edits = json.load(open(args.edits))
    nets = design.nets
    order = list(design.net_order)
    touched = []

    # Move each pin from its old net to its new one
    for item in edits:
        pin = (item["instance"], item["pin"])
        if item["from"] is not None:
            source = nets[item["from"]]
            if pin not in source.pins:
                sys.exit(f"metal route: FAIL {pin} is not on {item['from']}")
            source.pins.remove(pin)
            touched.append(item["from"])
        if item["to"] is not None:
            if item["to"] not in nets:
                nets[item["to"]] = Net(f"    - {item['to']} + USE SIGNAL ;")
                order.append(item["to"])
            nets[item["to"]].pins.append(pin)
            touched.append(item["to"])
    touched = list(dict.fromkeys(touched))

    # Trim the wiring that the moved pins leave behind
    removed_report = {}
    for name in touched:
        net = nets[name]
        departed = [(item["instance"], item["pin"]) for item in edits if item["from"] == name]
        kept, removed = trim(net, geometry, departed)
        net.elements = kept
        removed_report[name] = [element.text() for element in removed]
        print(f"metal route: {name}: {len(net.pins)} pins, kept {len(kept)} wire elements, trimmed {len(removed)}")
    empty = [name for name in order if not nets[name].pins]
    for name in empty:
        print(f"metal route: {name} has no pins left and is removed")
    order = [name for name in order if nets[name].pins]

    # Branches to route: each new pin of a touched net, joined to the nearest pin that the net keeps wired
    branches = {}
    joined = {}
    for name in touched:
        if name not in order:
            continue
        net = nets[name]
        new_pins = [(item["instance"], item["pin"]) for item in edits if item["to"] == name]
        wired = [pin for pin in net.pins if pin not in new_pins]
        if not new_pins:
            continue
        if len(net.pins) < 2:
            sys.exit(f"metal route: FAIL {name} keeps a single pin")

        def centre(pin):
            boxes = [rect for layer, rect in geometry.pin_shapes(*pin)]
            return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) // 2,
                    (min(b[1] for b in boxes) + max(b[3] for b in boxes)) // 2)
        ends = list(new_pins)
        if wired:
            ends.append(min(wired, key=lambda pin: min(abs(centre(pin)[0] - centre(new)[0]) +
                                                        abs(centre(pin)[1] - centre(new)[1]) for new in new_pins)))
            joined[name] = ends[-1]
        branches[name] = ends
        print(f"metal route: {name}: branch joins {' '.join('/'.join(pin) for pin in ends)}")

    # Patched DEF without the branches, and the scratch DEF that routes them
    with open(args.patched, "w") as output:
        output.write(design.text(nets, order))
    # The window holds the branches' pins and the whole wiring of their nets, which the frame must not cross
    points = [rect for name, ends in branches.items() for pin in ends for layer, rect in geometry.pin_shapes(*pin)]
    points += [rect for name in branches for element in nets[name].elements
               for layer, rect in geometry.element_shapes(nets[name], element)]
    margin = round(args.margin * design.dbu)
    window = (min(p[0] for p in points) - margin, min(p[1] for p in points) - margin,
              max(p[2] for p in points) + margin, max(p[3] for p in points) + margin)
    # Every other wire in the window is a blockage
    # A branch net whose wiring lies on Metal1 to Metal4 keeps it and every pin, so that the router joins the new
    # pin to that wiring. The router would route a net with wiring above Metal4 anew, so such a branch joins its
    # nearest wired pin alone, with the net's wiring as a blockage except where it lands on that pin.
    apart = set(args.apart.split(",")) - {""}
    whole = {name for name in branches if name not in apart
             and all(element.layers(geometry.vias) <= set(ALLOWED_LAYERS) for element in nets[name].elements)}
    for name in sorted(whole):
        print(f"metal route: {name}: routed with its wiring, which the router must keep")
    near = round(0.6 * design.dbu)
    joins = {name: [(a - near, b - near, c + near, d + near) for layer, (a, b, c, d) in geometry.pin_shapes(*pin)]
             for name, pin in joined.items() if name not in whole}
    blockages = []
    for name in order:
        net = nets[name]
        if name in whole:
            continue
        for element in net.elements:
            shapes = geometry.element_shapes(net, element)
            if any(touches(rect, join) for layer, rect in shapes for join in joins.get(name, [])):
                continue
            for layer, rect in shapes:
                if layer in ALLOWED_LAYERS and touches(rect, window):
                    blockages.append((layer, rect))
    # A frame of blockages keeps the branches inside the window, where every wire is a blockage
    frame = round(2 * design.dbu)
    x1, y1, x2, y2 = window
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
        for rect in ((x1 - frame, y1 - frame, x2 + frame, y1), (x1 - frame, y2, x2 + frame, y2 + frame),
                     (x1 - frame, y1, x1, y2), (x2, y1, x2 + frame, y2)):
            blockages.append((layer, rect))
    start, end = design.sections["NETS"]
    pins_start, pins_end = design.sections["PINS"]
    head = design.lines[:pins_start] + design.lines[pins_end + 1:start]
    text = []
    in_blockages = False
    for line in head:
        if line.startswith("BLOCKAGES"):
            count = int(line.split()[1])
            line = f"BLOCKAGES {count + len(blockages)} ;"
            in_blockages = True
        elif in_blockages and line.startswith("END BLOCKAGES"):
            text.extend(f"    - LAYER {layer} RECT ( {r[0]} {r[1]} ) ( {r[2]} {r[3]} ) ;" for layer, r in blockages)
            in_blockages = False
        text.append(line)
    text.append(f"NETS {len(branches)} ;")
    for name, ends in branches.items():
        if name in whole:
            text.append(nets[name].text())
        else:
            pins = " ".join(f"( {inst} {pin} )" for inst, pin in ends)
            text.append(f"    - {name} {pins} + USE SIGNAL ;")
    text.append("END NETS")
    text.extend(design.lines[end + 1:])
    with open(args.scratch, "w") as output:
        output.write("\n".join(text))
    report = {"touched": touched, "branches": {name: ["/".join(p) for p in ends] for name, ends in branches.items()},
              "joined_whole": sorted(whole),
              "trimmed": removed_report, "window": window, "blockages": len(blockages)}
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"metal route: {len(branches)} branches to route in a window of "
          f"{(x2 - x1) / design.dbu:.0f} x {(y2 - y1) / design.dbu:.0f} um, {len(blockages)} blockages")


# A new element that repeats the net's own wiring: the same via or patch, or a segment inside one of its segments
def covered(element, wiring):
    for other in wiring:
        if other.key() == element.key():
            return True
        # A via of the same cut layer at the same point joins the same metal
        if element.via and other.via and element.points[-1] == other.points[-1] and \
                element.via.split("_")[0] == other.via.split("_")[0]:
            return True
        if element.via or element.rect or other.via or other.rect or other.layer != element.layer:
            continue
        if len(element.points) != 2 or len(other.points) != 2:
            continue
        (x1, y1), (x2, y2) = element.points
        (a1, b1), (a2, b2) = other.points
        if x1 == x2 == a1 == a2 and min(b1, b2) <= min(y1, y2) and max(y1, y2) <= max(b1, b2):
            return True
        if y1 == y2 == b1 == b2 and min(a1, a2) <= min(x1, x2) and max(x1, x2) <= max(a1, a2):
            return True
    return False


# An element that the given wiring holds: the same via or patch, or a segment that collinear segments span
def spanned(element, wiring):
    if any(other.key() == element.key() for other in wiring):
        return True
    if element.via or element.rect or len(element.points) != 2:
        return False
    (x1, y1), (x2, y2) = element.points
    vertical = x1 == x2
    low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
    pieces = []
    for other in wiring:
        if other.via or other.rect or other.layer != element.layer or len(other.points) != 2:
            continue
        (a1, b1), (a2, b2) = other.points
        if vertical and a1 == a2 == x1:
            pieces.append((min(b1, b2), max(b1, b2)))
        elif not vertical and b1 == b2 == y1:
            pieces.append((min(a1, a2), max(a1, a2)))
    reach = low
    for start, end in sorted(pieces):
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


# What of a new element the net's own wiring does not hold already: nothing, the element, or the stretches of a
# segment that its collinear segments leave free
def uncovered(element, wiring):
    if covered(element, wiring) or spanned(element, wiring):
        return []
    if element.via or element.rect or len(element.points) != 2:
        return [element]
    (x1, y1), (x2, y2) = element.points
    vertical = x1 == x2
    low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
    pieces = []
    for other in wiring:
        if other.via or other.rect or other.layer != element.layer or len(other.points) != 2:
            continue
        (a1, b1), (a2, b2) = other.points
        if vertical and a1 == a2 == x1:
            pieces.append((min(b1, b2), max(b1, b2)))
        elif not vertical and b1 == b2 == y1:
            pieces.append((min(a1, a2), max(a1, a2)))
    free, reach = [], low
    for start, end in sorted(pieces):
        if end <= reach or start >= high:
            continue
        if start > reach:
            free.append((reach, start))
        reach = max(reach, end)
    if reach < high:
        free.append((reach, high))
    stretches = []
    for start, end in free:
        points = [(x1, start), (x1, end)] if vertical else [(start, y1), (end, y1)]
        piece = Element(element.layer, " ".join(f"( {x} {y} )" for x, y in points), None)
        piece.taper = element.taper
        stretches.append(piece)
    return stretches


# A branch routed apart from its net's wiring can land a via beside the net's own via on the same pin, their metal
# touching. Such a via and every point of the branch at it move onto the old via, so that the two coincide.
def snapped(elements, wiring, geometry):
    moves = {}
    for element in elements:
        if not element.via:
            continue
        shapes = element.shapes(geometry.widths, geometry.vias, {})
        for other in wiring:
            if not other.via or other.points[-1] == element.points[-1]:
                continue
            other_shapes = other.shapes(geometry.widths, geometry.vias, {})
            if {layer for layer, rect in shapes} == {layer for layer, rect in other_shapes} and \
                    any(a_layer == b_layer and touches(a, b) for a_layer, a in shapes for b_layer, b in other_shapes):
                moves[element.points[-1]] = other.points[-1]
    if not moves:
        return elements
    result = []
    for element in elements:
        points = [moves.get(point, point) for point in element.points]
        if len(points) == 2 and points[0] == points[1]:
            continue
        moved = Element(element.layer, " ".join(f"( {x} {y} )" for x, y in points),
                        element.via or (f"RECT ( {' '.join(str(v) for v in element.rect)} )" if element.rect else None))
        moved.taper = element.taper
        result.append(moved)
    return result


def splice(args):
    design = Def(args.patched)
    routed = Def(args.routed)
    geometry = Geometry(args.tech_lef, args.lef, design)
    whole = set(json.load(open(args.report))["joined_whole"])
    for name, net in routed.nets.items():
        # The router may split a kept segment where a branch joins it, and drop a patch where a branch adds metal,
        # but must keep every other wire and via; the splice keeps all of them
        # A tie net, whose stub at a spare the router may route again to reach the pin that stays on it, takes the
        # router's wiring as it is
        if name in whole:
            lost = [element for element in design.nets[name].elements
                    if not element.rect and not spanned(element, net.elements)]
            tie = any(design.components.get(inst, ("",))[0].startswith(("sg13g2_tiehi", "sg13g2_tielo"))
                      for inst, pin in design.nets[name].pins)
            if lost and tie:
                kept = [element for element in design.nets[name].elements if spanned(element, net.elements)]
                print(f"metal route: {name}: tie net routed again at its spares, {len(lost)} of its wire elements "
                      f"replaced")
                design.nets[name].elements = kept
            elif lost:
                print(f"metal route: the router changed {len(lost)} wire elements of {name}, such as "
                      f"{lost[0].text()}; route its branch apart from its wiring")
                with open(args.apart_list, "a") as listing:
                    listing.write(name + "\n")
                sys.exit(3)
        elements = net.elements if name in whole else snapped(net.elements, design.nets[name].elements, geometry)
        added = []
        for element in elements:
            added.extend(uncovered(element, design.nets[name].elements))
        for element in added:
            outside = element.layers(geometry.vias) - set(ALLOWED_LAYERS)
            if outside:
                sys.exit(f"metal route: FAIL branch of {name} uses {sorted(outside)}")
        design.nets[name].elements.extend(added)
        print(f"metal route: {name}: {len(added)} wire elements added")
    with open(args.output, "w") as output:
        output.write(design.text(design.nets, design.net_order))


# Compare two DEFs: cells, supplies and pins unchanged, wires changed only on the allowed layers
def compare(args):
    start = Def(args.start)
    final = Def(args.final)
    geometry = Geometry(args.tech_lef, args.lef, start)
    failed = False
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        a, b = start.sections[section], final.sections[section]
        if start.lines[a[0]:a[1] + 1] != final.lines[b[0]:b[1] + 1]:
            print(f"metal compare: FAIL section {section} differs")
            failed = True
    changed, layers = [], defaultdict(int)
    for name in sorted(set(start.nets) | set(final.nets)):
        before = {e.key(): e for e in start.nets[name].elements} if name in start.nets else {}
        after = {e.key(): e for e in final.nets[name].elements} if name in final.nets else {}
        pins_before = sorted(start.nets[name].pins) if name in start.nets else []
        pins_after = sorted(final.nets[name].pins) if name in final.nets else []
        if before.keys() == after.keys() and pins_before == pins_after:
            continue
        changed.append(name)
        for key in before.keys() ^ after.keys():
            element = before.get(key) or after.get(key)
            for layer in element.layers(geometry.vias):
                layers[layer] += 1
                if layer not in ALLOWED_LAYERS:
                    print(f"metal compare: FAIL {name}: {key} on {layer}")
                    failed = True
    print(f"metal compare: {len(changed)} nets changed: {' '.join(changed)}")

    # Added wires may touch nothing of another net: wires or cell pins
    owner = {pin: name for name, net in final.nets.items() for pin in net.pins}
    for name in changed:
        if name not in final.nets or name not in start.nets and not final.nets[name].elements:
            continue
        before = {e.key() for e in start.nets[name].elements} if name in start.nets else set()
        added = [e for e in final.nets[name].elements if e.key() not in before]
        shapes = [(layer, rect, e) for e in added for layer, rect in geometry.element_shapes(final.nets[name], e)]
        if not shapes:
            continue
        margin = 5 * final.dbu
        box = (min(r[0] for l, r, e in shapes) - margin, min(r[1] for l, r, e in shapes) - margin,
               max(r[2] for l, r, e in shapes) + margin, max(r[3] for l, r, e in shapes) + margin)
        for other_name, other in final.nets.items():
            if other_name == name:
                continue
            for element in other.elements:
                if not any(touches((x, y, x, y), box) for x, y in element.points) and len(element.points) < 2:
                    continue
                for layer, rect in geometry.element_shapes(other, element):
                    if touches(rect, box) and any(layer == l and touches(rect, r) for l, r, e in shapes):
                        print(f"metal compare: FAIL {name} touches {other_name} on {layer}")
                        failed = True
        for inst, (master, location, orient) in final.components.items():
            if not touches((location[0], location[1], location[0], location[1]),
                           (box[0] - 50 * final.dbu, box[1] - 50 * final.dbu, box[2], box[3])):
                continue
            for pin in geometry.macros.get(master, {"pins": {}})["pins"]:
                if owner.get((inst, pin)) == name:
                    continue
                for layer, rect in geometry.pin_shapes(inst, pin):
                    if any(layer == l and touches(rect, r) for l, r, e in shapes):
                        print(f"metal compare: FAIL {name} touches pin {inst}/{pin} on {layer}")
                        failed = True
    print("metal compare: wire elements added or removed by layer: " +
          ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    if args.expect is not None:
        expected = set(json.load(open(args.expect))["touched"])
        if set(changed) != expected:
            print(f"metal compare: FAIL the changed nets are not the patch's: "
                  f"{sorted(set(changed) ^ expected)}")
            failed = True
    print("metal compare: " + ("FAIL" if failed else "PASS cells, ports, supplies and blockages unchanged, "
                                                     "wires changed on Metal1 to Metal4 only, no added wire "
                                                     "touches another net"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("edit", "splice", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--tech-lef", required=True)
        command.add_argument("--lef", nargs="+", required=True)
    commands.choices["edit"].add_argument("--def", dest="def_file", required=True)
    commands.choices["edit"].add_argument("--edits", required=True)
    commands.choices["edit"].add_argument("--patched", required=True)
    commands.choices["edit"].add_argument("--scratch", required=True)
    commands.choices["edit"].add_argument("--report", required=True)
    commands.choices["edit"].add_argument("--margin", type=float, default=30)
    commands.choices["edit"].add_argument("--apart", default="", help="nets, with commas between them, whose branch "
                                          "is routed apart from their wiring")
    commands.choices["splice"].add_argument("--patched", required=True)
    commands.choices["splice"].add_argument("--routed", required=True)
    commands.choices["splice"].add_argument("--output", required=True)
    commands.choices["splice"].add_argument("--report", required=True, help="the edit step's report")
    commands.choices["splice"].add_argument("--apart-list", required=True, help="file that collects the nets whose "
                                            "wiring the router changed")
    commands.choices["compare"].add_argument("--start", required=True)
    commands.choices["compare"].add_argument("--final", required=True)
    commands.choices["compare"].add_argument("--expect")
    args = parser.parse_args()
    if args.command == "edit":
        edit(args)
    elif args.command == "splice":
        splice(args)
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
