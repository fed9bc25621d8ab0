#!/usr/bin/env python3
"""Cell count of one level"""
import argparse
import re
import sys
from collections import Counter

# Scan twins, for the area that a scan netlist will take
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def read_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            area = re.search(r"\barea\s*:\s*([\d.]+)", text[match.end():match.end() + 3000])
            if area and match.group(1) not in areas:
                areas[match.group(1)] = float(area.group(1))
    return areas


def read_instances(path, top):
    text = open(path).read()
    body = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not body:
        sys.exit(f"count_cells: module {top} not found in {path}")
    counts = Counter()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body.group(1), re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--box", nargs="*", default=[], help="modules counted apart")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    counts = read_instances(args.netlist, args.top)
    print(f"count_cells: {sum(counts.values())} instances of {len(counts)} kinds in {args.top}")

    # Sort instances into kinds
    unknown = [name for name in counts if name not in areas and name not in args.box]
    if unknown:
        sys.exit("count_cells: no area for " + " ".join(sorted(unknown)))
    boxes = {name: counts[name] for name in args.box if name in counts}
    macros = {name: count for name, count in counts.items() if name.startswith("RM_IHPSG13")}
    cells = {name: count for name, count in counts.items() if name not in macros and name not in boxes}
    flops = {name: count for name, count in cells.items() if name in SCAN_TWINS or name.startswith("sg13g2_sdf")}
    missing_twins = [name for name in flops if name in SCAN_TWINS and SCAN_TWINS[name] not in areas]
    if missing_twins:
        sys.exit("count_cells: no scan twin area for " + " ".join(missing_twins))

    # Sum up
    cell_area = sum(areas[name] * count for name, count in cells.items())
    macro_area = sum(areas[name] * count for name, count in macros.items())
    scan_extra = sum((areas[SCAN_TWINS[name]] - areas[name]) * count
                     for name, count in flops.items() if name in SCAN_TWINS)
    buffers = sum(count for name, count in cells.items() if BUFFER.match(name))
    figures = [
        ("level", args.top),
        ("cells", sum(cells.values())),
        ("cells_without_buffers", sum(cells.values()) - buffers),
        ("buffers", buffers),
        ("flops", sum(flops.values())),
        ("clock_gates", sum(count for name, count in cells.items() if name in CLOCK_GATES)),
        ("macros", sum(macros.values())),
        ("boxes", " ".join(f"{name}:{count}" for name, count in sorted(boxes.items())) or "none"),
        ("cell_area_um2", f"{cell_area:.1f}"),
        ("cell_area_scan_um2", f"{cell_area + scan_extra:.1f}"),
        ("macro_area_um2", f"{macro_area:.1f}"),
    ]
    with open(args.output, "w") as out:
        for key, value in figures:
            out.write(f"{key} {value}\n")
            print(f"count_cells: {key} {value}")


if __name__ == "__main__":
    main()
