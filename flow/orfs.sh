#!/bin/bash
# usage: flow/orfs.sh LEVEL BUILD_DIR TARGET... [VARIABLE=VALUE...]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
build=$2
shift 2
mkdir -p "$build"
cd "$build"

# a make above this one must not pass its job server into the flow
unset MAKEFLAGS MFLAGS MAKELEVEL

# the platform overwrites DONT_USE_CELLS, so it is set here: DFFHQx4 has no scan twin
exec make -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$build" \
  NUM_CORES=${NUM_CORES:-8} \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
  "$@"
