#!/usr/bin/env python3
"""Withdrawn memory check"""
import gzip
import re
import sys

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def text_hits(path):
    pattern = re.compile(r"\b%s\b" % WITHDRAWN)
    hits = []
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            if pattern.search(line):
                hits.append(f"line {number}: {line.strip()[:120]}")
    return hits


def gds_hits(path):
    # Read the cell names with KLayout, since a GDS names its cells in binary records
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.each_cell()]
    print(f"check_withdrawn_macro: {path}: {len(names)} cells read")
    return [f"cell {name}" for name in names if WITHDRAWN in name]


def main():
    paths = sys.argv[1:]
    if not paths:
        print("usage: check_withdrawn_macro.py FILE.. (netlist, DEF or GDS)", file=sys.stderr)
        return 2
    found = 0
    for path in paths:
        kind = path[:-3] if path.endswith(".gz") else path
        try:
            if kind.endswith((".gds", ".gds2", ".oas")):
                hits = gds_hits(path)
            elif kind.endswith((".v", ".sv", ".def")):
                hits = text_hits(path)
            else:
                print(f"check_withdrawn_macro: {path}: not a netlist, DEF or GDS", file=sys.stderr)
                return 2
        except (OSError, ImportError, RuntimeError) as error:
            print(f"check_withdrawn_macro: {path}: cannot be read: {error}", file=sys.stderr)
            return 2
        for hit in hits:
            print(f"check_withdrawn_macro: {path}: names {WITHDRAWN}, {hit}")
        if not hits:
            print(f"check_withdrawn_macro: {path}: clean")
        found += len(hits)
    if found:
        print(f"check_withdrawn_macro: FAIL, {found} references to the withdrawn {WITHDRAWN}")
        return 1
    print(f"check_withdrawn_macro: {len(paths)} files name no {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
