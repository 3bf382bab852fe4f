#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S | re.M)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")

    # Port list
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"port {port} not found in {args.top}")
    kept = ", ".join(name for name in names if name not in args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declarations
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {args.top}")

    with open(args.output, "w") as sink:
        sink.write(text)


if __name__ == "__main__":
    main()
