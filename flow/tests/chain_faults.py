#!/usr/bin/env python3
"""The floorplan check's chain items against damaged copies of a placed DEF."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(FLOW))
import check_floorplan as check  # noqa: E402

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Nets:
    """The NETS section of a DEF as text, record by record."""

    def __init__(self, text):
        header = re.search(r"^NETS\s+\d+\s*;", text, re.M)
        end = re.compile(r"^END NETS", re.M).search(text, header.end())
        self.before, self.after = text[:header.end()], text[end.start():]
        self.records = text[header.end():end.start()].split(";")
        self.index = {}
        for number, record in enumerate(self.records):
            match = re.match(r"\s*-\s+(\S+)", record)
            if match:
                self.index[match.group(1).replace("\\", "")] = number

    def move(self, instance, pin, source, target):
        number = self.index[source]
        record = self.records[number]
        for match in CONNECTION.finditer(record):
            if (match.group(1).replace("\\", ""), match.group(2).replace("\\", "")) == (instance, pin):
                self.records[number] = record[:match.start()] + record[match.end():]
                break
        else:
            sys.exit(f"chain faults: {instance} {pin} is not on {source}")
        number = self.index[target]
        head = re.match(r"\s*-\s+\S+", self.records[number])
        self.records[number] = (self.records[number][:head.end()] + " " + match.group(0)
                                + self.records[number][head.end():])

    def text(self):
        return self.before + ";".join(self.records) + self.after


class Layout:
    def __init__(self, design, wiring, chains):
        self.design, self.wiring, self.chains = design, wiring, chains

    def chain_pins(self, net, depth=0):
        """Pins on a chain that a net feeds, through buffers and inverters."""
        found = []
        for instance, pin in self.design["nets"][net]:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append((instance, pin, net))
                continue
            master = self.wiring.masters[instance]
            base = check.base_cell(master)
            if base.startswith("SDF") and pin == "SI":
                found.append((instance, pin, net))
            elif master == "qldpc_slice" and pin.startswith("scan_in["):
                found.append((instance, pin, net))
            elif base.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A" and depth < 16:
                output = self.wiring.pin_net.get((instance, "Y"))
                if output:
                    found += self.chain_pins(output, depth + 1)
        return found

    def bypass(self, nets, input_net, output_net):
        """Feed the chain's next pin from the net ahead of a flop or slice chain."""
        found = self.chain_pins(output_net)
        if len(found) != 1:
            sys.exit(f"chain faults: {len(found)} chain pins after net {output_net}")
        instance, pin, net = found[0]
        nets.move(instance, pin, net, input_net)
        return f"{instance} {pin}"


def middle(items):
    return items[len(items) // 2]


# Faults, each made on a fresh copy of the nets

def swap_links(layout, nets):
    first, second = middle(layout.chains[0].flops), middle(layout.chains[1].flops)
    first_net, second_net = layout.wiring.pin_net[first, "SI"], layout.wiring.pin_net[second, "SI"]
    nets.move(first, "SI", first_net, second_net)
    nets.move(second, "SI", second_net, first_net)
    return f"scan inputs of {first} (chain 0) and {second} (chain 1) exchanged"


def drop_flop(layout, nets, chain=2):
    victim = middle(layout.chains[chain].flops)
    fed = layout.bypass(nets, layout.wiring.pin_net[victim, "SI"], layout.wiring.pin_net[victim, "QN"])
    return f"{victim} (chain {chain}) left out, {fed} fed from its scan input"


def foreign_clock(layout, nets):
    victim = middle(layout.chains[3].flops)
    nets.move(victim, "CLK", layout.wiring.pin_net[victim, "CLK"], layout.wiring.port_net["scan_en"])
    return f"clock pin of {victim} (chain 3) moved to the scan_en port's net"


def axi_onto_core(layout, nets):
    wiring = layout.wiring
    mover = middle(layout.chains[check.CORE_CHAINS].flops)
    target = middle(layout.chains[0].flops)
    mover_in, target_in = wiring.pin_net[mover, "SI"], wiring.pin_net[target, "SI"]
    layout.bypass(nets, mover_in, wiring.pin_net[mover, "QN"])
    nets.move(mover, "SI", mover_in, target_in)
    nets.move(target, "SI", target_in, wiring.pin_net[mover, "QN"])
    return f"AXI flop {mover} moved onto core chain 0, ahead of {target}"


def drop_slice_chain(layout, nets):
    block, bit = middle(layout.chains[1].segments)
    fed = layout.bypass(nets, layout.wiring.pin_net[block, f"scan_in[{bit}]"],
                        layout.wiring.pin_net[block, f"scan_out[{bit}]"])
    return f"{block} chain {bit} (core chain 1) left out, {fed} fed from its scan_in"


FAULTS = {
    "slice": [("swap", swap_links, {"chains from scan_in to scan_out"}),
              ("drop", drop_flop, {"every scan flop on one chain"}),
              ("clock", foreign_clock, {f"chains clocked from {check.SLICE_CLOCK} alone"})],
    "decoder": [("domain", axi_onto_core, {"core chains on the test clock mux"}),
                ("slice", drop_slice_chain, {"every slice chain on one chain"}),
                ("drop", drop_flop, {"every scan flop on one chain"})],
}


def misses(output):
    return {line[6:40].strip() for line in output.splitlines() if line.startswith("MISS")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "decoder"])
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    design = check.read_def(args.def_file)
    sizes, classes, directions = check.read_lefs(check.level_lefs(args.platform, args.lef))
    wiring = check.Wiring(design, directions)
    count = sum(1 for pin in design["pins"] if re.fullmatch(r"scan_out(\[\d+\])?", pin["name"]))
    chains = [check.trace_chain(wiring, index, count) for index in range(count)]
    if not chains or any(chain.error for chain in chains):
        sys.exit("chain faults: the DEF's own chains are not whole")
    layout = Layout(design, wiring, chains)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    options = ["--settings", args.settings, "--config", args.config, "--platform", args.platform]
    options += [word for path in args.lef for word in ("--lef", path)]
    caught = 0
    for name, make_fault, expected in FAULTS[args.level]:
        nets = Nets(text)
        described = make_fault(layout, nets)
        damaged = work / f"{args.level}_{name}.def"
        damaged.write_text(nets.text())
        result = subprocess.run([sys.executable, str(FLOW / "check_floorplan.py"), args.level,
                                 str(damaged), *options], capture_output=True, text=True)
        (work / f"{args.level}_{name}.txt").write_text(result.stdout + result.stderr)
        damaged.unlink()
        found = misses(result.stdout)
        if result.returncode == 1 and found == expected:
            caught += 1
            print(f"{args.level} {name}: {described}: missed {', '.join(sorted(found))}, as it must")
        else:
            print(f"{args.level} {name}: {described}: exit {result.returncode}, missed "
                  f"{sorted(found) or 'nothing'} instead of {sorted(expected)}")
    print(f"{args.level}: {caught} of {len(FAULTS[args.level])} chain faults caught")
    return 0 if caught == len(FAULTS[args.level]) else 1


if __name__ == "__main__":
    sys.exit(main())
