#!/bin/bash
# usage: tests/own_checks/selftest.sh, with the input variables of scripts/own_checks.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECK_OUT:-build/checks}/selftest
export CHECK_OUT=$out
source scripts/check_inputs.sh
rm -rf "$out"
mkdir -p "$out"
missed=0

# each case must exit non-zero and print the named failure
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 "^CHECK $pattern FAIL " "$out/$name.log")
  if [ "$status" -ne 0 ] && [ -n "$line" ]; then
    echo "selftest $name: failed as it must ($line)"
  else
    echo "selftest $name: MISS, exit $status, no 'CHECK $pattern FAIL' line"
    missed=1
  fi
}

# missing inputs
expect_fail timing_missing_spef flat_timing_func_slow \
  env CHAN_SPEF=$out/none.spef CHECK_MODE=func CHECK_CORNER=slow sta -no_splash -threads 2 -exit scripts/flat_timing.tcl
expect_fail clock_missing_netlist clock_tree_func_slow \
  env TOP_NETLIST=$out/none.v CHECK_MODE=func CHECK_CORNER=slow sta -no_splash -threads 2 -exit scripts/clock_tree.tcl
expect_fail cells_missing_odb check_cells \
  openroad -python -exit -no_splash -threads 2 scripts/check_cells.py --chan-floorplan "$chan_floorplan" \
  --chan "$chan_odb" --top $out/none.odb
expect_fail driver_missing_odb check_cells \
  env CHECK_OUT=$out/driver TOP_NETLIST=$out/none.v TOP_ODB=$out/none.odb CHECK_CORNERS=slow scripts/own_checks.sh

# the top's parasitics read for the partitions leave the partitions' nets unannotated
expect_fail timing_wrong_spef unannotated_nets_func_slow \
  env CHAN_SPEF="$TOP_SPEF" CHECK_MODE=func CHECK_CORNER=slow sta -no_splash -threads 2 -exit scripts/flat_timing.tcl

# the buffers of the partition's gated clk_dfi tree weakened to BUFx2, so its clk_dfi flops arrive late
# against its clk_ctl flops in every copy
weak=$out/lecc_chan_weak_clock.v
sed -E 's/BUFx[0-9a-z]*_ASAP7_75t_(SL|R|L) (clkbuf_[^ ]*_clk_dfi_gated )/BUFx2_ASAP7_75t_R \2/' "$CHAN_NETLIST" >"$weak"
weakened=$(grep -c "BUFx2_ASAP7_75t_R clkbuf_[^ ]*_clk_dfi_gated " "$weak")
echo "selftest: $weakened clock buffers weakened"
if [ "$weakened" -eq 0 ]; then
  missed=1
fi
env CHECK_MODE=func CHECK_CORNER=slow sta -no_splash -threads 2 -exit scripts/clock_tree.tcl >"$out/clock_good.log" 2>&1
expect_fail clock_weak_buffer skew_u_chan0_slow \
  env CHAN_NETLIST="$weak" CHECK_MODE=func CHECK_CORNER=slow sta -no_splash -threads 2 -exit scripts/clock_tree.tcl
good=$(awk '$2 == "skew_u_chan0_slow" { print $4 }' "$out/clock_good.log")
bad=$(awk '$2 == "skew_u_chan0_slow" { print $4 }' "$out/clock_weak_buffer.log")
if [ -n "$good" ] && [ -n "$bad" ] && awk -v good="$good" -v bad="$bad" 'BEGIN { exit !(bad > good) }'; then
  echo "selftest clock_weak_buffer: skew_u_chan0_slow rose from $good to $bad ps"
else
  echo "selftest clock_weak_buffer: MISS, skew_u_chan0_slow '$good' before and '$bad' after"
  missed=1
fi

