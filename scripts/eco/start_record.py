#!/usr/bin/env python3
# Record of an ECO's start database

import argparse
import hashlib
import json
import re
import sys

REGISTER = re.compile(r"^sg13g2_s?dfr")
FENCE = re.compile(r"core_enable|fence_drops|acknowledge_owed|wait_cycles|access_timed_out")


def read_components(path):
    components = []
    inside = False
    statement = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        place = "unplaced"
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = " ".join(words[at:at + 5])
        components.append((words[1], words[2], place))
    return components


def figures(path):
    components = read_components(path)
    registers = sorted(name for name, master, place in components if REGISTER.match(master))
    placement = hashlib.sha256("\n".join(" ".join(item) for item in sorted(components)).encode()).hexdigest()
    return {
        "cells": len(components),
        "registers": len(registers),
        "register_names_sha256": hashlib.sha256("\n".join(registers).encode()).hexdigest(),
        "placement_sha256": placement,
    }, [name for name in registers if FENCE.search(name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--write", action="store_true", help="write the record instead of checking against it")
    parser.add_argument("--label", default="start")
    args = parser.parse_args()

    found, fence = figures(args.def_file)
    print(f"{args.label}: {found['cells']} cells, {found['registers']} registers in {args.def_file}")
    if args.write:
        with open(args.record, "w") as record:
            json.dump(found, record, indent=1)
            record.write("\n")
        print(f"{args.label}: record written to {args.record}")
        return 0
    failed = False
    if fence:
        print(f"{args.label}: FAIL the start holds {len(fence)} fence registers, such as {fence[0]}")
        failed = True
    expected = json.load(open(args.record))
    for key, value in expected.items():
        if found.get(key) != value:
            print(f"{args.label}: FAIL {key} is {found.get(key)}, the record gives {value}")
            failed = True
    if failed:
        return 1
    print(f"{args.label}: PASS cell count, register list and placement equal the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
