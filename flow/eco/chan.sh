#!/bin/bash
# usage: flow/eco/chan.sh NAME RELEASE_RESULTS, from the root of the patched copy
# The partition's ECO on the released routed database: the patched RTL synthesized with the released
# settings, the changed registers' cones copied in, placed and routed incrementally, then the final
# report, GDS and views of the flow. Every step runs again on each call.
set -euo pipefail
name=$1
release=$(realpath "$2")
root=$PWD
build=$root/build
flow=$build/flow-chan
results=$flow/results/asap7/lecc_chan/base
work=$build/eco-chan
prefix=eco_$name
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_*.lib*)

rm -rf "$flow" "$work"
mkdir -p "$results" "$work" "$build/start"
date +%s >"$work/start_time"

# patched RTL, synthesized with the released settings
flow/orfs.sh lecc_chan "$work/synth" synth
netlist=$work/synth/results/asap7/lecc_chan/base/1_2_yosys.v

# registers whose next state changed, with the registers that synthesis left unnamed under their released
# names
ECO_RENAMED_NETLIST=$work/renamed.v python3 flow/eco/changed_registers.py "$release/1_2_yosys.v" "$netlist" \
  "$work/registers.txt" $libraries | tee "$work/registers.log"
if [ ! -s "$work/registers.txt" ]; then
  echo "eco: no register changed" >&2
  exit 1
fi
netlist=$work/renamed.v

# The netlist that sign-off's equivalence check compares with is the released synthesis with the same
# cones copied in. Against the new synthesis itself, 37 syndrome registers were left undecided, because
# the two syntheses build the syndromes' XOR trees differently.
ECO_START=$release/1_synth.odb ECO_NETLIST=$netlist ECO_REGISTERS=$work/registers.txt \
  ECO_PREFIX=$prefix ECO_OUTPUT=$work/synth_cones.odb ECO_REPORT=$work/synth_cones.rpt \
  openroad -python -no_splash -exit flow/eco/copy_cones.py
echo "read_db $work/synth_cones.odb; write_verilog $results/1_2_yosys.v" | openroad -no_splash -exit

# the released database, kept as the start, and its cones replaced
cp "$release/6_final.odb" "$build/start/lecc_chan.odb"
cp "$release/6_1_fill.sdc" "$release/6_final.sdc" "$release/2_floorplan.odb" "$results/"
ECO_START=$build/start/lecc_chan.odb ECO_NETLIST=$netlist ECO_REGISTERS=$work/registers.txt \
  ECO_PREFIX=$prefix ECO_OUTPUT=$work/cones.odb ECO_REPORT=$work/cones.rpt \
  openroad -python -no_splash -exit flow/eco/copy_cones.py

# new cells placed among the held ones, then the route and the flow's final report
flow/orfs.sh lecc_chan "$flow" run RUN_SCRIPT="$root/flow/eco/chan_place.tcl" RUN_LOG_NAME_STEM=eco_place \
  ECO_NETLIST_DB="$work/cones.odb" ECO_PLACED="$work/placed.odb"
flow/orfs.sh lecc_chan "$flow" run RUN_SCRIPT="$root/flow/eco/chan_route.tcl" RUN_LOG_NAME_STEM=eco_route \
  ECO_PLACED="$work/placed.odb" ECO_CONE_REPORT="$work/cones.rpt"
flow/orfs.sh lecc_chan "$flow" do-6_report

# timing on the extracted parasitics, which must meet at both corners in both modes
for mode in func shift; do
  flow/orfs.sh lecc_chan "$flow" run RUN_SCRIPT="$root/flow/eco/chan_timing.tcl" \
    RUN_LOG_NAME_STEM=eco_timing_$mode ECO_PREFIX="$prefix" ECO_MODE=$mode
done
flow/orfs.sh lecc_chan "$flow" do-gds
date +%s >"$work/end_time"
