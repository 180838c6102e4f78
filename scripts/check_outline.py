#!/usr/bin/env python3
"""Slice and block outline check"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

# Utilization is held to 52% within 2 points. The outline was sized for cells that grow 16% from the scan
# netlist to routing, and the specification gives that growth as 8 to 24%. Eight points of the 8,816 um2
# synthesized cell area are 705 um2, which is 1.9% of the 36,700 um2 core.
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0

# Ratios are held within 1%, well above the 0.2% that snapping the die to rows and sites can cost.
SLICE_ASPECT = (1.0, 1.3)
BLOCK_ASPECT = (5.0, 3.0)
ASPECT_TOLERANCE = 0.01
CHANNEL = 12.0


def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        kind = name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words
            elif words[:1] == ["SIZE"] and name:
                (sizes if kind == "MACRO" else sites)[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                kind = name = None
    return sizes, sites


def core_box(layout, sites):
    """Bounding box of the rows"""
    boxes = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             layout["text"], re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        if site not in sites:
            raise netlist.ParseError("row site %s is in no LEF" % site)
        width, height = sites[site]
        x, y = int(x) / layout["unit"], int(y) / layout["unit"]
        right = x + max(int(count_x) * int(step_x) / layout["unit"], width)
        top = y + max(int(count_y) * int(step_y) / layout["unit"], height)
        boxes.append((x, y, right, top))
    if not boxes:
        raise netlist.ParseError("the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_ratio(label, width, height, target, failures):
    ratio = width / height
    goal = target[0] / target[1]
    print("outline: %s is %.2f x %.2f um, width to height %.4f against %.4f (%g:%g)"
          % (label, width, height, ratio, goal, target[0], target[1]))
    if abs(ratio / goal - 1) > ASPECT_TOLERANCE:
        failures.append("%s width to height %.4f is not %g:%g within %.0f%%" % (label, ratio, target[0], target[1], 100 * ASPECT_TOLERANCE))


def check_slice(layout, sizes, sites, failures):
    die = layout["die"]
    check_ratio("slice die", die[2] - die[0], die[3] - die[1], SLICE_ASPECT, failures)

    # Add up cells and macros
    cell_area = macro_area = 0.0
    counted = left_out = 0
    for name, master, _, _, _ in layout["components"]:
        if master not in sizes:
            raise netlist.ParseError("master %s of %s is in no LEF" % (master, name))
        width, height = sizes[master]
        if netlist.is_std_cell(master):
            if netlist.is_noncore(master):
                left_out += 1
                continue
            cell_area += width * height
            counted += 1
        else:
            macro_area += width * height
    core = core_box(layout, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print("outline: core %.2f x %.2f um (%.0f um2)" % (core[2] - core[0], core[3] - core[1], core_area))
    print("outline: %d cells of %.0f um2 and macros of %.0f um2; %d fill, decap and tap cells left out"
          % (counted, cell_area, macro_area, left_out))
    print("outline: utilization %.2f%% against %.1f%% +/- %.1f" % (utilization, UTILIZATION, UTILIZATION_TOLERANCE))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append("slice utilization %.2f%% is outside %.1f%% +/- %.1f" % (utilization, UTILIZATION, UTILIZATION_TOLERANCE))


def check_top(layout, slice_size, slice_master, failures):
    die = layout["die"]
    check_ratio("block die", die[2] - die[0], die[3] - die[1], BLOCK_ASPECT, failures)

    # Place the slice outlines
    boxes = []
    for name, master, x, y, orient in layout["components"]:
        if master != slice_master:
            continue
        if x is None:
            raise netlist.ParseError("slice %s is not placed" % name)
        width, height = slice_size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    boxes.sort(key=lambda box: (box[2], box[1]))
    print("outline: %d slices in the block" % len(boxes))
    if len(boxes) < 2:
        failures.append("the block has %d slices" % len(boxes))
        return

    # Measure the gap to the nearest slice to the east and to the north
    def overlap(low_a, high_a, low_b, high_b):
        return min(high_a, high_b) - max(low_a, low_b) > 1e-6

    channels = 0
    for name, left, bottom, right, top in boxes:
        for axis in ("east", "north"):
            gaps = []
            for other, other_left, other_bottom, other_right, other_top in boxes:
                if other == name:
                    continue
                if axis == "east" and overlap(bottom, top, other_bottom, other_top) and other_left > left:
                    gaps.append((other_left - right, other))
                if axis == "north" and overlap(left, right, other_left, other_right) and other_bottom > bottom:
                    gaps.append((other_bottom - top, other))
            if not gaps:
                continue
            gap, other = min(gaps)
            channels += 1
            print("outline: channel %s to %s (%s) %.2f um" % (name, other, axis, gap))
            if gap < -1e-6:
                failures.append("slices %s and %s overlap by %.2f um" % (name, other, -gap))
            elif gap > CHANNEL + 1e-6:
                failures.append("channel between %s and %s is %.2f um, over %.1f um" % (name, other, gap, CHANNEL))
    if channels == 0:
        failures.append("no two slices face each other")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="placed or routed DEF of the slice")
    parser.add_argument("--top", help="placed or routed DEF of the top, with the slices as instances")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the platform's cells and memories")
    args = parser.parse_args()

    # Read the views
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")) +
                              glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
    for path in lefs + [args.slice] + ([args.top] if args.top else []):
        if not os.path.isfile(path):
            print("outline: FAIL cannot read %s" % path)
            return 1
    sizes, sites = read_lef(lefs)
    print("outline: %d masters from %d LEF files" % (len(sizes), len(lefs)), flush=True)

    failures = []
    try:
        # Check the slice
        print("outline: reading %s" % args.slice, flush=True)
        slice_layout = netlist.read_def_components(args.slice)
        check_slice(slice_layout, sizes, sites, failures)

        # Check the block
        if args.top:
            print("outline: reading %s" % args.top, flush=True)
            top_layout = netlist.read_def_components(args.top)
            die = slice_layout["die"]
            check_top(top_layout, (die[2] - die[0], die[3] - die[1]), slice_layout["design"], failures)
    except (netlist.ParseError, ValueError, IndexError) as error:
        print("outline: FAIL %s" % error)
        return 1

    for failure in failures:
        print("outline: FAIL %s" % failure)
    if failures:
        return 1
    print("outline: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
