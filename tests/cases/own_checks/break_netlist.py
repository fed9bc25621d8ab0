#!/usr/bin/env python3
"""Faulty copies of a routed netlist"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../../scripts/signoff"))
import netlist as nl  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--work", required=True)
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--cut-chain", action="store_true", help="tie the scan input of the first scan flop low")
fault.add_argument("--bypass-gates", action="store_true", help="replace every clock gate by a buffer")
fault.add_argument("--lose-reset", metavar="PORT", help="take the reset off the flop behind PORT and make it hold")
fault.add_argument("--bypass-skew", metavar="MEMORY",
                   help="replace the skew delay cells of the memory instance named so by buffers")
arguments = parser.parse_args()

with open(arguments.input) as handle:
    text = handle.read()


def instance_span(name):
    """Start and end of one instance statement"""
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    start = text.find(f" {escaped} (")
    if start < 0:
        start = text.find(f" {escaped}(")
    if start < 0:
        sys.exit(f"break_netlist: instance {name} not found")
    return start, text.index(";", start)


# Cut a chain
if arguments.cut_chain:
    match = re.search(r"\.SCD\(([^()]*)\)", text)
    if not match:
        sys.exit("break_netlist: no scan flop found")
    text = text[:match.start()] + ".SCD(1'b0)" + text[match.end():]
    print(f"break_netlist: scan input {match.group(1).strip()} of the first scan flop tied low")

# Bypass the clock gates
if arguments.bypass_gates:
    pattern = re.compile(r"sg13g2_s?lgcp_1 (\S+)\s*\(([^;]*)\);")
    count = 0

    def to_buffer(match):
        global count
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        count += 1
        return f"sg13g2_buf_1 {match.group(1)} (.A({pins['CLK']}), .X({pins['GCLK']}));"

    text = pattern.sub(to_buffer, text)
    print(f"break_netlist: {count} clock gates replaced by buffers")

# Lose a reset
if arguments.lose_reset:
    design = nl.load(arguments.input, arguments.top, arguments.liberty, [], arguments.work)
    bit = design.port_bit(arguments.lose_reset)
    while True:
        cell, pin, _ = design.drivers[bit]
        kind = design.type_of(cell)
        if nl.FLOP.match(kind):
            break
        pins = nl.repeater(kind)
        if pins is None:
            sys.exit(f"break_netlist: {arguments.lose_reset} is driven by {kind} {cell}, not by a flop")
        bit = design.bit(cell, pins[0])
    start, end = instance_span(cell)
    statement = text[start:end]
    output = re.search(r"\.Q\(([^()]*)\)", statement).group(1).strip()
    statement = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement)
    statement = re.sub(r"\.D\([^()]*\)", f".D({output})", statement)
    text = text[:start] + statement + text[end:]
    print(f"break_netlist: flop {cell} behind {arguments.lose_reset} has no reset and holds its value")

# Bypass a memory's skew delay cells
# The cells and nets keep their names, so the parasitics still annotate every net.
if arguments.bypass_skew:
    label = re.sub(r"[^A-Za-z0-9]+", "_", arguments.bypass_skew)
    text, count = re.subn(rf"\bsg13g2_dlygate4sd\d_1 (skew_{label}_\d+ )", r"sg13g2_buf_1 \1", text)
    if not count:
        sys.exit(f"break_netlist: no skew delay cell of {arguments.bypass_skew} found")
    print(f"break_netlist: {count} skew delay cells of {arguments.bypass_skew} replaced by buffers")

with open(arguments.output, "w") as handle:
    handle.write(text)
