#!/usr/bin/env python3
"""Derive the slice and decoder outlines and write their placement Tcl."""

import argparse
import json
import math
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
UTILIZATION = 0.62

# The clock tree, hold buffers and timing repair grew the slice's cell area
# by 16% from the synthesized netlist to the finished layout (10,455 um2 at
# the floorplan, about 12,130 um2 routed, at 67% of a core sized for 62%), so
# the outline is sized for the target on the finished slice.
LAYOUT_GROWTH = 1.16

# The slice's core width, fixed at RTL freeze (a die of 134.298 x 272.430 um).
# A later netlist is placed in this core, so its utilization moves a little
# instead of the outline.
FROZEN_SLICE_CORE_WIDTH = 132.138

# die margin around the core, on the site and row grid
MARGIN_X = 20 * SITE_WIDTH
MARGIN_Y = 4 * ROW_HEIGHT

# tapcell settings of the platform, used to estimate the tap area
TAP_DISTANCE = 25.0
MACRO_ROWS_HALO = 2.0
MIN_TAPPED_ROW = 14.0

# soft blockage on each memory's pin edge: global placement leaves it empty,
# and the hold buffers of later steps are legalized into it
HOLD_STRIP = 60 * SITE_WIDTH

# strip beside a memory column's pins that holds its wrappers
WRAPPER_STRIP = HOLD_STRIP + 3.0

# track grid of the platform (offset, pitch) for pins
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064),
          "M7": (0.016, 0.064)}

LANES = 64
LMIN_BITS = 18
GMIN_BITS = 20

SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
              "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3",
              "DFFHQx4": "SDFHx4"}

# decoder plan
CHANNEL = 10.0
SPINE_MIN = 80.0
NORTH_STRIP = 60.0
SOUTH_STRIP = 20.0
SPINE_UTILIZATION = 0.50

# The centre lanes of each lane group (lift registers C2, centre merge and
# C3) stand in a region at the group's height in the middle row, filled to
# CENTRE_FILL with room for the repair's buffers. Left free, global placement
# put the lift registers halfway up the row pitch, and the pitch's wire then
# fell into the centre merge's cycle.
GROUP_LANES = 8

# The row lanes (C1 and C4) of the north and south rows stand in a region at
# the group's height beside their row in the same way. Left free, part of
# them went to the middle row, and the slices' lmin_ outputs and gmin_
# inputs took up to 514 and 488 ps outside the slice (decoder-43). The
# middle row's lanes share the centre's band and stay free: in the centre's
# region they widened it to 65 um, the cells left outside it crowded into
# the 7 um beside it, and the detailed route ended with 286 violations there
# (decoder-47).

# The lift gate of a row clocks the lift registers (C2) at the centre, so it
# stays out of the row's region. Placed beside the row, it took a 135 ps
# tree of its own down to the centre, which broke the insertion limit
# (671.5 ps on decoder-45).
ROW_LANE_PARTS = ("g_lane*", "u_merge_gate*", "u_broadcast_gate*")
CENTRE_FILL = 0.35
CENTRE_GROWTH = 1.2
PLL_X = 50.0
PLL_KEEPOUT = 10.0
PLL_SIGNAL_KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

TOP_NORTH_PINS = ["synd_*", "s_axi_*", "ref_clk", "axi_aclk", "test_clk", "rst_n",
                  "axi_aresetn", "scan_in*", "test_mode", "scan_en"]
TOP_SOUTH_PINS = ["corr_*", "scan_out*"]

# The stream pins stand together over the spine, with the forwarded clock in
# their middle. Spread along the whole edge, corr_clk stood 180 um from the
# spine, and the stream capture registers had to be clocked 80 ps late to
# meet the pins (decoder-42).
STREAM_GROUPS = {"north": ("synd_*", "synd_clk"), "south": ("corr_*", "corr_clk")}
STREAM_PIN_SPAN = 48.0

# The registers that take a stream input (the syndrome input register,
# synd_ready and the correction port registers) stand in a region under
# their pins. Left free, the placer put them beside the syndrome buffer and
# the correction queue, 200 to 300 um from the edge. The window state that
# decides synd_ready stands there too, since its logic lies between
# synd_valid and synd_ready: with only synd_ready under the pins, that logic
# stayed with the state some 200 um away and the path missed by 204.5 ps
# (decoder-44).
STREAM_REGISTERS = {"north": ["u_spine.u_syndrome.beat_*", "u_spine.u_syndrome.synd_ready*",
                              "u_spine.u_syndrome.full*", "u_spine.u_syndrome.fill_window*"],
                    "south": ["u_spine.u_readout.corr_*", "u_spine.u_readout.spare_valid*"]}
STREAM_REGION_DEPTH = 6.0


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


# LEF and netlist reading

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "logic", "parameter"}


