#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist, chain by chain."""

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
SYNC_FIRST_STAGE = r"(\.meta|stage\[0\])(\$|$)"

TOKEN = re.compile(
    r"\\\S+"                        # escaped name
    r"|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+"  # sized constant
    r"|[A-Za-z_][A-Za-z0-9_$]*"      # plain name
    r"|\[\d+(?::\d+)?\]"             # bit or range select
    r"|\S"
)


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, width)
        self.port_order = []
        self.widths = {}         # bus name -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [nets]})
        self.aliases = {}        # net -> net, from assign


def net_key(token):
    return token[1:] if token.startswith("\\") else token


def expand(module, tokens):
    """Bit nets of one connection, most significant first."""
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in "{},":
            continue
        if "'" in token:
            width, value = token.split("'")
            bits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            nets += ["1'b" + bit for bit in bits.zfill(int(width))[-int(width):]]
            continue
        name = net_key(token)
        select = tokens[position] if position < len(tokens) and tokens[position].startswith("[") else None
        if select and not token.startswith("\\"):
            position += 1
            if ":" in select:
                msb, lsb = (int(value) for value in select[1:-1].split(":"))
                step = -1 if msb >= lsb else 1
                nets += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                nets.append(f"{name}{select}")
        elif name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            nets += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            nets.append(name)
    return nets


