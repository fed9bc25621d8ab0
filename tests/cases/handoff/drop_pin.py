#!/usr/bin/env python3
"""Copy a LEF abstract with one pin left out."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", required=True)
    args = parser.parse_args()

    text = open(args.input).read()
    pattern = rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n"
    text, count = re.subn(pattern, "", text, flags=re.S | re.M)
    if count != 1:
        print(f"drop_pin: FAIL {args.input} holds pin {args.pin} {count} times")
        return 1
    with open(args.output, "w") as target:
        target.write(text)
    print(f"drop_pin: {args.pin} left out of {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
