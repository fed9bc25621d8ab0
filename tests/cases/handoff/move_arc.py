#!/usr/bin/env python3
"""Copy a Liberty timing model with one pin's arc moved by a fixed time."""

import argparse
import re
import sys


def shift_values(line, shift):
    return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda match: f"{float(match.group(0)) + shift:.5f}", line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related-pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ns")
    args = parser.parse_args()

    lines = open(args.input).read().split("\n")
    pin_header = f'pin("{args.pin}")'
    in_pin = False
    timing_start = None
    moved = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("pin("):
            in_pin = stripped.startswith(pin_header)
        if not in_pin:
            continue
        if stripped.startswith("timing()"):
            timing_start = index
        if timing_start is None or stripped != f"timing_type : {args.timing_type};":
            continue

        # Move every table entry of this timing group once its type and related pin match
        group = lines[timing_start:]
        depth = 0
        end = timing_start
        for offset, text in enumerate(group):
            depth += text.count("{") - text.count("}")
            if depth == 0:
                end = timing_start + offset
                break
        if f'related_pin : "{args.related_pin}";' not in "\n".join(lines[timing_start:end]):
            continue
        in_values = False
        for number in range(timing_start, end):
            if lines[number].strip().startswith("values("):
                in_values = True
            if in_values:
                head, _, rest = lines[number].partition("values(")
                lines[number] = head + ("values(" if _ else "") + shift_values(rest, args.shift)
                moved += 1
                if lines[number].rstrip().endswith(");"):
                    in_values = False
        timing_start = None

    if moved == 0:
        print(f"move_arc: FAIL no {args.timing_type} arc of {args.pin} against {args.related_pin} in {args.input}")
        return 1
    with open(args.output, "w") as target:
        target.write("\n".join(lines))
    print(f"move_arc: {args.timing_type} of {args.pin} against {args.related_pin} moved by {args.shift} ns "
          f"({moved} table rows) into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
