#!/bin/bash
# Usage: cell_models.sh OUTPUT NETLIST...
set -euo pipefail

output=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
work=$(dirname "$output")/liberty
mkdir -p "$work"

for netlist in "$@"; do
  [ -s "$netlist" ] || { echo "cell_models: no netlist $netlist" >&2; exit 1; }
done

# kit libraries, typical corner
script=$work/read.ys
: > "$script"
for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_211120.lib.gz \
            "$kit"/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_TT_nldm_220122.lib.gz \
            "$kit"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib; do
  [ -e "$file" ] || continue
  plain=$work/$(basename "$file" .gz)
  case $file in
    *.gz) zcat "$file" > "$plain" ;;
    *) cp "$file" "$plain" ;;
  esac
  echo "read_liberty -ignore_redef -ignore_miss_func $plain" >> "$script"
done
grep -q SIMPLE "$script" && grep -q SEQ "$script" || { echo "cell_models: kit Liberty not found in $kit" >&2; exit 1; }
echo "write_verilog -noattr $work/liberty_cells.v" >> "$script"
yosys -q -l "$work/read.log" "$script"

# read_liberty leaves out the clock gates and may model the latches its own way, so both come from clock_cells.v
awk '/^module (ICG|DLL)/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' "$work/liberty_cells.v" > "$output"
cat "$here/clock_cells.v" >> "$output"

# a wrapper per clock gate and latch name, and empty physical cells
known=$(grep -oE '^module [A-Za-z0-9_]+' "$output" | awk '{print $2}' | sort -u)
used=$(cat "$@" | grep -oE '^ *[A-Za-z][A-Za-z0-9_]* +\\?[^ ]+ *\(' | awk '{print $1}' | sort -u)
for cell in $used; do
  grep -qx "$cell" <<< "$known" && continue
  case $cell in
    ICG*_ASAP7_*)
      printf 'module %s(input CLK, input ENA, input SE, output GCLK);\n  icg_model gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' "$cell" ;;
    DLL*_ASAP7_*)
      printf 'module %s(input CLK, input D, output Q);\n  lockup_latch_model latch (.CLK(CLK), .D(D), .Q(Q));\nendmodule\n' "$cell" ;;
    TAPCELL*_ASAP7_*|FILLER*_ASAP7_*|DECAP*_ASAP7_*)
      printf 'module %s();\nendmodule\n' "$cell" ;;
    *) continue ;;
  esac >> "$output"
done
