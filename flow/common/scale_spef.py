#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor."""

import argparse
import sys


def scale_line(line, factor):
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    # Scale net totals and the entries of each CAP section
    nets = 0
    entries = 0
    in_caps = False
    with open(args.input) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                line = scale_line(line, args.factor)
                nets += 1
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                line = scale_line(line, args.factor)
                entries += 1
            target.write(line)

    # Refuse a file with nothing to scale
    if nets == 0 or entries == 0:
        print(f"scale_spef: FAIL {args.input} has {nets} nets and {entries} capacitances", file=sys.stderr)
        return 1
    print(f"scale_spef: {nets} nets and {entries} capacitances times {args.factor} into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
