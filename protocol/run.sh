#!/bin/sh
# usage: protocol/run.sh [build directory]
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../build/protocol}
limit=300
status=0
mkdir -p "$build" || exit 1

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done

# name, model file, expected result (pass, or the error text a broken rule must give)
check() {
  name=$1
  model=$2
  expect=$3
  if ! rumur --quiet --threads 2 --output "$build/$name.c" "$model"; then
    echo "model $name: FAIL (rumur)"
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "model $name: FAIL (cc)"
    status=1
    return
  fi

  start=$(date +%s)
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -1 | awk '{print $1}')

  if [ $rc -eq 124 ]; then
    echo "model $name: FAIL (time-out after $limit s)"
    status=1
  elif [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "model $name: PASS ($states states, $seconds s)"
    else
      echo "model $name: FAIL (see $build/$name.log)"
      grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p
      grep 'not hit' "$build/$name.log"
      status=1
    fi
  else
    if [ $rc -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
      echo "model $name: broken rule caught ($expect, $seconds s)"
    else
      echo "model $name: FAIL (broken rule not caught as '$expect', see $build/$name.log)"
      status=1
    fi
  fi
}

# edited copy: name, model, expected result, sed expressions
variant() {
  name=$1
  model=$2
  expect=$3
  shift 3
  sed "$@" "$model" > "$build/$name.m"
  if cmp -s "$model" "$build/$name.m"; then
    echo "model $name: FAIL (edit did not apply)"
    status=1
    return
  fi
  check "$name" "$build/$name.m" "$expect"
}

check msg "$here/lecc_msg.m" pass
check pipe "$here/lecc_pipe.m" pass

# decisions fall on the other clk_ctl phase
variant pipe_odd "$here/lecc_pipe.m" pass \
  -e 's/^  L: 3;$/  L: 4;/'

# retry rows shared by two entries
variant msg_shared_slot "$here/lecc_msg.m" 'invariant "ownership" failed' \
  -e 's/^  SLOTS: 3;$/  SLOTS: 2;/'
variant pipe_shared_slot "$here/lecc_pipe.m" 'invariant "ownership" failed' \
  -e 's/^  return e;$/  return e % WINDOW_DEPTH;/'

# controller sends a write past its own ungranted read
variant msg_no_read_duty "$here/lecc_msg.m" 'read returns data other than the youngest older write' \
  -e '/^    & !exists i: read_t do i < queued & reads\[i\].addr = a end$/d'

# later entries keep their first deadline after a round
variant pipe_first_deadline "$here/lecc_pipe.m" 'invariant "order" failed' \
  -e 's/^      dp := chk;$/      undefine age[entry(chk)];/' \
  -e 's/^    if !frozen & chk < dp then$/    if !frozen \& chk < dp \& !isundefined(age[entry(chk)]) then/' \
  -e 's/^        error "flag deadline of the oldest unchecked entry missed";$/        chk := chk + 1;/' \
  -e 's/^      if dp = tail | e != entry(dp) then$/      if !depart.replay \& (dp = tail | e != entry(dp)) then/' \
  -e 's/^      dp := dp + 1;$/      if !depart.replay then dp := dp + 1; end;/' \
  -e 's/^        if age\[x\] < STALE then$/        if !isundefined(age[x]) \& age[x] < STALE then/'

# drained reported before ready has dropped
variant pipe_early_drain "$here/lecc_pipe.m" 'burst departs out of issue order' \
  -e 's/^  L: 3;$/  L: 4;/' \
  -e 's/^    seq_drained := old_hold & !ready & /    seq_drained := old_hold \& /'

exit $status
