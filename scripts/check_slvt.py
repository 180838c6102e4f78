#!/usr/bin/env python3
"""SLVT share of a level and of the block"""

import argparse
import fnmatch
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist


def count_masters(path):
    """Design name and the count of each master in a netlist or a DEF"""
    if path.endswith(".def"):
        layout = netlist.read_def_components(path)
        return layout["design"], Counter(master for _, master, _, _, _ in layout["components"])
    top = netlist.top_module(netlist.read_verilog(path))
    return top.name, Counter(instance.master for instance in top.instances)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlist (.v) or DEF of each level, the top first")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--macros", default="fakeram*", help="masters that are memories, not cells")
    args = parser.parse_args()

    # Count each level
    levels = {}
    order = []
    for path in args.files:
        if not os.path.isfile(path):
            print("slvt: FAIL cannot read %s" % path)
            return 1
        print("slvt: reading %s" % path, flush=True)
        try:
            design, masters = count_masters(path)
        except (netlist.ParseError, ValueError, IndexError) as error:
            print("slvt: FAIL %s" % error)
            return 1
        levels[design] = masters
        order.append(design)

    # Split cells by threshold voltage
    figures = {}
    for design in order:
        cells = slvt = 0
        noncore = macros = 0
        blocks = Counter()
        for master, count in levels[design].items():
            if netlist.is_std_cell(master):
                if netlist.is_noncore(master):
                    noncore += count
                    continue
                cells += count
                if master.endswith("_SL"):
                    slvt += count
            elif fnmatch.fnmatch(master, args.macros):
                macros += count
            elif master in levels:
                blocks[master] += count
            else:
                print("slvt: FAIL %s instantiates %d x %s, which is neither a cell, a memory nor a level given"
                      % (design, count, master))
                return 1
        figures[design] = (cells, slvt, blocks)
        share = 100.0 * slvt / cells if cells else 0.0
        print("slvt: %s has %d cells, %d of them SLVT (%.2f%%); %d fill, decap and tap cells and %d memories left out"
              % (design, cells, slvt, share, noncore, macros))
        if cells == 0:
            print("slvt: FAIL %s has no standard cells" % design)
            return 1

    # Add up the hierarchy from the first level
    def total(design):
        cells, slvt, blocks = figures[design]
        for block, count in blocks.items():
            inner_cells, inner_slvt = total(block)
            cells += count * inner_cells
            slvt += count * inner_slvt
        return cells, slvt

    top = order[0]
    for block, count in figures[top][2].items():
        print("slvt: %s holds %d copies of %s" % (top, count, block))
    cells, slvt = total(top)
    share = 100.0 * slvt / cells
    scope = "block" if figures[top][2] else "level"
    print("slvt: %s %s, %d cells, %d SLVT, %.2f%% against at most %.1f%%" % (scope, top, cells, slvt, share, args.limit))
    if share > args.limit:
        print("slvt: FAIL SLVT share %.2f%% is over %.1f%%" % (share, args.limit))
        return 1
    print("slvt: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
