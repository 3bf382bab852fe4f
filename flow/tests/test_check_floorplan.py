#!/usr/bin/env python3
"""check_floorplan.py against tiny DEFs: a good one passes, patched copies fail."""

import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

FLOW = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
UNITS = 1000

SLICE_MACROS = ([("post", "fakeregfile_64x64", "FN")] * 8 + [("var", "fakeregfile_64x64", "FN")] * 9
                + [("check", "fakeregfile_128x64", "FN")] * 12
                + [("prior_0", "fakeram7_64x256", "N"), ("prior_1", "fakeram7_128x64", "N"),
                   ("schedule", "fakeram7_256x32", "FN")])


def dbu(value):
    return int(round(value * UNITS))


def write_def(path, die, components, pins, blockages=()):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient in components:
        lines.append(f"- {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, use, layer, x, y in pins:
        lines.append(f"- {name} + NET {name} + USE {use} + LAYER {layer} ( -10 -10 ) ( 10 10 ) "
                     f"+ PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    if blockages:
        lines.append(f"BLOCKAGES {len(blockages)} ;")
        for box in blockages:
            lines.append("- PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % tuple(dbu(v) for v in box))
        lines.append("END BLOCKAGES")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")


def slice_case():
    die = (130.0, 272.16)
    # regfiles in columns of eight, the three larger memories in a fifth column
    components = []
    for index, (group, master, orient) in enumerate(SLICE_MACROS[:29]):
        components.append((f"u_{group}_{index}.u_macro", master, 1.08 + 20.0 * (index // 8),
                           1.08 + 33.6 * (index % 8), orient))
    for (group, master, orient), y in zip(SLICE_MACROS[29:], (1.08, 60.0, 100.0)):
        components.append((f"u_{group}.u_macro", master, 85.0, y, orient))
    components.append(("tap_0", "TAPCELL_ASAP7_75t_R", 60.0, 60.0, "N"))
    lane = {"first_y": 47.08, "pitch": 3.5, "lmin_bits": 18, "gmin_bits": 20}
    pins = [("lmin_data[0]", "SIGNAL", "M4", die[0], 47.5),
            ("gmin_data[20]", "SIGNAL", "M6", die[0], 51.0),
            ("clk", "SIGNAL", "M4", die[0], 20.0),
            ("VDD", "POWER", "M6", 60.0, die[1]),
            ("VSS", "GROUND", "M6", 62.0, die[1])]
    # a core sized so that the memories and the tap alone fill 62% of it
    macro_area = sum(w * h for w, h in [(8.36, 28.0)] * 17 + [(8.36, 33.6)] * 12
                     + [(33.25, 46.8), (16.72, 21.6), (8.36, 42.0)])
    width = (macro_area + 0.108 * 0.27) / 0.62 / 270.0
    core = [1.08, 1.08, 1.08 + width, 271.08]
    settings = {
        "die": [0.0, 0.0, die[0], die[1]], "core": core, "estimated_utilization_pct": 62.0,
        "lanes": lane,
        "macro_orientation": {"fakeregfile_64x64": "MY", "fakeregfile_128x64": "MY",
                              "fakeram7_256x32": "MY", "fakeram7_64x256": "R0",
                              "fakeram7_128x64": "R0"}}
    return die, components, pins, settings


def decoder_case(folder):
    die = (352.0, 900.0)
    lef = Path(folder, "blocks.lef")
    lef.write_text("MACRO qldpc_slice\n  CLASS BLOCK ;\n  SIZE 124.0 BY 272.0 ;\nEND qldpc_slice\n"
                   "MACRO core_pll\n  CLASS BLOCK ;\n  SIZE 40.0 BY 40.0 ;\nEND core_pll\n")
    components = []
    for row in range(3):
        y = 840.0 - (row + 1) * 272.0 - row * 10.0
        components.append((f"u_slice{2 * row}", "qldpc_slice", 11.0, y, "N"))
        components.append((f"u_slice{2 * row + 1}", "qldpc_slice", 207.0, y, "FN"))
    components.append(("u_clocking.u_pll", "core_pll", 50.0, 860.0, "N"))
    components.append(("u_logic_0", "INVx2_ASAP7_75t_R", 200.0, 700.0, "N"))
    pins = [("synd_data[0]", "SIGNAL", "M5", 150.0, die[1]),
            ("s_axi_awvalid", "SIGNAL", "M5", 160.0, die[1]),
            ("scan_in[3]", "SIGNAL", "M5", 170.0, die[1]),
            ("corr_data[0]", "SIGNAL", "M5", 150.0, 0.0),
            ("scan_out[3]", "SIGNAL", "M5", 160.0, 0.0)]
    blockages = [(40.0, 850.0, 100.0, die[1])]
    settings = {"die": [0.0, 0.0, die[0], die[1]], "core": [1.08, 1.08, 350.92, 898.92]}
    return die, components, pins, blockages, settings, lef


def run_check(level, folder, def_file, settings, routing_layer, extra=()):
    config = Path(folder, "config.mk")
    config.write_text(f"export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = {routing_layer}\n")
    settings_file = Path(folder, "settings.json")
    settings_file.write_text(json.dumps(settings))
    result = subprocess.run(
        [sys.executable, str(FLOW / "check_floorplan.py"), level, str(def_file),
         "--settings", str(settings_file), "--config", str(config), "--platform", str(PLATFORM),
         *extra], capture_output=True, text=True)
    return result.returncode, result.stdout


def misses(output):
    return {line[6:40].strip() for line in output.splitlines() if line.startswith("MISS")}


def test_slice():
    with tempfile.TemporaryDirectory() as folder:
        die, components, pins, settings = slice_case()
        good = Path(folder, "good.def")
        write_def(good, die, components, pins)
        code, output = run_check("slice", folder, good, settings, "M6")
        assert code == 0, output

        # a memory turned back, a pin on the north edge, a pin out of its lane
        components[0] = components[0][:4] + ("N",)
        pins[2] = ("clk", "SIGNAL", "M4", 30.0, die[1])
        pins[1] = ("gmin_data[20]", "SIGNAL", "M6", die[0], 60.0)
        bad = Path(folder, "bad.def")
        write_def(bad, die, components, pins)
        code, output = run_check("slice", folder, bad, settings, "M7")
        assert code == 1, output
        assert misses(output) == {"memory orientation, pins to slabs", "pins on the east edge",
                                  "lane k pins at lane k's height", "routing layers M1-M6"}, output

        # memories missing, so the core is under-filled
        write_def(bad, die, components[:20], pins)
        code, output = run_check("slice", folder, bad, settings, "M6")
        assert code == 1 and "utilization 62%" in misses(output), output


def test_decoder():
    with tempfile.TemporaryDirectory() as folder:
        die, components, pins, blockages, settings, lef = decoder_case(folder)
        good = Path(folder, "good.def")
        write_def(good, die, components, pins, blockages)
        code, output = run_check("decoder", folder, good, settings, "M7", ["--lef", str(lef)])
        assert code == 0, output

        # an east slice left unmirrored, a cell in the PLL ring, corrections on the north edge
        components[1] = components[1][:4] + ("N",)
        components[-1] = ("u_logic_0", "INVx2_ASAP7_75t_R", 95.0, 855.0, "N")
        pins[3] = ("corr_data[0]", "SIGNAL", "M5", 150.0, die[1])
        bad = Path(folder, "bad.def")
        write_def(bad, die, components, pins, blockages)
        code, output = run_check("decoder", folder, bad, settings, "M7", ["--lef", str(lef)])
        assert code == 1, output
        assert misses(output) == {"west column R0, east column MY", "PLL keep-out 10 um",
                                  "south pins"}, output


if __name__ == "__main__":
    test_slice()
    test_decoder()
    print("check_floorplan: good inputs pass, patched inputs fail as expected")
