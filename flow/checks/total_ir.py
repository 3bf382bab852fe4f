#!/usr/bin/env python3
"""Total static IR drop: the slice's own drop plus the top's drop at each slice."""

import argparse
import csv
import sys
from pathlib import Path

RAILS = {"VDD": 1.0, "VSS": -1.0}   # sign of the drop below (VDD) or above (VSS) the rail
RESULT_KEYS = ("level", "design", "corner", "parasitics", "power_mw",
               "supply_VDD_v", "supply_VSS_v")
OVERSHOOT_V = 1e-6


class Unreadable(Exception):
    pass


def read_result(folder, level):
    path = Path(folder) / "result.tsv"
    if not path.is_file():
        raise Unreadable(f"no result of the {level} run: {path}")
    result = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Unreadable(f"{path}: cannot read line {line.rstrip()!r}")
            result[fields[0]] = fields[1]
    missing = [key for key in RESULT_KEYS if key not in result]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    if result["level"] != level:
        raise Unreadable(f"{path} is the result of the {result['level']} run, not the {level} run")
    try:
        for key in ("power_mw", "supply_VDD_v", "supply_VSS_v"):
            result[key] = float(result[key])
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    return result


def read_voltages(folder, rail, nominal):
    """(instance, x, y, drop in V) for every pin of the rail."""
    path = Path(folder) / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Unreadable(f"no voltages of {rail}: {path}")
    pins = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        columns = ("Instance", "X location", "Y location", "Voltage")
        if reader.fieldnames is None or any(name not in reader.fieldnames for name in columns):
            raise Unreadable(f"{path}: columns {reader.fieldnames}, expected {', '.join(columns)}")
        for row in reader:
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                raise Unreadable(f"{path}: cannot read line {reader.line_num}")
            drop = RAILS[rail] * (nominal - volts)
            # A pin beyond its own rail means the run took another supply.
            if drop < -OVERSHOOT_V:
                raise Unreadable(f"{path}: {row['Instance']} at {volts} V lies beyond the rail's {nominal} V")
            pins.append((row["Instance"], x, y, drop))
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def verdict(value, limit):
    return "PASS" if value <= limit else "FAIL"


def judge(args):
    inner = read_result(args.slice, "slice")
    outer = read_result(args.decoder, "decoder")

    supply = inner["supply_VDD_v"] - inner["supply_VSS_v"]
    if supply <= 0:
        raise Unreadable(f"slice supply of {supply} V")
    for rail in RAILS:
        key = f"supply_{rail}_v"
        if inner[key] != outer[key]:
            raise Unreadable(f"{rail} is {inner[key]} V in the slice run and {outer[key]} V in the top run")
    if outer.get("block_design") != inner["design"]:
        raise Unreadable(f"the top run took its blocks as {outer.get('block_design')}, not {inner['design']}")
    try:
        block_mw = float(outer.get("block_mw", ""))
    except ValueError:
        raise Unreadable("the top run gives no power for its slices")
    if abs(block_mw - inner["power_mw"]) > 1e-3:
        raise Unreadable(f"the top run gave each slice {block_mw} mW, the slice run found {inner['power_mw']} mW")
    slices = outer.get("blocks", "").split()
    if not slices:
        raise Unreadable("the top run lists no slice instances")

    def percent(volts):
        return 100.0 * volts / supply

    print(f"supply {1e3 * supply:.1f} mV at {inner['corner']}")
    print(f"slice: {inner['power_mw']:.2f} mW with its memories, {inner['parasitics']} wires, "
          f"{inner.get('activity', 'default')} activity, {inner['database']}")
    print(f"top: {len(slices)} slices of {block_mw:.2f} mW, {outer['parasitics']} wires, "
          f"{outer.get('activity', 'default')} activity, {outer['database']}")

    lines = []
    failed = False
    for rail in RAILS:
        inner_pins = read_voltages(args.slice, rail, inner[f"supply_{rail}_v"])
        name, x, y, slice_drop = max(inner_pins, key=lambda pin: pin[3])
        lines.append(f"slice {inner['design']} {rail}: {1e3 * slice_drop:.2f} mV "
                     f"({percent(slice_drop):.2f}%) at {name} ({x:.2f}, {y:.2f}), "
                     f"share limit {args.slice_limit:g}%: "
                     f"{verdict(percent(slice_drop), args.slice_limit)} (for information)")

        # The voltage file has one row a pin, at the pin's worst node: for a
        # slice that is the worst of the nodes along its supply straps, as a
        # SPICE solve of the top's grid confirmed.
        worst = {}
        for name, x, y, drop in read_voltages(args.decoder, rail, outer[f"supply_{rail}_v"]):
            if name in slices and drop > worst.get(name, -1.0):
                worst[name] = drop
        missing = [name for name in slices if name not in worst]
        if missing:
            raise Unreadable(f"no {rail} pin voltages of {', '.join(missing)} in the top run")

        for name in slices:
            top_drop = worst[name]
            lines.append(f"top {name} {rail}: {1e3 * top_drop:.2f} mV ({percent(top_drop):.2f}%) "
                         f"at its pins, share limit {args.top_limit:g}%: "
                         f"{verdict(percent(top_drop), args.top_limit)} (for information)")
        for name in slices:
            total = slice_drop + worst[name]
            result = verdict(percent(total), args.limit)
            failed |= result != "PASS"
            lines.append(f"total {name} {rail}: {1e3 * slice_drop:.2f} + {1e3 * worst[name]:.2f} = "
                         f"{1e3 * total:.2f} mV ({percent(total):.2f}%), limit {args.limit:g}% "
                         f"({10 * args.limit * supply:.2f} mV): {result}")

    print("\n".join(lines))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="folder of the slice run")
    parser.add_argument("--decoder", required=True, help="folder of the top run")
    parser.add_argument("--limit", type=float, default=3.0, help="total drop in percent of the supply")
    parser.add_argument("--slice-limit", type=float, default=1.0, help="slice share, for information")
    parser.add_argument("--top-limit", type=float, default=2.0, help="top share, for information")
    args = parser.parse_args()

    # Exit 2 tells a check that could not run from one that failed (1).
    try:
        failed = judge(args)
    except Unreadable as error:
        print(f"total IR: {error}")
        print("TOTAL IR FAIL (not judged)")
        return 2
    print("TOTAL IR FAIL" if failed else "TOTAL IR PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
