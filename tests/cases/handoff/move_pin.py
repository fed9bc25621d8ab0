#!/usr/bin/env python3
"""Copy a LEF abstract with one pin, or one shape of it, moved."""

import argparse
import re
import sys


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shape", type=int, help="move only this rectangle of the pin, counted from 0")
    parser.add_argument("--dx", type=float, default=0.0)
    parser.add_argument("--dy", type=float, default=0.0)
    args = parser.parse_args()

    text = open(args.input).read()
    pattern = rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n"
    found = list(re.finditer(pattern, text, re.S | re.M))
    if len(found) != 1:
        print(f"move_pin: FAIL {args.input} holds pin {args.pin} {len(found)} times")
        return 1
    block = found[0].group(0)

    # Shift the chosen rectangles
    rectangles = list(re.finditer(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block))
    chosen = rectangles if args.shape is None else rectangles[args.shape:args.shape + 1]
    if not chosen:
        print(f"move_pin: FAIL pin {args.pin} has no rectangle {args.shape}")
        return 1
    moved = block
    for match in reversed(chosen):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        replacement = (f"RECT  {number(x0 + args.dx)} {number(y0 + args.dy)} "
                       f"{number(x1 + args.dx)} {number(y1 + args.dy)} ;")
        moved = moved[:match.start()] + replacement + moved[match.end():]
        print(f"move_pin: {args.pin} {match.group(0)} to {replacement}")

    with open(args.output, "w") as target:
        target.write(text[:found[0].start()] + moved + text[found[0].end():])
    print(f"move_pin: {len(chosen)} rectangles of {args.pin} moved by ({args.dx:g}, {args.dy:g}) um into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
