#!/usr/bin/env python3
"""Unit bench runner"""

import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
THREADS = os.environ.get("THREADS", "4")
PENDING = [os.path.join(ROOT, "signoff", "pending"), os.path.join(ROOT, "tb", "pending")]

# name, bench top, file list, how the list names its files, plusargs
UNITS = [
    ("arith", "tb_txs_cc_window", "tests/unit/arith/files.f", "-f", []),
    ("calendar", "tb_txs_calendar", "tests/unit/calendar/files.f", "-f", []),
    ("slice", "tb_slice", "tests/unit/slice/files.f", "-F", []),
    ("top", "tb_top", "tests/unit/top/files.f", "-F", []),
    ("follower", "tb_slice_races", "tests/unit/races/files.f", "-F", ["+phase=follower"]),
    ("rewind", "tb_slice_races", "tests/unit/races/files.f", "-F", ["+phase=rewind"]),
    ("scan", "tb_slice_races", "tests/unit/races/files.f", "-F", ["+phase=scan"]),
    ("stream", "tb_slice_races", "tests/unit/races/files.f", "-F", ["+phase=stream"]),
    ("cut", "tb_slice_races", "tests/unit/races/files.f", "-F", ["+phase=cut"]),
    ("intake", "tb_intake", "tests/unit/intake/files.f", "-F", []),
    ("update", "tb_update_ctl", "tests/unit/update/files.f", "-F", []),
    ("doorbell", "tb_update_ctl", "tests/unit/update/files.f", "-F", ["+only=doorbell"]),
    ("leader", "tb_update_ctl", "tests/unit/update/files.f", "-F", ["+only=leader"]),
    ("chain", "tb_update_ctl", "tests/unit/update/files.f", "-F", ["+only=chain"]),
    ("ride", "tb_update_ctl", "tests/unit/update/files.f", "-F", ["+only=ride"]),
]


def pending_units():
    """Rows of the pending lists keyed units/NAME, which mark a unit that is known to fail"""
    rows = {}
    for path in PENDING:
        if not os.path.exists(path):
            continue
        for line in open(path):
            fields = line.split(None, 1)
            if fields and fields[0].startswith("units/"):
                rows[fields[0][len("units/"):]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def build(top, file_list, list_flag, built):
    if top in built:
        return built[top]
    folder = os.path.join(ROOT, "build", "units", top)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "build.log")
    print(f"units: building {top}", flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", THREADS, "--top-module", top, list_flag, file_list, "--Mdir", folder, "-o", top]
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        print(f"units: {top} did not build")
        built[top] = None
    else:
        built[top] = os.path.join(folder, top)
    return built[top]


def run(name, top, file_list, list_flag, plusargs, built):
    binary = build(top, file_list, list_flag, built)
    if binary is None:
        print(f"units: {name} FAIL, its bench did not build")
        return False

    # Run it and read its last line
    print(f"units: running {name}", flush=True)
    start = time.time()
    result = subprocess.run([binary, "+verilator+seed+1"] + plusargs, cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    tail = lines[-1] if lines else ""
    failed = result.returncode != 0 or "FAIL" in result.stdout or "%Error" in result.stdout

    # Judge a closing count by its failures, since "0 passed, 1 failed" also contains "PASS"
    count = re.search(r"(\d+) failed\s*$", tail)
    if count:
        failed = failed or int(count.group(1)) != 0
    else:
        failed = failed or re.search(r"\bPASS\b", tail) is None
    print(f"units: {name} {'FAIL' if failed else 'pass'} in {time.time() - start:.1f} s: {tail}")
    if failed:
        print("\n".join(lines[-20:]))
    return not failed


def main():
    names = sys.argv[1:]
    rows = pending_units()
    built = {}
    passed = 0
    failed = 0
    open_units = []
    wrong_rows = []
    for unit in UNITS:
        name = unit[0]
        if names and name not in names:
            continue
        if run(*unit, built):
            passed += 1
            if name in rows:
                wrong_rows.append(name)
        else:
            failed += 1
            if name in rows:
                open_units.append(name)

    # A listed unit that fails is open, and a listed unit that passes must lose its row
    for name in open_units:
        print(f"units: {name} is open, listed in the pending list: {rows[name]}")
    for name in wrong_rows:
        print(f"units: {name} passes but is still listed in the pending list; remove its row")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == len(open_units) and not wrong_rows else 1


if __name__ == "__main__":
    sys.exit(main())
