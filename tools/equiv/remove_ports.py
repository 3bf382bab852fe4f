#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires,
and some input pins of instances tied low."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--tie-low", action="append", default=[], metavar="MODULE:PIN",
                        help="input pin of every instance of MODULE to connect to zeros")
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

    # Instance pins tied low
    for item in args.tie_low:
        module, pin = item.split(":")
        text = tie_low(text, module, pin)

    with open(args.output, "w") as sink:
        sink.write(text)


def tie_low(text, module, pin):
    """Connect PIN of every instance of MODULE to zeros of the same width."""
    instance = re.compile(r"^\s*%s\s+\S+\s*\(" % re.escape(module), re.M)
    connection = re.compile(r"\.%s\s*\(" % re.escape(pin))
    pieces = []
    position = 0
    found = 0
    for match in instance.finditer(text):
        end = text.index(");", match.end())
        pin_match = connection.search(text, match.end(), end)
        if not pin_match:
            sys.exit(f"instance of {module} at offset {match.start()} has no pin {pin}")
        close = text.index(")", pin_match.end())
        expression = text[pin_match.end():close].strip()
        if expression.startswith("{") and expression.endswith("}"):
            bits = [bit.strip() for bit in expression[1:-1].split(",")]
        else:
            bits = [expression]
        if any(":" in bit or "'" in bit for bit in bits):
            sys.exit(f"pin {pin} of a {module} is not a list of single nets: {expression}")
        pieces.append(text[position:pin_match.end()])
        pieces.append("{%d{1'b0}}" % len(bits))
        position = close
        found += 1
    if found == 0:
        sys.exit(f"no instance of {module} found")
    pieces.append(text[position:])
    return "".join(pieces)


if __name__ == "__main__":
    main()