def read_netlist(path):
    """Return modules as {name: {"ports": [(dir, name, width)], "insts": [(master, inst)]}}."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        ports, insts = [], []
        for statement in body.split(";"):
            statement = statement.strip()
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                bus = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", statement)
                width = abs(int(bus.group(1)) - int(bus.group(2))) + 1 if bus else 1
                rest = statement[bus.end():] if bus else statement.split(None, 1)[1]
                for port in rest.replace("wire", " ").replace("logic", " ").split(","):
                    port = port.strip()
                    if port:
                        ports.append((words[0], port, width))
                continue
            if words[0] in KEYWORDS:
                continue
            inst = re.match(r"([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                            statement, re.S)
            if inst:
                insts.append((inst.group(1), inst.group(2).lstrip("\\")))
        modules[name] = {"ports": ports, "insts": insts}
    return modules


def flatten(modules, top, prefix=""):
    for master, inst in modules[top]["insts"]:
        if master in modules:
            yield from flatten(modules, master, prefix + inst + "/")
        else:
            yield master, prefix + inst


def threshold_flavours(masters):
    """ASAP7_USE_VT for the flavours in use, RVT first so that taps and fill are RVT."""
    found = {m.rpartition("_ASAP7_75t_")[2] for m in masters if "_ASAP7_75t_" in m}
    order = [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")]
    return ["RVT"] + [name for tag, name in order[1:] if tag in found]


def cell_area(masters, sizes, hard_masters):
    """Standard-cell area with every flop counted as its scan twin, and macro area."""
    cells = macros = 0.0
    missing = set()
    for master in masters:
        if master in hard_masters:
            width, height = sizes[master]
            macros += width * height
            continue
        base, _, corner = master.partition("_ASAP7_75t_")
        if base in SCAN_TWINS:
            master = f"{SCAN_TWINS[base]}_ASAP7_75t_{corner}"
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        cells += width * height
    return cells, macros, missing


def tap_area(width, height, sizes, segments_per_row):
    tap_width, tap_height = sizes.get("TAPCELL_ASAP7_75t_R", (0.108, 0.27))
    rows = height / ROW_HEIGHT
    per_row = width / (2 * TAP_DISTANCE) + 2 * segments_per_row
    return rows * per_row * tap_width * tap_height


# Tcl writing

MACRO_PROCS = """\
proc macros_by_count {master count} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict lappend groups [regsub -all {[0-9]+} [$inst getName] #] [$inst getName]
    }
  }
  set found {}
  dict for {key names} $groups {
    if {[llength $names] == $count} {
      lappend found [lsort -dictionary $names]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: one group of $count $master expected, found [dict keys $groups]"
  }
  return [lindex $found 0]
}

proc place_stack {names x y0 pitch orient} {
  set y $y0
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set y [expr {$y + $pitch}]
  }
}
"""


REGION_PROC = """\
proc place_region {name box patterns} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $units)}}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count cells"
}
"""


# Names are matched without the escapes that a netlist puts before brackets.
DECODER_REGION_PROC = """\
proc place_region_of {name box patterns} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $units)}}]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "floorplan: region $name holds no cell"
  }
  puts "region $name: $count cells"
}
"""


def write_pins_tcl(path, pins):
    lines = ["# Pin positions written by floorplan.py", ""]
    for name, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    Path(path).write_text("\n".join(lines) + "\n")


def track_slots(layer, low, high, every):
    offset, pitch = TRACKS[layer]
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    return [round(offset + pitch * t, 4) for t in range(first, last + 1, every)]


def spread(slots, count):
    if count > len(slots):
        raise SystemExit(f"floorplan: {count} pins do not fit in {len(slots)} slots")
    if count == 0:
        return []
    step = len(slots) / count
    return [slots[int(step * i + step / 2)] for i in range(count)]


def bits(ports, name):
    for direction, port, width in ports:
        if port == name:
            return [f"{name}[{i}]" for i in range(width)] if width > 1 else [name]
    raise SystemExit(f"floorplan: port {name} not in the netlist")


def matches(name, patterns):
    return any(fnmatchcase(name, p) for p in patterns)


# Slice

# Memories are told apart by master and by how many of them share a name once
# the indices are taken out, so no instance name is written here.
SLICE_GROUPS = [
    ("posterior", "fakeregfile_64x64", 8),
    ("check", "fakeregfile_128x64", 12),
    ("varstore", "fakeregfile_64x64", 9),
    ("prior_low", "fakeram7_64x256", 1),
    ("prior_high", "fakeram7_128x64", 1),
    ("schedule", "fakeram7_256x32", 1),
]

# Stacked memories abut where their height is a whole number of M4 pitches
# (the check banks, and the low prior on check bank 1). Otherwise they stand
# at least this far apart, and so do the two priors: regfiles 0.032 um apart
# and priors 0.048 um apart or abutting broke the M4 spacing between their
# edge shapes, while 0.08 um routed clean (slice-31 to slice-37).
STACK_GAP = 0.08

# placement regions beside the pin edges, for the wrappers of each column
WRAPPER_REGIONS = [
    ("posterior_strip", "posterior", ["u_posterior_*", "write_data*"]),
    ("check0_strip", "check0", ["u_check_0_*"]),
    ("check1_strip", "check1", ["u_check_1_*"]),
]


def snap_to(value, step, phase=0.0, mode="up"):
    turns = round((value - phase) / step, 6)
    turns = {"up": math.ceil, "down": math.floor, "near": round}[mode](turns)
    return round(phase + turns * step, 4)


def nanometres(value):
    return round(value * 1000)


def read_track_grid(platform):
    """Track offset and pitch by layer and axis, as the flow's make_tracks script makes them."""
    grid = {}
    for line in (platform / "openRoad" / "make_tracks.tcl").read_text().splitlines():
        words = line.split()
        if words[:1] != ["make_tracks"] or words[1] in grid:
            continue
        options = dict(zip(words[2::2], words[3::2]))
        grid[words[1]] = {axis: (float(options[f"-{axis}_offset"]), float(options[f"-{axis}_pitch"]))
                          for axis in ("x", "y")}

    # the routing pitches of the technology LEF must agree
    tech = sorted((platform / "lef").glob("asap7_tech_*.lef"))
    if len(tech) != 1:
        raise SystemExit(f"floorplan: one technology LEF expected, found {tech}")
    layer, pitches = None, {}
    for line in tech[0].read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:1] == ["DIRECTION"]:
            pitches[layer] = [words[1]]
        elif layer in pitches and words[:1] == ["PITCH"]:
            pitches[layer].append(float(words[1]))
    for name in ("M3", "M4", "M5", "M6"):
        direction, pitch = pitches[name][:2]
        axis = "x" if direction == "VERTICAL" else "y"
        if nanometres(grid[name][axis][1]) != nanometres(pitch):
            raise SystemExit(f"floorplan: {name} tracks every {grid[name][axis][1]} um, "
                             f"the technology LEF says {pitch} um")

    # pins are written on the same grid
    for name in ("M4", "M6"):
        if tuple(map(nanometres, TRACKS[name])) != tuple(map(nanometres, grid[name]["y"])):
            raise SystemExit(f"floorplan: pin tracks of {name} {TRACKS[name]} differ from the "
                             f"platform's {grid[name]['y']}")
    return grid


