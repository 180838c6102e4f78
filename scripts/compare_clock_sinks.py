#!/usr/bin/env python3
# Clock sink comparison of two revisions

import argparse
import csv
import sys


def read_sinks(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    return {row["pin"]: (float(row["late_ps"]), float(row["early_ps"])) for row in rows}


parser = argparse.ArgumentParser(description="Compare the clock sink arrivals of two revisions.")
parser.add_argument("before", help="sinks of the first revision (pin, late_ps, early_ps)")
parser.add_argument("after", help="sinks of the second revision")
parser.add_argument("--limit", type=float, default=3.0, help="largest allowed difference in ps")
args = parser.parse_args()

before = read_sinks(args.before)
after = read_sinks(args.after)
print("sinks: %d sinks in %s, %d in %s" % (len(before), args.before, len(after), args.after))
failures = 0

# Match the sinks
missing = sorted(set(before) - set(after))
added = sorted(set(after) - set(before))
for pin in missing[:10]:
    print("sinks: FAIL %s has no arrival in the second revision" % pin)
for pin in added[:10]:
    print("sinks: FAIL %s is a new clock sink" % pin)
failures += len(missing) + len(added)
if not before or not after:
    print("sinks: FAIL a revision has no clock sinks")
    failures += 1

# Compare late and early arrivals
worst = (0.0, "", "")
over = []
for pin in sorted(set(before) & set(after)):
    for index, edge in enumerate(("late", "early")):
        difference = after[pin][index] - before[pin][index]
        if abs(difference) > abs(worst[0]):
            worst = (difference, pin, edge)
        if abs(difference) > args.limit:
            over.append((difference, pin, edge))
over.sort(key=lambda item: -abs(item[0]))
for difference, pin, edge in over[:10]:
    print("sinks: FAIL %s %s arrival moved %+.3f ps" % (pin, edge, difference))
failures += len(over)
slice_pins = [pin for pin in set(before) & set(after) if pin.startswith("u_slice_")]
slice_worst = max((abs(after[pin][index] - before[pin][index]) for pin in slice_pins for index in (0, 1)), default=0.0)
print("sinks: worst difference %+.3f ps (%s arrival at %s), limit %.1f ps" % (worst[0], worst[2], worst[1] or "none", args.limit))
print("sinks: worst difference at the %d slice clock pins %.3f ps" % (len(slice_pins), slice_worst))
print("sinks: %d of %d sinks past the limit" % (len({pin for _, pin, _ in over}), len(set(before) & set(after))))

if failures:
    print("sinks: FAIL")
    sys.exit(1)
print("sinks: PASS")
