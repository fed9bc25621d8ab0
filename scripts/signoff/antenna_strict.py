#!/usr/bin/env python3
"""Strict antenna check"""
import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The kit's deck credits a diode that only a higher metal joins, so a gate that a
# partition input drives can pass while its wire is charged before the diode is
# joined. Each edit below counts only diodes on the layer being checked.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
]
RATIO_TEXT = "area(#{var})"


def fail(message):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(1)


def write_deck(kit_deck, deck):
    text = open(kit_deck).read()
    for old, new in EDITS:
        if text.count(old) < 1:
            fail(f"the kit's deck has no '{old}' to edit")
        text = text.replace(old, new)
    if text.count(RATIO_TEXT) < 1:
        fail(f"the kit's deck has no '{RATIO_TEXT}' to edit")
    text = text.replace(RATIO_TEXT, "area(d) > 0.16 ? 0 : " + RATIO_TEXT)

    # Point the deck at the kit's rule folder, since the copy lies elsewhere
    lines = []
    found = False
    for line in text.splitlines():
        if line.strip().startswith("script_dir ="):
            line = f"script_dir = '{os.path.dirname(kit_deck)}'"
            found = True
        lines.append(line)
    if not found:
        fail("the kit's deck sets no script_dir")
    with open(deck, "w") as out:
        out.write("\n".join(lines) + "\n")


def count_markers(report):
    if not os.path.exists(report):
        fail(f"no report {report}")
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    counts = {}
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.exists(kit_deck):
        fail(f"no kit deck at {kit_deck}")
    if not os.path.exists(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict.drc")
    report = os.path.join(args.work, f"{args.top}.lyrdb")
    log = os.path.join(args.work, f"{args.top}.log")
    if os.path.exists(report):
        os.remove(report)
    write_deck(kit_deck, deck)

    # Run the deck flat over the whole GDS
    print(f"antenna_strict: {args.gds}, top cell {args.top}, log in {log}", flush=True)
    started = time.time()
    with open(log, "w") as out:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}",
                                  "-rd", f"topcell={args.top}", "-rd", f"report={report}"],
                                 stdout=out, stderr=subprocess.STDOUT)
    print(f"antenna_strict: deck exit {status} after {time.time() - started:.0f} s")
    if status != 0:
        fail(f"the deck ended with exit {status}")

    counts = count_markers(report)
    total = sum(counts.values())
    for category, count in sorted(counts.items()):
        print(f"antenna_strict: {count} markers of {category}")
    print(f"antenna_strict: {total} markers in {args.top}")
    if total:
        fail(f"{total} antenna markers in {args.top}")
    print("antenna_strict: PASS")


if __name__ == "__main__":
    main()
