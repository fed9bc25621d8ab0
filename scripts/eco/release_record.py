#!/usr/bin/env python3
# Record of a released level

import argparse
import hashlib
import json
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from start_record import REGISTER, read_components  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
LAYER_PROPERTIES = ROOT / "build/platform/ihp-sg13g2/sg13g2.lyp"
NET_SECTIONS = ("SPECIALNETS", "NETS")


def sha256(text):
    return hashlib.sha256(text.encode()).hexdigest()


# Netlist records from the DEF

def read_nets(path):
    nets = []
    section = None
    current = None
    collecting = False
    for number, line in enumerate(open(path), 1):
        if section is None:
            words = line.split()
            if len(words) == 3 and words[0] in NET_SECTIONS and words[2] == ";":
                section = words[0]
            continue
        if line.startswith("END " + section):
            section = None
            collecting = False
            continue
        words = line.split()
        if words and words[0] == "-":
            current = (section, words[1], [])
            nets.append(current)
            collecting = True
            words = words[2:]
        if not collecting:
            continue
        index = 0
        while index < len(words):
            if words[index] != "(":
                collecting = False
                break
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise ValueError(f"{path}:{number}: unparsed connection in net {current[1]}: {line.strip()}")
            current[2].append(f"{words[index + 1]} {words[index + 2]}")
            index += 4
    if section is not None:
        raise ValueError(f"{path}: {section} has no END line")
    return nets


def netlist_figures(path):
    components = read_components(path)
    registers = sorted(name for name, master, place in components if REGISTER.match(master))
    nets = read_nets(path)
    connections = sorted(f"{section} {name}: {' '.join(sorted(pins))}" for section, name, pins in nets)
    return {
        "cells": len(components),
        "registers": len(registers),
        "register_names_sha256": sha256("\n".join(registers)),
        "placement_sha256": sha256("\n".join(" ".join(item) for item in sorted(components))),
        "nets": len(nets),
        "net_pins": sum(len(pins) for section, name, pins in nets),
        "connectivity_sha256": sha256("\n".join(connections)),
    }


# Layer names of the kit

def kit_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0].strip()
        if re.fullmatch(r"\d+/\d+", source) and name:
            names[source] = name[:-len(".drawing")] if name.endswith(".drawing") else name
    return names


def layer_label(key, names):
    name = names.get(key)
    return f"{name} ({key})" if name else key


def layer_order(key):
    layer, datatype = key.split("/")
    return int(layer), int(datatype)


# Layer digests of a stream
# A flat merge of Metal1 alone (32 million shapes in the merged top) takes about seven minutes, so each cell's own
# shapes are merged and hashed once, and a cell's digest combines them with its children's digests and placements.
# The digest follows the geometry and hierarchy, never cell names, file order or time stamps. A placement or text
# that a cell holds twice counts once, because the flow's GDS merge adds the subcells that several memory layouts
# share (bit cells, periphery cells) into one cell again for each layout, which doubles or triples them. GDS
# properties (the net and instance names that the flow writes) are left out; the DEF's records cover them.

