#!/usr/bin/env python3
"""SLVT share of the standard cells in placed DEFs."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_def(path):
    design = None
    masters = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters[fields[2]] += 1
    if design is None or not masters:
        sys.exit(f"slvt share: no design or no components in {path}")
    return design, masters


def count(masters):
    cells = slvt = macros = physical = 0
    for master, number in masters.items():
        match = CELL.match(master)
        if not match:
            macros += number
        elif match.group(1).startswith(PHYSICAL):
            physical += number
        else:
            cells += number
            if match.group(2) == "SL":
                slvt += number
    return cells, slvt, macros, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
    args = parser.parse_args()

    levels = {}
    failed = False
    for path in args.defs:
        design, masters = read_def(path)
        cells, slvt, macros, physical = count(masters)
        if cells == 0:
            sys.exit(f"slvt share: no standard cells in {path}")
        share = 100.0 * slvt / cells
        verdict = "pass" if share <= args.limit else "FAIL"
        failed |= verdict != "pass"
        levels[design] = (masters, cells, slvt)
        print(f"{design}: {slvt} of {cells} standard cells SLVT ({share:.2f}%), limit {args.limit:g}%:"
              f" {verdict} ({macros} macros, {physical} taps and fill left out)")

    # whole chip, where a level places another as a macro
    for design, (masters, cells, slvt) in levels.items():
        inner = [(name, masters[name]) for name in levels if name != design and masters[name]]
        if not inner:
            continue
        for name, copies in inner:
            cells += copies * levels[name][1]
            slvt += copies * levels[name][2]
        share = 100.0 * slvt / cells
        verdict = "pass" if share <= args.limit else "FAIL"
        failed |= verdict != "pass"
        parts = " + ".join(f"{copies} x {name}" for name, copies in inner)
        print(f"{design} with {parts}: {slvt} of {cells} standard cells SLVT ({share:.2f}%): {verdict}")

    print("SLVT FAIL" if failed else "SLVT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
