#!/bin/bash
# usage: flow/stage.sh RESULTS_DIR NAME REFINISH STEPS INPUT...
#
# Runs a last repair stage that rewrites the flow's 6_1_fill.odb in place (eco.tcl, slew_vt.tcl) and the
# final report and GDS after it, so that a whole run can be stopped and started again in the same build:
#
# - The stage is up to date, and is skipped, when its stamp (RESULTS_DIR/NAME.stamp) holds the content
#   hashes of its inputs as they are now and of its outputs as they are now. Inputs are RESULTS_DIR's
#   5_route.odb and 5_route.sdc, from which the flow's fill step makes 6_1_fill.odb, and every file under
#   each INPUT (the flow scripts, the constraints, a partition's views). Dates do not count.
# - Otherwise STEPS (a shell command) runs. If 6_1_fill.odb is not the flow's own, because the stage has
#   written it before or was stopped while running (RESULTS_DIR/NAME.running), REFINISH (a shell command)
#   first makes 6_1_fill.odb and the final report's extraction again from 5_route.odb, so that the repair
#   never runs on its own result.
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 RESULTS_DIR NAME REFINISH STEPS INPUT..." >&2
  exit 2
fi
results=$1
name=$2
refinish=$3
steps=$4
shift 4

stamp=$results/$name.stamp
running=$results/$name.running
outputs="6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.v 6_final.sdc 6_final.spef 6_final.def 6_final.gds"

for file in 5_route.odb 5_route.sdc; do
  if [ ! -f "$results/$file" ]; then
    echo "stage $name: $results/$file is missing" >&2
    exit 1
  fi
done

# one line per input file: hash and path, in a fixed order
input_hashes() {
  {
    sha256sum "$results/5_route.odb" "$results/5_route.sdc"
    for input in "$@"; do
      if [ ! -e "$input" ]; then
        echo "stage $name: input $input is missing" >&2
        return 1
      fi
      find "$input" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
    done
  } | sha256sum | cut -d' ' -f1
}

output_hashes() {
  local file
  for file in $outputs; do
    if [ -f "$results/$file" ]; then
      echo "$file $(sha256sum <"$results/$file" | cut -d' ' -f1)"
    else
      echo "$file missing"
    fi
  done
}

key=$(input_hashes "$@")
if [ -f "$stamp" ] && [ "$(head -n 1 "$stamp")" = "inputs $key" ] &&
   [ "$(tail -n +2 "$stamp")" = "$(output_hashes)" ]; then
  echo "stage $name: up to date (inputs $key)"
  exit 0
fi

# 6_1_fill.odb is this stage's own result, or the remains of a stopped run of it: make it again first
fill_hash=$(sha256sum <"$results/6_1_fill.odb" 2>/dev/null | cut -d' ' -f1 || true)
if [ -e "$running" ] || { [ -f "$stamp" ] && grep -q -x "6_1_fill.odb $fill_hash" "$stamp"; }; then
  echo "stage $name: 6_1_fill.odb is not the flow's own; making it again from 5_route.odb"
  touch "$running"
  rm -f "$stamp"
  bash -c "$refinish"
else
  touch "$running"
  rm -f "$stamp"
fi

echo "stage $name: running (inputs $key)"
bash -c "$steps"
{
  echo "inputs $key"
  output_hashes
} >"$stamp.new"
mv "$stamp.new" "$stamp"
rm -f "$running"
echo "stage $name: done"
