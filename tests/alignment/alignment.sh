#!/bin/bash
# Usage: alignment.sh [PARTITION_NETLIST] [TOP_NETLIST]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=${ALIGNMENT_NAME:-alignment}
chan_netlist=${1:-${CHAN_NETLIST:-$root/build/flow-chan/results/asap7/lecc_chan/base/6_final.v}}
top_netlist=${2:-${TOP_NETLIST:-$root/build/flow-top/results/asap7/lecc_top/base/6_final.v}}
work=${ALIGNMENT_WORK:-$root/build/alignment/run}

fail() {
  echo "SIM $name FAIL $*"
  exit 1
}

for tool in yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "$chan_netlist" "$top_netlist" "$root/rtl/model/fakeregfile_128x64.sv"; do
  [ -s "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"
echo "partition $chan_netlist"
echo "top $top_netlist"

"$root/tests/scan/prepare_netlists.sh" "$work" "$chan_netlist" "$top_netlist" || fail "netlists and cell models"

start=$SECONDS
timeout 1800 iverilog -g2012 -o "$work/alignment_tb.vvp" -s alignment_tb \
  "$work/cells.v" "$root/rtl/model/fakeregfile_128x64.sv" "$work/chan_sim.v" "$work/top_sim.v" \
  "$root/tests/alignment/alignment_tb.sv" > "$work/build.log" 2>&1 \
  || { grep -m20 -i error "$work/build.log"; fail "iverilog build"; }
echo "build $((SECONDS - start)) s"

start=$SECONDS
timeout 3600 vvp -n "$work/alignment_tb.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
echo "run $((SECONDS - start)) s"
[ $status = 124 ] && fail "time-out"
[ $status = 0 ] || fail "simulation exit $status"
grep -q "^ALIGN FAIL" "$work/run.log" && fail "$(grep -m1 '^ALIGN FAIL' "$work/run.log")"
grep -q "^ALIGNMENT PASS" "$work/run.log" || fail "no verdict in $work/run.log"
# nineteen pins after each of the two resets
grep -c "^EDGES reset [12] " "$work/run.log" | grep -qx 38 || fail "the edge table in $work/run.log is incomplete"
# both clk_phase bits after each reset
grep -c "^PHASE reset [12] " "$work/run.log" | grep -qx 4 || fail "the clk_phase table in $work/run.log is incomplete"
echo "SIM $name PASS"
