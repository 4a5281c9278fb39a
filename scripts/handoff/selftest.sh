#!/bin/bash
# usage: scripts/handoff/selftest.sh [HANDOFF]: the read-back checks on broken copies of the views, which must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

handoff=${1:-build/handoff}
out=$handoff/scratch/selftest
kit=$FLOW_HOME/platforms/asap7
chan=$handoff/lecc_chan
rm -rf "$out"
mkdir -p "$out"
missed=0
export HANDOFF_TOLERANCE=10 HANDOFF_BIAS=5 HANDOFF_LOADS="10 40" HANDOFF_CONSTRAINT_TOLERANCE=0.5 HANDOFF_WORK=$out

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

layout() {
  $PYTHON_EXE scripts/handoff/layout.py --lyt $kit/KLayout/asap7.lyt "$@"
}

# a view, and the min view beside it unless a second one is given
liberty() {
  env HANDOFF_LEVEL=lecc_chan CHECK_CORNER=slow HANDOFF_LIBERTY="$1" \
    HANDOFF_LIBERTY_MIN="${2:-$chan/lecc_chan_slow_min.lib}" HANDOFF_NETLIST="$chan/lecc_chan.v" \
    sta -no_splash -threads 1 -exit scripts/handoff/liberty.tcl
}

arrivals() {
  env HANDOFF_LEVEL=lecc_chan CHECK_CORNER=slow MENDED_LIB_DIR=$kit/lib/NLDM HANDOFF_PARTITION_VIEWS= \
    HANDOFF_PARTITION_MIN_VIEWS= HANDOFF_NETLIST="$chan/lecc_chan.v" HANDOFF_SPEF="$chan/lecc_chan.spef" \
    HANDOFF_SDC_SOURCE=constraints/lecc_chan_func.sdc HANDOFF_MODEL="$out/model_lecc_chan_slow.txt" \
    sta -no_splash -threads 1 -exit scripts/handoff/arrivals.tcl
}

# abstract one track wider than the layout, a pin renamed, and a pin one track off its shape
sed 's/^  SIZE 47.52 BY/  SIZE 47.568 BY/' "$chan/lecc_chan.lef" >"$out/wide.lef"
expect_fail lef_size outline_lecc_chan layout --lef "$out/wide.lef" --gds "$chan/lecc_chan.gds"
sed 's/^  PIN seq_flag$/  PIN seq_flags/; s/^  END seq_flag$/  END seq_flags/' "$chan/lecc_chan.lef" >"$out/renamed.lef"
expect_fail lef_pin_name pin_names_lecc_chan layout --lef "$out/renamed.lef" --gds "$chan/lecc_chan.gds"
awk '/^  PIN seq_flag$/ { moved = 1 } moved && $1 == "RECT" { $3 += 0.048; $5 += 0.048; moved = 0 } { print }' \
  "$chan/lecc_chan.lef" >"$out/moved.lef"
expect_fail lef_pin_moved pin_shapes_lecc_chan layout --lef "$out/moved.lef" --gds "$chan/lecc_chan.gds"

# the top's GDS against a partition with one shape less than the one merged into it
$PYTHON_EXE - "$chan/lecc_chan.gds" "$out/short.gds" <<'END'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
shapes = layout.top_cell().shapes(layout.find_layer(30, 0))
shapes.erase(next(iter(shapes.each())))
layout.write(sys.argv[2])
END
expect_fail partition_changed partition_in_lecc_top layout --lef "$handoff/lecc_top/lecc_top.lef" \
  --gds "$handoff/lecc_top/lecc_top.gds" --partition-gds "$out/short.gds"

# a missing view, a pin renamed, and the clock insertion dropped
expect_fail liberty_missing liberty_read_lecc_chan_slow liberty "$out/none.lib"
sed 's/pin("seq_flag")/pin("seq_flags")/' "$chan/lecc_chan_slow.lib" >"$out/renamed.lib"
expect_fail liberty_pin_name liberty_pins_lecc_chan_slow liberty "$out/renamed.lib"
sed 's/timing_type : max_clock_tree_path/timing_type : min_clock_tree_path/' "$chan/lecc_chan_slow.lib" >"$out/no_insertion.lib"
expect_fail liberty_no_insertion liberty_clock_insertion_lecc_chan_slow liberty "$out/no_insertion.lib"

# every clock-to-output 25 ps late, as with a port driver counted in, and the fast view in the slow one's place
$PYTHON_EXE - "$chan/lecc_chan_slow.lib" "$out/late.lib" <<'END'
import re
import sys
text = open(sys.argv[1]).read()
def later(table):
    return re.sub(r"values\(\"([^\"]*)\"\)", lambda values: 'values("' + ",".join(
        f"{float(value) + 25:.5f}" for value in values.group(1).split(",")) + '")', table.group(0))
text, count = re.subn(r"cell_(rise|fall)\(template_\d+\) \{[^}]*\}", later, text)
if not count:
    sys.exit("no clock-to-output table found")
open(sys.argv[2], "w").write(text)
END
liberty "$out/late.lib" >"$out/late_model.log" 2>&1
expect_fail liberty_late arrival_bias_lecc_chan_slow arrivals
sed 's/^library (lecc_chan_fast)/library (lecc_chan_slow)/' "$chan/lecc_chan_fast.lib" >"$out/fast_as_slow.lib"
liberty "$out/fast_as_slow.lib" >"$out/fast_as_slow_model.log" 2>&1
expect_fail liberty_wrong_corner arrivals_lecc_chan_slow arrivals

