#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan targets."""

import argparse
import json
import re
import sys
from collections import Counter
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
SLICE_CHAINS = 16
CORE_CHAINS = 24
SLICE_CLOCK = "clk"
TEST_CLOCK = "test_clk"
AXI_CLOCK = "axi_aclk"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# orientation of a rectangle's size after the DEF orientation
TURNED = {"E", "W", "FE", "FW"}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_lefs(paths):
    sizes, classes, directions = {}, {}, {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").replace("\\", "").split()
            if words[:1] == ["MACRO"]:
                name, pin = words[1], None
                directions[name] = {}
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:1] == ["DIRECTION"]:
                directions[name][pin] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and name not in classes:
                classes[name] = " ".join(words[1:])
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes, classes, directions


def level_lefs(platform, extra):
    folder = Path(platform) / "lef"
    return (sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(folder.glob("fake*.lef"))
            + [Path(path) for path in extra])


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
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        pins.append({
            "name": match.group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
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

    # connections only, up to the first option of each net
    declared = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    nets, unread = {}, []
    for record in section("NETS").split(";"):
        record = record.strip()
        if not record:
            continue
        match = re.match(r"-\s+(\S+)(.*)", record, re.S)
        if not match:
            unread.append(record[:60])
            continue
        connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        nets[match.group(1).replace("\\", "")] = [
            (instance.replace("\\", ""), pin.replace("\\", ""))
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return {"die": die, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "nets_declared": int(declared.group(1)) if declared else None,
            "nets_unread": unread}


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


# Scan chains

def base_cell(master):
    return CELL_SUFFIX.sub("", master)


class Wiring:
    """Each net's drivers and each pin's net, by the pin directions in the LEFs."""

    def __init__(self, design, directions):
        self.masters = {c["name"]: c["master"] for c in design["components"]}
        port_directions = {p["name"]: p["direction"] for p in design["pins"]}
        self.pin_net = {}
        self.inputs = {}
        self.drivers = {}
        self.port_net = {}
        self.unknown = []
        self.roots = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net
                    direction = port_directions.get(pin)
                    driving = direction == "INPUT"
                else:
                    direction = directions.get(self.masters.get(instance), {}).get(pin)
                    driving = direction == "OUTPUT"
                    self.pin_net[instance, pin] = net
                    if direction == "INPUT":
                        self.inputs.setdefault(instance, []).append(net)
                if direction is None:
                    self.unknown.append(f"{instance}/{pin}")
                if driving:
                    self.drivers.setdefault(net, []).append((instance, pin))

    def clock_root(self, net):
        """Port or instance at the root of a clock net, through buffers and clock gates."""
        start = net
        root = "too deep"
        for _ in range(64):
            if net is None:
                root = "an open pin"
                break
            if net in self.roots:
                root = self.roots[net]
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                root = f"{len(drivers)} drivers of {net}"
                break
            instance, pin = drivers[0]
            if instance == "PIN":
                root = pin
                break
            base = base_cell(self.masters[instance])
            if base.startswith(("BUF", "HB", "INV", "CKINV")):
                net = self.pin_net.get((instance, "A"))
            elif base.startswith("ICG"):
                net = self.pin_net.get((instance, "CLK"))
            else:
                root = instance
                break
        self.roots[start] = root
        return root

    def fed_from(self, instance, port):
        return any(self.clock_root(net) == port for net in self.inputs.get(instance, []))


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.segments = []
        self.roots = set()
        self.error = None


def scan_port(base, chains, index):
    return base if chains == 1 else f"{base}[{index}]"


def trace_chain(wiring, index, chains):
    """Walk back from scan_out through flops, buffers and slice chains to scan_in."""
    chain = Chain(index)
    net = wiring.port_net.get(scan_port("scan_out", chains, index))
    seen = set()
    while chain.error is None:
        if net is None:
            chain.error = f"open after {len(chain.flops)} flops"
            break
        if net in seen:
            chain.error = f"loop at {net}"
            break
        seen.add(net)
        drivers = wiring.drivers.get(net, [])
        if len(drivers) != 1:
            chain.error = f"{net} has {len(drivers)} drivers"
            break
        instance, pin = drivers[0]
        if instance == "PIN":
            expected = scan_port("scan_in", chains, index)
            if pin != expected:
                chain.error = f"reaches {pin}"
            break
        master = wiring.masters[instance]
        base = base_cell(master)
        slice_bit = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if base.startswith("SDF"):
            chain.flops.append(instance)
            chain.roots.add(wiring.clock_root(wiring.pin_net.get((instance, "CLK"))))
            net = wiring.pin_net.get((instance, "SI"))
        elif base.startswith(("BUF", "HB", "INV", "CKINV")):
            net = wiring.pin_net.get((instance, "A"))
        elif master == "qldpc_slice" and slice_bit:
            chain.segments.append((instance, int(slice_bit.group(1))))
            chain.roots.add(wiring.clock_root(wiring.pin_net.get((instance, SLICE_CLOCK))))
            net = wiring.pin_net.get((instance, f"scan_in[{slice_bit.group(1)}]"))
        else:
            chain.error = f"{net} is driven by {instance} ({master})"
    return chain


def check_chains(report, design, directions, expected, label):
    wiring = Wiring(design, directions)
    declared, unread = design["nets_declared"], design["nets_unread"]
    report.item("nets read, pin directions known",
                declared is not None and declared == len(design["nets"]) and not unread
                and not wiring.unknown,
                f"{len(design['nets'])} of {declared} nets, {len(unread)} records unread, "
                f"{len(wiring.unknown)} pins of unknown direction {wiring.unknown[:3]}")

    ports = {base: [p["name"] for p in design["pins"] if re.fullmatch(rf"{base}(\[\d+\])?", p["name"])]
             for base in ("scan_in", "scan_out")}
    counts = f"{len(ports['scan_in'])} scan_in and {len(ports['scan_out'])} scan_out bits"
    report.item(label, len(ports["scan_in"]) == len(ports["scan_out"]) == expected, counts)

    chains = [trace_chain(wiring, index, len(ports["scan_out"])) for index in range(len(ports["scan_out"]))]
    broken = [f"{chain.index} {chain.error}" for chain in chains if chain.error]
    lengths = [len(chain.flops) for chain in chains] or [0]
    segments = [len(chain.segments) for chain in chains] or [0]
    through = f" and {min(segments)} to {max(segments)} slice chains" if max(segments) else ""
    report.item("chains from scan_in to scan_out", chains and not broken,
                f"{len(chains) - len(broken)} of {len(chains)} whole, {min(lengths)} to {max(lengths)} "
                f"flops{through} on each, {broken[:2]}")

    storage = [c for c in design["components"] if base_cell(c["master"]).startswith(("SDF", "DFF", "DHL", "DLL"))]
    scan = {c["name"] for c in storage if c["master"].startswith("SDF")}
    plain = [c["name"] for c in storage if not c["master"].startswith("SDF")]
    placed = Counter(flop for chain in chains for flop in chain.flops)
    left_off = sorted(scan - set(placed))
    twice = [flop for flop, times in placed.items() if times > 1]
    report.item("every scan flop on one chain", scan and not left_off and not twice and not plain,
                f"{len(scan)} scan flops, {len(left_off)} on no chain {left_off[:2]}, {len(twice)} on two, "
                f"{len(plain)} without scan {plain[:2]}")
    return wiring, chains


def check_slice(report, design, settings, sizes, classes, directions, config, finished):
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

    # scan chains
    _, chains = check_chains(report, design, directions, SLICE_CHAINS, f"{SLICE_CHAINS} scan chains")
    astray = [f"{chain.index} {sorted(chain.roots)}" for chain in chains if chain.roots != {SLICE_CLOCK}]
    report.item(f"chains clocked from {SLICE_CLOCK} alone", chains and not astray,
                f"{len(astray)} chains on another clock {astray[:2]}")


def check_decoder(report, design, settings, sizes, classes, directions, config):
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

    # scan chains: the core's on the test clock mux, one AXI chain last
    wiring, chains = check_chains(report, design, directions, CORE_CHAINS + 1,
                                  f"{CORE_CHAINS} core and 1 AXI scan chains")
    core, axi = chains[:CORE_CHAINS], chains[CORE_CHAINS:]
    core_roots = set().union(*(chain.roots for chain in core))
    mux = next(iter(core_roots)) if len(core_roots) == 1 else None
    through_test = mux in wiring.masters and wiring.fed_from(mux, TEST_CLOCK)
    mixed = [chain.index for chain in core if len(chain.roots) != 1]
    report.item("core chains on the test clock mux", len(core) == CORE_CHAINS and through_test,
                f"roots {sorted(core_roots)[:3]}, "
                + (f"{TEST_CLOCK} {'feeds' if through_test else 'does not feed'} it" if mux else "not one root")
                + f", {len(mixed)} chains on several clocks {mixed[:3]}")
    axi_roots = sorted(axi[0].roots) if axi else []
    report.item(f"AXI chain on {AXI_CLOCK}", len(axi) == 1 and axi_roots == [AXI_CLOCK],
                f"chain {CORE_CHAINS}, roots {axi_roots[:3]}")

    slices = sorted(name for name, master in wiring.masters.items() if master == "qldpc_slice")
    wanted = {(name, bit) for name in slices for bit in range(SLICE_CHAINS)}
    joined = Counter(segment for chain in chains for segment in chain.segments)
    left_out = sorted(wanted - set(joined))
    twice = [segment for segment, times in joined.items() if times > 1]
    report.item("every slice chain on one chain", wanted and not left_out and not twice,
                f"{len(wanted) - len(left_out)} of {len(wanted)} joined, {left_out[:2]} left out, "
                f"{len(twice)} on two")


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

    sizes, classes, directions = read_lefs(level_lefs(args.platform, args.lef))
    settings = json.loads(Path(args.settings).read_text())
    config = read_config(args.config)
    design = read_def(args.def_file)

    report = Report()
    print(f"floorplan check of {args.def_file}")
    if args.level == "slice":
        check_slice(report, design, settings, sizes, classes, directions, config, args.finished)
    else:
        check_decoder(report, design, settings, sizes, classes, directions, config)
    print(f"{report.misses} missed" if report.misses else "all items met")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
