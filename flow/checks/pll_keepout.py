#!/usr/bin/env python3
"""Hold the finished top-level DEF to the PLL's placement, keep-out and supply rules."""

import argparse
import re
import sys
from pathlib import Path

PLL_MASTER = "core_pll"
PLL_X = 50.0
PLL_X_TOLERANCE = 0.048
KEEPOUT = 10.0
SUPPLY_LAYERS = {"M8", "M9"}
ANALOG_NETS = {"VDDA", "VSSA"}
CORE_NETS = {"VDD", "VSS"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


class Unreadable(Exception):
    pass


# LEF reading

def read_lef(paths):
    """Macro sizes and pin shapes, layer widths, site heights and fixed vias."""
    macros, widths, sites, vias = {}, {}, {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"no LEF {path}")
        macro = pin = layer = via = site = tech_layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "class": "", "pins": {}}
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "VIA" and macro is None and len(words) >= 2:
                via, layer = words[1], None
                vias[via] = []
            elif key == "LAYER" and macro is None and via is None and len(words) == 2:
                tech_layer = words[1]
            elif key == "END" and len(words) == 2:
                if words[1] == macro:
                    macro = None
                elif words[1] == pin:
                    pin = None
                elif words[1] == via:
                    via = None
                elif words[1] == site:
                    site = None
                elif words[1] == tech_layer:
                    tech_layer = None
            elif macro:
                if key == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS" and not macros[macro]["class"]:
                    macros[macro]["class"] = words[1]
                elif key == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and pin and macro == PLL_MASTER:
                    macros[macro]["pins"][pin].append((layer, tuple(map(float, words[1:5]))))
            elif via:
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    vias[via].append((layer, tuple(map(float, words[1:5]))))
            elif site and key == "SIZE":
                sites[site] = float(words[3])
            elif tech_layer and key == "WIDTH" and tech_layer not in widths:
                widths[tech_layer] = float(words[1])
    return macros, widths, sites, vias


# Geometry

def transform(rect, size, origin, orient):
    """A rectangle of a macro in die coordinates."""
    width, height = size
    x0, y0, x1, y1 = rect
    points = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            points.append((x, y))
        elif orient == "S":
            points.append((width - x, height - y))
        elif orient == "FN":
            points.append((width - x, y))
        elif orient == "FS":
            points.append((x, height - y))
        elif orient == "W":
            points.append((height - y, x))
        elif orient == "E":
            points.append((y, width - x))
        elif orient == "FW":
            points.append((y, x))
        elif orient == "FE":
            points.append((height - y, width - x))
    (ax, ay), (bx, by) = points
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by),
            origin[0] + max(ax, bx), origin[1] + max(ay, by))


def footprint(size, orient):
    return size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])


def overlap(a, b, tolerance=1e-4):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    if box[2] - box[0] <= tolerance or box[3] - box[1] <= tolerance:
        return None
    return box


def inside(a, b, tolerance=1e-4):
    return (a[0] >= b[0] - tolerance and a[1] >= b[1] - tolerance
            and a[2] <= b[2] + tolerance and a[3] <= b[3] + tolerance)


def gap(a, b):
    """Distance in x and in y between two rectangles, 0 where they overlap."""
    return max(a[0] - b[2], b[0] - a[2], 0.0), max(a[1] - b[3], b[1] - a[3], 0.0)


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def fmt(box):
    return "(" + " ".join(f"{v:.3f}" for v in box) + ")"


# DEF reading

def def_sections(path):
    """Header lines and the lines of each section, read once."""
    if not Path(path).is_file():
        raise Unreadable(f"no DEF {path}")
    header, sections, current = [], {}, None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES)\s+\d+\s*;",
                                 stripped)
                if match:
                    current = match.group(1)
                    sections[current] = []
                else:
                    header.append(stripped)
            elif stripped == f"END {current}":
                current = None
            else:
                sections[current].append(stripped)
    return header, sections


def statements(lines):
    """Join a section's lines into statements that end with ';'."""
    words = []
    for line in lines:
        words += line.split()
        if words and words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            if words[-1] == "":
                words.pop()
            yield words
            words = []
    if words:
        yield words


