#!/bin/bash
# usage: scripts/handoff/readback.sh [HANDOFF], with READBACK_OUT for the logs
set -uo pipefail
cd "$(dirname "$0")/../.."

handoff=${1:-build/handoff}
out=${READBACK_OUT:-$handoff/readback}
corners=${READBACK_CORNERS:-slow typical fast}
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$out"
failed=0

# The views' clock-to-output arcs are the routed levels' own arrivals at their tables' loads
# (scripts/handoff/characterize.tcl), so a view may differ from the level by its interpolation between
# those loads: at most 2.6 ps at 40 fF at the slow corner on release 1.2's databases. Each arrival may
# differ by the tolerance, at the constraints' 10 fF and at 40 fF, which lies between two table loads;
# the mean of the latest ones may differ by the bias, which a shift of every arc exceeds, such as the
# 25 ps that write_timing_model's own tables stood after the partition's arrivals.
export HANDOFF_TOLERANCE=10 HANDOFF_BIAS=5 HANDOFF_LOADS="10 40"

# Setup and hold at the inputs come from the same timing as the layout's, so the view may differ by the
# rounding of its five decimals and of the comparison's three.
export HANDOFF_CONSTRAINT_TOLERANCE=0.5

# write_sdc keeps four decimals of a ps
export HANDOFF_SDC_TOLERANCE=0.1

# each check in a session of its own, and a session that prints no CHECK line fails
run() {
  local name=$1
  shift
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  grep -h "^CHECK " "$out/$name.log"
  if ! grep -q "^CHECK " "$out/$name.log"; then
    echo "CHECK $name FAIL unread -"
    status=1
  fi
  if [ "$status" -ne 0 ]; then
    failed=1
  fi
}

# the top reads the kit's sequential views with the clock gate's held-open arc mended, as its flow does
$PYTHON_EXE flow/lecc_top/mend_liberty.py $kit/lib/NLDM "$out/liberty" || failed=1
declare -A sequential=([lecc_chan]=$kit/lib/NLDM [lecc_top]=$out/liberty)

# layout: LEF against GDS, and the partition inside the top's GDS
run layout_lecc_chan $PYTHON_EXE scripts/handoff/layout.py --lyt $kit/KLayout/asap7.lyt \
  --lef "$handoff/lecc_chan/lecc_chan.lef" --gds "$handoff/lecc_chan/lecc_chan.gds"
run layout_lecc_top $PYTHON_EXE scripts/handoff/layout.py --lyt $kit/KLayout/asap7.lyt \
  --lef "$handoff/lecc_top/lecc_top.lef" --gds "$handoff/lecc_top/lecc_top.gds" \
  --partition-gds "$handoff/lecc_chan/lecc_chan.gds"

# timing views: each loads with its netlist, and its arrivals match the routed level's
for corner in $corners; do
  for level in lecc_chan lecc_top; do
    run liberty_${level}_$corner env HANDOFF_LEVEL=$level CHECK_CORNER=$corner HANDOFF_WORK="$out" \
      HANDOFF_LIBERTY="$handoff/$level/${level}_$corner.lib" HANDOFF_LIBERTY_MIN="$handoff/$level/${level}_${corner}_min.lib" \
      HANDOFF_NETLIST="$handoff/$level/$level.v" \
      sta -no_splash -threads 1 -exit scripts/handoff/liberty.tcl
    partition_views=$([ $level = lecc_top ] && echo "$handoff/lecc_chan/lecc_chan_$corner.lib")
    partition_min_views=$([ $level = lecc_top ] && echo "$handoff/lecc_chan/lecc_chan_${corner}_min.lib")
    run arrivals_${level}_$corner env HANDOFF_LEVEL=$level CHECK_CORNER=$corner HANDOFF_WORK="$out" \
      MENDED_LIB_DIR=${sequential[$level]} HANDOFF_PARTITION_VIEWS="$partition_views" \
      HANDOFF_PARTITION_MIN_VIEWS="$partition_min_views" \
      HANDOFF_NETLIST="$handoff/$level/$level.v" HANDOFF_SPEF="$handoff/$level/$level.spef" \
      HANDOFF_SDC_SOURCE=constraints/${level}_func.sdc HANDOFF_MODEL="$out/model_${level}_$corner.txt" \
      sta -no_splash -threads 1 -exit scripts/handoff/arrivals.tcl
  done
done

# constraints: the handed-off SDC of each mode times the routed level as the project's SDC does
for level in lecc_chan lecc_top; do
  partition_views=$([ $level = lecc_top ] && echo "$handoff/lecc_chan/lecc_chan_{corner}.lib")
  partition_lef=$([ $level = lecc_top ] && echo "$handoff/lecc_chan/lecc_chan.lef")
  for mode in func shift; do
    for side in source handoff; do
      sdc=$([ $side = source ] && echo constraints/${level}_$mode.sdc || echo "$handoff/$level/${level}_$mode.sdc")
      run sdc_${level}_${mode}_$side env HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_SIDE=$side \
        HANDOFF_WORK="$out" MENDED_LIB_DIR=${sequential[$level]} HANDOFF_PARTITION_VIEWS="$partition_views" \
        HANDOFF_PARTITION_LEF="$partition_lef" HANDOFF_NETLIST="$handoff/$level/$level.v" \
        HANDOFF_SPEF="$handoff/$level/$level.spef" HANDOFF_SDC="$sdc" \
        openroad -no_init -threads 1 -exit scripts/handoff/sdc_check.tcl
    done
  done
done

echo "handoff readback: $([ "$failed" -eq 0 ] && echo PASS || echo FAIL), logs in $out"
exit $failed
