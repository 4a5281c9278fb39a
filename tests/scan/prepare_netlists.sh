#!/bin/bash
# usage: prepare_netlists.sh WORK PARTITION_NETLIST TOP_NETLIST
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=$1
shift

# Verilator refuses an instance that has the name of a net, which write_verilog gives to some buffers,
# so every instance gets a suffix
for netlist in "$@"; do
  sed -E 's/^( +[A-Za-z][A-Za-z0-9_]* +)(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*)( +\()/\1\2__cell\3/' "$netlist" \
    > "$work/$(basename "$netlist" .v)_sim.v"
done

"$here/cell_models.sh" "$work/cells.v" "$@" > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; exit 1; }
