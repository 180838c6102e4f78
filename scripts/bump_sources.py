"""Bump feed points of the top's supplies"""

# Run as: python3 scripts/bump_sources.py --def pdn.def --settings flow/shuffle_txs/settings.tcl --out bumps.toml
import argparse
import re
import sys


def read_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*set\s+{name}\s+(\S+)", line)
            if match:
                return float(match.group(1))
    sys.exit(f"bumps: {name} not found in {path}")


def read_straps(def_path, layer):
    """Centre x of every vertical strap on the layer, by net, and the die size, in um"""
    units = 1000.0
    die = None
    straps = {}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[2] / units, numbers[3] / units)
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and layer in words and "STRIPE" in words:
                at = words.index(layer)
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
                vertical = len(points) == 2 and points[1][0] in (points[0][0], "*")
                if vertical:
                    x = float(points[0][0]) / units
                    width = float(words[at + 1]) / units
                    straps.setdefault(net, set()).add((round(x, 4), width))
    if die is None:
        sys.exit(f"bumps: no DIEAREA in {def_path}")
    return die, {name: sorted(found) for name, found in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--points", type=int, default=5, help="feed points along the strap under each pad")
    parser.add_argument("--vsrc", help="also write PREFIX.NET.vsrc, one source a bump for the layout tool's drop analysis")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage written for VDD in the vsrc files")
    args = parser.parse_args()

    pitch = read_setting(args.settings, "bump_pitch")
    pad = read_setting(args.settings, "bump_pad")
    (width, height), straps = read_straps(args.def_path, args.layer)
    for net in ("VDD", "VSS"):
        if net not in straps:
            sys.exit(f"bumps: no {args.layer} straps of {net} in {args.def_path}")
    print(f"bumps: die {width} x {height} um, {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on {args.layer}")

    # Take every strap nearest a bump column
    # VDD columns start at the first VDD strap, VSS columns half a pitch later, and so do the rows.
    def columns(centres, first):
        chosen = []
        x = first
        while x <= width:
            nearest = min(centres, key=lambda centre: abs(centre - x))
            if abs(nearest - x) <= pitch / 4 and nearest not in chosen:
                chosen.append(nearest)
            x += pitch
        return chosen

    vdd_centres = [x for x, _ in straps["VDD"]]
    vss_centres = [x for x, _ in straps["VSS"]]
    start = vdd_centres[0]
    bump_columns = {"VDD": columns(vdd_centres, start), "VSS": columns(vss_centres, start + pitch / 2)}
    bump_rows = {"VDD": list(frange(pitch / 2, height - pad / 2, pitch)), "VSS": list(frange(pitch, height - pad / 2, pitch))}

    # Spread feed points along the strap under each pad
    offsets = [pad * (index / (args.points - 1) - 0.5) for index in range(args.points)] if args.points > 1 else [0.0]
    lines = ["# Written by scripts/bump_sources.py from the top's power grid (make bumps-top); do not edit",
             "# Bump feed points on a %.0f um pitch for each rail, %d on %s under each %.0f um pad" %
             (pitch, len(offsets), args.layer, pad), "[power]"]
    for net in ("VDD", "VSS"):
        points = []
        for x in bump_columns[net]:
            for y in bump_rows[net]:
                for offset in offsets:
                    points.append((x, round(y + offset, 3)))
        lines.append(f"sources.{net} = [")
        lines.extend(f'    ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
        bumps = len(bump_columns[net]) * len(bump_rows[net])
        print(f"bumps: {net} {bumps} bumps in {len(bump_columns[net])} columns, {len(points)} feed points")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"bumps: wrote {args.out}")

    # Write one source a bump, the size of its pad
    if args.vsrc:
        for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
            path = f"{args.vsrc}.{net}.vsrc"
            with open(path, "w") as handle:
                for x in bump_columns[net]:
                    for y in bump_rows[net]:
                        handle.write(f"{x:.3f}, {y:.3f}, {pad:.0f}, {volts}\n")
            print(f"bumps: wrote {path}")


def frange(start, stop, step):
    value = start
    while value <= stop:
        yield round(value, 3)
        value += step


if __name__ == "__main__":
    main()
