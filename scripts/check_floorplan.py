#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SETTING_NAMES = [
    "design", "lef_files", "die_width", "die_height", "core_margin", "target_utilization", "place_to_route_growth",
    "utilization_tolerance", "cb_master", "cal_master", "cal_top_gap", "macro_halo", "pin_groups",
    "clock_port", "clock_edge", "min_routing_layer", "max_routing_layer", "grid_pin_layer", "scan_chains",
    "scan_balance", "scan_in_port", "scan_out_port",
]
NONCORE = ("TAPCELL", "FILLER", "DECAP")


def read_settings(path):
    env = dict(os.environ)
    env.setdefault("PLATFORM_DIR", os.path.join(env.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    script = "source {%s}\n" % path + "".join(
        'if {[info exists %s]} { puts "%s\\x1f[set %s]\\x1e" }\n' % (name, name, name) for name in SETTING_NAMES)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True).stdout
    settings = {}
    for record in text.split("\x1e"):
        if "\x1f" in record:
            name, value = record.strip("\n").split("\x1f", 1)
            settings[name] = value
    return settings


def tcl_list(text):
    return subprocess.run(["tclsh"], input='foreach item {%s} { puts $item }' % text,
                          capture_output=True, text=True, check=True).stdout.splitlines()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    layout = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set(), "blockages": 0}
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        layout["rows"].append((x / unit, y / unit, (x + count_x * step_x) / unit, y / unit))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            layout["components"][name.replace("\\", "")] = (master, int(x) / unit, int(y) / unit, orient)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            layout["pins"][name.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None, int(place.group(1)) / unit, int(place.group(2)) / unit)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            layout["nets"][name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pairs]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special.group(1)))
    blockages = re.search(r"^BLOCKAGES (\d+) ;", text, re.M)
    layout["blockages"] = int(blockages.group(1)) if blockages else 0
    return layout


def listed_misses(path):
    """Keys check_floorplan/NAME of the pending list, each a miss that is known and reported as open"""
    keys = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and words[0].startswith("check_floorplan/"):
                keys[words[0].split("/", 1)[1]] = words[1].strip() if len(words) > 1 else ""
    return keys


class Checker:
    def __init__(self, listed):
        self.failed = 0
        self.open = 0
        self.listed = listed

    def check(self, ok, what, detail="", key=None):
        # A listed miss is open, not failed; a listed check that passes fails until its row is removed
        if key in self.listed and not ok:
            status = "OPEN"
            self.open += 1
        elif key in self.listed:
            status = "FAIL"
            detail = (detail + "; " if detail else "") + "passes but is listed as check_floorplan/%s" % key
            self.failed += 1
        else:
            status = "pass" if ok else "FAIL"
            self.failed += 0 if ok else 1
        print("%s  %s%s" % (status, what, ("  (" + detail + ")") if detail else ""))


def layer_number(name):
    return int(re.sub(r"\D", "", name))


