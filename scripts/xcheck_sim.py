#!/usr/bin/env python3
"""Four-state check of a netlist's control outputs after reset"""

import argparse
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MODELS = [os.path.join(ROOT, "models", "fakeram_256x128.sv"), os.path.join(ROOT, "models", "fakeram7_64x256.sv")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then those of the levels it holds")
    parser.add_argument("--bench", required=True, help="bench under tests/xcheck, such as xcheck_slice_tb")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    args = parser.parse_args()

    # Gather the files
    bench = os.path.join(ROOT, "tests", "xcheck", args.bench + ".sv")
    for path in args.netlists + [bench] + MODELS:
        if not os.path.isfile(path):
            print("xcheck: FAIL cannot read %s" % path)
            return 1
    os.makedirs(args.work, exist_ok=True)
    try:
        models, _ = cell_models.write_models(args.work)
    except FileNotFoundError as error:
        print("xcheck: FAIL %s" % error)
        return 1
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as output:
        for path in models + MODELS + [os.path.abspath(path) for path in args.netlists] + [bench]:
            output.write(path + "\n")

    # Run the simulator
    template = os.environ.get("SIMULATE_NETLIST")
    if not template:
        print("xcheck: FAIL SIMULATE_NETLIST names no simulator command (set in tools/tools.mk)")
        return 1
    command = shlex.split(template.format(files=file_list, top=args.bench))
    log = os.path.join(args.work, "simulation.log")
    print("xcheck: simulating %s on %s, log %s" % (args.bench, " ".join(args.netlists), log), flush=True)
    start = time.time()
    lines = []
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=ROOT, text=True)
        for line in process.stdout:
            output.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("xcheck:"):
                print(line.rstrip("\n"), flush=True)
        process.wait()
    print("xcheck: simulation took %.0f s and exited %d" % (time.time() - start, process.returncode))
    if process.returncode != 0 or not any(line.startswith("xcheck: PASS") for line in lines):
        print("\n".join(lines[-15:]))
        print("xcheck: FAIL")
        return 1
    print("xcheck: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
