#!/bin/bash
# usage: flow/eco/top.sh RELEASE_RESULTS ECO_ROOT [PARTITION_VIEWS]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
release=$(cd "$1" && pwd)
eco_root=$(mkdir -p "$2" && cd "$2" && pwd)
views=$(cd "${3:-$eco_root/build/handoff/lecc_chan}" && pwd)
rounds=${LECC_ECO_ROUNDS:-2}
# The timing sessions list setup slack at the slow corner up to 400 ps, more than four of the largest delay
# cells take, and the repair's delay cells leave at least 10 ps of it, for the change from their placement
# to the route.
export LECC_ECO_SETUP_ROOM=400 LECC_ECO_SETUP_GUARD=10
build=$eco_root/build/flow-top
results=$build/results/asap7/lecc_top/base
reports=$build/reports/asap7/lecc_top/base

step() {
  echo "top.sh: $(date -u +%H:%M:%S) $*"
}

# every session reads the partition's hand-off views and merges its GDS
top() {
  "$root/flow/orfs.sh" lecc_top "$build" "$@" CHAN_ABSTRACT_DIR="$views" ADDITIONAL_GDS="$views/lecc_chan.gds"
}

for file in 6_final.odb 6_final.def 6_final.spef 6_final.sdc 6_final.v 6_1_fill.odb 6_1_fill.sdc 1_2_yosys.v 2_floorplan.odb; do
  test -s "$release/$file" || { echo "top.sh: $release/$file is missing" >&2; exit 1; }
done
for file in lecc_chan.lef lecc_chan.gds lecc_chan_slow.lib lecc_chan_fast.lib; do
  test -s "$views/$file" || { echo "top.sh: $views/$file is missing" >&2; exit 1; }
done

# the released top, and a copy of it as the frozen start
step "copying the routed top from $release"
rm -rf "$build"
mkdir -p "$results" "$eco_root/build/start"
for file in 6_final.odb 6_final.spef 6_final.sdc 6_final.v 6_1_fill.odb 6_1_fill.sdc 1_2_yosys.v 2_floorplan.odb; do
  cp "$release/$file" "$results/"
done
# Sign-off refuses a start with the same content as the final database, which an unchanged top has, so
# the start is the release's own DEF of it.
cp "$release/6_final.def" "$eco_root/build/start/lecc_top.def"

# worst setup and hold at each corner and mode; the stage's endpoints under 0 ps are counted
timing() {
  local stage=$1
  for corner in slow fast; do
    for mode in func shift; do
      step "timing $stage, $mode, $corner corner"
      top run RUN_SCRIPT="$root/flow/eco/top_timing.tcl" RUN_LOG_NAME_STEM=eco_timing_${stage}_${mode}_$corner \
        CORNERS=$corner LECC_ECO_MODE=$mode LECC_ECO_STAGE=$stage
    done
  done
  misses=$(awk -v stage="$stage" '$1 == stage' "$reports/eco_misses.txt" | wc -l)
}

timing start
stage=start
round=0
while [ "$misses" -gt 0 ] && [ "$round" -lt "$rounds" ]; do
  round=$((round + 1))
  step "repair $round of $misses misses"
  top run RUN_SCRIPT="$root/flow/eco/top_eco.tcl" RUN_LOG_NAME_STEM=eco_repair_$round LECC_ECO_STAGE=$stage
  step "final report"
  top do-6_report
  step "slew on the new route"
  top run RUN_SCRIPT="$root/flow/slew_vt.tcl" RUN_LOG_NAME_STEM=eco_slew_vt_$round
  step "final report"
  top do-6_report
  stage=repair$round
  timing $stage
done

# An unchanged database still passes the final report, so that the results folder holds what the top's
# sign-off and own checks read.
if [ "$round" -eq 0 ]; then
  step "final report"
  top do-6_report
fi
step "GDS"
top do-gds
step "changes against the start"
top run RUN_SCRIPT="$root/flow/eco/top_changes.py" RUN_LOG_NAME_STEM=eco_changes \
  LECC_ECO_START="$release/6_final.odb"

step "done"
cat "$reports/eco_timing.txt"
grep "^FIGURE changes" "$build/logs/asap7/lecc_top/base/eco_changes.log"
if [ "$misses" -gt 0 ]; then
  echo "top.sh: $misses endpoints still under 0 ps after $round repairs, listed under $stage in $reports/eco_misses.txt"
fi
