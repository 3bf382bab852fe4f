#!/usr/bin/env python3
"""Write a copy of a finished top-level DEF that breaks the PLL's rules."""

import argparse
import re
import sys

FAULTS = ("cell", "wire", "strap", "bump", "place")


def find_pll(path):
    with open(path) as handle:
        for line in handle:
            match = re.search(r"^\s*-\s+(\S+)\s+core_pll\s.*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return match.group(1), int(match.group(2)), int(match.group(3))
    raise SystemExit(f"pll fault: no placed core_pll in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--fault", action="append", choices=FAULTS, required=True)
    parser.add_argument("--gds", nargs=2, metavar=("GDS", "OUT"),
                        help="also copy a GDS with an M3 box drawn over the PLL")
    args = parser.parse_args()

    name, x, y = find_pll(args.def_file)
    units = side = None
    faults = set(args.fault)
    done = set()
    section = None
    net = header = None
    with open(args.def_file) as source, open(args.out, "w") as target:
        for line in source:
            stripped = line.strip()
            if units is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", stripped)
                if match:
                    units = int(match.group(1))
                    # core_pll is 40 um square
                    side = 40 * units
            match = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
            if match:
                section = match.group(1)
            elif stripped.startswith("END "):
                section = None
            if stripped.startswith("- "):
                net, header = stripped.split()[1], stripped

            # the PLL moved 10 um east and 5 um south
            if "place" in faults and "place" not in done and section == "COMPONENTS" \
                    and re.match(rf"-\s+{re.escape(name)}\s+core_pll\b", stripped):
                line = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              lambda m: f"( {int(m.group(1)) + 10 * units} {int(m.group(2)) - 5 * units} )", line)
                print(f"place: {name} moved 10 um east and 5 um south")
                done.add("place")

            # a standard cell moved 5 um west of the PLL, into its ring
            if ("cell" in faults and "cell" not in done and section == "COMPONENTS"
                    and re.search(r"_ASAP7_75t_\w+\s+\+\s+PLACED", stripped)):
                line = re.sub(r"PLACED\s+\(\s*-?\d+\s+-?\d+\s*\)",
                              f"PLACED ( {x - 5 * units} {y + side // 2} )", line)
                print(f"cell: {stripped.split()[1]} moved to ({(x - 5 * units) / units:.3f}, "
                      f"{(y + side // 2) / units:.3f}) um")
                done.add("cell")

            # the VSSA bump moved 20 um west, off the PLL's pins
            if "bump" in faults and "bump" not in done and section == "PINS" and net == "VSSA" \
                    and re.search(r"\b(PLACED|FIXED)\s+\(", stripped):
                line = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              lambda m: f"( {int(m.group(1)) - 20 * units} {m.group(2)} )", line, count=1)
                print("bump: the VSSA pin moved 20 um west")
                done.add("bump")

            # an M3 segment of a signal net across the middle of the PLL
            if ("wire" in faults and "wire" not in done and section == "NETS"
                    and stripped.startswith("+ ROUTED") and f"( {name} " not in header):
                end = stripped.endswith(";")
                body = line.rstrip().rstrip(";").rstrip()
                middle = y + side // 2
                line = (f"{body}\n      NEW M3 ( {x + 5 * units} {middle} ) ( {x + side - 5 * units} {middle} )"
                        f"{' ;' if end else ''}\n")
                print(f"wire: M3 segment of net {net} across the PLL at y = {middle / units:.3f} um")
                done.add("wire")

            # a VDD stripe on M8 across the PLL
            if ("strap" in faults and "strap" not in done and section == "SPECIALNETS" and net == "VDD"
                    and stripped.startswith("+ ROUTED")):
                end = stripped.endswith(";")
                body = line.rstrip().rstrip(";").rstrip()
                middle = y + side // 2 + 5 * units
                line = (f"{body}\n      NEW M8 {16 * units // 10} + SHAPE STRIPE ( {x - 10 * units} {middle} ) "
                        f"( {x + side + 10 * units} {middle} ){' ;' if end else ''}\n")
                print(f"strap: VDD M8 stripe across the PLL at y = {middle / units:.3f} um")
                done.add("strap")

            target.write(line)
    missing = faults - done
    if missing:
        raise SystemExit(f"pll fault: could not apply {sorted(missing)} to {args.def_file}")

    if args.gds:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(args.gds[0])
        top = layout.top_cells()[0]
        # 30/0 is M3 drawing in the kit's layer map
        box = kdb.DBox((x + 5 * units) / units, (y + side // 2) / units,
                       (x + side - 5 * units) / units, (y + side // 2) / units + 0.018)
        top.shapes(layout.layer(30, 0)).insert(box)
        layout.write(args.gds[1])
        print(f"gds: M3 box {box} drawn over the PLL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
