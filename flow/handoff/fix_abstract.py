#!/usr/bin/env python3
"""Cluster abstract for the chip: supplies on TopMetal2, obstructions inside the outline."""

import argparse
import re
import sys

SUPPLY_LAYER = "TopMetal2"


def clip(rect, width, height):
    x0, y0, x1, y1 = rect
    return (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.input).read().splitlines()
    size = next((re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lines if line.strip().startswith("SIZE")), None)
    if not size:
        print(f"fix_abstract: FAIL {args.input} has no SIZE")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    # Walk the file, tracking the section and the layer of each rectangle
    output = []
    pin = None
    supply = False
    in_obs = False
    layer = None
    dropped_pin_rects = 0
    dropped_layers = []
    clipped = 0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("PIN "):
            pin, supply = stripped.split()[1], False
        elif pin and stripped == f"END {pin}":
            pin = None
        elif pin and stripped in ("USE POWER ;", "USE GROUND ;"):
            supply = True
        elif stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        if stripped.startswith("LAYER ") and stripped.endswith(";") and len(stripped.split()) == 3:
            layer = stripped.split()[1]

            # Leave TopMetal2 free for the chip grid
            if in_obs and layer == SUPPLY_LAYER:
                dropped_layers.append(layer)
                continue

            # Keep the supply pins on TopMetal2 alone
            if pin and supply and layer != SUPPLY_LAYER:
                continue
        if stripped.startswith("RECT"):
            if in_obs and layer == SUPPLY_LAYER:
                continue
            if pin and supply and layer != SUPPLY_LAYER:
                dropped_pin_rects += 1
                continue
            if in_obs:
                rect = tuple(float(value) for value in stripped.split()[1:5])
                inside = clip(rect, width, height)
                if inside != rect:
                    clipped += 1
                    indent = line[: len(line) - len(line.lstrip())]
                    line = indent + "RECT  " + " ".join(number(value) for value in inside) + " ;"
        output.append(line)

    with open(args.output, "w") as target:
        target.write("\n".join(output) + "\n")
    print(f"fix_abstract: {len(dropped_layers)} obstruction layer(s) {sorted(set(dropped_layers))} left free, "
          f"{clipped} obstruction(s) clipped to {number(width)} x {number(height)} um, "
          f"{dropped_pin_rects} supply pin rectangle(s) off {SUPPLY_LAYER} moved under the obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
