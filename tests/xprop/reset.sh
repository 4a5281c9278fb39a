#!/bin/bash
# Usage: reset.sh [--self-test] [PARTITION_NETLIST] [TOP_NETLIST]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=xprop
self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  name=xprop-self-test
  shift
fi
chan_netlist=${1:-$root/build/flow-chan/results/asap7/lecc_chan/base/6_final.v}
top_netlist=${2:-$root/build/flow-top/results/asap7/lecc_top/base/6_final.v}
work=${XPROP_WORK:-$root/build/sims/$name}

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

"$root/tests/scan/prepare_netlists.sh" "$work" "$chan_netlist" "$top_netlist" || fail "netlists and cell models"
chan_sim=$work/chan_sim.v
top_sim=$work/top_sim.v

# the self-test can set the ctl_req_ready register of channel 0 to X for four cycles
defines=()
if [ $self_test = 1 ]; then
  flop=$(grep -m1 -oE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ +\\u_request\.ctl_req_ready[^ ]*' "$chan_sim" | awk '{print $2}')
  [ -n "$flop" ] || fail "no ctl_req_ready register in $chan_netlist"
  printf 'force dut.u_chan0__cell.%s .IQN = 1'"'"'bx;\nrepeat (4) @(posedge clk_dfi);\nrelease dut.u_chan0__cell.%s .IQN;\n' \
    "$flop" "$flop" > "$work/force_x.vh"
  defines=(-DFORCE_X -I "$work")
fi

start=$SECONDS
timeout 1800 iverilog -g2012 -o "$work/reset_tb.vvp" -s reset_tb "${defines[@]}" \
  "$work/cells.v" "$root/rtl/model/fakeregfile_128x64.sv" "$chan_sim" "$top_sim" "$root/tests/xprop/reset_tb.sv" \
  > "$work/build.log" 2>&1 || { grep -m20 -i error "$work/build.log"; fail "iverilog build"; }
echo "build $((SECONDS - start)) s"

run() {
  local log=$1
  shift
  local start=$SECONDS
  timeout 3600 vvp -n "$work/reset_tb.vvp" "$@" > "$log" 2>&1
  local status=$?
  grep -v "^VCD" "$log"
  echo "run $((SECONDS - start)) s"
  [ $status = 124 ] && fail "time-out"
  [ $status = 0 ] || fail "simulation exit $status"
}

# the self-test must see both bad inputs: a forced flop, and a full reset of one cycle
if [ $self_test = 1 ]; then
  run "$work/forced.log" +force_x
  grep -q "^XPROP FAIL" "$work/forced.log" && grep -q "first unknown: ctl_req_ready" "$work/forced.log" \
    || fail "the forced flop was not seen"
  run "$work/short.log" +reset_cycles=1
  grep -q "^XPROP FAIL" "$work/short.log" || fail "the one-cycle reset was not seen"
  echo "SIM $name PASS"
  exit 0
fi

run "$work/run.log"
grep -q "^XPROP PASS" "$work/run.log" || fail "$(grep -m1 'first unknown' "$work/run.log")"
echo "SIM $name PASS"