def read_netlist(path):
    text = Path(path).read_text()
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            module = None
            if not tokens:
                continue
        head = tokens[0]
        if head == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout", "wire"):
            select = tokens[1] if tokens[1].startswith("[") else None
            names = [net_key(token) for token in tokens[2 if select else 1:] if token != ","]
            for name in names:
                width = 1
                if select:
                    msb, lsb = (int(value) for value in select[1:-1].split(":"))
                    module.widths[name] = (msb, lsb)
                    width = abs(msb - lsb) + 1
                if head != "wire":
                    module.ports[name] = (head, width)
                    module.port_order.append(name)
            continue
        if head == "assign":
            equal = tokens.index("=")
            left = expand(module, tokens[1:equal])
            right = expand(module, tokens[equal + 1:])
            for target, source in zip(left, right):
                module.aliases[target] = source
            continue
        # instance: CELL NAME ( .PIN(expr), ... )
        cell, name = head, net_key(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = expand(module, tokens[start:end])
                position = end + 1
            else:
                position += 1
        module.instances[name] = (cell, pins)
    return modules


class Netlist:
    """One module with its nets joined through assigns."""

    def __init__(self, module, macro_outputs):
        self.module = module
        self.parent = {}
        for target, source in module.aliases.items():
            self.join(target, source)
        self.drivers = {}
        self.input_ports = {}
        for name, (direction, width) in module.ports.items():
            if direction != "input":
                continue
            for bit in self.port_bits(name):
                self.input_ports[self.find(bit)] = bit
        for inst, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                outputs = macro_outputs.get(cell)
                if outputs is not None:
                    if pin not in outputs:
                        continue
                    width = outputs[pin]
                    for index, net in enumerate(nets):
                        bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                        self.drivers.setdefault(self.find(net), []).append((inst, bit))
                elif is_std_output(cell, pin):
                    self.drivers.setdefault(self.find(nets[0]), []).append((inst, pin))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def port_bits(self, name):
        direction, width = self.module.ports[name]
        if name in self.module.widths:
            msb, lsb = self.module.widths[name]
            return [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        return [name]

    def pin_net(self, inst, pin):
        cell, pins = self.module.instances[inst]
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if pin in pins:
            nets = pins[pin]
        elif match and match.group(1) in pins:
            nets = pins[match.group(1)]
            nets = [nets[len(nets) - 1 - int(match.group(2))]]
        else:
            return None
        return self.find(nets[0]) if nets else None


def base_cell(cell):
    match = CELL_SUFFIX.match(cell)
    return match.group(1) if match else cell


def is_std_output(cell, pin):
    base = base_cell(cell)
    if base == cell:
        return False
    if base.startswith(("SDF", "DFF")):
        return pin in ("QN", "Q")
    if base.startswith(("TIEHI", "TIELO")):
        return pin in ("H", "L")
    if base.startswith("ICG"):
        return pin == "GCLK"
    if base.startswith(("FA", "HA")):
        return pin in ("CON", "SN")
    if base.startswith(("DHL", "DLL")):
        return pin == "Q"
    return pin == "Y"


def is_buffer(base):
    return base.startswith(("BUF", "HB"))


def is_inverter(base):
    return base.startswith(("INV", "CKINV"))


# Chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.source = None
        self.error = None
        self.last_flop = None
        self.flops = []
        self.segments = []
        self.roots = set()


def clock_root(netlist, net, cache):
    start = net
    for _ in range(64):
        if net in cache:
            root = cache[net]
            break
        if net in netlist.input_ports:
            root = netlist.input_ports[net]
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            root = "undriven" if not drivers else "several drivers"
            break
        inst, pin = drivers[0]
        base = base_cell(netlist.module.instances[inst][0])
        if is_buffer(base) or is_inverter(base):
            net = netlist.pin_net(inst, "A")
        elif base.startswith("ICG"):
            net = netlist.pin_net(inst, "CLK")
        else:
            root = inst
            break
    else:
        root = "too deep"
    cache[start] = root
    return root


def trace_chain(netlist, index, out_port, in_port, slice_chains=None, slice_roots=None):
    """Walk from scan_out back to scan_in, flop nearest the output first."""
    chain = Chain(index)
    clock_cache = {}
    net = netlist.find(f"{out_port}[{index}]" if out_port in netlist.module.widths else out_port)
    seen = set()
    while True:
        if net in seen:
            chain.error = f"loop at net {net}"
            return chain
        seen.add(net)
        if net in netlist.input_ports:
            chain.source = netlist.input_ports[net]
            expected = f"{in_port}[{index}]"
            if chain.source != expected:
                chain.error = f"reaches {chain.source}, not {expected}"
            return chain
        if net.startswith("1'b"):
            chain.error = f"tied to {net} after {chain.length} flops from the output"
            return chain
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            what = "no driver" if not drivers else f"{len(drivers)} drivers"
            chain.error = f"net {net} has {what}, {chain.length} flops from the output"
            return chain
        inst, pin = drivers[0]
        cell = netlist.module.instances[inst][0]
        base = base_cell(cell)
        if base.startswith("SDF") and pin == "QN":
            chain.length += 1
            chain.inversions += 1
            chain.flops.append(inst)
            if chain.last_flop is None:
                chain.last_flop = inst
            chain.roots.add(clock_root(netlist, netlist.pin_net(inst, "CLK"), clock_cache))
            net = netlist.pin_net(inst, "SI")
        elif is_buffer(base):
            net = netlist.pin_net(inst, "A")
        elif is_inverter(base):
            chain.inversions += 1
            net = netlist.pin_net(inst, "A")
        elif slice_chains is not None and cell == "qldpc_slice" and pin.startswith("scan_out["):
            bit = int(pin[9:-1])
            inner = slice_chains[bit]
            if inner.error:
                chain.error = f"{inst} chain {bit} is broken"
                return chain
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.segments.append((inst, bit))
            if chain.last_flop is None:
                chain.last_flop = f"{inst}/{inner.last_flop}"
            chain.roots.add(clock_root(netlist, netlist.pin_net(inst, "clk"), clock_cache))
            net = netlist.pin_net(inst, f"scan_in[{bit}]")
        else:
            chain.error = f"net {net} is driven by {inst} ({cell}) pin {pin}"
            return chain
        if net is None:
            chain.error = f"{inst} has an open input on the chain"
            return chain


def trace_all(netlist, slice_chains=None):
    width = netlist.module.ports["scan_out"][1]
    return [trace_chain(netlist, index, "scan_out", "scan_in", slice_chains) for index in range(width)]


# Faults for the self-test, made on a copy of the netlist

def inject_fault(text, netlist, chains, kind):
    flops = [chain.flops for chain in chains if not chain.error and len(chain.flops) > 4]
    if len(flops) < 2:
        sys.exit("scan shift: too few chains with flops to plant a fault")

    def si_pattern(inst):
        escaped = re.escape("\\" + inst) if not re.fullmatch(r"[A-Za-z_]\w*", inst) else re.escape(inst)
        return re.compile(r"(\s" + escaped + r"\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)

    if kind == "cut":
        victim = flops[0][len(flops[0]) // 2]
        pattern = si_pattern(victim)
        text, count = pattern.subn(lambda match: match.group(1) + ".SI(1'b0)", text, count=1)
        described = f"SI of {victim} tied low"
    else:
        first = flops[0][len(flops[0]) // 2]
        second = flops[1][len(flops[1]) // 2]
        first_si = netlist.module.instances[first][1]["SI"][0]
        second_si = netlist.module.instances[second][1]["SI"][0]

        def as_text(net):
            return net if re.fullmatch(r"[\w$]+(\[\d+\])?", net) else "\\" + net + " "

        text, count = si_pattern(first).subn(
            lambda match: match.group(1) + f".SI({as_text(second_si)})", text, count=1)
        text, second_count = si_pattern(second).subn(
            lambda match: match.group(1) + f".SI({as_text(first_si)})", text, count=1)
        count = min(count, second_count)
        described = f"scan inputs of {first} and {second} exchanged"
    if count != 1:
        sys.exit(f"scan shift: could not plant the fault ({described})")
    return text, described


# Simulation

def cell_models(model_dir, cells, out):
    """Modules of every threshold flavour in use, from the kit's RVT models."""
    sources = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"scan shift: no cell models in {model_dir}")
    bodies = {}
    primitives = {}
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            bodies[match.group(1)] = match.group(0)
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    missing = []
    for cell in sorted(cells):
        match = CELL_SUFFIX.match(cell)
        if not match:
            continue
        base, flavour = match.groups()
        if base in bodies:
            body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", bodies[base], count=1)
            # The clock tree has no delay in these models, so a flop on a later
            # branch can take its neighbour's new value. A 10 ps clock-to-Q
            # on every storage cell keeps each shift to one stage.
            body = re.sub(r"\bbuf \((QN?), ", r"buf #(0.01) (\1, ", body)
            lines.append(body)
        elif base.startswith(("TAPCELL", "FILLER", "DECAP")):
            lines.append(f"module {cell};\nendmodule")
        else:
            missing.append(cell)
    if missing:
        sys.exit(f"scan shift: no model for {', '.join(missing)}")
    Path(out).write_text("\n".join(lines) + "\n")


def macro_output_pins(files):
    outputs = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S | re.M):
            pins = {}
            for port in re.finditer(r"output\s+(?:logic|wire|reg)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", match.group(2)):
                width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(1) else 1
                pins[port.group(4)] = width
            outputs[match.group(1)] = pins
    return outputs


def write_bench(path, module, clocks, cycles, pattern_file, out_file):
    width = module.ports["scan_in"][1]
    held = {"test_mode": "1'b1", "scan_en": "1'b1"}
    lines = [
        "`timescale 1ns/10ps",
        "module scan_tb;",
        f"  localparam int CYCLES = {cycles};",
        "  logic clock = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [CYCLES];",
        "  int out_file;",
        "",
        "  always #5 clock = ~clock;",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for name in module.port_order:
        direction, port_width = module.ports[name]
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in clocks:
            connections.append(f"    .{name}(clock)")
        elif name in held:
            connections.append(f"    .{name}({held[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // drive on the falling edge, sample just before it",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    out_file = $fopen(\"{out_file}\", \"w\");",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      $fdisplay(out_file, \"%b\", scan_out);",
        "      scan_in = pattern[cycle];",
        "    end",
        "    $fclose(out_file);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# At the top each slice is replaced by its traced chains, which the slice's
# own run has shown to shift as traced.
def write_slice_model(path, module, chains):
    lines = ["`timescale 1ns/10ps", f"module {module.name} ("]
    ports = []
    for name in module.port_order:
        direction, width = module.ports[name]
        vector = f"[{width - 1}:0] " if name in module.widths else ""
        ports.append(f"  {direction} wire {vector}{name}")
    lines.append(",\n".join(ports))
    lines.append(");")
    for name in module.port_order:
        direction, width = module.ports[name]
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    for chain in chains:
        bit = chain.index
        lines += [
            f"  logic [{chain.length - 1}:0] chain_{bit};",
            f"  always @(posedge clk) if (scan_en) chain_{bit} <= {{chain_{bit}[{max(chain.length - 2, 0)}:0], scan_in[{bit}]}};"
            if chain.length > 1 else
            f"  always @(posedge clk) if (scan_en) chain_{bit} <= scan_in[{bit}];",
            f"  assign #0.01 scan_out[{bit}] = chain_{bit}[{chain.length - 1}] ^ 1'b{chain.inversions % 2};",
        ]
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def measure(pattern, observed, index, limit):
    """Delays and polarities at which scan_out[index] repeats scan_in[index]."""
    cycles = len(pattern)
    sent = [row[index] for row in pattern]
    seen = [row[index] for row in observed]
    found = []
    for delay in range(0, min(limit, cycles - 32) + 1):
        for inverted in (0, 1):
            if all(seen[cycle + delay] == sent[cycle] ^ inverted for cycle in range(cycles - delay)):
                found.append((delay, inverted))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--slice-netlist", help="placed slice netlist, for the decoder")
    parser.add_argument("--models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--macro-models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, all driven alike")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--fault", choices=["cut", "swap"],
                        help="plant a fault in a copy of the netlist, which must then fail")
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = open(work / "report.txt", "w")

    def say(line):
        print(line, flush=True)
        report.write(line + "\n")

    macro_outputs = macro_output_pins(args.macro_models)

    slice_chains = None
    slice_module = None
    if args.slice_netlist:
        slice_module = read_netlist(args.slice_netlist)["qldpc_slice"]
        slice_view = Netlist(slice_module, macro_outputs)
        slice_chains = trace_all(slice_view)
        macro_outputs["qldpc_slice"] = {name: width for name, (direction, width)
                                        in slice_module.ports.items() if direction == "output"}

    netlist_path = Path(args.netlist)
    modules = read_netlist(netlist_path)
    top_name = [name for name in modules if slice_module is None or name != slice_module.name][-1]
    view = Netlist(modules[top_name], macro_outputs)
    chains = trace_all(view, slice_chains)

    if args.fault:
        text, described = inject_fault(netlist_path.read_text(), view, chains, args.fault)
        netlist_path = work / f"faulty_{args.fault}.v"
        netlist_path.write_text(text)
        say(f"fault planted: {described}")
        modules = read_netlist(netlist_path)
        view = Netlist(modules[top_name], macro_outputs)
        chains = trace_all(view, slice_chains)
    say(f"netlist read and traced in {time.time() - started:.0f} s")

    # scan flops left off the chains
    top = modules[top_name]
    flops = {inst for inst, (cell, pins) in top.instances.items() if base_cell(cell).startswith("SDF")}
    placed = set()
    for chain in chains:
        placed.update(chain.flops)
    stray = flops - placed
    if slice_chains is not None:
        slice_flops = sum(1 for cell, pins in slice_module.instances.values() if base_cell(cell).startswith("SDF"))
        on_slice_chains = sum(chain.length for chain in slice_chains if not chain.error)
        slice_stray = slice_flops - on_slice_chains
    else:
        slice_stray = 0
    non_scan = [inst for inst, (cell, pins) in top.instances.items() if base_cell(cell).startswith("DFF")]

    # simulation
    cells = {cell for cell, pins in top.instances.values()}
    sources = [str(netlist_path)]
    if slice_module is not None:
        if any(chain.error for chain in slice_chains):
            say("SCAN FAIL: a slice chain is broken, run the slice check first")
            return 1
        write_slice_model(work / "slice_scan.sv", slice_module, slice_chains)
        sources.append(str(work / "slice_scan.sv"))
    cell_models(args.models, cells, work / "cells.v")
    width = top.ports["scan_in"][1]
    longest = max(chain.length for chain in chains)
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (work / "pattern.mem").write_text(
        "".join("".join(str(row[bit]) for bit in reversed(range(width))) + "\n" for row in pattern))
    write_bench(work / "scan_tb.sv", top, args.clock, cycles, work / "pattern.mem", work / "scan_out.txt")

    build = work / "obj"
    command = [args.verilator, "--binary", "--timing", "--top-module", "scan_tb",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-MODDUP",
               "--Mdir", str(build), "-j", str(args.threads), "--threads", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(work / "cells.v"), *args.macro_models, *sources, str(work / "scan_tb.sv")]
    compile_start = time.time()
    with open(work / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say(f"SCAN FAIL: Verilator build failed, see {work / 'verilator.log'}")
        return 1
    compiled = time.time() - compile_start
    (work / "scan_out.txt").unlink(missing_ok=True)
    simulation_start = time.time()
    with open(work / "simulation.log", "w") as log:
        result = subprocess.run([str(build / "Vscan_tb"), f"+verilator+seed+{args.seed}",
                                 "+verilator+rand+reset+2"], stdout=log, stderr=subprocess.STDOUT)
    simulated = time.time() - simulation_start
    if result.returncode != 0 or not (work / "scan_out.txt").exists():
        say(f"SCAN FAIL: simulation failed, see {work / 'simulation.log'}")
        return 1
    observed = [[int(bit) for bit in reversed(line.strip())]
                for line in (work / "scan_out.txt").read_text().split()]
    if len(observed) != cycles:
        say(f"SCAN FAIL: {len(observed)} samples, {cycles} expected")
        return 1
    say(f"Verilator build {compiled:.0f} s, {cycles} shift cycles in {simulated:.0f} s")

    # chain by chain
    sync = re.compile(SYNC_FIRST_STAGE)
    failures = 0
    for chain in chains:
        found = measure(pattern, observed, chain.index, cycles - 32)
        shown = ", ".join(f"{delay}{' inverted' if inverted else ''}" for delay, inverted in found) or "no match"
        roots = ",".join(sorted(chain.roots)) or "-"
        if chain.error:
            verdict = f"FAIL ({chain.error})"
        elif (chain.length, chain.inversions % 2) not in found or len(found) != 1:
            verdict = "FAIL (simulation disagrees)"
        elif len(chain.roots) != 1:
            verdict = "FAIL (flops on several clocks)"
        elif chain.last_flop and sync.search(chain.last_flop):
            verdict = "FAIL (ends on a synchronizer's first stage)"
        else:
            verdict = "pass"
        failures += verdict != "pass"
        segments = f" via {len(chain.segments)} slice chains" if chain.segments else ""
        say(f"chain {chain.index:2d}: length {chain.length:5d}, {chain.inversions:5d} inversions{segments},"
              f" clock {roots}, ends on {chain.last_flop}, simulated {shown}: {verdict}")

    lengths = [chain.length for chain in chains if not chain.error]
    if lengths:
        say(f"lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops on chains")
    if stray:
        failures += 1
        say(f"FAIL: {len(stray)} scan flops on no chain, for example {sorted(stray)[:3]}")
    if slice_stray:
        failures += 1
        say(f"FAIL: {slice_stray} slice scan flops on no slice chain")
    if non_scan:
        failures += 1
        say(f"FAIL: {len(non_scan)} flops without scan, for example {non_scan[:3]}")
    say(f"run time {time.time() - started:.0f} s")
    say("SCAN PASS" if failures == 0 else f"SCAN FAIL: {failures} faults")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