def read_def_vias(lines, units, tech_vias):
    """Each via's shapes by layer in microns, from the DEF and the LEF."""
    vias = {name: list(shapes) for name, shapes in tech_vias.items()}
    for words in statements(lines):
        if words[:1] != ["-"]:
            continue
        name, options = words[1], {}
        shapes = []
        index = 2
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "RECT":
                    layer = words[index + 2]
                    values = [int(v) / units for v in words[index + 3:index + 11] if v not in "()"]
                    shapes.append((layer, tuple(values[:4])))
                    index += 11
                    continue
                options[key] = []
                index += 2
                while index < len(words) and words[index] != "+":
                    options[key].append(words[index])
                    index += 1
                continue
            index += 1
        if "VIARULE" in options:
            cut_x, cut_y = (int(v) / units for v in options["CUTSIZE"])
            space_x, space_y = (int(v) / units for v in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) / units for v in options["ENCLOSURE"])
            rows, cols = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(v) / units for v in options.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) / units for v in options.get("OFFSET", ["0", "0", "0", "0"])]
            bottom, cut, top = options["LAYERS"]
            half_x = (cols * cut_x + (cols - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            centre_x, centre_y = origin_x + offsets[0], origin_y + offsets[1]
            shapes.append((bottom, (centre_x - half_x - bottom_x, centre_y - half_y - bottom_y,
                                    centre_x + half_x + bottom_x, centre_y + half_y + bottom_y)))
            centre_x, centre_y = origin_x + offsets[2], origin_y + offsets[3]
            shapes.append((top, (centre_x - half_x - top_x, centre_y - half_y - top_y,
                                 centre_x + half_x + top_x, centre_y + half_y + top_y)))
            shapes.append((cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)))
        vias[name] = shapes
    return vias


def via_shapes(vias, name, x, y, orient="N"):
    if name not in vias:
        raise Unreadable(f"via {name} is defined in neither the DEF nor the LEF")
    result = []
    for layer, rect in vias[name]:
        if orient in ("N", "FN", "S", "FS"):
            xs = (rect[0], rect[2]) if orient in ("N", "FS") else (-rect[2], -rect[0])
            ys = (rect[1], rect[3]) if orient in ("N", "FN") else (-rect[3], -rect[1])
        else:
            # quarter turns: the via's extent in x and y swap
            reach = max(abs(v) for v in rect)
            xs, ys = (-reach, reach), (-reach, reach)
        result.append((layer, (x + xs[0], y + ys[0], x + xs[1], y + ys[1])))
    return result


def route_shapes(words, start, units, widths, vias, special, ndr_widths):
    """Every shape of a routed net, as (layer, rect) in microns."""
    shapes = []
    index = start
    while index < len(words) and words[index] not in ROUTE_KEYWORDS - {"NEW"}:
        index += 1
    layer = width = None
    last = None
    extension = None
    while index < len(words):
        word = words[index]
        if word in ROUTE_KEYWORDS and index + 1 < len(words):
            layer = words[index + 1]
            index += 2
            last = None
            if special and index < len(words) and re.fullmatch(r"-?\d+", words[index]):
                width = int(words[index]) / units
                index += 1
            elif not special:
                width = max(widths.get(layer, 0.0), ndr_widths.get(layer, 0.0))
            continue
        if word == "+":
            key = words[index + 1] if index + 1 < len(words) else ""
            if key in ("RECT", "POLYGON") and special:
                layer = words[index + 2]
                index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    points.append((int(words[index + 1]) / units, int(words[index + 2]) / units))
                    index += 4
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                continue
            if key in ROUTE_KEYWORDS:
                index += 1
                continue
            if key in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            # any other option ends the wiring that precedes it
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
            continue
        if word == "TAPER":
            width = widths.get(layer, width)
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
            continue
        if word == "VIRTUAL":
            x, y = words[index + 2], words[index + 3]
            last = (int(x) / units if x != "*" else last[0], int(y) / units if y != "*" else last[1])
            index += 5
            continue
        if word == "RECT":
            values = [int(v) / units for v in words[index + 2:index + 6]]
            shapes.append((layer, (last[0] + values[0], last[1] + values[1],
                                   last[0] + values[2], last[1] + values[3])))
            index += 7
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            ext = int(values[2]) / units if len(values) > 2 else (0.0 if special else width / 2)
            point = (x, y)
            if last is not None:
                half = width / 2
                if point[0] == last[0]:
                    low, high = sorted((last[1], point[1]))
                    shapes.append((layer, (x - half, low - max(ext, extension or 0.0),
                                           x + half, high + max(ext, extension or 0.0))))
                else:
                    low, high = sorted((last[0], point[0]))
                    shapes.append((layer, (low - max(ext, extension or 0.0), y - half,
                                           high + max(ext, extension or 0.0), y + half)))
            last, extension = point, ext
            index = end + 1
            continue
        if word == ";":
            break
        # a via at the last point, with an optional orientation
        orient = "N"
        if index + 1 < len(words) and words[index + 1] in ORIENTS:
            orient = words[index + 1]
            index += 1
        if word == "DO":
            raise Unreadable("via arrays (DO) in wiring are not read")
        shapes.extend(via_shapes(vias, word, last[0], last[1], orient))
        index += 1
    return shapes


def read_design(path, lefs):
    macros, widths, sites, tech_vias = read_lef(lefs)
    header, sections = def_sections(path)
    text = "\n".join(header)
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    units = int(match.group(1))
    die = tuple(int(v) / units for v in die.groups())
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in sections:
            raise Unreadable(f"{path} has no {name} section")

    rows = []
    for line in header:
        words = line.split()
        if words[:1] == ["ROW"]:
            if words[2] not in sites:
                raise Unreadable(f"no LEF size for site {words[2]}")
            rows.append((int(words[4]) / units, sites[words[2]]))

    ndr = {}
    for words in statements(sections.get("NONDEFAULTRULES", [])):
        name = words[1]
        ndr[name] = {}
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                ndr[name][words[index + 1]] = int(words[index + 3]) / units

    vias = read_def_vias(sections.get("VIAS", []), units, tech_vias)

    components = []
    for words in statements(sections["COMPONENTS"]):
        if words[:1] != ["-"]:
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        components.append({"name": words[1].replace("\\", ""), "master": words[2], "place": place})

    pins = []
    for words in statements(sections["PINS"]):
        if words[:1] != ["-"]:
            continue
        pin = {"name": words[1], "net": None, "use": "SIGNAL", "shapes": []}
        local, place = [], None
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                values = [int(v) / units for v in words[index + 3:index + 9] if v not in "()"]
                local.append((words[index + 1], tuple(values[:4])))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
            elif word == "PORT" and local:
                # each port carries its own placement
                pin["shapes"] += [(layer, transform(rect, (0, 0), place[:2], place[2]) if place else None)
                                  for layer, rect in local]
                local, place = [], None
        pin["shapes"] += [(layer, transform(rect, (0, 0), place[:2], place[2]) if place else None)
                          for layer, rect in local]
        pins.append(pin)

    return {"die": die, "units": units, "rows": rows, "components": components, "pins": pins,
            "macros": macros, "widths": widths, "vias": vias, "ndr": ndr, "sections": sections}


def net_statements(design, section):
    for words in statements(design["sections"].get(section, [])):
        if words[:1] != ["-"]:
            continue
        name = words[1].replace("\\", "")
        index = 2
        connections = []
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            connections.append(tuple(words[index + 1:end]))
            index = end + 1
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
        yield name, connections, rule, words, index


# Checks

class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        print(f"{'pass' if passed else 'MISS'}  {name:<40} {detail}")
        if not passed:
            self.misses += 1


def check(design, report, pll_x, keepout, gds, platform):
    die = design["die"]
    macros = design["macros"]
    plls = [c for c in design["components"] if c["master"] == PLL_MASTER]
    if len(plls) != 1:
        raise Unreadable(f"one {PLL_MASTER} expected, {len(plls)} found")
    pll = plls[0]
    if pll["place"] is None:
        raise Unreadable(f"{pll['name']} is not placed")
    if PLL_MASTER not in macros or macros[PLL_MASTER]["size"] is None:
        raise Unreadable(f"no LEF for {PLL_MASTER}")
    x, y, orient = pll["place"]
    size = footprint(macros[PLL_MASTER]["size"], orient)
    box = (x, y, x + size[0], y + size[1])
    print(f"{pll['name']} ({PLL_MASTER}) at {fmt(box)} um, orientation {orient}; die {fmt(die)} um")

    # placement
    if not design["rows"]:
        raise Unreadable("the DEF has no rows, so the core's north edge is unknown")
    core_top = max(row_y + height for row_y, height in design["rows"])
    west = box[0] - die[0]
    report.item(f"PLL {pll_x:g} um from the west edge",
                abs(west - pll_x) <= PLL_X_TOLERANCE + 1e-6 and orient == "N",
                f"x = {west:.3f} um (within {PLL_X_TOLERANCE} um asked), orientation {orient}")
    report.item("PLL against the north edge", box[3] >= core_top - 1e-4 and box[3] <= die[3] + 1e-4,
                f"top at {box[3]:.3f} um, core edge {core_top:.3f} um, die edge {die[3]:.3f} um "
                f"({die[3] - box[3]:.3f} um margin)")

    # cells out of the ring
    ring = (max(box[0] - keepout, die[0]), max(box[1] - keepout, die[1]),
            min(box[2] + keepout, die[2]), min(box[3] + keepout, die[3]))
    cells = 0
    intruders, nearest, nearest_macro = [], None, None
    missing = set()
    for component in design["components"]:
        if component is pll or component["place"] is None:
            continue
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            missing.add(component["master"])
            continue
        cx, cy, corient = component["place"]
        width, height = footprint(master["size"], corient)
        cell = (cx, cy, cx + width, cy + height)
        distance = max(gap(cell, box))
        standard = master["class"] == "CORE"
        cells += standard
        if overlap(cell, ring):
            intruders.append(f"{component['name']} ({component['master']}) at {fmt(cell)}, "
                             f"{distance:.3f} um from the PLL")
        if standard and (nearest is None or distance < nearest[0]):
            nearest = (distance, component["name"], component["master"], cell)
        if not standard and (nearest_macro is None or distance < nearest_macro[0]):
            nearest_macro = (distance, component["name"], component["master"], cell)
    if missing:
        raise Unreadable(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[:4]}")
    if nearest is None:
        raise Unreadable("the DEF holds no placed standard cell")
    report.item(f"no cell within {keepout:g} um of the PLL", not intruders,
                f"ring {fmt(ring)}: {len(intruders)} cells or blocks inside ({cells} standard cells placed); "
                f"nearest cell {nearest[1]} ({nearest[2]}) {nearest[0]:.3f} um away" +
                (f", nearest block {nearest_macro[1]} {nearest_macro[0]:.3f} um away" if nearest_macro else ""))
    for line in intruders[:10]:
        print(f"      inside the ring: {line}")

    # PLL pins in die coordinates
    pll_pins = {name: [(layer, transform(rect, macros[PLL_MASTER]["size"], (x, y), orient))
                       for layer, rect in shapes]
                for name, shapes in macros[PLL_MASTER]["pins"].items()}

    # signal wires over the PLL
    if "NETS" not in design["sections"]:
        raise Unreadable("the DEF has no NETS section")
    routed_nets = 0
    access, offenders, depth = [], [], 0.0
    in_ring = {}
    for name, connections, rule, words, start in net_statements(design, "NETS"):
        if not any(word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for word in words[start:]):
            continue
        routed_nets += 1
        ndr_widths = design["ndr"].get(rule, {}) if rule else {}
        pll_terms = [pin for inst, pin in connections if inst.replace("\\", "") == pll["name"]]
        allowed = [(layer, rect) for pin in pll_terms for layer, rect in pll_pins.get(pin, [])]
        for layer, rect in route_shapes(words, start, design["units"], design["widths"], design["vias"],
                                        False, ndr_widths):
            if overlap(rect, ring) and name not in ANALOG_NETS:
                in_ring.setdefault(layer, set()).add(name)
            over = overlap(rect, box)
            if not over:
                continue
            if name not in ANALOG_NETS and any(layer == pin_layer and inside(over, pin_rect)
                                               for pin_layer, pin_rect in allowed):
                access.append((name, layer))
                depth = max(depth, over[3] - over[1] if orient in ("N", "S", "FN", "FS") else over[2] - over[0])
                continue
            if name not in ANALOG_NETS:
                offenders.append(f"{name} {layer} {fmt(rect)}")
    if routed_nets == 0:
        raise Unreadable("no routed net in the DEF: the check needs the finished layout")
    report.item("no signal wire over the PLL", not offenders,
                f"{routed_nets} routed nets, {len(offenders)} shapes over the PLL; "
                f"{len(access)} pin-access shapes end on the PLL's own pins, at most "
                f"{depth:.3f} um inside its edge")
    for line in offenders[:10]:
        print(f"      over the PLL: {line}")
    print("      signal nets crossing the ring, by layer: " +
          (", ".join(f"{layer} {len(nets)}" for layer, nets in sorted(in_ring.items())) or "none"))

    # supply shapes over the PLL
    special = {}
    for name, connections, rule, words, start in net_statements(design, "SPECIALNETS"):
        special[name] = route_shapes(words, start, design["units"], design["widths"], design["vias"],
                                     True, {})
    missing = sorted(CORE_NETS - set(special))
    if missing:
        raise Unreadable(f"no special net {', '.join(missing)} in the DEF")
    over_core, nearest_strap = [], None
    core_in_ring = {}
    for name, shapes in special.items():
        if name in ANALOG_NETS:
            continue
        for layer, rect in shapes:
            if overlap(rect, box):
                over_core.append(f"{name} {layer} {fmt(rect)}")
            elif name in CORE_NETS:
                if overlap(rect, ring):
                    core_in_ring[layer] = core_in_ring.get(layer, 0) + 1
                distance = max(gap(rect, box))
                if nearest_strap is None or distance < nearest_strap[0]:
                    nearest_strap = (distance, name, layer, rect)
    detail = f"{len(over_core)} shapes over the PLL"
    if nearest_strap:
        detail += (f"; nearest {nearest_strap[1]} shape {nearest_strap[2]} {fmt(nearest_strap[3])}, "
                   f"{nearest_strap[0]:.3f} um away")
    report.item("no VDD or VSS shape over the PLL", not over_core, detail)
    for line in over_core[:10]:
        print(f"      over the PLL: {line}")
    print("      VDD and VSS shapes inside the ring, by layer: " +
          (", ".join(f"{layer} {count}" for layer, count in sorted(core_in_ring.items())) or "none"))

    # analog supplies from their own bumps
    bumps = {net: [] for net in ANALOG_NETS}
    for pin in design["pins"]:
        net = pin["net"] or pin["name"]
        if net in ANALOG_NETS:
            bumps[net] += [(layer, rect, pin["use"]) for layer, rect in pin["shapes"]]
    count = sum(len(shapes) for shapes in bumps.values())
    for net in sorted(ANALOG_NETS):
        targets = [(layer, rect) for layer, rect in pll_pins.get(net, []) if layer in SUPPLY_LAYERS]
        if not targets:
            raise Unreadable(f"the PLL's LEF has no {net} shape on {' or '.join(sorted(SUPPLY_LAYERS))}")
        wires = [(layer, rect) for layer, rect in special.get(net, []) if layer in SUPPLY_LAYERS]
        reached, details = 0, []
        for layer, rect, use in bumps[net]:
            fed = reach(layer, rect, wires, targets, special.get(net, []))
            reached += bool(fed)
            details.append(f"{layer} {fmt(rect) if rect else 'unplaced'} ({use.lower()})"
                           f"{'' if fed else ', reaches no PLL pin'}")
        good = (len(bumps[net]) == 1 and reached == 1 and
                all(layer in SUPPLY_LAYERS and use in ("POWER", "GROUND") for layer, _, use in bumps[net]))
        report.item(f"{net} fed from its own bump on M8/M9", good,
                    f"{len(bumps[net])} bump point(s): {'; '.join(details) or 'none'}")
    report.item("two analog bump points in all", count == 2, f"{count} found")

    if gds:
        check_gds(gds, platform, box, pll_pins, report)


def read_layer_map(platform):
    """GDS layer and datatype of each metal and cut layer, drawing and pin, from the kit's KLayout technology."""
    path = Path(platform) / "KLayout" / "asap7.lyt"
    if not path.is_file():
        raise Unreadable(f"no KLayout technology {path}")
    layers = {}
    for name, purpose, number, datatype in re.findall(r"'([MV]\d)(\.PIN)?\s*:\s*(\d+)/(\d+)'", path.read_text()):
        layers[(int(number), int(datatype))] = name
    if not any(name == "M9" for name in layers.values()):
        raise Unreadable(f"no M9 in the layer map of {path}")
    return layers


def check_gds(path, platform, box, pll_pins, report):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Unreadable("the klayout module is missing, so the GDS cannot be read")
    if not Path(path).is_file():
        raise Unreadable(f"no GDS {path}")
    layers = read_layer_map(platform)
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"one top cell expected in {path}, found {[cell.name for cell in tops]}")
    signal_pins = [rect for pin, shapes in pll_pins.items() if pin not in ANALOG_NETS
                   for layer, rect in shapes if layer == "M5"]
    supply_pins = [(layer, rect) for pin in ANALOG_NETS for layer, rect in pll_pins.get(pin, [])
                   if layer in SUPPLY_LAYERS]
    pll_cells = [cell for cell in layout.each_cell() if cell.name == PLL_MASTER]
    query = kdb.DBox(*box)
    access = supply = 0
    offenders, ignored = [], {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layers.get((info.layer, info.datatype))
        shapes = tops[0].begin_shapes_rec_touching(index, query)
        while not shapes.at_end():
            shape = shapes.shape()
            inside_pll = any(element.inst().cell.name == PLL_MASTER for element in shapes.path())
            if not inside_pll and not shape.is_text():
                bounds = shape.dbbox().transformed(shapes.dtrans())
                over = overlap((bounds.left, bounds.bottom, bounds.right, bounds.top), box)
                if over and name is None:
                    ignored[f"{info.layer}/{info.datatype}"] = ignored.get(f"{info.layer}/{info.datatype}", 0) + 1
                elif over and name == "M5" and any(inside(over, rect) for rect in signal_pins):
                    access += 1
                elif over and any(name == layer and inside(over, rect) for layer, rect in supply_pins):
                    supply += 1
                elif over:
                    offenders.append(f"{name} ({info.layer}/{info.datatype}) {fmt(over)}")
            shapes.next()
    pll_shapes = sum(0 if cell.is_empty() else 1 for cell in pll_cells)
    report.item("GDS: only pin access and VDDA/VSSA over it", not offenders,
                f"{len(offenders)} other shapes; {access} M5 pin-access shapes, {supply} M8/M9 shapes on the "
                f"PLL's supply stripes; {PLL_MASTER} cell {'empty' if not pll_shapes else 'with layout'}; "
                "other layers: " + (", ".join(f"{key} {count}" for key, count in sorted(ignored.items())) or "none"))
    for line in offenders[:10]:
        print(f"      over the PLL in the GDS: {line}")


def reach(layer, rect, wires, targets, shapes):
    """Whether a bump's shape joins a PLL supply pin through the net's own M8 and M9 shapes and vias."""
    if rect is None:
        return False
    found = [(layer, rect)]
    pool = list(wires) + [(shape_layer, shape) for shape_layer, shape in shapes if shape_layer.startswith("V")]
    changed = True
    while changed:
        if any(overlap(rect_a, rect_b) is not None or touching(rect_a, rect_b)
               for layer_a, rect_a in found for layer_b, rect_b in targets if layer_a == layer_b):
            return True
        changed = False
        for item in list(pool):
            if any(joined(item, known) for known in found):
                found.append(item)
                pool.remove(item)
                changed = True
    return False


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def joined(a, b):
    (layer_a, rect_a), (layer_b, rect_b) = a, b
    adjacent = {("M8", "V8"), ("V8", "M8"), ("M9", "V8"), ("V8", "M9")}
    return (layer_a == layer_b or (layer_a, layer_b) in adjacent) and touching(rect_a, rect_b)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
    parser.add_argument("--lef", action="append", default=[], help="PLL and block LEFs")
    parser.add_argument("--pll-x", type=float, default=PLL_X)
    parser.add_argument("--keepout", type=float, default=KEEPOUT)
    parser.add_argument("--gds", help="the merged GDS, to look for shapes over the PLL")
    args = parser.parse_args()

    platform = Path(args.platform) / "lef"
    lefs = sorted(platform.glob("asap7_tech_*.lef")) + sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [Path(p) for p in args.lef]
    print(f"PLL check of {args.def_file}")
    report = Report()
    try:
        if len(lefs) <= len(args.lef):
            raise Unreadable(f"no kit LEF under {platform}")
        check(read_design(args.def_file, lefs), report, args.pll_x, args.keepout, args.gds, args.platform)
    except Unreadable as problem:
        print(f"PLL check could not run: {problem}")
        return 2
    print(f"{report.misses} missed" if report.misses else "all items met")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