def read_pin_phase(path, layer, pitch):
    """Offset of the signal pins' centres within a track pitch, and the x of their edge."""
    phases, edges = set(), set()
    pin = shape_layer = None
    use = "SIGNAL"
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, shape_layer = words[1], "SIGNAL", None
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:1] == ["LAYER"]:
            shape_layer = words[1]
        elif pin and words[:1] == ["RECT"] and use == "SIGNAL" and shape_layer == layer:
            x0, y0, x1, y1 = map(float, words[1:5])
            phases.add(nanometres((y0 + y1) / 2) % nanometres(pitch))
            edges.add(x0)
        elif pin and words[:2] == ["END", pin]:
            pin = None
    if len(phases) != 1 or len(edges) != 1:
        raise SystemExit(f"floorplan: {path} has {layer} pins at phases {sorted(phases)} nm "
                         f"and edges {sorted(edges)}, one of each expected")
    return phases.pop() / 1000, edges.pop()


def slice_floorplan(args):
    platform = Path(args.platform)
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    hard = {group[1] for group in SLICE_GROUPS}
    lefs += [platform / "lef" / f"{master}.lef" for master in sorted(hard)]
    sizes = read_lef_sizes(lefs)

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"floorplan: module {args.top} not in {args.netlist}")
    masters = [master for master, _ in flatten(modules, args.top)]
    cells, macros, missing = cell_area(masters, sizes, hard)
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {sorted(missing)[:5]}")
    counts = {m: masters.count(m) for m in hard}
    expected = {}
    for _, master, count in SLICE_GROUPS:
        expected[master] = expected.get(master, 0) + count
    if counts != expected:
        raise SystemExit(f"floorplan: macros {counts}, plan {expected}")

    rf_width, rf64_height = sizes["fakeregfile_64x64"]
    rf128_height = sizes["fakeregfile_128x64"][1]
    prior_low = sizes["fakeram7_64x256"]
    prior_high = sizes["fakeram7_128x64"]
    schedule = sizes["fakeram7_256x32"]
    ox, oy = MARGIN_X, MARGIN_Y

    # Memory grid. Every signal pin of the memories is an M4 square, and pin
    # access finds none of them unless the origin puts it on an M4 track.
    tracks = read_track_grid(platform)
    m4_offset, m4_pitch = tracks["M4"]["y"]
    y_phase = {}
    for master in sorted(hard):
        phase, edge = read_pin_phase(platform / "lef" / f"{master}.lef", "M4", m4_pitch)
        if edge != 0.0:
            raise SystemExit(f"floorplan: {master} pins at x = {edge}, the west edge expected")
        y_phase[master] = (m4_offset - phase) % m4_pitch

    def on_grid(y, master, mode="up"):
        return snap_to(y, m4_pitch, y_phase[master], mode)

    def stack_pitch(height):
        if nanometres(height) % nanometres(m4_pitch) == 0:
            return height
        return snap_to(height + STACK_GAP, m4_pitch)

    # Pin edges all lie on check bank 0's phase of the M3 and M5 grids. On
    # other phases the router reached the pins through a V4 via whose M4
    # landing came within 9 nm of the macro's M4 rails (slice-31, slice-35).
    edge_period = math.lcm(nanometres(tracks["M3"]["x"][1]),
                           nanometres(tracks["M5"]["x"][1])) / 1000
    edge_phase = ox + rf_width

    def on_edge_phase(x, width):
        return round(snap_to(x + width, edge_period, edge_phase, "near") - width, 4)

    # column stacks set the height
    rf64_pitch = stack_pitch(rf64_height)
    rf128_pitch = stack_pitch(rf128_height)
    posterior_height = round(7 * rf64_pitch + rf64_height, 4)
    check_height = round(5 * rf128_pitch + rf128_height, 4)
    varstore_height = round(8 * rf64_pitch + rf64_height, 4)
    y_check = on_grid(oy, "fakeregfile_128x64")
    y_schedule = on_grid(oy, "fakeram7_256x32")
    y_prior_low = on_grid(y_check + check_height, "fakeram7_64x256")
    y_prior_high = on_grid(y_prior_low + prior_low[1] + STACK_GAP, "fakeram7_128x64")
    # the posterior stack and the variable store are snapped from their own ends, losing up to a pitch
    stacks = {
        "posterior and schedule": (y_schedule - oy + schedule[1] + STACK_GAP + m4_pitch
                                   + posterior_height),
        "check banks and priors": y_prior_high + prior_high[1] - oy,
        "variable store": varstore_height + m4_pitch,
    }

    # The width and the variable store's place follow from the stacks as
    # drawn, without the grid. The grid then adds a row on top when the
    # stacks need it (270.27 um for 270 um of check banks and priors, since
    # the core starts half an M4 pitch off the grid).
    drawn_height = snap_up(max(8 * rf64_height + schedule[1],
                               6 * rf128_height + prior_low[1] + prior_high[1],
                               9 * rf64_height), 2 * ROW_HEIGHT)
    core_height = max(drawn_height, snap_up(max(stacks.values()), ROW_HEIGHT))
    core_top = round(oy + core_height, 4)

    # width from the area at the target utilization
    core_width = 120.0
    for _ in range(20):
        taps = tap_area(core_width, drawn_height, sizes, 5)
        core_width = snap_up((LAYOUT_GROWTH * cells + macros + taps) / UTILIZATION / drawn_height,
                             SITE_WIDTH)

    # Slabs keep tapped rows of at least 14 um between the columns. The check
    # banks stand west of the posteriors, so that the posterior read and write
    # buses (1,024 bits) cross no check bank. The first slab is as narrow as
    # the low prior, which spans both check banks, allows, and the second
    # serves only check bank 1 and the priors' pins.
    slab_min = snap_up(MIN_TAPPED_ROW + 2 * MACRO_ROWS_HALO, SITE_WIDTH)
    slab1 = snap_up(max(slab_min, prior_low[0] - 2 * rf_width), SITE_WIDTH)
    slab2 = slab_min
    core_width = max(core_width, round(4 * rf_width + slab1 + slab2 + 2 * slab_min, 4))
    if abs(core_width / FROZEN_SLICE_CORE_WIDTH - 1) > 0.01:
        sys.exit(f"floorplan: the slice needs a core {core_width} um wide at {UTILIZATION:.0%}, "
                 f"more than 1% off the frozen {FROZEN_SLICE_CORE_WIDTH} um")
    core_width = FROZEN_SLICE_CORE_WIDTH
    taps = tap_area(core_width, core_height, sizes, 5)
    utilization = (cells + macros + taps) / (core_width * core_height)
    finished = (LAYOUT_GROWTH * cells + macros + taps) / (core_width * core_height)
    rest = core_width - 4 * rf_width - slab1 - slab2
    slab3 = round(math.floor(round(rest / 2 / SITE_WIDTH, 6)) * SITE_WIDTH, 4)

    # columns west to east, then each moved to the nearest pin edge phase
    x_check0 = ox
    x_check1 = on_edge_phase(x_check0 + rf_width + slab1, rf_width)
    x_posterior = on_edge_phase(x_check0 + 2 * rf_width + slab1 + slab2, rf_width)
    x_varstore = on_edge_phase(x_check0 + 3 * rf_width + slab1 + slab2 + slab3, rf_width)
    slabs = [round(x_check1 - x_check0 - rf_width, 4), round(x_posterior - x_check1 - rf_width, 4),
             round(x_varstore - x_posterior - rf_width, 4),
             round(ox + core_width - x_varstore - rf_width, 4)]

    y_posterior = on_grid(core_top - posterior_height, "fakeregfile_64x64", "down")
    y_varstore = on_grid(oy + (drawn_height - 9 * rf64_height) / 2, "fakeregfile_64x64")
    if y_posterior < y_schedule + schedule[1] + STACK_GAP:
        raise SystemExit("floorplan: the posterior stack does not clear the schedule memory")

    die_width = round(core_width + 2 * MARGIN_X, 4)
    die_height = round(core_height + 2 * MARGIN_Y, 4)

    placements = [
        # group, x, y0, pitch, orientation, width, height
        ("posterior", x_posterior, y_posterior, rf64_pitch, "MY", rf_width, posterior_height),
        ("check0", x_check0, y_check, rf128_pitch, "MY", rf_width, check_height),
        ("check1", x_check1, y_check, rf128_pitch, "MY", rf_width, check_height),
        ("varstore", x_varstore, y_varstore, rf64_pitch, "MY", rf_width, varstore_height),
        ("prior_low", round(x_check1 + rf_width - prior_low[0], 4), y_prior_low, 0.0, "MY")
        + prior_low,
        ("prior_high", round(x_check1 + rf_width - prior_high[0], 4), y_prior_high, 0.0, "MY")
        + prior_high,
        ("schedule", x_posterior, y_schedule, 0.0, "MY") + schedule,
    ]
    for name, x, y0, pitch, orient, width, height in placements:
        if y0 + height > core_top + 1e-6:
            raise SystemExit(f"floorplan: {name} ends at {y0 + height:.3f} um, above the core")

    # macro Tcl
    tcl = ["# Slice macro placement written by floorplan.py", "", MACRO_PROCS]
    groups = {g: (m, c) for g, m, c in SLICE_GROUPS}
    tcl.append("set check [macros_by_count fakeregfile_128x64 12]")
    tcl.append("")
    for name, x, y0, pitch, orient, width, height in placements:
        if name in ("check0", "check1"):
            query = "[lrange $check 0 5]" if name == "check0" else "[lrange $check 6 11]"
        else:
            master, count = groups[name]
            query = f"[macros_by_count {master} {count}]"
        tcl.append(f"# {name}")
        tcl.append(f"place_stack {query} {x:.3f} {y0:.3f} {pitch:.3f} {orient}")
        tcl.append("")

    tcl.append("# hold-buffer room on the pin edges")
    for name, x, y0, pitch, orient, width, height in placements:
        x0 = x + width if orient == "MY" else x - HOLD_STRIP
        if x0 >= ox:
            tcl.append(f"create_blockage -region {{{x0:.3f} {y0:.3f} "
                       f"{x0 + HOLD_STRIP:.3f} {y0 + height:.3f}}} -soft")
    Path(args.out, "macros.tcl").write_text("\n".join(tcl) + "\n")

    # The wrappers are held in a strip beside their column's pins. Left free,
    # global placement spread most of the posterior wrappers west of the
    # column, and the read and write data then crossed it twice.
    columns = {p[0]: p for p in placements}
    regions = ["# Slice placement regions written by floorplan.py", "", REGION_PROC]
    for region, column, patterns in WRAPPER_REGIONS:
        _, x, y0, _, _, width, height = columns[column]
        regions.append(f"place_region {region} {{{x + width:.3f} {y0:.3f} "
                       f"{x + width + WRAPPER_STRIP:.3f} {y0 + height:.3f}}} "
                       f"{{{' '.join(patterns)}}}")
    Path(args.out, "regions.tcl").write_text("\n".join(regions) + "\n")

    # pins on the east edge: lane k beside posterior lane k
    ports = modules[args.top]["ports"]
    lane_pitch = posterior_height / LANES
    lmin = bits(ports, "lmin_data")
    gmin = bits(ports, "gmin_data")
    hd = bits(ports, "hd_data")
    pins = []
    placed = set()
    for lane in range(LANES):
        low = y_posterior + lane * lane_pitch + 0.1
        high = low + lane_pitch - 0.2
        outputs = lmin[lane * LMIN_BITS:(lane + 1) * LMIN_BITS] + [hd[lane]]
        inputs = gmin[lane * GMIN_BITS:(lane + 1) * GMIN_BITS]
        for name, y in zip(outputs, spread(track_slots("M4", low, high, 2), len(outputs))):
            pins.append((name, "M4", die_width, y))
        for name, y in zip(inputs, spread(track_slots("M6", low, high, 2), len(inputs))):
            pins.append((name, "M6", die_width, y))
        placed.update(outputs + inputs)
    # scan chain i runs in the i-th horizontal stripe, so its pins sit at that height
    used = {round(y, 3) for _, layer, _, y in pins if layer == "M4"}
    free = [y for y in track_slots("M4", oy + 1.0, core_top - 1.0, 2)
            if all(abs(y - u) > 0.05 for u in used)]
    scan_in, scan_out = bits(ports, "scan_in"), bits(ports, "scan_out")
    chains = len(scan_in)
    for chain in range(chains):
        centre = oy + core_height * (chain + 0.5) / chains
        for name, target in ((scan_in[chain], centre + 0.5), (scan_out[chain], centre - 0.5)):
            y = min(free, key=lambda slot: abs(slot - target))
            free.remove(y)
            pins.append((name, "M4", die_width, y))
            placed.add(name)

    # the clock enters at mid-height, between lanes 31 and 32, for a balanced tree
    middle = y_posterior + LANES // 2 * lane_pitch
    pins.append(("clk", "M4", die_width, min(track_slots("M4", middle - 0.1, middle + 0.1, 1),
                                              key=lambda y: abs(y - middle))))
    placed.add("clk")
    others = []
    for direction, port, width in ports:
        if port in ("VDD", "VSS"):
            continue
        others += [b for b in bits(ports, port) if b not in placed]
    band = (track_slots("M4", oy + 2.0, y_posterior - 2.0, 2) +
            track_slots("M4", y_posterior + posterior_height + 2.0, core_top - 2.0, 2))
    band = [y for y in band if all(abs(y - u) > 0.05 for _, layer, _, u in pins if layer == "M4")]
    for name, y in zip(others, spread(band, len(others))):
        pins.append((name, "M4", die_width, y))
    write_pins_tcl(Path(args.out, "pins.tcl"), pins)

    # make variables
    Path(args.out, "floorplan.mk").write_text(
        "# Slice outline written by floorplan.py\n"
        f"export ASAP7_USE_VT = {' '.join(threshold_flavours(masters))}\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {ox:.3f} {oy:.3f} {ox + core_width:.3f} {core_top:.3f}\n")

    settings = {
        "design": args.top,
        "die": [0.0, 0.0, die_width, die_height],
        "core": [ox, oy, ox + core_width, core_top],
        "utilization_pct": round(100 * UTILIZATION, 1),
        "estimated_utilization_pct": round(100 * utilization, 2),
        "finished_utilization_pct": round(100 * finished, 2),
        "cell_area_um2": round(cells, 1),
        "macro_area_um2": round(macros, 1),
        "tap_area_um2": round(taps, 1),
        "stacks_um": stacks,
        "slabs_um": slabs,
        "routing_layers": ["M1", "M6"],
        "pin_layers": ["M4", "M6"],
        "pin_edge": "east",
        "macros": [{"group": p[0], "x": p[1], "y": p[2], "orientation": p[4]}
                   for p in placements],
        "macro_orientation": {"fakeregfile_64x64": "MY", "fakeregfile_128x64": "MY",
                              "fakeram7_256x32": "MY", "fakeram7_64x256": "MY",
                              "fakeram7_128x64": "MY"},
        "memory_grid_um": {"y_pitch": m4_pitch, "pin_edge_period": edge_period,
                           "pin_edge_phase": edge_phase, "stack_gap": STACK_GAP},
        "lanes": {"first_y": y_posterior, "pitch": lane_pitch,
                  "lmin_bits": LMIN_BITS, "gmin_bits": GMIN_BITS},
    }
    Path(args.out, "settings.json").write_text(json.dumps(settings, indent=2) + "\n")
    print(f"slice core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x "
          f"{die_height:.3f} um")
    print(f"  cells {cells:.0f} um2 (flops as scan twins), macros {macros:.0f} um2, "
          f"taps about {taps:.0f} um2, utilization {100 * utilization:.1f}%, "
          f"{100 * finished:.1f}% expected when finished")
    print(f"  slabs {' '.join(str(s) for s in slabs)} um; stacks " +
          ", ".join(f"{k} {v:.1f}" for k, v in stacks.items()))
    print(f"  memories on the M4 grid in y, pin edges at {edge_phase:.3f} um modulo "
          f"{edge_period:.3f} um")


