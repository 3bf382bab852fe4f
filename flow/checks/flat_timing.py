#!/usr/bin/env python3
"""Judge the figures of the flat timing sessions against their limits."""

import argparse
import sys
from pathlib import Path

KEYS = ("corner", "top", "clock", "source", "setup_slack", "hold_slack", "insertion",
        "skew", "registers", "unannotated")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) == 2:
                figures[fields[0]] = fields[1].strip()
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    for key in ("setup_slack", "hold_slack", "insertion", "skew"):
        figures[key] = float(figures[key])
    for key in ("registers", "unannotated"):
        figures[key] = int(figures[key])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", type=Path, help="folder with one subfolder a corner")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--insertion-limit", type=float, required=True, help="ps")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps")
    args = parser.parse_args()

    # Setup is judged at the slow corner and hold at the fast one.
    rows = []
    heading = "flat timing"
    for corner in args.corners:
        path = args.work / corner / "figures.txt"
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            rows.append((f"{corner} corner", "not read", "", False))
            print(f"flat timing: {error}", file=sys.stderr)
            continue
        if figures["corner"] != corner:
            rows.append((f"{corner} corner", figures["corner"], corner, False))
            continue
        heading = f"flat timing of {figures['top']}, {figures['clock']} from {figures['source']}"
        if corner == "slow":
            slack = figures["setup_slack"]
            rows.append(("setup slack, slow", f"{slack:.1f} ps", ">= 0", slack >= 0))
        if corner == "fast":
            slack = figures["hold_slack"]
            rows.append(("hold slack, fast", f"{slack:.1f} ps", ">= 0", slack >= 0))
        rows.append((f"insertion delay, {corner}", f"{figures['insertion']:.1f} ps",
                     f"<= {args.insertion_limit:g}", figures["insertion"] <= args.insertion_limit))
        rows.append((f"clock skew, {corner}", f"{figures['skew']:.1f} ps",
                     f"<= {args.skew_limit:g}", figures["skew"] <= args.skew_limit))
        rows.append((f"unannotated drivers, {corner}", str(figures["unannotated"]), "0",
                     figures["unannotated"] == 0))

    lines = [heading]
    for name, value, limit, passed in rows:
        lines.append(f"{name:<28} {value:>12} {limit:>8}  {'PASS' if passed else 'FAIL'}")
    failed = not rows or not all(row[3] for row in rows)
    lines.append("flat timing: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (args.work / "summary.txt").write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