# a partition whose clk_dfi channel gate is renamed, which the segment check must miss
gateless=$out/lecc_chan_no_gate.v
sed 's/\\u_clock\.u_gate_dfi\.u_icg /\\u_clock.u_gate_dfi.u_spare /' "$CHAN_NETLIST" >"$gateless"
expect_fail segments_missing_gate clock_segments_func_slow \
  env CHAN_NETLIST="$gateless" CHECK_MODE=func CHECK_CORNER=slow sta -no_splash -threads 2 -exit scripts/clock_segments.tcl

# the weakened buffers stand behind the channel gate, so the partition's segment must grow
env CHECK_MODE=func CHECK_CORNER=slow sta -no_splash -threads 2 -exit scripts/clock_segments.tcl >"$out/segments_good.log" 2>&1
expect_fail segments_weak_buffer segment_partition_clk_dfi_slow \
  env CHAN_NETLIST="$weak" CHECK_MODE=func CHECK_CORNER=slow sta -no_splash -threads 2 -exit scripts/clock_segments.tcl
good=$(awk '$2 == "segment_partition_clk_dfi_slow" { print $4 }' "$out/segments_good.log")
bad=$(awk '$2 == "segment_partition_clk_dfi_slow" { print $4 }' "$out/segments_weak_buffer.log")
if [ -n "$good" ] && [ -n "$bad" ] && awk -v good="$good" -v bad="$bad" 'BEGIN { exit !(bad > good) }'; then
  echo "selftest segments_weak_buffer: segment_partition_clk_dfi_slow rose from $good to $bad ps"
else
  echo "selftest segments_weak_buffer: MISS, segment_partition_clk_dfi_slow '$good' before and '$bad' after"
  missed=1
fi

# the weakened buffers drive their leaf gates and flops with slow edges
env CHECK_MODE=func CHECK_CORNER=slow sta -no_splash -threads 2 -exit scripts/clock_slew_check.tcl >"$out/slew_good.log" 2>&1
expect_fail slew_weak_buffer clock_slew_clk_dfi_func_slow \
  env CHAN_NETLIST="$weak" CHECK_MODE=func CHECK_CORNER=slow sta -no_splash -threads 2 -exit scripts/clock_slew_check.tcl
good=$(awk '$2 == "clock_slew_clk_dfi_func_slow" { print $4 }' "$out/slew_good.log")
bad=$(awk '$2 == "clock_slew_clk_dfi_func_slow" { print $4 }' "$out/slew_weak_buffer.log")
if [ -n "$good" ] && [ -n "$bad" ] && awk -v good="$good" -v bad="$bad" 'BEGIN { exit !(bad > good) }'; then
  echo "selftest slew_weak_buffer: clock_slew_clk_dfi_func_slow rose from $good to $bad ps"
else
  echo "selftest slew_weak_buffer: MISS, clock_slew_clk_dfi_func_slow '$good' before and '$bad' after"
  missed=1
fi

# half the partition's cells on SLVT, u_chan4 moved 4 um east, and the placed partition as the start
openroad -python -exit -no_splash -threads 2 tests/own_checks/bad_layouts.py "$chan_odb" "$top_odb" "$out" >"$out/bad_layouts.log" 2>&1
for case in "slvt slvt_share_lecc_chan" "channel channel_u_chan3_u_chan4" "utilization utilization_start_lecc_chan"; do
  set -- $case
  expect_fail cells_$1 $2 openroad -python -exit -no_splash -threads 2 scripts/check_cells.py \
    --chan-floorplan "$([ "$1" = utilization ] && echo "$chan_odb" || echo "$chan_floorplan")" \
    --chan "$([ "$1" = slvt ] && echo "$out/lecc_chan_slvt.odb" || echo "$chan_odb")" \
    --top "$([ "$1" = channel ] && echo "$out/lecc_top_wide_channel.odb" || echo "$top_odb")"
done

echo "own_checks selftest: $([ "$missed" -eq 0 ] && echo PASS || echo FAIL)"
exit $missed
