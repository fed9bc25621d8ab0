#!/usr/bin/env python3
"""Netlist copy without some output ports"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.input).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module header in {args.input}")
    ports = [port.strip() for port in header.group(1).split(",")]

    # Turn each port into a plain wire of the same width
    for port in args.port:
        if port not in ports:
            sys.exit(f"remove_ports: {args.input} has no port {port}")
        ports.remove(port)
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
        print(f"remove_ports: {port} is now an inner wire")

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
