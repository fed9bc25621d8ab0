#!/usr/bin/env python3
# Partition cell of a merged stream against its release record

import argparse
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "eco"))
from release_record import LAYER_PROPERTIES, Stream, kit_layer_names, layer_label, layer_order  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged stream of the top")
    parser.add_argument("--record", required=True, help="release record of the partition")
    parser.add_argument("--placements", type=int, help="times that the stream must place the partition cell")
    parser.add_argument("--layer-properties", default=str(LAYER_PROPERTIES), help="the kit's layer properties")
    parser.add_argument("--label", default="partition stream")
    args = parser.parse_args()

    started = time.time()
    label = args.label
    try:
        record = json.load(open(args.record))
        expected = record["layers"]
        cell = record["top"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{label}: FAIL cannot read the record {args.record}: {error}")
        return 1
    names = {key: entry["name"] for key, entry in expected.items() if entry.get("name")}
    if Path(args.layer_properties).exists():
        names.update(kit_layer_names(args.layer_properties))

    # Digest the partition cell as the top of its own tree
    try:
        stream = Stream(args.gds, cell)
    except ImportError:
        print(f"{label}: FAIL the klayout module is missing; run with the Python that has it (PYTHON_EXE)")
        return 1
    except (OSError, RuntimeError, ValueError) as error:
        print(f"{label}: FAIL cannot read {args.gds}: {error}")
        return 1
    print(f"{label}: read {args.gds} ({time.time() - started:.0f} s)")
    failed = False

    # Count the placements of the cell
    # A merge that renames the partition's layout leaves the recorded cell unplaced, so the count is checked
    # ahead of the digests.
    index = stream.top.cell_index()
    placed = sum(len(children.get(index, ())) for children in stream.placements.values())
    parents = sorted({stream.layout.cell(parent).name for parent, children in stream.placements.items()
                      if index in children})
    if args.placements is not None and placed != args.placements:
        print(f"{label}: FAIL {cell} is placed {placed} times, not {args.placements}")
        failed = True
    else:
        print(f"{label}: {cell} is placed {placed} times in {', '.join(parents) or 'no cell'}")

    # Compare every layer's digest with the record
    found = stream.layer_figures(names)
    keys = sorted(set(found) | set(expected), key=layer_order)
    differences = []
    for key in keys:
        now = found.get(key)
        before = expected.get(key)
        name = layer_label(key, names)
        if now is None:
            differences.append(f"{name} is missing from the cell")
        elif before is None:
            differences.append(f"{name} is not in the record ({now['shapes']} shapes)")
        elif now["sha256"] != before["sha256"]:
            counts = f"{now['shapes']} shapes, the record {before['shapes']}"
            if now.get("texts", 0) != before.get("texts", 0):
                counts += f"; {now.get('texts', 0)} texts, the record {before.get('texts', 0)}"
            differences.append(f"{name} differs ({counts})")
    if differences:
        print(f"{label}: FAIL layers: {len(differences)} of {len(keys)} differ")
        for line in differences:
            print(f"{label}:   {line}")
        failed = True
    else:
        print(f"{label}: PASS layers: all {len(keys)} layer digests of {cell} equal the record")

    print(f"{label}: {'FAIL' if failed else 'PASS'} {cell} in {args.gds} against {args.record} "
          f"({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
