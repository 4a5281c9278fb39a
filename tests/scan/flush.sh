#!/bin/bash
# Usage: flush.sh [--self-test] [PARTITION_NETLIST] [TOP_NETLIST]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
name=scan-flush
self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  name=scan-flush-self-test
  shift
fi
chan_netlist=${1:-$root/build/flow-chan/results/asap7/lecc_chan/base/6_final.v}
top_netlist=${2:-$root/build/flow-top/results/asap7/lecc_top/base/6_final.v}
work=$root/build/sims/$name
threads=${SIM_THREADS:-3}

fail() {
  echo "SIM $name FAIL $*"
  exit 1
}

for tool in yosys verilator timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "$chan_netlist" "$top_netlist" "$root/rtl/model/fakeregfile_128x64.sv"; do
  [ -s "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# the self-test cuts the scan input of one partition flop, which breaks one chain in every partition
if [ $self_test = 1 ]; then
  awk '!done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' "$chan_netlist" > "$work/lecc_chan_cut.v"
  cmp -s "$chan_netlist" "$work/lecc_chan_cut.v" && fail "no scan input to cut in $chan_netlist"
  chan_netlist=$work/lecc_chan_cut.v
fi

"$root/tests/scan/prepare_netlists.sh" "$work" "$chan_netlist" "$top_netlist" || fail "netlists and cell models"
chan_sim=$work/chan_sim.v
top_sim=$work/top_sim.v

# every scan flop of the netlists, eight partitions and the top
chan_flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7' "$chan_netlist")
top_flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7' "$top_netlist")
flops=$((8 * chan_flops + top_flops))
[ "$chan_flops" -gt 0 ] && [ "$top_flops" -gt 0 ] || fail "no scan flops in the netlists"

# Verilator's own --build can verilate the partition twice at once under -j and crash on its
# half-written files, so the partition is verilated first and the compile runs afterwards
start=$SECONDS
timeout 1800 verilator --cc --exe --main --timing --hierarchical -j "$threads" --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY -Wno-TIMESCALEMOD \
  --top-module flush_tb --Mdir "$work/obj" -o flush_tb \
  "$here/partition.vlt" "$work/cells.v" "$root/rtl/model/fakeregfile_128x64.sv" "$chan_sim" "$top_sim" "$here/flush_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "verilator"; }
timeout 1800 make -C "$work/obj" -j "$threads" -f Vflush_tb_hier.mk hier_build >> "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "compile"; }
echo "build $((SECONDS - start)) s"

start=$SECONDS
timeout 1200 "$work/obj/flush_tb" +flops=$flops > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
echo "run $((SECONDS - start)) s"
[ $status = 124 ] && fail "time-out"

if [ $self_test = 1 ]; then
  grep -q "^FLUSH FAIL" "$work/run.log" && grep -q "did not arrive intact" "$work/run.log" \
    || fail "the cut chain was not found"
  echo "SIM $name PASS"
  exit 0
fi
[ $status = 0 ] || fail "simulation exit $status"
grep -q "^FLUSH PASS" "$work/run.log" || fail "$(grep -m1 -E 'FAIL' "$work/run.log")"
echo "SIM $name PASS"
