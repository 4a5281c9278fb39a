#!/bin/bash
# usage: prepare_netlists.sh WORK PARTITION_NETLIST TOP_NETLIST
set -euo pipefail
netlists=()
here=$(cd "$(dirname "$0")" && pwd)
work=$1
shift

# Verilator refuses an instance that has the name of a net, which write_verilog gives to some buffers,
# so every instance gets a suffix. The copies are named by level, since both netlists are 6_final.v.
for level in chan top; do
  netlist=$1
  shift
  sed -E 's/^( +[A-Za-z][A-Za-z0-9_]* +)(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*)( +\()/\1\2__cell\3/' "$netlist" \
    > "$work/${level}_sim.v"
  netlists+=("$netlist")
done

"$here/cell_models.sh" "$work/cells.v" "${netlists[@]}" > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; exit 1; }