class Stream:
    def __init__(self, path, top=None):
        import klayout.db as db

        self.db = db
        self.path = str(path)
        self.layout = db.Layout()
        self.layout.read(self.path)
        if top:
            if not self.layout.has_cell(top):
                raise ValueError(f"{path} has no cell {top}")
            self.top = self.layout.cell(top)
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise ValueError(f"{path} has {len(tops)} top cells; name one")
            self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[f"{info.layer}/{info.datatype}"] = index
        self.dbu = self.layout.dbu
        self.placements = {}
        self.placement_sets = {}
        self.placement_sums = {}
        for cell_index in self.layout.each_cell_bottom_up():
            children = {}
            for instance in self.layout.cell(cell_index).each_inst():
                array = instance.cell_inst
                child = children.setdefault(array.cell_index, [])
                child.extend(db.ICplxTrans(trans) for trans in
                             (array.each_cplx_trans() if array.is_complex() else array.each_trans()))
            self.placements[cell_index] = children
            self.placement_sets[cell_index] = {
                child: {str(trans) for trans in transforms} for child, transforms in children.items()
            }
            self.placement_sums[cell_index] = {
                child: sha256("\n".join(sorted(placed))) for child, placed in self.placement_sets[cell_index].items()
            }
        self.cache = {}
        self.counts = {}

    def local_region(self, cell_index, key):
        if key not in self.layers:
            return self.db.Region()
        region = self.db.Region(self.layout.cell(cell_index).shapes(self.layers[key]))
        region.merge()
        return region

    def local_texts(self, cell_index, key):
        if key not in self.layers:
            return []
        shapes = self.layout.cell(cell_index).shapes(self.layers[key])
        return sorted({f"{shape.text_string} {shape.text_trans}" for shape in shapes.each(self.db.Shapes.STexts)})

    def cell_digests(self, key):
        if key in self.cache:
            return self.cache[key]
        digests = {}
        counts = {}
        if key in self.layers:
            layer = self.layers[key]
            for cell_index in self.layout.each_cell_bottom_up():
                local = []
                shapes = self.layout.cell(cell_index).shapes(layer)
                count = [0, 0]
                if not shapes.is_empty():
                    texts = sum(1 for shape in shapes.each(self.db.Shapes.STexts))
                    local = sorted(str(polygon) for polygon in self.local_region(cell_index, key).each())
                    local += self.local_texts(cell_index, key)
                    count = [shapes.size() - texts, texts]

                # Join children of equal content, such as the same via kept under two names
                groups = {}
                for child in self.placement_sums[cell_index]:
                    if child in digests:
                        groups.setdefault(digests[child], []).append(child)
                children = []
                for digest, members in groups.items():
                    if len(members) == 1:
                        placement = self.placement_sums[cell_index][members[0]]
                    else:
                        placed = set().union(*(self.placement_sets[cell_index][member] for member in members))
                        placement = sha256("\n".join(sorted(placed)))
                    children.append(f"{digest} {placement}")
                children.sort()

                if local or children:
                    digests[cell_index] = sha256("\n".join(local) + "\n--\n" + "\n".join(children))
                    for child in self.placement_sums[cell_index]:
                        if child in counts:
                            placed = len(self.placements[cell_index][child])
                            count = [count[0] + placed * counts[child][0], count[1] + placed * counts[child][1]]
                    counts[cell_index] = count
        self.cache[key] = digests
        self.counts[key] = counts
        return digests

    def layer_digest(self, key, cell=None):
        digest = self.cell_digests(key).get((cell or self.top).cell_index())
        return sha256(f"dbu {self.dbu:g}\n{digest}") if digest else None

    def layer_figures(self, names):
        figures = {}
        for key in sorted(self.layers, key=layer_order):
            digest = self.layer_digest(key)
            if digest is None:
                continue
            shapes, texts = self.counts[key][self.top.cell_index()]
            entry = {"name": names.get(key, ""), "shapes": shapes}
            if texts:
                entry["texts"] = texts
            entry["sha256"] = digest
            figures[key] = entry
        return figures


def build_path(path, build):
    path = Path(path).resolve()
    build = Path(build).resolve()
    return f"build/{path.relative_to(build)}" if path.is_relative_to(build) else path.name


# Check against a record

