#!/bin/bash
# usage: tests/eco/selftest.sh RELEASE_NETLIST
# The changed-register comparison on two bad inputs: the released netlist against itself must give no
# changed register, and a copy with one gate swapped (an AND2 for an OR2) must name the registers behind it.
set -uo pipefail
cd "$(dirname "$0")/../.."
release=$1
work=$(mktemp -d)
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_*.lib*)
failed=0

python3 flow/eco/changed_registers.py "$release" "$release" "$work/same.txt" $libraries >"$work/same.log" 2>&1
if [ $? -eq 0 ] && [ ! -s "$work/same.txt" ] && grep -q " 0 changed" "$work/same.log"; then
  echo "selftest: the released netlist against itself: no register changed, as expected"
else
  echo "selftest: FAIL, the released netlist against itself"
  failed=1
fi

# the first AND2 of the netlist becomes an OR2 of the same drive
gate=$(grep -m1 -o "^  AND2x2_ASAP7_75t_[A-Z]* [^ ]*" "$release" | awk '{print $2}')
awk -v gate="$gate" '$2 == gate && $1 ~ /^AND2x2/ { sub(/AND2x2/, "OR2x2") } { print }' "$release" >"$work/swapped.v"
python3 flow/eco/changed_registers.py "$release" "$work/swapped.v" "$work/swapped.txt" $libraries \
  >"$work/swapped.log" 2>&1
if [ -s "$work/swapped.txt" ]; then
  echo "selftest: gate $gate swapped: $(wc -l <"$work/swapped.txt") registers changed, as expected"
else
  echo "selftest: FAIL, gate $gate swapped and no register found changed"
  failed=1
fi
rm -rf "$work"
exit $failed
