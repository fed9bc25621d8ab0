#!/usr/bin/env python3
"""Outline of a partition: the trial one from its synthesis, the frozen one from a routed cell area"""
import argparse
import math

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def read_figures(path):
    figures = {}
    for line in open(path):
        key, _, value = line.strip().partition(" ")
        figures[key] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell count of the level")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--growth", type=float, default=1.0, help="factor on the scan cell area")
    parser.add_argument("--cell-area", type=float,
                        help="routed standard-cell area in um2, fill left out; replaces the synthesized area and growth")
    parser.add_argument("--width-excess", type=float, required=True, help="W - H in um")
    parser.add_argument("--margin-x", type=float, required=True)
    parser.add_argument("--margin-y", type=float, required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--make", required=True)
    args = parser.parse_args()

    figures = read_figures(args.cells)
    scan_area = float(figures["cell_area_scan_um2"])
    macro_area = float(figures["macro_area_um2"])

    # Size the core for the target utilization
    if args.cell_area is not None:
        if args.growth != 1.0:
            parser.error("--growth applies only to the synthesized area")
        cell_area = args.cell_area
    else:
        cell_area = scan_area * args.growth
    core_area = (cell_area + macro_area) / args.utilization
    height = (-args.width_excess + math.sqrt(args.width_excess ** 2 + 4 * core_area)) / 2
    height = math.ceil(height / ROW_HEIGHT) * ROW_HEIGHT
    width = math.ceil((height + args.width_excess) / SITE_WIDTH) * SITE_WIDTH
    utilization = (cell_area + macro_area) / (width * height)

    # Place the core inside the die
    die_width = width + 2 * args.margin_x
    die_height = height + 2 * args.margin_y
    core_box = (args.margin_x, args.margin_y, args.margin_x + width, args.margin_y + height)
    lines = [
        ("scan_cell_area_um2", f"{scan_area:.1f}"),
        ("growth", f"{args.growth:.3f}"),
        ("source", "routed cell area" if args.cell_area is not None else "synthesized cell area with growth"),
        ("cell_area_um2", f"{cell_area:.1f}"),
        ("macro_area_um2", f"{macro_area:.1f}"),
        ("target_utilization", f"{args.utilization:.3f}"),
        ("core_width_um", f"{width:.2f}"),
        ("core_height_um", f"{height:.2f}"),
        ("core_area_um2", f"{width * height:.1f}"),
        ("utilization", f"{utilization:.4f}"),
        ("die_width_um", f"{die_width:.2f}"),
        ("die_height_um", f"{die_height:.2f}"),
    ]
    with open(args.text, "w") as out:
        for key, value in lines:
            out.write(f"{key} {value}\n")
            print(f"outline: {key} {value}")
    with open(args.make, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write("export CORE_AREA = " + " ".join(f"{value:.2f}" for value in core_box) + "\n")


if __name__ == "__main__":
    main()
