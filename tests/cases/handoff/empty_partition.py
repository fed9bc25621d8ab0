#!/usr/bin/env python3
"""Copy a GDS with one cell's layout taken out, as an unmerged stream would leave it."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    cell = layout.cell(args.cell)
    if cell is None or cell.is_empty():
        print(f"empty_partition: FAIL {args.input} has no drawn cell {args.cell}")
        return 1
    cell.clear()
    layout.write(args.output)
    print(f"empty_partition: {args.cell} emptied into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
