#!/bin/bash
# usage: tests/depth.sh DEPTH
# Full-rate replay at WINDOW_DEPTH = DEPTH and L = 2*DEPTH, on a run-time copy
# of the package; the package in rtl/ is left at its own depth.
set -u
cd "$(dirname "$0")/.."
depth=$1
name=depth$depth
build=${BUILD:-build}/$name
mkdir -p "$build"

sed -e "s/localparam int WINDOW_DEPTH = [0-9]*;/localparam int WINDOW_DEPTH = $depth;/" rtl/lecc_pkg.sv > "$build/lecc_pkg.sv"
if ! grep -q "localparam int WINDOW_DEPTH = $depth;" "$build/lecc_pkg.sv"; then
  echo "$name: FAIL (WINDOW_DEPTH not found in rtl/lecc_pkg.sv)"
  exit 1
fi

rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/lecc_pkg.sv"))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module lecc_tb -Mdir "$build/obj" \
  "$build/lecc_pkg.sv" $rtl rtl/model/fakeregfile_128x64.sv tb/sim/asap7_icg.sv $bench \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "$name: FAIL (build, see $build/build.log)"
  exit 1
fi

# WLAT resets to 2*WINDOW_DEPTH, so the run flags at L = 2*DEPTH
timeout 120 "$build/obj/Vlecc_tb" +test=replay_full +period_ns=0.9375 > "$build/replay_full.log" 2>&1
grep -E 'FIGURE|BENCH' "$build/replay_full.log"
if [ "$(grep -E '^BENCH' "$build/replay_full.log" | tail -n 1)" = "BENCH PASS" ] && \
   ! grep -qE 'BENCH FAIL|%Error' "$build/replay_full.log"; then
  echo "$name: PASS (WINDOW_DEPTH $depth, L $((2 * depth)), replay_full)"
  exit 0
fi
echo "$name: FAIL (see $build/replay_full.log)"
exit 1
