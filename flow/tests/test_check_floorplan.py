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


def write_def(path, die, components, pins, blockages=(), nets=None, declared=None):
    nets = nets or {}
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient in components:
        lines.append(f"- {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, use, layer, x, y, direction in pins:
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE {use} + LAYER {layer} "
                     f"( -10 -10 ) ( 10 10 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    if blockages:
        lines.append(f"BLOCKAGES {len(blockages)} ;")
        for box in blockages:
            lines.append("- PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % tuple(dbu(v) for v in box))
        lines.append("END BLOCKAGES")
    lines.append(f"NETS {len(nets) if declared is None else declared} ;")
    for name, connections in nets.items():
        joined = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"- {name} {joined} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


# Scan chains

def stitch(nets, index, members):
    """Chain index from its scan_in through flops and (slice, bit) pairs to its scan_out."""
    previous = f"scan_in[{index}]"
    nets[previous] = [("PIN", previous)]
    for member in members:
        if isinstance(member, tuple):
            block, bit = member
            nets[previous].append((block, f"scan_in[{bit}]"))
            previous = f"{block}_scan_out_{bit}"
            nets[previous] = [(block, f"scan_out[{bit}]")]
        else:
            nets[previous].append((member, "SI"))
            previous = f"{member}_qn"
            nets[previous] = [(member, "QN")]
    nets[previous].append(("PIN", f"scan_out[{index}]"))


def net_of(nets, connection):
    return next(name for name, members in nets.items() if connection in members)


def move(nets, connection, target):
    nets[net_of(nets, connection)].remove(connection)
    nets[target].append(connection)


def bypass(nets, driver, input_pin):
    """Feed whatever the driver feeds on the chain from the net on input_pin instead."""
    follower = next(member for member in nets[net_of(nets, driver)] if member != driver)
    move(nets, follower, net_of(nets, input_pin))


def slice_case(chains=16):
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
    pins = [("lmin_data[0]", "SIGNAL", "M4", die[0], 47.5, "OUTPUT"),
            ("gmin_data[20]", "SIGNAL", "M6", die[0], 51.0, "INPUT"),
            ("clk", "SIGNAL", "M4", die[0], 20.0, "INPUT"),
            ("VDD", "POWER", "M6", 60.0, die[1], "INOUT"),
            ("VSS", "GROUND", "M6", 62.0, die[1], "INOUT"),
            ("scan_en", "SIGNAL", "M4", die[0], 21.0, "INPUT")]
    # a core sized so that the memories and the tap fill 62% of it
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

    # two flops a chain, the odd chains behind a clock gate
    components += [("clock_buffer", "BUFx2_ASAP7_75t_R", 60.0, 100.0, "N"),
                   ("clock_gate", "ICGx1_ASAP7_75t_R", 60.0, 101.0, "N")]
    nets = {"clk": [("PIN", "clk"), ("clock_buffer", "A")],
            "clock": [("clock_buffer", "Y"), ("clock_gate", "CLK")],
            "gated_clock": [("clock_gate", "GCLK")],
            "scan_en": [("PIN", "scan_en"), ("clock_gate", "SE")]}
    for chain in range(chains):
        pins += [(f"scan_in[{chain}]", "SIGNAL", "M4", die[0], 120.0 + chain, "INPUT"),
                 (f"scan_out[{chain}]", "SIGNAL", "M4", die[0], 140.0 + chain, "OUTPUT")]
        flops = [f"chain_{chain}_{index}" for index in range(2)]
        for index, flop in enumerate(flops):
            components.append((flop, "SDFHx1_ASAP7_75t_R", 62.0 + 2 * index, 100.0 + chain, "N"))
            nets["gated_clock" if chain % 2 else "clock"].append((flop, "CLK"))
            nets["scan_en"].append((flop, "SE"))
        stitch(nets, chain, flops)
    return die, components, pins, settings, nets


def decoder_case(folder, axi_chain=True):
    die = (352.0, 900.0)
    lef = Path(folder, "blocks.lef")
    slice_pins = "".join(f"  PIN {name}\n    DIRECTION {direction} ;\n  END {name}\n"
                         for name, direction in [("clk", "INPUT")]
                         + [(f"scan_in[{bit}]", "INPUT") for bit in range(16)]
                         + [(f"scan_out[{bit}]", "OUTPUT") for bit in range(16)])
    lef.write_text("MACRO qldpc_slice\n  CLASS BLOCK ;\n  SIZE 124.0 BY 272.0 ;\n" + slice_pins
                   + "END qldpc_slice\n"
                   "MACRO core_pll\n  CLASS BLOCK ;\n  SIZE 40.0 BY 40.0 ;\n"
                   "  PIN clk_out\n    DIRECTION OUTPUT ;\n  END clk_out\nEND core_pll\n")
    components = []
    for row in range(3):
        y = 840.0 - (row + 1) * 272.0 - row * 10.0
        components.append((f"u_slice{2 * row}", "qldpc_slice", 11.0, y, "N"))
        components.append((f"u_slice{2 * row + 1}", "qldpc_slice", 207.0, y, "FN"))
    components.append(("u_clocking.u_pll", "core_pll", 50.0, 860.0, "N"))
    components.append(("u_logic_0", "INVx2_ASAP7_75t_R", 200.0, 700.0, "N"))
    pins = [("synd_data[0]", "SIGNAL", "M5", 150.0, die[1], "INPUT"),
            ("s_axi_awvalid", "SIGNAL", "M5", 160.0, die[1], "INPUT"),
            ("corr_data[0]", "SIGNAL", "M5", 150.0, 0.0, "OUTPUT"),
            ("test_clk", "SIGNAL", "M5", 180.0, die[1], "INPUT"),
            ("test_mode", "SIGNAL", "M5", 181.0, die[1], "INPUT"),
            ("axi_aclk", "SIGNAL", "M5", 182.0, die[1], "INPUT")]
    blockages = [(40.0, 850.0, 100.0, die[1])]
    settings = {"die": [0.0, 0.0, die[0], die[1]], "core": [1.08, 1.08, 350.92, 898.92]}

    # the test clock mux as in the RTL, the AXI flops on axi_aclk
    mux = "u_clocking.u_core_clock_mux.u_mux"
    components += [(mux, "AO22x2_ASAP7_75t_R", 200.0, 600.0, "N"),
                   ("select_inverter", "INVx1_ASAP7_75t_R", 200.0, 601.0, "N"),
                   ("axi_clock_buffer", "BUFx2_ASAP7_75t_R", 200.0, 602.0, "N")]
    nets = {"pll_clk": [("u_clocking.u_pll", "clk_out"), (mux, "A1")],
            "test_clk": [("PIN", "test_clk"), (mux, "B1")],
            "test_mode": [("PIN", "test_mode"), (mux, "B2"), ("select_inverter", "A")],
            "select_functional": [("select_inverter", "Y"), (mux, "A2")],
            "core_clk": [(mux, "Y")] + [(f"u_slice{index}", "clk") for index in range(6)],
            "axi_aclk": [("PIN", "axi_aclk"), ("axi_clock_buffer", "A")],
            "axi_clock": [("axi_clock_buffer", "Y")]}
    # a spine flop and four slice chains on every core chain
    segments = [(f"u_slice{index}", bit) for index in range(6) for bit in range(16)]
    chains = 25 if axi_chain else 24
    for chain in range(chains):
        pins += [(f"scan_in[{chain}]", "SIGNAL", "M5", 100.0 + chain, die[1], "INPUT"),
                 (f"scan_out[{chain}]", "SIGNAL", "M5", 100.0 + chain, 0.0, "OUTPUT")]
        if chain < 24:
            flop = f"spine_{chain}"
            components.append((flop, "SDFHx1_ASAP7_75t_R", 200.0, 500.0 + chain, "N"))
            nets["core_clk"].append((flop, "CLK"))
            stitch(nets, chain, [flop] + segments[4 * chain:4 * chain + 4])
        else:
            flops = [f"axi_{index}" for index in range(3)]
            for index, flop in enumerate(flops):
                components.append((flop, "SDFHx1_ASAP7_75t_R", 210.0, 500.0 + index, "N"))
                nets["axi_clock"].append((flop, "CLK"))
            stitch(nets, chain, flops)
    return die, components, pins, blockages, settings, lef, nets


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
        die, components, pins, settings, nets = slice_case()
        good = Path(folder, "good.def")
        write_def(good, die, components, pins, nets=nets)
        code, output = run_check("slice", folder, good, settings, "M6")
        assert code == 0, output

        # a memory turned back, a pin on the north edge, a pin out of its lane
        bad = Path(folder, "bad.def")
        turned = [components[0][:4] + ("N",)] + components[1:]
        moved = list(pins)
        moved[2] = ("clk", "SIGNAL", "M4", 30.0, die[1], "INPUT")
        moved[1] = ("gmin_data[20]", "SIGNAL", "M6", die[0], 60.0, "INPUT")
        write_def(bad, die, turned, moved, nets=nets)
        code, output = run_check("slice", folder, bad, settings, "M7")
        assert code == 1, output
        assert misses(output) == {"memory orientation, pins to slabs", "pins on the east edge",
                                  "lane k pins at lane k's height", "routing layers M1-M6"}, output

        # memories missing, so the core is under-filled
        write_def(bad, die, components[:20] + components[32:], pins, nets=nets)
        code, output = run_check("slice", folder, bad, settings, "M6")
        assert code == 1 and "utilization 62%" in misses(output), output

        # scan faults, each on a fresh copy of the chains
        faults = {
            "chains from scan_in to scan_out": lambda nets: (
                move(nets, ("chain_0_1", "SI"), "chain_1_0_qn"),
                move(nets, ("chain_1_1", "SI"), "chain_0_0_qn")),
            "every scan flop on one chain": lambda nets: bypass(nets, ("chain_2_0", "QN"), ("chain_2_0", "SI")),
            "chains clocked from clk alone": lambda nets: move(nets, ("chain_3_1", "CLK"), "scan_en"),
            "nets read, pin directions known": lambda nets: nets["clock"].append(("chain_4_0", "SCAN")),
        }
        for item, make_fault in faults.items():
            die, components, pins, settings, nets = slice_case()
            make_fault(nets)
            write_def(bad, die, components, pins, nets=nets)
            code, output = run_check("slice", folder, bad, settings, "M6")
            assert code == 1 and misses(output) == {item}, output

        # a chain short
        die, components, pins, settings, nets = slice_case(chains=15)
        write_def(bad, die, components, pins, nets=nets)
        code, output = run_check("slice", folder, bad, settings, "M6")
        assert code == 1 and misses(output) == {"16 scan chains"}, output

        # a count of nets that disagrees with the records
        die, components, pins, settings, nets = slice_case()
        write_def(bad, die, components, pins, nets=nets, declared=len(nets) + 1)
        code, output = run_check("slice", folder, bad, settings, "M6")
        assert code == 1 and misses(output) == {"nets read, pin directions known"}, output


def test_decoder():
    with tempfile.TemporaryDirectory() as folder:
        die, components, pins, blockages, settings, lef, nets = decoder_case(folder)
        good = Path(folder, "good.def")
        write_def(good, die, components, pins, blockages, nets)
        code, output = run_check("decoder", folder, good, settings, "M7", ["--lef", str(lef)])
        assert code == 0, output

        # an east slice left unmirrored, a cell in the PLL ring, corrections on the north edge
        bad = Path(folder, "bad.def")
        damaged = list(components)
        damaged[1] = damaged[1][:4] + ("N",)
        damaged[7] = ("u_logic_0", "INVx2_ASAP7_75t_R", 95.0, 855.0, "N")
        moved = list(pins)
        moved[2] = ("corr_data[0]", "SIGNAL", "M5", 150.0, die[1], "OUTPUT")
        write_def(bad, die, damaged, moved, blockages, nets)
        code, output = run_check("decoder", folder, bad, settings, "M7", ["--lef", str(lef)])
        assert code == 1, output
        assert misses(output) == {"west column R0, east column MY", "PLL keep-out 10 um",
                                  "south pins"}, output

        # scan faults, each on a fresh copy of the chains
        def axi_onto_core(nets):
            bypass(nets, ("axi_1", "QN"), ("axi_1", "SI"))
            move(nets, ("axi_1", "SI"), "scan_in[0]")
            move(nets, ("spine_0", "SI"), "axi_1_qn")

        faults = {
            "core chains on the test clock mux": axi_onto_core,
            "AXI chain on axi_aclk": lambda nets: move(nets, ("axi_clock_buffer", "A"), "test_clk"),
            "every slice chain on one chain": lambda nets: bypass(
                nets, ("u_slice2", "scan_out[5]"), ("u_slice2", "scan_in[5]")),
            "every scan flop on one chain": lambda nets: bypass(nets, ("spine_7", "QN"), ("spine_7", "SI")),
        }
        for item, make_fault in faults.items():
            die, components, pins, blockages, settings, lef, nets = decoder_case(folder)
            make_fault(nets)
            write_def(bad, die, components, pins, blockages, nets)
            code, output = run_check("decoder", folder, bad, settings, "M7", ["--lef", str(lef)])
            assert code == 1 and misses(output) == {item}, output

        # the core clock straight from test_clk, with no mux
        die, components, pins, blockages, settings, lef, nets = decoder_case(folder)
        for member in list(nets["core_clk"][1:]):
            move(nets, member, "test_clk")
        write_def(bad, die, components, pins, blockages, nets)
        code, output = run_check("decoder", folder, bad, settings, "M7", ["--lef", str(lef)])
        assert code == 1 and misses(output) == {"core chains on the test clock mux"}, output

        # no AXI chain
        die, components, pins, blockages, settings, lef, nets = decoder_case(folder, axi_chain=False)
        write_def(bad, die, components, pins, blockages, nets)
        code, output = run_check("decoder", folder, bad, settings, "M7", ["--lef", str(lef)])
        assert code == 1, output
        assert misses(output) == {"24 core and 1 AXI scan chains", "AXI chain on axi_aclk"}, output


if __name__ == "__main__":
    test_slice()
    test_decoder()
    print("check_floorplan: good inputs pass, patched inputs fail as expected")
