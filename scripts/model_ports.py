#!/usr/bin/env python3
# Timing model against sign-off at the ports

import argparse
import csv
import os
import re
import sys

# Sign-off's table keeps the worst path of each endpoint only, so a port is taken where its own path
# binds at its register. The reset pipeline's path binds at the register of ack0_valid since run r17,
# and the write valid's hold path does not bind at the fast corner, so the AXI4-Lite input is the read valid.
PORTS = [
    ("ACK", "ack0_data[0]"),
    ("ACK", "ack1_data[95]"),
    ("ACK", "ack0_ready"),
    ("Doorbell", "db_data[0]"),
    ("Doorbell", "db_ready"),
    ("Descriptor", "desc_ready"),
    ("Descriptor", "desc_valid"),
    ("Descriptor", "desc_data[0]"),
    ("AXI4-Lite", "s_axil_arvalid"),
    ("AXI4-Lite", "s_axil_rdata[0]"),
]
CORNERS = {"slow": "SS", "fast": "FF"}


def read_timing(path):
    """Slack by port, budgets, clocks and reference arrivals from sign-off's table of one mode and corner."""
    slack = {}
    budget = {}
    clocks = {}
    uncertainty = {}
    reference = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                check, value, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
                port = endpoint if check.startswith("output") else startpoint
                key = (port, fields[1])
                slack[key] = min(slack.get(key, value), value)
            elif kind == "reference":
                reference[fields[1]] = float(fields[3])
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                text = " ".join(fields[2:])
                port = re.search(r"ports:(\S+)", text).group(1)
                clock = re.search(r"-clock clocks:(\S+)", text).group(1)
                edge = "max" if " -max" in text else "min"
                budget[(port, edge)] = (float(fields[2]), clock, fields[1] == "set_input_delay")
            elif kind == "sdc" and fields[1] == "create_clock":
                text = " ".join(fields[2:])
                name = re.search(r"-name (\S+)", text).group(1)
                clocks[name] = (float(re.search(r"-period (\S+)", text).group(1)), re.search(r"ports:(\S+)", text).group(1))
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
                uncertainty[(fields[4], fields[2].lstrip("-"))] = float(fields[3])
    return slack, budget, clocks, uncertainty, reference


def prepare(args):
    os.makedirs(args.work, exist_ok=True)

    # Write a wrapper that holds the model as one cell
    ports = []
    with open(args.netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
            elif ports and re.match(r"\s*(wire|[A-Za-z]\w*_ASAP7)", line):
                break
    if not ports:
        sys.exit("model: no ports in %s" % args.netlist)
    with open(os.path.join(args.work, "wrapper.v"), "w") as handle:
        handle.write("module %s_wrapper (%s);\n" % (args.design, ", ".join(name for _, _, name in ports)))
        for direction, width, name in ports:
            handle.write("  %s %s%s;\n" % (direction, width, name))
        handle.write("  %s u_block (%s);\nendmodule\n" % (args.design, ", ".join(".%s(%s)" % (name, name) for _, _, name in ports)))
    print("model: wrapper with %d ports" % len(ports))

    # Write the wrapper's constraints of each corner, counted from sign-off's reference arrival
    for corner, tag in CORNERS.items():
        slack, budget, clocks, uncertainty, reference = read_timing(os.path.join(args.timing, tag, "sta.tsv"))
        lines = []
        for name, (period, source) in clocks.items():
            lines.append("create_clock -name %s -period %.3f [get_ports %s]" % (name, period * 1000, source))
            for edge in ("setup", "hold"):
                lines.append("set_clock_uncertainty -%s %.3f [get_clocks %s]" % (edge, uncertainty[(name, edge)] * 1000, name))
        lines.append("set_case_analysis 0 [get_ports scan_en]")
        lines.append("set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]")
        lines.append("set_load 5 [all_outputs]")
        for _, port in PORTS:
            for edge in ("max", "min"):
                if (port, edge) not in budget:
                    sys.exit("model: sign-off gives no %s delay on %s" % (edge, port))
                value, clock, is_input = budget[(port, edge)]
                if is_input:
                    delay = (reference[clock] + value) * 1000
                    command = "set_input_delay"
                else:
                    delay = (value - reference[clock]) * 1000
                    command = "set_output_delay"
                lines.append("%s -clock %s -%s -add_delay %.3f [get_ports {%s}]" % (command, clock, edge, delay, port))
        with open(os.path.join(args.work, "%s.sdc" % corner), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("model: %s constraints from %s, references %s" % (corner, tag, ", ".join(
            "%s %.1f ps" % (clock, value * 1000) for clock, value in sorted(reference.items()))))
    with open(os.path.join(args.work, "ports.txt"), "w") as handle:
        handle.write("\n".join(port for _, port in PORTS) + "\n")


def compare(args):
    rows = []
    failures = 0
    for corner, tag in CORNERS.items():
        edge = "max" if corner == "slow" else "min"
        slack, budget, *_ = read_timing(os.path.join(args.timing, tag, "sta.tsv"))
        model = {}
        with open(os.path.join(args.work, "%s.tsv" % corner)) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                model[row["port"]] = float(row["slack_%s" % edge]) if row["slack_%s" % edge] else None
        for interface, port in PORTS:
            block = slack.get((port, edge))
            modelled = model.get(port)
            if block is None or modelled is None:
                print("model: FAIL %s %s has no %s slack in %s" % (corner, port, "sign-off" if block is None else "model", args.work))
                failures += 1
                continue
            rows.append((interface, port, "setup" if edge == "max" else "hold", corner, block * 1000, modelled))
    print("model: %-11s %-16s %-5s %-5s %9s %9s %8s" % ("interface", "port", "check", "corner", "sign-off", "model", "diff"))
    for interface, port, check, corner, block, modelled in rows:
        print("model: %-11s %-16s %-5s %-5s %9.1f %9.1f %+8.1f" % (interface, port, check, corner, block, modelled, modelled - block))
    if rows:
        worst = max(rows, key=lambda row: abs(row[5] - row[4]))
        print("model: largest difference %+.1f ps (%s %s at the %s corner)" % (worst[5] - worst[4], worst[1], worst[2], worst[3]))
    if failures:
        print("model: FAIL")
        sys.exit(1)


parser = argparse.ArgumentParser(description="Compare a block's Liberty model with its sign-off timing at a few ports.")
parser.add_argument("step", choices=["prepare", "compare"])
parser.add_argument("--timing", required=True, help="sign-off's timing folder of the functional mode (holding SS and FF)")
parser.add_argument("--work", required=True, help="folder for the wrapper, its constraints and the model's slacks")
parser.add_argument("--netlist", help="the block's netlist, for its ports")
parser.add_argument("--design", default="shuffle_txs")
arguments = parser.parse_args()
prepare(arguments) if arguments.step == "prepare" else compare(arguments)
