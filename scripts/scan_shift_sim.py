#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import os
import shlex
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
MODELS = [os.path.join(ROOT, "models", "fakeram_256x128.sv"), os.path.join(ROOT, "models", "fakeram7_64x256.sv")]


class Connectivity:
    """Loads of each net of one module, with assignments folded in"""

    def __init__(self, module, outputs):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        self.drives = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    name = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - position)
                    if pin in outputs.get(instance.master, ()):
                        self.drives[(instance.name, name)] = net
                    else:
                        self.loads[net].append((instance, name))
        self.port_of = {}
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def cell_kind(master):
    base = master.split("_ASAP7")[0]
    if base.startswith(("INV", "CKINV")):
        return "invert"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("SDF"):
        return "scan"
    return None


def next_stop(connect, net, levels):
    """Follow buffers and inverters from a net to the one scan input or output port that it reaches"""
    stops = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in connect.port_of.get(net, []):
            if bit.startswith("scan_out"):
                stops.append(("port", bit, inverted))
        for instance, pin in connect.loads.get(net, []):
            kind = cell_kind(instance.master)
            if kind in ("buffer", "invert"):
                output = connect.drives.get((instance.name, "Y"))
                if output is not None:
                    queue.append((output, inverted ^ (kind == "invert")))
            elif kind == "scan" and pin == "SI":
                stops.append(("flop", instance, inverted))
            elif instance.master in levels and pin.startswith("scan_in"):
                stops.append(("level", (instance, pin), inverted))
    return stops


def trace(modules, name, outputs, summaries):
    """Length and inversion of each chain of a module, by its scan_in bit"""
    module = modules[name]
    connect = Connectivity(module, outputs)
    chains = {}
    for bit in module.bits("scan_in") if "scan_in" in module.ports else []:
        net = connect.find(bit)
        length = 0
        inverted = 0
        while True:
            stops = next_stop(connect, net, summaries)
            if len(stops) != 1:
                names = ", ".join(str(stop[1]) if stop[0] == "port" else getattr(stop[1], "name", str(stop[1])) for stop in stops)
                raise RuntimeError("%s %s: after %d flops the chain reaches %d scan inputs or outputs (%s)"
                                   % (name, bit, length, len(stops), names or "none"))
            kind, where, flip = stops[0]
            inverted ^= flip
            if kind == "port":
                chains[bit] = (where, length, inverted)
                break
            if kind == "flop":
                length += 1
                inverted ^= 1
                net = connect.drives.get((where.name, "QN"))
            else:
                instance, pin = where
                out_port, inner_length, inner_inverted = summaries[instance.master][pin]
                length += inner_length
                inverted ^= inner_inverted
                net = connect.drives.get((instance.name, out_port))
            if net is None:
                raise RuntimeError("%s %s: the chain output after %d flops drives nothing" % (name, bit, length))
            if length > 10 * len(module.instances):
                raise RuntimeError("%s %s: the chain loops" % (name, bit))
    if not chains:
        raise RuntimeError("%s has no scan_in port" % name)
    return chains


def write_dut(path, module, clocks, chains):
    """Wrap the design so that the bench sees one clock and the chain ports"""
    connections = []
    for port, direction in sorted(module.ports.items()):
        if port in clocks:
            connections.append(".%s(clock)" % port)
        elif port == "scan_en":
            connections.append(".scan_en(scan_en)")
        elif port in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif direction == "input":
            connections.append(".%s(%s)" % (port, "'1" if port.endswith("_rst_n") else "'0"))
    with open(path, "w") as output:
        output.write("module scan_dut (input clock, input scan_en, input [%d:0] scan_in, output [%d:0] scan_out);\n"
                     % (len(chains) - 1, len(chains) - 1))
        output.write("  %s level (\n    %s);\nendmodule\n" % (module.name, ",\n    ".join(connections)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="stitched netlist, the top first, then the levels that it holds")
    parser.add_argument("--work", required=True, help="folder for the bench files and the log")
    parser.add_argument("--clocks", default="core_clk,ctl_clk", help="clock ports, all driven by the scan clock")
    args = parser.parse_args()

    # Read the netlists
    modules = {}
    for path in args.netlists:
        if not os.path.isfile(path):
            print("scan: FAIL cannot read %s" % path)
            return 1
        print("scan: reading %s" % path, flush=True)
        try:
            modules.update(netlist.read_verilog(path))
        except (netlist.ParseError, ValueError, IndexError) as error:
            print("scan: FAIL %s" % error)
            return 1
    top = netlist.top_module(modules)
    os.makedirs(args.work, exist_ok=True)

    # Trace the chains, inner levels first
    try:
        files, outputs = cell_models.write_models(args.work)
    except FileNotFoundError as error:
        print("scan: FAIL %s" % error)
        return 1
    outputs = {master + "_" + flavour: names for master, names in outputs.items() for flavour in ("L", "SL", "R")}
    for name, module in modules.items():
        outputs[name] = {port for port, direction in module.ports.items() if direction == "output"}
    summaries = {}
    try:
        for name in [name for name in modules if name != top.name] + [top.name]:
            chains = trace(modules, name, outputs, summaries)
            summaries[name] = {bit: chain for bit, chain in chains.items()}
            for bit, (out_port, length, inverted) in sorted(chains.items()):
                print("scan: %s %s to %s, %d flops, %s" % (name, bit, out_port, length, "inverting" if inverted else "not inverting"))
    except RuntimeError as error:
        print("scan: FAIL %s" % error)
        return 1

    # Describe the chains to the bench
    chains = summaries[top.name]
    order = top.bits("scan_in")[::-1]
    for index, bit in enumerate(order):
        if chains[bit][0] != "scan_out[%d]" % index:
            print("scan: FAIL %s ends on %s, not on scan_out[%d]" % (bit, chains[bit][0], index))
            return 1
    with open(os.path.join(args.work, "scan_chains.svh"), "w") as output:
        output.write("localparam int CHAINS = %d;\n" % len(order))
        output.write("localparam int LONGEST = %d;\n" % max(chains[bit][1] for bit in order))
        output.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(chains[bit][1]) for bit in order))
        output.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join("1'b%d" % chains[bit][2] for bit in order))
    write_dut(os.path.join(args.work, "scan_dut.sv"), top, set(args.clocks.split(",")), order)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as output:
        output.write("+incdir+%s\n" % args.work)
        for path in files + MODELS + [os.path.abspath(path) for path in args.netlists] + [os.path.join(args.work, "scan_dut.sv"), BENCH]:
            output.write(path + "\n")

    # Run the simulator
    template = os.environ.get("SIMULATE_NETLIST")
    if not template:
        print("scan: FAIL SIMULATE_NETLIST names no simulator command (set in tools/tools.mk)")
        return 1
    command = shlex.split(template.format(files=file_list, top="scan_shift_tb"))
    log = os.path.join(args.work, "simulation.log")
    print("scan: simulating %d chains of up to %d flops, log %s" % (len(order), max(chains[bit][1] for bit in order), log), flush=True)
    start = time.time()
    lines = []
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=ROOT, text=True)
        for line in process.stdout:
            output.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("scan:"):
                print(line.rstrip("\n"), flush=True)
        process.wait()
    passed = process.returncode == 0 and any(line.startswith("scan: PASS") for line in lines)
    print("scan: simulation took %.0f s and exited %d" % (time.time() - start, process.returncode))
    if not passed:
        print("\n".join(lines[-15:]))
        print("scan: FAIL")
        return 1
    print("scan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
