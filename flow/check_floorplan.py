#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan targets."""

import argparse
import json
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

UTILIZATION_PCT = 62.0
UTILIZATION_SPREAD_PCT = 4.0
FINISHED_SPREAD_PCT = 2.0
OUTLINE_SPREAD_PCT = 1.0
PLL_KEEPOUT = 10.0
EDGE_TOLERANCE = 0.5
SLICE_LAYERS = ("M1", "M6")
DECODER_LAYERS = ("M1", "M7")
SLICE_PIN_LAYERS = {"M4", "M6"}
NORTH_PINS = ["synd_*", "s_axi_*", "ref_clk", "axi_aclk", "test_clk", "rst_n",
              "axi_aresetn", "scan_in", "test_mode", "scan_en"]
SOUTH_PINS = ["corr_*", "scan_out"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SKIPPED_CELLS = ("FILLER", "DECAP")

# orientation of a rectangle's size after the DEF orientation
TURNED = {"E", "W", "FE", "FW"}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and name not in classes:
                classes[name] = " ".join(words[1:])
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = []
    for record in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", record)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        components.append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None})

    pins = []
    for record in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)", record)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", record)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        pins.append({
            "name": match.group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None})

    blockages = []
    for record in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in record:
            continue
        soft = "+ SOFT" in record or "+ PARTIAL" in record
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               record):
            blockages.append(([int(v) / units for v in rect], soft))
    return {"die": die, "components": components, "pins": pins, "blockages": blockages}


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        print(f"{'pass' if passed else 'MISS'}  {name:<34} {detail}")
        if not passed:
            self.misses += 1


def bbox(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b, tolerance=1e-4):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1),
                 "south": abs(pin["y"] - y0), "north": abs(pin["y"] - y1)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else "inside"


def check_common(report, design, sizes, classes, config, layers):
    components = design["components"]
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    report.item("every instance placed", not unplaced,
                f"{len(components)} instances, {len(unplaced)} unplaced")
    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    report.item("every master has a LEF size", not unknown, ", ".join(unknown[:4]) or "all known")

    low, high = config.get("MIN_ROUTING_LAYER", "M2"), config.get("MAX_ROUTING_LAYER", "")
    report.item(f"routing layers {layers[0]}-{layers[1]}", high == layers[1],
                f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high or 'unset'}")
    top = LAYER_ORDER.index(layers[1])
    above = [p["name"] for p in design["pins"] if p["use"] == "SIGNAL" and p["layer"]
             and LAYER_ORDER.index(p["layer"]) > top]
    report.item(f"no signal pin above {layers[1]}", not above, ", ".join(above[:4]) or "none")

    macros = [c for c in components if classes.get(c["master"], "").startswith(("BLOCK", "RING"))
              and c["x"] is not None]
    die = design["die"]
    outside = [m["name"] for m in macros if not (
        die[0] <= bbox(m, sizes)[0] and bbox(m, sizes)[2] <= die[2] + 1e-6
        and die[1] <= bbox(m, sizes)[1] and bbox(m, sizes)[3] <= die[3] + 1e-6)]
    clashes = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:]
               if overlaps(bbox(a, sizes), bbox(b, sizes))]
    report.item("macros inside the die, apart", not outside and not clashes,
                f"{len(macros)} macros, {len(outside)} outside, {len(clashes)} overlaps")
    return macros


