#!/usr/bin/env python3
"""Update control bench against mutants of the RTL"""

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
MUTANTS = os.path.join(ROOT, "tests", "cases", "update_ctl_mutants.txt")
RTL = os.path.join(ROOT, "rtl", "txs_update_ctl.sv")
BUILD = os.path.join(ROOT, "build", "units", "update_mutants")
THREADS = os.environ.get("THREADS", "4")


def read_mutants():
    """Blocks of mutant, checks, find and replace lines"""
    mutants = []
    current = {}
    for line in open(MUTANTS):
        line = line.rstrip("\n")
        if line.startswith("#"):
            continue
        if not line.strip():
            if current:
                mutants.append(current)
            current = {}
            continue
        key, _, value = line.partition(" ")
        current[key] = value.strip() if key != "find" and key != "replace" else value.lstrip()
    if current:
        mutants.append(current)
    return mutants


def build(mutant):
    folder = os.path.join(BUILD, mutant["mutant"])
    os.makedirs(folder, exist_ok=True)
    text = open(RTL).read()
    if text.count(mutant["find"]) != 1:
        print(f"mutants: {mutant['mutant']}: its text is found {text.count(mutant['find'])} times in the RTL")
        return None
    with open(os.path.join(folder, "txs_update_ctl.sv"), "w") as out:
        out.write(text.replace(mutant["find"], mutant["replace"]))

    # List the mutant in place of the RTL file
    with open(os.path.join(folder, "files.f"), "w") as out:
        out.write(os.path.join(ROOT, "models", "ICGx1_ASAP7_75t_L.sv") + "\n")
        out.write(os.path.join(ROOT, "rtl", "txs_clock_gate.sv") + "\n")
        out.write(os.path.join(folder, "txs_update_ctl.sv") + "\n")
        out.write(os.path.join(ROOT, "tests", "unit", "update", "tb_update_ctl.sv") + "\n")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", THREADS, "--top-module", "tb_update_ctl", "-f", os.path.join(folder, "files.f"),
               "--Mdir", os.path.join(folder, "obj"), "-o", "tb_update_ctl"]
    with open(os.path.join(folder, "build.log"), "w") as out:
        result = subprocess.run(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"mutants: {mutant['mutant']} did not build, see {folder}/build.log")
        return None
    return os.path.join(folder, "obj", "tb_update_ctl")


def run(binary, folder, name, plusargs):
    result = subprocess.run([binary, "+verilator+seed+1"] + plusargs, cwd=folder, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=300)
    with open(os.path.join(folder, name), "w") as out:
        out.write(result.stdout)
    return result.stdout


def main():
    names = sys.argv[1:]
    missed = 0
    for mutant in read_mutants():
        name = mutant["mutant"]
        if names and name not in names:
            continue
        print(f"mutants: {name}", flush=True)
        binary = build(mutant)
        if binary is None:
            missed += 1
            continue
        folder = os.path.dirname(os.path.dirname(binary))

        # Judge the bench's own checks with the RTL assertions off, then note the first assertion
        output = run(binary, folder, "run_noassert.log", ["+verilator+noassert", "+error_limit=100000"])
        found = re.findall(r"failed checks:(.*)", output)
        failed = dict(re.findall(r"(\w+) (\d+)", found[-1])) if found else {}
        wanted = mutant.get("checks", "").split()
        absent = [check for check in wanted if check not in failed]
        asserted = re.findall(r"Assertion failed in \S+ (.*)", run(binary, folder, "run_assert.log", []))
        caught = bool(failed) and not absent
        print(f"mutants: {name} {'caught' if caught else 'MISSED'}: bench checks {' '.join(f'{k} {v}' for k, v in failed.items()) or 'none'}")
        if absent:
            print(f"mutants: {name}: expected checks that did not fail: {' '.join(absent)}")
        first = re.search(r"^ERROR: .*$", output, re.M)
        print(f"mutants: {name}: first bench error {first.group(0) if first else 'none'}")
        print(f"mutants: {name}: first RTL assertion {asserted[0] if asserted else 'none'}")
        missed += 0 if caught else 1
    print(f"mutants: {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
