#!/usr/bin/env python3
"""Judge the figures of the flat timing sessions against their limits."""

import argparse
import re
import sys
from pathlib import Path

KEYS = ("mode", "corner", "top", "clock", "source", "setup_slack", "hold_slack", "setup_path",
        "hold_path", "insertion", "skew", "registers", "unannotated")


def read_figures(path):
    figures = {"stream": [], "boundary": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) != 2:
                continue
            key, value = fields[0], fields[1].strip()
            if key in ("stream", "boundary"):
                figures[key].append(value.split())
            else:
                figures[key] = value
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    for key in ("setup_slack", "hold_slack", "insertion", "skew"):
        figures[key] = float(figures[key])
    for key in ("registers", "unannotated"):
        figures[key] = int(figures[key])
    streams = {}
    for clock, direction, check, slack, start, end in figures["stream"]:
        streams[(clock, direction, check)] = (float(slack), start, end)
    figures["stream"] = streams
    boundaries = {}
    for interface, direction, setup, hold, outside, pin, start, end in figures["boundary"]:
        boundaries[(interface, direction)] = {
            "setup": float(setup), "hold": float(hold), "outside": float(outside), "pin": pin,
            "start": start, "end": end}
    figures["boundary"] = boundaries
    return figures


def read_budgets(path):
    """The slice's func budgets, {(interface, direction): ps}, from its budget table."""
    budgets = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if re.match(r"^set port_budgets \{", line):
            inside = True
        elif inside and line.strip() == "}":
            break
        elif inside:
            match = re.match(r"^\s*(\w+)\s+(input|output)\s+([\d.]+)\s", line)
            if match:
                budgets[(match[1], match[2])] = float(match[3])
    if not budgets:
        raise ValueError(f"{path} has no port_budgets table")
    return budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", type=Path, help="folder with one subfolder a mode, and in it one a corner")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--insertion-limit", type=float, required=True, help="ps")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps")
    parser.add_argument("--stream-clocks", nargs="*", default=[])
    parser.add_argument("--interfaces", nargs="*", default=[])
    parser.add_argument("--slice-sdc", type=Path, help="slice SDC with the port budget table")
    args = parser.parse_args()

    # Only a decoder session sets the boundary against the slice's budgets.
    # A slice timed alone meets its own budgets by construction.
    budgets = {}
    if args.slice_sdc:
        try:
            budgets = read_budgets(args.slice_sdc)
        except (OSError, ValueError) as error:
            print(f"flat timing: {error}", file=sys.stderr)

    # Setup and hold in every mode at every corner. Insertion counts from the
    # PLL pin, so it is judged in func mode only, as are the streams and the
    # slice boundary. Each interface's boundary is judged for setup at the
    # slow corner and hold at the fast one.
    rows = []
    paths = []
    boundary_rows = []
    heading = "flat timing"
    for mode in args.modes:
        for corner in args.corners:
            where = f"{mode} {corner}"
            path = args.work / mode / corner / "figures.txt"
            try:
                figures = read_figures(path)
            except (OSError, ValueError) as error:
                rows.append(("session", where, "not read", "", False))
                print(f"flat timing: {error}", file=sys.stderr)
                continue
            if (figures["mode"], figures["corner"]) != (mode, corner):
                rows.append(("session", where, f"{figures['mode']} {figures['corner']}", where, False))
                continue
            if mode == "func":
                heading = f"flat timing of {figures['top']}, {figures['clock']} from {figures['source']}"

            for check in ("setup", "hold"):
                slack = figures[f"{check}_slack"]
                rows.append((f"{check} slack", where, f"{slack:.1f} ps", ">= 0", slack >= 0))
                paths.append(f"{check} {where}: {figures[f'{check}_path']}")
            if mode == "func":
                rows.append(("insertion delay", where, f"{figures['insertion']:.1f} ps",
                             f"<= {args.insertion_limit:g}", figures["insertion"] <= args.insertion_limit))
            rows.append(("clock skew", where, f"{figures['skew']:.1f} ps",
                         f"<= {args.skew_limit:g}", figures["skew"] <= args.skew_limit))
            rows.append(("unannotated drivers", where, str(figures["unannotated"]), "0",
                         figures["unannotated"] == 0))

            if mode == "func":
                for clock in args.stream_clocks:
                    for direction in ("input", "output"):
                        for check in ("setup", "hold"):
                            name = f"{clock} {direction} {check}"
                            found = figures["stream"].get((clock, direction, check))
                            if found is None:
                                rows.append((name, where, "missing", ">= 0", False))
                                continue
                            slack, start, end = found
                            rows.append((name, where, f"{slack:.1f} ps", ">= 0", slack >= 0))
                            paths.append(f"{name} {where}: {slack:.2f} {start} {end}")

            seen = set()
            for interface in args.interfaces if mode == "func" else []:
                for direction in ("input", "output"):
                    found = figures["boundary"].get((interface, direction))
                    if found is None:
                        continue
                    seen.add(interface)
                    check = {"slow": "setup", "fast": "hold"}.get(corner)
                    if check:
                        slack = found[check]
                        rows.append((f"{interface} {direction} {check}", where, f"{slack:.1f} ps",
                                     ">= 0", slack >= 0))
                    budget = budgets.get((interface, direction))
                    if corner == "slow" and args.slice_sdc:
                        outside = found["outside"]
                        if budget is None:
                            rows.append((f"{interface} {direction} budget", where, f"{outside:.1f} ps",
                                         "none", False))
                        else:
                            rows.append((f"{interface} {direction} budget", where, f"{outside:.1f} ps",
                                         f"<= {budget:g}", outside <= budget))
                    boundary_rows.append((interface, direction, where,
                                          "" if budget is None else f"{budget:g}",
                                          f"{found['outside']:.1f}", f"{found['setup']:.1f}",
                                          f"{found['hold']:.1f}", found["pin"]))
                if interface not in seen:
                    rows.append((f"{interface} boundary", where, "no pins", "", False))

    lines = [heading]
    for name, where, value, limit, passed in rows:
        lines.append(f"{name + ', ' + where:<40} {value:>12} {limit:>9}  {'PASS' if passed else 'FAIL'}")
    if boundary_rows:
        lines.append("")
        lines.append("slice boundary (ps): the slice's input or output delay, the delay the outside")
        lines.append("takes in the same terms, and the worst slacks through the interface's pins")
        lines.append(f"{'interface':<10} {'dir':<7} {'mode corner':<14} {'budget':>7} {'outside':>8} "
                     f"{'setup':>8} {'hold':>8}  widest pin")
        for interface, direction, where, budget, outside, setup, hold, pin in boundary_rows:
            lines.append(f"{interface:<10} {direction:<7} {where:<14} {budget:>7} {outside:>8} "
                         f"{setup:>8} {hold:>8}  {pin}")
    if paths:
        lines.append("")
        lines.append("worst paths (slack ps, start, end)")
        lines.extend(paths)
    failed = not rows or not all(row[4] for row in rows)
    lines.append("flat timing: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (args.work / "summary.txt").write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