def trace_chain(layout, start_net, end_pin):
    """Follows a chain from a scan input net through SI and QN pins, and through buffer trees, to the scan output"""
    by_pin = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net
    flops, seen = [], set()
    net = start_net
    while net:
        # Collect the scan inputs and the output port behind this net and its buffers
        loads, ends, queue = [], False, [net]
        while queue:
            current = queue.pop()
            if current in seen:
                return None
            seen.add(current)
            for inst, pin in layout["nets"].get(current, []):
                master = layout["components"].get(inst, ("",))[0]
                if (inst, pin) == ("PIN", end_pin):
                    ends = True
                elif pin == "SI":
                    loads.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master) and (inst, "Y") in by_pin:
                    queue.append(by_pin[(inst, "Y")])
        if ends and not loads:
            return flops
        if len(loads) != 1:
            return None
        flops.append(loads[0])
        net = by_pin.get((loads[0], "QN"))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", help="limits file of the level (default signoff/DESIGN.limits.toml)")
    parser.add_argument("--pending", default="signoff/pending", help="pending list with the known misses")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = settings["design"]
    limits = tomllib.load(open(args.limits or "signoff/%s.limits.toml" % design, "rb"))
    sizes = read_lef_sizes(tcl_list(settings["lef_files"]))
    layout = read_def(args.def_file)
    checker = Checker(listed_misses(args.pending))
    print("check_floorplan: %s against %s" % (args.def_file, args.settings))

    # Outline
    die_width = layout["die"][2] - layout["die"][0]
    die_height = layout["die"][3] - layout["die"][1]
    checker.check(abs(die_width - float(settings["die_width"])) < 0.01 and abs(die_height - float(settings["die_height"])) < 0.01,
                  "outline %.2f x %.2f um" % (die_width, die_height), "settings %s x %s" % (settings["die_width"], settings["die_height"]))
    checker.check(abs(die_height / die_width - 1.3) < 0.01, "aspect 1:%.3f" % (die_height / die_width), "1:1.3")

    # Utilization
    margin = float(settings["core_margin"])
    core = (layout["die"][0] + margin, layout["die"][1] + margin, layout["die"][2] - margin, layout["die"][3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    macros = {}
    for name, (master, x, y, orient) in layout["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master in (settings["cb_master"], settings["cal_master"]):
            macro_area += width * height
            macros[name] = (master, x, y, orient, width, height)
        elif not master.startswith(NONCORE):
            cell_area += width * height
    target = float(settings["target_utilization"])
    tolerance = float(settings.get("utilization_tolerance", "4"))
    placed = 100 * (cell_area + macro_area) / core_area
    growth = settings["place_to_route_growth"]
    routed = 100 * (cell_area * float(growth) + macro_area) / core_area
    checker.check(placed <= target + 1.0, "placed utilization %.1f%%" % placed, "at most %.1f%%" % (target + 1.0),
                  key="placed_utilization")
    checker.check(abs(routed - target) <= tolerance, "routed utilization estimate %.1f%%" % routed,
                  "%.1f%% +/- %.1f with growth %s from placement" % (target, tolerance, growth))

    # Macros
    cb = sorted((name for name in macros if macros[name][0] == settings["cb_master"]), key=natural)
    cal = sorted((name for name in macros if macros[name][0] == settings["cal_master"]), key=natural)
    checker.check(len(cb) == 4 and len(cal) == 2, "macro count", "%d control block, %d calendar" % (len(cb), len(cal)))
    for index, name in enumerate(cb):
        master, x, y, orient, width, height = macros[name]
        west = index < 2
        edge_ok = abs(x - core[0]) < 0.1 if west else abs(x + width - core[2]) < 0.1
        checker.check(edge_ok and ORIENT[orient] == ("MY" if west else "R0"),
                      "%s on the %s edge, %s" % (name, "west" if west else "east", ORIENT[orient]),
                      "pins face %s" % ("east" if west else "west"))
    if len(cal) == 2:
        left, right = sorted(cal, key=lambda name: macros[name][1])
        _, left_x, left_y, left_orient, left_width, left_height = macros[left]
        _, right_x, right_y, right_orient, _, _ = macros[right]
        top_gap = core[3] - (left_y + left_height)
        checker.check(ORIENT[left_orient] == "MY" and ORIENT[right_orient] == "R0" and abs(left_y - right_y) < 0.1,
                      "calendar pair side by side, %s %s and %s %s" % (left, ORIENT[left_orient], right, ORIENT[right_orient]),
                      "pins face each other")
        checker.check(top_gap <= float(settings["cal_top_gap"]) + 0.5, "calendar pair under the north edge",
                      "%.2f um from the core top" % top_gap)
        middle = (left_x + right_x + left_width) / 2
        checker.check(abs(middle - (core[0] + core[2]) / 2) < 1.0, "calendar pair centred", "channel middle at %.2f um" % middle)

    # Keep-outs
    halo = float(settings["macro_halo"])
    for name, (master, x, y, orient, width, height) in sorted(macros.items()):
        box = (x - halo + 0.01, y - halo + 0.01, x + width + halo - 0.01, y + height + halo - 0.01)
        rows = [row for row in layout["rows"] if row[0] < box[2] and row[2] > box[0] and box[1] < row[1] + 0.27 and row[1] < box[3]]
        cells = [other for other, (other_master, ox, oy, _) in layout["components"].items()
                 if other not in macros and box[0] < ox < box[2] and box[1] < oy < box[3]]
        checker.check(not rows and not cells, "keep-out of %.1f um around %s" % (halo, name),
                      "%d rows, %d cells inside" % (len(rows), len(cells)))

    # Pins
    edges = {"south": lambda x, y: abs(y - layout["die"][1]) < 0.5, "north": lambda x, y: abs(y - layout["die"][3]) < 0.5,
             "west": lambda x, y: abs(x - layout["die"][0]) < 0.5, "east": lambda x, y: abs(x - layout["die"][2]) < 0.5}
    groups = tcl_list(settings["pin_groups"])
    groups = list(zip(groups[0::2], groups[1::2])) + [(settings["clock_edge"], settings["clock_port"])]
    top_layer = limits["routing"]["top_layer"]
    for edge, patterns in groups:
        regex = re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in tcl_list(patterns)) + "$")
        names = [name for name in layout["pins"] if regex.match(name)]
        wrong = [name for name in names if not edges[edge](*layout["pins"][name][1:])]
        high = [name for name in names if layout["pins"][name][0] and layer_number(layout["pins"][name][0]) > layer_number(top_layer)]
        checker.check(names and not wrong and not high, "%d pins of %s on the %s edge" % (len(names), patterns.split()[0], edge),
                      ", ".join(wrong[:3] + high[:3]) or "layers up to %s" % top_layer)
    grouped = set()
    for edge, patterns in groups:
        regex = re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in tcl_list(patterns)) + "$")
        grouped |= {name for name in layout["pins"] if regex.match(name)}
    stray = sorted(set(layout["pins"]) - grouped - {"VDD", "VSS"})
    checker.check(not stray, "every signal pin belongs to an interface", ", ".join(stray[:5]))

    # Routing layers
    checker.check(settings["min_routing_layer"] in ("M1", "M2") and settings["max_routing_layer"] == top_layer,
                  "routing layers %s to %s" % (settings["min_routing_layer"], settings["max_routing_layer"]), "M1 to %s" % top_layer)
    checker.check(settings["grid_pin_layer"] == limits["routing"]["top_supply_layer"],
                  "supply pins on %s" % settings["grid_pin_layer"], "limit %s" % limits["routing"]["top_supply_layer"])
    high = sorted(layer for layer in layout["special_layers"] if layer_number(layer) > layer_number(top_layer))
    checker.check(not high, "power grid on %s" % ", ".join(sorted(layout["special_layers"])), "nothing above %s" % top_layer)

    # Scan chains
    lengths = []
    for chain in range(int(settings["scan_chains"])):
        start = "%s[%d]" % (settings["scan_in_port"], chain)
        net = next((name for name, pins in layout["nets"].items() if ("PIN", start) in pins), None)
        flops = trace_chain(layout, net, "%s[%d]" % (settings["scan_out_port"], chain)) if net else None
        checker.check(bool(flops), "chain %d traced from %s" % (chain, start), "%d flops" % len(flops) if flops else "broken")
        lengths.append(len(flops) if flops else 0)
    scan_flops = sum(1 for master, *_ in layout["components"].values() if master.startswith("SDF"))
    plain_flops = sum(1 for master, *_ in layout["components"].values() if re.match(r"(DFF|DHL|DLL)", master))
    checker.check(plain_flops == 0 and sum(lengths) == scan_flops, "every flop on a chain",
                  "%d on chains, %d scan flops, %d plain flops" % (sum(lengths), scan_flops, plain_flops))
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        checker.check(spread <= float(settings["scan_balance"]), "chains balanced within %.0f%%" % (100 * float(settings["scan_balance"])),
                      "lengths %s, spread %.1f%%" % (lengths, 100 * spread))

    opened = ", %d listed misses open" % checker.open if checker.open else ""
    print("check_floorplan: %s%s" % ("%d checks failed" % checker.failed if checker.failed else "no check failed", opened))
    return 1 if checker.failed else 0


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    sys.exit(main())