def check_slice(report, design, settings, sizes, classes, config, finished):
    macros = check_common(report, design, sizes, classes, config, SLICE_LAYERS)
    die = design["die"]
    core = settings["core"]

    # utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for c in design["components"]:
        if c["master"] in sizes and not c["master"].startswith(SKIPPED_CELLS):
            width, height = sizes[c["master"]]
            used += width * height
    utilization = 100 * used / core_area
    estimated = settings["estimated_utilization_pct"]
    expected = settings.get("finished_utilization_pct", estimated)
    figures = (f"{utilization:.1f}% in the DEF (cells, taps and macros over the core), "
               f"{estimated:.1f}% at the floorplan, {expected:.1f}% expected when finished")
    if finished:
        # the partition utilization target, on the finished slice
        met = abs(utilization - UTILIZATION_PCT) <= FINISHED_SPREAD_PCT
    else:
        # the outline is sized for the target when finished, and the placed
        # slice lies between the floorplan's figure and the target
        met = (abs(expected - UTILIZATION_PCT) <= OUTLINE_SPREAD_PCT
               and estimated - OUTLINE_SPREAD_PCT <= utilization <= UTILIZATION_PCT + UTILIZATION_SPREAD_PCT)
    report.item(f"utilization {UTILIZATION_PCT:.0f}%", met, figures)
    report.item("outline from the floorplan", die == settings["die"],
                f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # macro orientation
    wrong = [f"{m['name']} {DEF_ORIENT.get(m['orient'])}" for m in macros
             if DEF_ORIENT.get(m["orient"]) != settings["macro_orientation"].get(m["master"])]
    report.item("memory orientation, pins to slabs", not wrong and len(macros) == 32,
                f"{len(macros)} memories, {len(wrong)} turned wrong {wrong[:3]}")

    # pins on the spine-facing edge
    signals = [p for p in design["pins"] if p["use"] == "SIGNAL"]
    off_edge = [p["name"] for p in signals if p["x"] is None or edge_of(p, die) != "east"]
    report.item("pins on the east edge", not off_edge and signals,
                f"{len(signals)} pins, {len(off_edge)} elsewhere {off_edge[:3]}")
    bad_layer = [p["name"] for p in signals if p["layer"] not in SLICE_PIN_LAYERS]
    report.item("pins on M4 and M6", not bad_layer, f"{len(bad_layer)} on other layers")
    supplies = [p for p in design["pins"] if p["use"] in ("POWER", "GROUND")]
    report.item("supply pins on M6", supplies and all(p["layer"] == "M6" for p in supplies),
                f"{len(supplies)} supply pins")

    # lane k beside posterior lane k
    lanes = settings["lanes"]
    strays = []
    for p in signals:
        match = re.fullmatch(r"(lmin|gmin)_data\[(\d+)\]", p["name"])
        if not match or p["y"] is None:
            continue
        width = lanes["lmin_bits"] if match.group(1) == "lmin" else lanes["gmin_bits"]
        lane = int(match.group(2)) // width
        low = lanes["first_y"] + lane * lanes["pitch"]
        if not low <= p["y"] <= low + lanes["pitch"]:
            strays.append(p["name"])
    report.item("lane k pins at lane k's height", not strays,
                f"{len(strays)} lmin/gmin bits outside their lane {strays[:3]}")


def check_decoder(report, design, settings, sizes, classes, config):
    macros = check_common(report, design, sizes, classes, config, DECODER_LAYERS)
    die = design["die"]

    slices = {}
    for m in macros:
        if m["master"] == "qldpc_slice":
            index = re.findall(r"\d+", m["name"])
            slices[int(index[-1]) if index else -1] = m
    report.item("six slices", sorted(slices) == list(range(6)), f"found {sorted(slices)}")
    wrong = []
    for index, m in slices.items():
        want = "R0" if index % 2 == 0 else "MY"
        if DEF_ORIENT.get(m["orient"]) != want:
            wrong.append(f"{m['name']} {DEF_ORIENT.get(m['orient'])}")
    report.item("west column R0, east column MY", not wrong, ", ".join(wrong) or "as planned")
    west = [m for i, m in slices.items() if i % 2 == 0]
    east = [m for i, m in slices.items() if i % 2 == 1]
    rows_match = all(abs(slices[2 * r]["y"] - slices[2 * r + 1]["y"]) < 1e-3
                     for r in range(3) if 2 * r in slices and 2 * r + 1 in slices)
    order = west and east and max(m["x"] for m in west) < min(m["x"] for m in east)
    report.item("rows paired at one height", bool(rows_match and order),
                "lane k at the same height in every row")

    plls = [m for m in macros if m["master"] == "core_pll"]
    report.item("one PLL", len(plls) == 1, f"{len(plls)} found")
    if plls:
        box = bbox(plls[0], sizes)
        report.item("PLL at x = 50 to 90 um, north edge",
                    abs(box[0] - 50.0) < 0.5 and abs(box[2] - 90.0) < 0.5 and die[3] - box[3] < 2.0,
                    f"x {box[0]:.2f} to {box[2]:.2f}, {die[3] - box[3]:.2f} um below the edge")
        ring = (box[0] - PLL_KEEPOUT, box[1] - PLL_KEEPOUT, box[2] + PLL_KEEPOUT,
                min(box[3] + PLL_KEEPOUT, die[3]))
        covered = any(not soft and r[0] <= ring[0] + 1e-3 and r[1] <= ring[1] + 1e-3
                      and r[2] >= ring[2] - 1e-3 and r[3] >= ring[3] - 1e-3
                      for r, soft in design["blockages"])
        intruders = [c["name"] for c in design["components"]
                     if c["x"] is not None and c is not plls[0] and c["master"] in sizes
                     and overlaps(bbox(c, sizes), ring)]
        report.item(f"PLL keep-out {PLL_KEEPOUT:.0f} um", covered and not intruders,
                    f"blockage {'covers' if covered else 'misses'} the ring, "
                    f"{len(intruders)} cells inside {intruders[:3]}")

    for side, patterns in (("north", NORTH_PINS), ("south", SOUTH_PINS)):
        wanted = [p for p in design["pins"] if p["use"] == "SIGNAL"
                  and any(fnmatchcase(p["name"].split("[")[0], q) for q in patterns)]
        astray = [p["name"] for p in wanted if p["x"] is None or edge_of(p, die) != side]
        report.item(f"{side} pins", wanted and not astray,
                    f"{len(wanted)} pins, {len(astray)} elsewhere {astray[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "decoder"])
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--finished", action="store_true",
                        help="judge the slice's utilization as finished, not as placed")
    args = parser.parse_args()

    platform = Path(args.platform)
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += sorted((platform / "lef").glob("fake*.lef")) + [Path(p) for p in args.lef]
    sizes, classes = read_lef_sizes(lefs)
    settings = json.loads(Path(args.settings).read_text())
    config = read_config(args.config)
    design = read_def(args.def_file)

    report = Report()
    print(f"floorplan check of {args.def_file}")
    if args.level == "slice":
        check_slice(report, design, settings, sizes, classes, config, args.finished)
    else:
        check_decoder(report, design, settings, sizes, classes, config)
    print(f"{report.misses} missed" if report.misses else "all items met")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
