#!/usr/bin/env python3
"""Unit bench runner"""

import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# name, bench top, file list, how the list names its files
UNITS = [
    ("arith", "tb_txs_cc_window", "tests/unit/arith/files.f", "-f"),
    ("calendar", "tb_txs_calendar", "tests/unit/calendar/files.f", "-f"),
    ("slice", "tb_slice", "tests/unit/slice/files.f", "-F"),
    ("top", "tb_top", "tests/unit/top/files.f", "-F"),
]


def run(name, top, file_list, list_flag):
    build = os.path.join(ROOT, "build", "units", name)
    os.makedirs(build, exist_ok=True)
    log = os.path.join(build, "build.log")

    # Build the bench
    print(f"units: building {name}", flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "4", "--top-module", top, list_flag, file_list, "--Mdir", build, "-o", top]
    with open(log, "w") as out:
        built = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(open(log).read()[-3000:])
        print(f"units: FAIL {name} did not build")
        return False

    # Run it and read its last line
    print(f"units: running {name}", flush=True)
    start = time.time()
    result = subprocess.run([os.path.join(build, top), "+verilator+seed+1"], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    tail = lines[-1] if lines else ""
    failed = result.returncode != 0 or "FAIL" in result.stdout or "%Error" in result.stdout
    failed = failed or ("PASS" not in tail.upper() and " 0 failed" not in tail)
    print(f"units: {name} {'FAIL' if failed else 'pass'} in {time.time() - start:.1f} s: {tail}")
    if failed:
        print("\n".join(lines[-20:]))
    return not failed


def main():
    names = sys.argv[1:]
    results = [run(*unit) for unit in UNITS if not names or unit[0] in names]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
