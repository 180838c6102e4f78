#!/bin/sh
# Calendar unit testbench in Verilator
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/calendar}
seed=${SEED:-1}
cd "$root"

# Build the bench
echo "calendar: building in $build"
verilator --binary --timing --assert -Wno-TIMESCALEMOD -j 4 \
  --top-module tb_txs_calendar -f tests/unit/calendar/files.f \
  --Mdir "$build" -o tb_txs_calendar > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

# Run it
echo "calendar: running with seed $seed"
"$build/tb_txs_calendar" +verilator+seed+"$seed"