def compare(found, expected, names, label, shown=8):
    failed = False
    for key in ("cells", "registers", "register_names_sha256", "placement_sha256", "nets", "net_pins",
                "connectivity_sha256"):
        if key not in expected:
            print(f"{label}: FAIL {key} is missing from the record")
            failed = True
        elif found[key] != expected[key]:
            print(f"{label}: FAIL {key} is {found[key]}, the record gives {expected[key]}")
            failed = True
        else:
            print(f"{label}: PASS {key} {found[key]}")

    if "layers" not in expected:
        print(f"{label}: FAIL the record holds no layers")
        return False
    layers_found = found["layers"]
    layers_expected = expected["layers"]
    keys = sorted(set(layers_found) | set(layers_expected), key=layer_order)
    differences = []
    for key in keys:
        now = layers_found.get(key)
        before = layers_expected.get(key)
        name = layer_label(key, names)
        if now is None:
            differences.append(f"{name} is missing from the stream")
        elif before is None:
            differences.append(f"{name} is not in the record ({now['shapes']} shapes)")
        elif now["sha256"] != before["sha256"]:
            counts = f"{now['shapes']} shapes, the record {before['shapes']}"
            if now.get("texts", 0) != before.get("texts", 0):
                counts += f"; {now.get('texts', 0)} texts, the record {before.get('texts', 0)}"
            differences.append(f"{name} differs ({counts})")
    if differences:
        print(f"{label}: FAIL layers: {len(differences)} of {len(keys)} differ")
        for line in differences[:shown]:
            print(f"{label}:   {line}")
        if len(differences) > shown:
            print(f"{label}:   and {len(differences) - shown} more")
        failed = True
    else:
        print(f"{label}: PASS layers: all {len(keys)} layer digests equal the record")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell of the stream; the DEF's design by default")
    parser.add_argument("--record", required=True)
    parser.add_argument("--write", action="store_true", help="write the record instead of checking against it")
    parser.add_argument("--source", help="the build that the written record comes from")
    parser.add_argument("--layer-properties", default=str(LAYER_PROPERTIES), help="the kit's layer properties")
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder that the record names files in")
    parser.add_argument("--label", default="record")
    args = parser.parse_args()

    started = time.time()
    label = args.label
    if args.write and not args.source:
        print(f"{label}: FAIL --write needs --source")
        return 1

    # Read layer names
    names = {}
    if Path(args.layer_properties).exists():
        names = kit_layer_names(args.layer_properties)
    elif args.write:
        print(f"{label}: FAIL no layer properties at {args.layer_properties}")
        return 1

    # Read the DEF
    try:
        found = netlist_figures(args.def_file)
        design = re.search(r"^DESIGN (\S+) ;", open(args.def_file).read(4096), re.M)
    except (OSError, ValueError) as error:
        print(f"{label}: FAIL {error}")
        return 1
    top = args.top or (design.group(1) if design else None)
    print(f"{label}: {found['cells']} cells, {found['registers']} registers, {found['nets']} nets in {args.def_file} "
          f"({time.time() - started:.0f} s)")

    # Digest the stream
    try:
        stream = Stream(args.gds, top)
        found["layers"] = stream.layer_figures(names)
    except ImportError:
        print(f"{label}: FAIL the klayout module is missing; run with the Python that has it (PYTHON_EXE)")
        return 1
    except (OSError, RuntimeError, ValueError) as error:
        print(f"{label}: FAIL {error}")
        return 1
    print(f"{label}: {len(found['layers'])} layers in {args.gds}, top {stream.top.name} "
          f"({time.time() - started:.0f} s)")

    if args.write:
        record = {"source": args.source,
                  "generator": "scripts/eco/release_record.py --write",
                  "def": build_path(args.def_file, args.build),
                  "gds": build_path(args.gds, args.build),
                  "top": stream.top.name}
        record.update(found)
        with open(args.record, "w") as handle:
            json.dump(record, handle, indent=1)
            handle.write("\n")
        print(f"{label}: record written to {args.record}")
        return 0

    try:
        expected = json.load(open(args.record))
    except (OSError, ValueError) as error:
        print(f"{label}: FAIL {error}")
        return 1
    for key, entry in expected.get("layers", {}).items():
        if entry.get("name") and key not in names:
            names[key] = entry["name"]
    passed = compare(found, expected, names, label)
    print(f"{label}: {'PASS' if passed else 'FAIL'} against {args.record} ({time.time() - started:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
