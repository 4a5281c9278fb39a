#!/bin/bash
# Usage: self_test.sh [PARTITION_NETLIST] [TOP_NETLIST]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
name=alignment-self-test
chan_netlist=${1:-${CHAN_NETLIST:-$root/build/flow-chan/results/asap7/lecc_chan/base/6_final.v}}
top_netlist=${2:-${TOP_NETLIST:-$root/build/flow-top/results/asap7/lecc_top/base/6_final.v}}
work=${ALIGNMENT_SELF_TEST_WORK:-$root/build/alignment/self_test}

fail() {
  echo "SIM $name FAIL $*"
  exit 1
}

[ -s "$top_netlist" ] || fail "missing $top_netlist"
rm -rf "$work"
mkdir -p "$work"

# Copy the top netlist with the D input of phase bit 0 replaced; the flop is a scan flop or, since the
# clock-root registers left the scan chains, a plain one. QN stands for the flop's own output,
# which drops the load and leaves the counter running.
break_phase() {
  awk -v value="$2" '
    !inside && $1 ~ /^(SDF|DFF)/ && index($2, "\\u_clk_div.phase[0]") == 1 { inside = 1; block = "" }
    inside {
      block = block $0 "\n"
      if ($0 ~ /\);/) {
        inside = 0
        source = value
        if (value == "QN" && match(block, /\.QN\([^)]*\)/)) source = substr(block, RSTART + 4, RLENGTH - 5)
        found += sub(/\.D\([^)]*\)/, ".D(" source ")", block)
        printf "%s", block
      }
      next
    }
    { print }
    END { exit found == 1 ? 0 : 1 }
  ' "$top_netlist" > "$1" || fail "no phase flop with a D input in $top_netlist"
  cmp -s "$top_netlist" "$1" && fail "$1 is not changed"
  diff "$top_netlist" "$1" | sed 's/^/  /'
}

# each broken copy must fail, and for its own reason
run_broken() {
  local case=$1
  local expected=$2
  echo "$case: expecting \"$expected\""
  ALIGNMENT_NAME=$name-$case ALIGNMENT_WORK=$work/$case \
    "$here/alignment.sh" "$chan_netlist" "$work/lecc_top_$case.v" > "$work/$case.log" 2>&1
  local status=$?
  [ $status != 0 ] || fail "$case passed"
  grep -m1 "^ALIGN FAIL .*$expected" "$work/$case.log" || fail "$case did not fail as expected, see $work/$case.log"
  grep -m1 "^SIM " "$work/$case.log"
}

# phase bit 0 held at 1, so clk_ctl rises on every clk_dfi edge from the load on
break_phase "$work/lecc_top_tied.v" "1'b1"
run_broken tied "reset 1 (power-up): clk_ctl root rises at clk_dfi edge 4"

# no load at all, so the four-state phase stays unknown after the release
break_phase "$work/lecc_top_unloaded.v" QN
run_broken unloaded "clk_ctl root is unknown"

# clk_phase bits swapped at the port, so bit 0 marks the clk_reg edges
sed -e 's/clk_phase\[0\]/clk_phase[swap]/g' -e 's/clk_phase\[1\]/clk_phase[0]/g' -e 's/clk_phase\[swap\]/clk_phase[1]/g' \
  "$top_netlist" > "$work/lecc_top_swapped.v"
cmp -s "$top_netlist" "$work/lecc_top_swapped.v" && fail "no clk_phase bit in $top_netlist"
diff "$top_netlist" "$work/lecc_top_swapped.v" | grep "^>" | sed 's/^/  /'
run_broken swapped "reset 1 (power-up): clk_phase\[0\] is 0 before clk_dfi edge 5,"

echo "SIM $name PASS"
