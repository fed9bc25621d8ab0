#!/usr/bin/env python3
# Mask layers that a merged stream changes against a release record

import argparse
import json
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "eco"))
from release_record import LAYER_PROPERTIES, Stream, kit_layer_names, layer_label, layer_order  # noqa: E402

# A metal-only ECO may change these GDS layers alone, in any datatype
METAL_ONLY = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4"}
UPPER = {66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def layer_class(key):
    layer = int(key.split("/")[0])
    if layer in METAL_ONLY:
        return "metal-only"
    if layer in UPPER:
        return "above Metal4"
    return "base or marker"


# Changed area of one layer
# Cells whose digests agree hold equal geometry, so the XOR runs only where the two hierarchies part: the cells' own
# shapes that differ and the placements that one stream has and the other lacks.

def changed_areas(stream, reference, key):
    import klayout.db as db

    digests = stream.cell_digests(key)
    reference_digests = reference.cell_digests(key)
    candidates = db.Region()

    def placed(source, source_digests, cell_index):
        items = Counter()
        members = {}
        for child, transforms in source.placements[cell_index].items():
            digest = source_digests.get(child)
            if digest is None:
                continue
            for trans in transforms:
                item = (digest, str(trans))
                items[item] = 1
                members.setdefault(item, []).append((child, trans))
        return items, members

    def texts(source, cell_index):
        found = Counter()
        if key in source.layers:
            for shape in source.layout.cell(cell_index).shapes(source.layers[key]).each(db.Shapes.STexts):
                found[(shape.text_string, str(shape.text_trans))] = 1
        return found

    def child_box(source, child, trans):
        return source.layout.cell(child).bbox(source.layers[key]).transformed(trans)

    def visit(cell, reference_cell, trans):
        if digests.get(cell) == reference_digests.get(reference_cell):
            return

        # Own shapes and texts
        candidates.insert((stream.local_region(cell, key) ^ reference.local_region(reference_cell, key))
                          .transformed(trans))
        own_texts = texts(stream, cell)
        reference_texts = texts(reference, reference_cell)
        for string, text_trans in (own_texts - reference_texts) + (reference_texts - own_texts):
            point = db.Trans.from_s(text_trans).disp
            candidates.insert(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1).transformed(trans))

        # Placements in one stream alone
        items, members = placed(stream, digests, cell)
        reference_items, reference_members = placed(reference, reference_digests, reference_cell)
        reference_extra = {}
        for item, count in (reference_items - items).items():
            for child, child_trans in reference_members[item][:count]:
                name = reference.layout.cell(child).name
                reference_extra.setdefault((name, str(child_trans)), []).append(child)

        # Descend where the same cell stands in the same place in both
        for item, count in (items - reference_items).items():
            for child, child_trans in members[item][:count]:
                pair = reference_extra.get((stream.layout.cell(child).name, str(child_trans)))
                if pair:
                    visit(child, pair.pop(), trans * child_trans)
                else:
                    candidates.insert(child_box(stream, child, trans * child_trans))
        for (name, placement), children in reference_extra.items():
            for child in children:
                candidates.insert(child_box(reference, child, trans * db.ICplxTrans.from_s(placement)))

    visit(stream.top.cell_index(), reference.top.cell_index(), db.ICplxTrans())
    candidates.merge()
    if candidates.is_empty():
        return candidates, db.Region(), 0

    # XOR of both streams inside the candidate areas
    regions = []
    flat_texts = []
    for source in (stream, reference):
        region = db.Region()
        found = Counter()
        if key in source.layers:
            iterator = source.top.begin_shapes_rec(source.layers[key])
            iterator.region = candidates
            region = db.Region(iterator) & candidates
            iterator = source.top.begin_shapes_rec(source.layers[key])
            iterator.region = candidates
            for text in db.Texts(iterator).each():
                found[f"{text.string} {text.trans}"] = 1
        regions.append(region)
        flat_texts.append(found)
    changed = regions[0] ^ regions[1]
    changed.merge()
    moved_texts = sum(((flat_texts[0] - flat_texts[1]) + (flat_texts[1] - flat_texts[0])).values())
    return candidates, changed, moved_texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged stream to list")
    parser.add_argument("--record", required=True, help="record of the top of the release listed against")
    parser.add_argument("--against", required=True, help="the layout that the record holds, such as release 2.2")
    parser.add_argument("--partition-record", help="record of the partition, to name the level that differs")
    parser.add_argument("--reference", help="a rebuilt stream of the recorded release, to measure changed areas")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on a listed layer outside Metal1 to Metal4 and Via1 to Via3")
    parser.add_argument("--output", required=True, help="the mask list")
    parser.add_argument("--layer-properties", default=str(LAYER_PROPERTIES), help="the kit's layer properties")
    parser.add_argument("--label", default="mask list")
    args = parser.parse_args()

    started = time.time()
    label = args.label
    against = args.against
    try:
        record = json.load(open(args.record))
        expected = record["layers"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{label}: FAIL cannot read the record {args.record}: {error}")
        return 1
    names = {key: entry["name"] for key, entry in expected.items() if entry.get("name")}
    if Path(args.layer_properties).exists():
        names.update(kit_layer_names(args.layer_properties))

    # Digest the stream, and the reference where one is given
    streams = {}
    for role, path in (("stream", args.gds), ("reference", args.reference)):
        if path is None:
            continue
        try:
            streams[role] = Stream(path, record.get("top"))
        except ImportError:
            print(f"{label}: FAIL the klayout module is missing; run with the Python that has it (PYTHON_EXE)")
            return 1
        except (OSError, RuntimeError, ValueError) as error:
            print(f"{label}: FAIL cannot read the {role} {path}: {error}")
            return 1
        print(f"{label}: read the {role} {path} ({time.time() - started:.0f} s)")
    stream = streams["stream"]
    reference = streams.get("reference")

    # Hold the reference to the record
    keys = sorted(set(expected) | set(stream.layers) | set(reference.layers if reference else ()), key=layer_order)
    if reference:
        off_record = [key for key in keys if reference.layer_digest(key) != (expected.get(key) or {}).get("sha256")]
        if off_record:
            print(f"{label}: FAIL the reference differs from the record ({record.get('source', args.record)}) in "
                  f"{len(off_record)} layers, such as {layer_label(off_record[0], names)}; it is not {against}")
            return 1
        print(f"{label}: the reference equals the record on all {len(expected)} layers")

    # Find the layers whose digests differ from the record
    differing = [key for key in keys if stream.layer_digest(key) != (expected.get(key) or {}).get("sha256")]
    print(f"{label}: {len(differing)} of {len(keys)} layer digests differ from the record "
          f"({time.time() - started:.0f} s)")

    # Compare the partition's cell with its own record
    if args.partition_record:
        try:
            partition_record = json.load(open(args.partition_record))
            partition_layers = partition_record["layers"]
        except (OSError, ValueError, KeyError) as error:
            print(f"{label}: FAIL cannot read the record {args.partition_record}: {error}")
            return 1
        partition = stream.layout.cell(partition_record.get("top", ""))
        if partition is None:
            print(f"{label}: FAIL the stream holds no cell {partition_record.get('top')}")
            return 1
        partition_keys = sorted(set(partition_layers) | set(stream.layers), key=layer_order)
        partition_differing = [key for key in partition_keys if stream.layer_digest(key, partition)
                               != (partition_layers.get(key) or {}).get("sha256")]
        if partition_differing:
            print(f"{label}: the partition {partition.name} differs from its record in {len(partition_differing)} "
                  "layers: " + ", ".join(layer_label(key, names) for key in partition_differing))
        else:
            print(f"{label}: the partition {partition.name} equals its record on all {len(partition_layers)} layers")

    # List each layer, measured against the reference where one is given
    # A digest also follows the hierarchy, so a layer whose merged shapes and texts equal the reference's (a well
    # under a moved cell that its neighbours cover, say) needs no new mask and is left off the list. Without a
    # reference such a layer stays listed.
    listed = []
    lines = []
    missing = []
    dbu = stream.dbu
    stream_figures = stream.layer_figures(names)
    for key in differing:
        if reference is None:
            now = stream_figures.get(key)
            before = expected.get(key)
            if now is None:
                missing.append(key)
                continue
            change = "new layer" if before is None else "changed"
            counts = f"{now['shapes']:10d} shapes {now.get('texts', 0):9d} texts"
            if before is not None:
                counts += f", the record {before['shapes']} shapes {before.get('texts', 0)} texts"
            line = f"{layer_label(key, names):<28} {layer_class(key):<15} {change:<10} {counts}"
        else:
            candidates, changed, moved_texts = changed_areas(stream, reference, key)
            if changed.is_empty() and moved_texts == 0:
                print(f"{label}: {layer_label(key, names)} differs in hierarchy alone, with equal shapes and texts")
                continue
            box = changed.bbox() if not changed.is_empty() else candidates.bbox()
            where = f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f})"
            line = (f"{layer_label(key, names):<28} {layer_class(key):<15} {changed.area() * dbu * dbu:12.3f} um2 "
                    f"{changed.count():7d} polygons {moved_texts:5d} texts  in {where}")
        listed.append(key)
        lines.append(line)
        print(f"{label}: {line}")
    with open(args.output, "w") as handle:
        handle.write(f"# Mask layers of {args.gds} that differ from {against} ({args.record})\n")
        if reference is None:
            handle.write("# layer, class, change, shapes and texts of the stream and of the record\n")
        else:
            handle.write(f"# layer, class, XOR area against {args.reference}, XOR polygons, changed texts, "
                         "extent\n")
        for line in lines:
            handle.write(line + "\n")
    print(f"{label}: list of {len(listed)} layers written to {args.output} ({time.time() - started:.0f} s)")

    # Layers of the record that the stream lacks
    # Every mask of the recorded release is drawn again by the next, so a layer that the stream lacks means a
    # stream that lost part of its layout (an unmerged block, say), never a mask to drop.
    if missing:
        print(f"{label}: FAIL the stream lacks {len(missing)} layers of {against}: "
              + ", ".join(layer_label(key, names) for key in missing))
        return 1

    # Metal-only rule, for a release that changes the metal layers alone
    if args.metal_only:
        refused = [key for key in listed if layer_class(key) != "metal-only"]
        if refused:
            print(f"{label}: FAIL {len(refused)} listed layers lie outside Metal1 to Metal4 and Via1 to Via3: "
                  + ", ".join(layer_label(key, names) for key in refused))
            return 1
    if not listed:
        print(f"{label}: PASS the stream's masks equal {against}'s on every layer")
    elif args.metal_only:
        print(f"{label}: PASS every listed layer lies within Metal1 to Metal4 and Via1 to Via3")
    else:
        base = sum(1 for key in listed if layer_class(key) == "base or marker")
        print(f"{label}: PASS {len(listed)} layers listed, {base} of them base or marker layers, on a full mask set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