# the min view with the latest arrivals, as write_timing_model's single table gives them
sed 's/^library (lecc_chan_slow)/library (lecc_chan_slow_min)/' "$chan/lecc_chan_slow.lib" >"$out/max_as_min.lib"
liberty "$chan/lecc_chan_slow.lib" "$out/max_as_min.lib" >"$out/max_as_min_model.log" 2>&1
expect_fail liberty_min_as_max earliest_arrivals_lecc_chan_slow arrivals

# a view without its min view
expect_fail liberty_no_min_view liberty_read_lecc_chan_slow liberty "$chan/lecc_chan_slow.lib" "$out/none_min.lib"

# one output without its clock-to-output arc
$PYTHON_EXE - "$chan/lecc_chan_slow.lib" "$out/no_arc.lib" <<'END'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'(pin\("seq_flag"\) \{\n[^{]*?)timing\(\) \{.*?\n      \}\n', r"\1", text, count=1, flags=re.S)
if not count:
    sys.exit("no arc of seq_flag found")
open(sys.argv[2], "w").write(text)
END
liberty "$out/no_arc.lib" >"$out/no_arc_model.log" 2>&1
expect_fail liberty_no_arc view_arcs_lecc_chan_slow arrivals

# The top's model with one controller input's setup 2 ps off, and without the register port's acknowledge
# arc. The top is timed with the kit's sequential views mended, as its flow does.
top=$handoff/lecc_top
$PYTHON_EXE flow/lecc_top/mend_liberty.py $kit/lib/NLDM "$out/liberty" >"$out/mend.log" 2>&1
top_liberty() {
  env HANDOFF_LEVEL=lecc_top CHECK_CORNER=slow HANDOFF_LIBERTY="$1" HANDOFF_LIBERTY_MIN="$top/lecc_top_slow_min.lib" \
    HANDOFF_NETLIST="$top/lecc_top.v" \
    sta -no_splash -threads 1 -exit scripts/handoff/liberty.tcl
}
top_arrivals() {
  env HANDOFF_LEVEL=lecc_top CHECK_CORNER=slow MENDED_LIB_DIR="$out/liberty" \
    HANDOFF_PARTITION_VIEWS="$chan/lecc_chan_slow.lib" HANDOFF_PARTITION_MIN_VIEWS="$chan/lecc_chan_slow_min.lib" \
    HANDOFF_NETLIST="$top/lecc_top.v" \
    HANDOFF_SPEF="$top/lecc_top.spef" HANDOFF_SDC_SOURCE=constraints/lecc_top_func.sdc \
    HANDOFF_MODEL="$out/model_lecc_top_slow.txt" sta -no_splash -threads 1 -exit scripts/handoff/arrivals.tcl
}
$PYTHON_EXE - "$top/lecc_top_slow.lib" "$out/top_setup.lib" <<'END'
import re
import sys
text = open(sys.argv[1]).read()
pattern = r'(pin\("ctl_req_valid\[0\]"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([^"]+)'
text, count = re.subn(pattern, lambda match: match.group(1) + f"{float(match.group(2)) + 2:.5f}", text, count=1, flags=re.S)
if not count:
    sys.exit("no setup arc of ctl_req_valid[0] found")
open(sys.argv[2], "w").write(text)
END
top_liberty "$out/top_setup.lib" >"$out/top_setup_model.log" 2>&1
expect_fail top_setup_off input_constraints_lecc_top_slow top_arrivals
$PYTHON_EXE - "$top/lecc_top_slow.lib" "$out/top_no_arc.lib" <<'END'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'(pin\("reg_ack"\) \{\n[^{]*?)timing\(\) \{.*?\n      \}\n', r"\1", text, count=1, flags=re.S)
if not count:
    sys.exit("no arc of reg_ack found")
open(sys.argv[2], "w").write(text)
END
top_liberty "$out/top_no_arc.lib" >"$out/top_no_arc_model.log" 2>&1
expect_fail top_no_arc view_arcs_lecc_top_slow top_arrivals

# the late derate left out of the partition's functional constraints
sdc_check() {
  env HANDOFF_LEVEL=lecc_chan HANDOFF_MODE=func HANDOFF_SIDE=$1 MENDED_LIB_DIR=$kit/lib/NLDM \
    HANDOFF_PARTITION_VIEWS= HANDOFF_PARTITION_LEF= HANDOFF_NETLIST="$chan/lecc_chan.v" \
    HANDOFF_SPEF="$chan/lecc_chan.spef" HANDOFF_SDC="$2" HANDOFF_SDC_TOLERANCE=0.1 \
    openroad -no_init -threads 1 -exit scripts/handoff/sdc_check.tcl
}
grep -v "^set_timing_derate -late" "$chan/lecc_chan_func.sdc" >"$out/no_derate.sdc"
sdc_check source constraints/lecc_chan_func.sdc >"$out/sdc_source.log" 2>&1
expect_fail sdc_no_derate sdc_lecc_chan_func sdc_check handoff "$out/no_derate.sdc"

echo "handoff selftest: $([ "$missed" -eq 0 ] && echo PASS || echo FAIL)"
exit $missed
