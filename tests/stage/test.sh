#!/bin/bash
# flow/stage.sh on stand-in files: the "fill" copies 5_route.odb to 6_1_fill.odb, the "repair" appends a
# line to it and writes the 6_final files. The repair must run once on the fill's result, whatever was
# stopped, changed or run before.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
results=$work/results
mkdir -p "$results" "$work/scripts"
echo route >"$results/5_route.odb"
echo sdc >"$results/5_route.sdc"
echo "script 1" >"$work/scripts/repair.tcl"
fill="cp $results/5_route.odb $results/6_1_fill.odb; cp $results/5_route.sdc $results/6_1_fill.sdc; echo fill >>$work/calls"
repair="echo repair >>$results/6_1_fill.odb; for f in odb v sdc spef def gds; do cat $results/6_1_fill.odb >$results/6_final.\$f; done; echo repair >>$work/calls"
failed=0

stage() {
  rm -f "$work/calls"
  flow/stage.sh "$results" eco "$fill" "$1" "$work/scripts" >"$work/log" 2>&1
}

expect() {
  local label=$1 status=$2 want_status=$3 want_calls=$4 want_fill=$5
  local calls fill_text
  calls=$([ -f "$work/calls" ] && tr "\n" " " <"$work/calls")
  fill_text=$(tr '\n' ' ' <"$results/6_1_fill.odb")
  if [ "$status" -eq "$want_status" ] && [ "$calls" = "$want_calls" ] && [ "$fill_text" = "$want_fill" ]; then
    echo "stage test $label: PASS"
  else
    echo "stage test $label: FAIL (status $status, calls '$calls', 6_1_fill '$fill_text')"
    cat "$work/log"
    failed=1
  fi
}

# the flow's own fill, then the stage
bash -c "$fill"
stage "$repair"; expect first $? 0 "repair " "route repair "
stage "$repair"; expect "up to date" $? 0 "" "route repair "

# a changed script: the fill again, then the repair once
echo "script 2" >"$work/scripts/repair.tcl"
stage "$repair"; expect "changed input" $? 0 "fill repair " "route repair "

# a changed output: run again
echo other >"$results/6_final.gds"
stage "$repair"; expect "changed output" $? 0 "fill repair " "route repair "

# stopped after the repair wrote 6_1_fill.odb: the next run starts from the fill
echo "script 3" >"$work/scripts/repair.tcl"
stage "$repair; exit 1"; expect "stopped" $? 1 "fill repair " "route repair "
stage "$repair"; expect "after a stop" $? 0 "fill repair " "route repair "

# a new route, filled by the flow: no second fill needed
echo route2 >"$results/5_route.odb"
bash -c "$fill"
stage "$repair"; expect "new route" $? 0 "repair " "route2 repair "

# bad input: no routed database
rm "$results/5_route.odb"
stage "$repair"; expect "missing route (must fail)" $? 1 "" "route2 repair "
exit $failed