# Decoder

def decoder_floorplan(args):
    platform = Path(args.platform)
    slice_settings = json.loads(Path(args.slice_settings).read_text())
    slice_width = slice_settings["die"][2]
    slice_height = slice_settings["die"][3]
    pll_width, pll_height = read_lef_sizes([args.pll_lef])["core_pll"]

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"floorplan: module {args.top} not in {args.netlist}")
    ports = modules[args.top]["ports"]
    sizes = read_lef_sizes(sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")))
    sizes["core_pll"] = (pll_width, pll_height)
    sizes["qldpc_slice"] = (slice_width, slice_height)
    masters = [m for m, _ in flatten(modules, args.top)]
    cells, _, missing = cell_area(masters, sizes, {"core_pll", "qldpc_slice"})
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {sorted(missing)[:5]}")
    slice_count = masters.count("qldpc_slice")
    if slice_count != 6:
        raise SystemExit(f"floorplan: 6 slices expected, {slice_count} found")

    # the spine alone holds the top's cells at 50%, whatever the strips take
    rows_height = 3 * slice_height + 2 * CHANNEL
    spine = max(SPINE_MIN, snap_up(cells / SPINE_UTILIZATION / rows_height, SITE_WIDTH))

    width = snap_up(2 * CHANNEL + 2 * slice_width + 2 * CHANNEL + spine, SITE_WIDTH)
    spine = round(width - 4 * CHANNEL - 2 * slice_width, 4)
    height = snap_up(NORTH_STRIP + 3 * slice_height + 2 * CHANNEL + SOUTH_STRIP, 2 * ROW_HEIGHT)
    die_width = round(width + 2 * MARGIN_X, 4)
    die_height = round(height + 2 * MARGIN_Y, 4)
    ox, oy = MARGIN_X, MARGIN_Y

    x_west = ox + CHANNEL
    x_east = round(ox + width - CHANNEL - slice_width, 4)
    # Each slice stands on a multiple of both pin layers' track pitches, so
    # that its M4 and M6 pins land on the top's tracks; the router finds no
    # access to a block pin between tracks.
    pin_grid = 4 * TRACKS["M4"][1]
    slices = []
    for row in range(3):
        y = oy + height - NORTH_STRIP - (row + 1) * slice_height - row * CHANNEL
        y = round(math.floor(round(y / pin_grid, 6)) * pin_grid, 4)
        slices.append((2 * row, x_west, y, "R0"))
        slices.append((2 * row + 1, x_east, y, "MY"))

    # centre regions, one per lane group
    lanes = slice_settings["lanes"]
    middle_y = slices[2][2]
    spine_x0 = x_west + slice_width + CHANNEL
    spine_x1 = x_east - CHANNEL
    group_height = GROUP_LANES * lanes["pitch"]
    regions = ["# Decoder placement regions written by floorplan.py", "", DECODER_REGION_PROC]
    cells_by_name = [(master, name) for master, name in flatten(modules, args.top)]

    def lane_region(region, y0, members):
        area = 0.0
        for master, name in cells_by_name:
            for prefix, part in members:
                if name.startswith(prefix) and fnmatchcase(name[len(prefix):], part):
                    base, _, flavour = master.partition("_ASAP7")
                    cell_width, cell_height = sizes[SCAN_TWINS.get(base, base) + "_ASAP7" + flavour]
                    area += cell_width * cell_height
                    break
        if area == 0:
            raise SystemExit(f"floorplan: no cells in region {region}")
        region_width = min(spine_x1 - spine_x0, CENTRE_GROWTH * area / CENTRE_FILL / group_height)
        x0 = (spine_x0 + spine_x1 - region_width) / 2
        patterns = " ".join("{" + prefix.replace("[", "\\[").replace("]", "\\]") + part + "}"
                            for prefix, part in members)
        regions.append(f"place_region_of {region} {{{x0:.3f} {y0:.3f} {x0 + region_width:.3f} "
                       f"{y0 + group_height:.3f}}} {{{patterns}}}")

    # centre lanes of each group
    for group in range(LANES // GROUP_LANES):
        lane_region(f"centre{group}", middle_y + lanes["first_y"] + group * group_height,
                    [(f"u_spine.u_merge.g_group[{group}].", "g_centre*")])

    # row lanes (C1 and C4) of the north and south rows, beside their row
    for group in range(LANES // GROUP_LANES):
        for row in (0, 2):
            prefix = f"u_spine.u_merge.g_group[{group}].g_row[{row}]."
            lane_region(f"row{row}_{group}", slices[2 * row][2] + lanes["first_y"] + group * group_height,
                        [(prefix, part) for part in ROW_LANE_PARTS])

    spine_centre = (spine_x0 + spine_x1) / 2
    stream_x0 = spine_centre - STREAM_PIN_SPAN / 2
    stream_x1 = spine_centre + STREAM_PIN_SPAN / 2
    for side, y0, y1 in (("north", oy + height - STREAM_REGION_DEPTH, oy + height),
                         ("south", oy, oy + STREAM_REGION_DEPTH)):
        patterns = " ".join("{" + p.replace("[", "\\[").replace("]", "\\]") + "}"
                            for p in STREAM_REGISTERS[side])
        regions.append(f"place_region_of stream_{side} {{{stream_x0:.3f} {y0:.3f} {stream_x1:.3f} "
                       f"{y1:.3f}}} {{{patterns}}}")
    Path(args.out, "regions.tcl").write_text("\n".join(regions) + "\n")

    # The PLL's pins sit on M5 tracks of its own origin, so the origin
    # stands on a multiple of the M5 pitch.
    pll_x = round(math.ceil(round(PLL_X / TRACKS["M5"][1], 6)) * TRACKS["M5"][1], 4)
    pll_y = round(oy + height - pll_height, 4)
    keepout = [pll_x - PLL_KEEPOUT, pll_y - PLL_KEEPOUT,
               pll_x + pll_width + PLL_KEEPOUT, die_height]

    tcl = ["# Decoder macro placement written by floorplan.py", "", """\
proc instance_by_query {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: one $master matching $pattern expected, [llength $found] found"
  }
  return [lindex $found 0]
}

# Rows are cut back from a keep-out, or the taps would land inside it.
proc cut_rows_under {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  lassign [lmap v [list $x0 $y0 $x1 $y1] {$block micronsToDbu $v}] bx0 by0 bx1 by1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $bx0 || [$box xMin] >= $bx1 || [$box yMax] <= $by0 || [$box yMin] >= $by1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west [expr {($bx0 - $origin_x) / $pitch}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west $pitch
    }
    set start [expr {$origin_x + (($bx1 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set east [expr {($end - $start) / $pitch}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $start $origin_y $orient HORIZONTAL $east $pitch
    }
  }
}
"""]
    for index, x, y, orient in slices:
        tcl.append(f"place_macro -macro_name [instance_by_query qldpc_slice {{*u_slice{index}}}] "
                   f"-location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")
    tcl.append("")
    tcl.append("# PLL against the north edge, with its keep-out ring")
    tcl.append(f"place_macro -macro_name [instance_by_query core_pll *] "
               f"-location {{{pll_x:.3f} {pll_y:.3f}}} -orientation R0 -exact")
    tcl.append(f"create_blockage -region {{{keepout[0]:.3f} {keepout[1]:.3f} "
               f"{keepout[2]:.3f} {keepout[3]:.3f}}}")
    tcl.append(f"cut_rows_under {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}")
    tcl.append("")
    # The ring keeps cells out, and wires may cross it to reach the PLL's
    # pins on its south edge.
    pll_box = [pll_x, pll_y, pll_x + pll_width, pll_y + pll_height]
    tcl.append("# no signal wire over the PLL")
    tcl.append("set block [ord::get_db_block]")
    tcl.append(f"foreach layer {{{' '.join(PLL_SIGNAL_KEEPOUT_LAYERS)}}} {{")
    tcl.append("  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] " +
               " ".join(f"[$block micronsToDbu {v:.3f}]" for v in pll_box))
    tcl.append("}")
    Path(args.out, "macros.tcl").write_text("\n".join(tcl) + "\n")

    # pins: north east of the PLL ring, south along the whole edge
    names = []
    for direction, port, width_bits in ports:
        names += bits(ports, port)
    north = [n for n in names if matches(n.split("[")[0], TOP_NORTH_PINS)]
    south = [n for n in names if matches(n.split("[")[0], TOP_SOUTH_PINS)]
    rest = [n for n in names if n not in north and n not in south]
    if rest:
        print(f"  {len(rest)} ports named in no side list go south: {rest[:4]}")
    pins = []
    sides = {"north": (north, track_slots("M5", keepout[2] + 2.0, die_width - 10.0, 4), die_height),
             "south": (south + rest, track_slots("M5", 10.0, die_width - 10.0, 4), 0.0)}
    for side, (side_names, slots, y) in sides.items():
        pattern, clock = STREAM_GROUPS[side]
        stream = [n for n in side_names if matches(n.split("[")[0], [pattern]) and n != clock]
        stream.insert(len(stream) // 2, clock)
        others = [n for n in side_names if n not in stream]
        inner = [x for x in slots if abs(x - spine_centre) <= STREAM_PIN_SPAN / 2]
        outer = [x for x in slots if abs(x - spine_centre) > STREAM_PIN_SPAN / 2 + 1.0]
        for name, x in zip(stream, spread(inner, len(stream))):
            pins.append((name, "M5", x, y))
        for name, x in zip(others, spread(outer, len(others))):
            pins.append((name, "M5", x, y))
    write_pins_tcl(Path(args.out, "pins.tcl"), pins)

    Path(args.out, "floorplan.mk").write_text(
        "# Decoder outline written by floorplan.py\n"
        f"export ASAP7_USE_VT = {' '.join(threshold_flavours(masters))}\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {ox:.3f} {oy:.3f} {ox + width:.3f} {oy + height:.3f}\n")

    settings = {
        "design": args.top,
        "die": [0.0, 0.0, die_width, die_height],
        "core": [ox, oy, ox + width, oy + height],
        "spine_um": spine,
        "top_cell_area_um2": round(cells, 1),
        "routing_layers": ["M1", "M7"],
        "pll": {"x": pll_x, "y": pll_y, "width": pll_width, "height": pll_height,
                "keepout_um": PLL_KEEPOUT, "blockage": keepout},
        "slices": [{"index": i, "x": x, "y": y, "orientation": o} for i, x, y, o in slices],
        "pin_sides": {"north": TOP_NORTH_PINS, "south": TOP_SOUTH_PINS},
    }
    Path(args.out, "settings.json").write_text(json.dumps(settings, indent=2) + "\n")
    print(f"decoder core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"spine {spine:.3f} um, slice {slice_width:.3f} x {slice_height:.3f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "decoder"])
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice-settings")
    parser.add_argument("--pll-lef")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    if args.level == "slice":
        args.top = args.top or "qldpc_slice"
        if not args.netlist:
            parser.error("slice needs --netlist")
        slice_floorplan(args)
    else:
        args.top = args.top or "qldpc_decoder"
        if not (args.netlist and args.slice_settings and args.pll_lef):
            parser.error("decoder needs --netlist, --slice-settings and --pll-lef")
        decoder_floorplan(args)


if __name__ == "__main__":
    sys.exit(main())
