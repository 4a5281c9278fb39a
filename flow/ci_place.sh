#!/bin/bash
# usage: [FLOORPLAN_MK=FILE] flow/ci_place.sh [BUILD_DIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/ci-chan}
results=$build/results/asap7/lecc_chan/base
logs=$build/logs/asap7/lecc_chan/base
orfs() {
  "$root/flow/orfs.sh" lecc_chan "$@"
}

rm -rf "$build"
orfs "$build" place

# each mode in a session of its own, both at once, with the slow corner only,
# since no check here depends on the corner
declare -A checks
for mode in func shift; do
  orfs "$build" run RUN_SCRIPT="$root/flow/lecc_chan/ci_checks.tcl" RUN_LOG_NAME_STEM=ci_checks_$mode \
    LECC_CHECK_MODE=$mode CORNERS=slow >/dev/null 2>&1 &
  checks[$mode]=$!
done
failed=0
for mode in func shift; do
  if ! wait "${checks[$mode]}"; then
    failed=1
  fi
  grep -h "^CHECK FAIL\|^ci_checks" "$logs/ci_checks_$mode.log" || tail -20 "$logs/ci_checks_$mode.log"
done
if [ "$failed" -ne 0 ]; then
  exit 1
fi

openroad -python -exit -no_splash "$root/scripts/check_floorplan.py" lecc_chan \
  "$results/2_floorplan.odb" "$results/3_place.odb"
