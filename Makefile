PYTHON ?= /usr/bin/python3
BUILD ?= build

CHAN_RESULTS = $(BUILD)/flow-chan/results/asap7/lecc_chan/base
TOP_RESULTS = $(BUILD)/flow-top/results/asap7/lecc_top/base

.PHONY: all ci tables cases test-model model bench bench-chan bench-top mutants \
	chan-synth chan-place chan-route chan-views top-synth top-place top-route early early-chan early-top \
	top-congestion depths docs ci-checks ci-bench ci-flow ci-place ci-views ci-top-synth \
	ci-early-chan ci-early-top chan-views-only clean \
	feed-points signoff signoff-chan signoff-top scan-flush scan-flush-self-test xprop xprop-self-test \
	own-checks own-checks-selftest top-views top-views-only alignment alignment-self-test top-eco chan-eco \
	top-eco-steps chan-eco-steps stage-test \
	signoff-chan-only top-route-only signoff-top-only final-checks handoff-last handoff-chan-only

all: top-route

# generated sources, checked against their generators
tables:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/gen_ecc_table.py $(BUILD)/lecc_ecc_pkg.sv
	cmp $(BUILD)/lecc_ecc_pkg.sv rtl/lecc_ecc_pkg.sv

cases:
	$(PYTHON) scripts/gen_cases.py

# reference model
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# protocol models, outside CI
model:
	protocol/run.sh $(BUILD)/protocol

# bench on the RTL, at both levels
bench: bench-top bench-chan

# the SRAM's typical view with its internal energy and leakage set to zero, read by the top's sign-off,
# which counts each SRAM at 1.5 mW as macro power (signoff/lecc_top.toml, [power])
SRAM_KIT_VIEW = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SRAM_VIEW = build/power/fakeregfile_128x64.lib
$(SRAM_VIEW): scripts/scale_sram_power.py $(SRAM_KIT_VIEW)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/scale_sram_power.py --target-mw 0 $(SRAM_KIT_VIEW) $@

# the feed points in the top's sign-off must match their generator
feed-points:
	mkdir -p $(BUILD)/power
	ODB=$(TOP_RESULTS)/2_floorplan.odb PITCH=25 OUTPUT=$(BUILD)/power/feed_points.toml \
	  openroad -no_init -threads 1 -exit scripts/feed_points.tcl
	! grep -v '^#' $(BUILD)/power/feed_points.toml | grep -F -x -v -f signoff/lecc_top.toml

bench-top: $(SRAM_VIEW)
	signoff run signoff/lecc_top.toml --only lock,design,bench --out $(BUILD)/signoff-bench-top

bench-chan:
	signoff run signoff/lecc_chan.toml --only lock,design,bench --out $(BUILD)/signoff-bench-chan

# the full-rate replay at the smallest and the largest allowed window
depths:
	BUILD=$(BUILD) tests/depth.sh 32
	BUILD=$(BUILD) tests/depth.sh 64

mutants: $(SRAM_VIEW)
	signoff run signoff/lecc_top.toml --only coverage,mutants --out $(BUILD)/signoff-mutants-top

# partition
CHAN = flow/orfs.sh lecc_chan $(abspath $(BUILD))/flow-chan
TOP = flow/orfs.sh lecc_top $(abspath $(BUILD))/flow-top

chan-synth:
	$(CHAN) synth

chan-place:
	$(CHAN) place

# clock tree, routing, fill, extraction and the GDS, then the last repair on the routed database
chan-route:
	$(CHAN) finish
	$(MAKE) chan-eco

# hold on the routed parasitics, a new detailed route, slew on the final report's extraction of it (faster
# flavours of drivers, no new route), then the final report and GDS again. The steps rewrite 6_1_fill.odb,
# so flow/stage.sh skips them when their stamp matches the content of their inputs and outputs, and makes
# 6_1_fill.odb and its extraction again from 5_route.odb before running them on a database that they have
# written before: a whole run stopped in them or after them starts again without repairing twice.
REFINISH = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
chan-eco:
	flow/stage.sh $(CHAN_RESULTS) eco '$(CHAN) $(REFINISH)' '$(MAKE) chan-eco-steps' flow constraints

chan-eco-steps:
	$(CHAN) run RUN_SCRIPT=$(CURDIR)/flow/lecc_chan/eco.tcl RUN_LOG_NAME_STEM=eco
	$(CHAN) do-6_report
	$(CHAN) run RUN_SCRIPT=$(CURDIR)/flow/slew_vt.tcl RUN_LOG_NAME_STEM=slew_vt
	$(CHAN) do-6_report do-gds

# one corner in each session, so the fast view keeps its own clock-to-output
chan-views: chan-route
	$(MAKE) chan-views-only

# top
top-synth:
	$(TOP) synth

top-place: chan-views
	$(TOP) place place_repair_timing
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/lecc_top/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_STAGE=3_6_place_repair_timing

top-route: top-place
	$(TOP) finish
	$(MAKE) top-eco

# the last repair on the routed database, slew on the final report's extraction of the new route, then the
# final report and GDS again, skipped or started again as chan-eco is; the partition's views are inputs
top-eco:
	flow/stage.sh $(TOP_RESULTS) eco '$(TOP) $(REFINISH)' '$(MAKE) top-eco-steps' flow constraints \
	  $(CHAN_RESULTS)/lecc_chan.lef $(wildcard $(CHAN_RESULTS)/lecc_chan_*.lib $(CHAN_RESULTS)/lecc_chan_arrival_*.tcl)

top-eco-steps:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/lecc_top/eco.tcl RUN_LOG_NAME_STEM=eco
	$(TOP) do-6_report
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/slew_vt.tcl RUN_LOG_NAME_STEM=slew_vt
	$(TOP) do-6_report do-gds

# hand-off views of the routed top, one corner in each session
top-views: top-route
	$(MAKE) top-views-only

top-views-only:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/lecc_top/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/lecc_top/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast

# congestion of the placed top, before the clock tree
top-congestion:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/lecc_top/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  REPORT_STAGE=3_6_place_repair_timing

# constraints before routing
early: early-chan early-top

early-chan:
	signoff run signoff/lecc_chan.toml --early $(CHAN_RESULTS)/3_place.odb --out $(BUILD)/signoff-early-chan

early-top: $(SRAM_VIEW)
	signoff run signoff/lecc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff-early-top

# whole sign-off of each level
signoff-chan: chan-views
	signoff run signoff/lecc_chan.toml --out $(BUILD)/signoff-chan

signoff-top: top-route $(SRAM_VIEW)
	signoff run signoff/lecc_top.toml --out $(BUILD)/signoff-top

# gate-level simulations of the final netlists: scan flush of every chain, and no unknown
# control output after reset
SIM_NETLISTS = $(CHAN_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v

scan-flush:
	tests/scan/flush.sh $(SIM_NETLISTS)

scan-flush-self-test:
	tests/scan/flush.sh --self-test $(SIM_NETLISTS)

xprop:
	tests/xprop/reset.sh $(SIM_NETLISTS)

xprop-self-test:
	tests/xprop/reset.sh --self-test $(SIM_NETLISTS)

# the divided clocks' edges at the divider and the partition pins, after a full reset and after shift
alignment:
	tests/alignment/alignment.sh $(SIM_NETLISTS)

alignment-self-test:
	tests/alignment/self_test.sh $(SIM_NETLISTS)

# flat timing, insertion delay, skew, divider alignment, SLVT share, utilization and channels
# on the final databases; the self-test feeds each check a bad input
own-checks:
	CHECK_OUT=$(BUILD)/checks CHAN_RESULTS=$(CHAN_RESULTS) TOP_RESULTS=$(TOP_RESULTS) \
	  MENDED_LIB_DIR=$(BUILD)/flow-top/liberty scripts/own_checks.sh

own-checks-selftest:
	CHECK_OUT=$(BUILD)/checks CHAN_RESULTS=$(CHAN_RESULTS) TOP_RESULTS=$(TOP_RESULTS) \
	  MENDED_LIB_DIR=$(BUILD)/flow-top/liberty tests/own_checks/selftest.sh

# Whole sign-off from the RTL in three steps: the partition and its views; the partition's sign-off and
# hand-off views beside the top's flow; the top's sign-off beside the checks on the final databases. Each
# step goes on past a failed part (-k) and the target fails if any part failed. The partition's sign-off
# and hand-off run at a lower priority (OFF_PATH), so that they take only the cores that the top's flow
# leaves idle; the results are the same, since every tool's thread count is fixed.
# Every flow step of the whole run takes 14 threads (NUM_CORES), unless NUM_CORES is set already: during the
# partition's flow nothing else runs, and beside the top's flow the other parts run at a lower priority.
signoff: export NUM_CORES ?= 14
signoff:
	$(MAKE) chan-views
	rc=0; $(MAKE) -j 3 -k signoff-chan-only handoff-chan-only top-route-only OFF_PATH='nice -n 10' || rc=1; \
	  $(MAKE) -j 2 -k signoff-top-only final-checks FINAL_HANDOFF_CHAN=0 || rc=1; exit $$rc

# the whole sign-off runs write their figures into runs/signoff.csv
signoff-chan-only:
	$(OFF_PATH) signoff run signoff/lecc_chan.toml --record --out $(BUILD)/signoff-chan

top-route-only:
	$(TOP) place place_repair_timing
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/lecc_top/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_STAGE=3_6_place_repair_timing
	$(TOP) finish
	$(MAKE) top-eco

signoff-top-only: $(SRAM_VIEW)
	$(OFF_PATH) signoff run signoff/lecc_top.toml --record --out $(BUILD)/signoff-top

# the project's checks on the final databases, four at a time, each run even if another failed. The
# hand-off's parts run one after another in handoff-last, each only once the one before it has passed,
# since the read-back reads the views that the hand-off build writes. FINAL_HANDOFF_CHAN=0 leaves out the
# partition's hand-off, which make signoff builds beside the top's flow.
FINAL_HANDOFF_CHAN ?= 1
final-checks:
	$(OFF_PATH) $(MAKE) -j 4 -k scan-flush xprop alignment feed-points own-checks top-views-only handoff-last

handoff-last:
	$(if $(filter 1,$(FINAL_HANDOFF_CHAN)),$(MAKE) handoff-chan)
	$(MAKE) handoff-top-only
	$(MAKE) handoff-manifest
	$(MAKE) handoff-check

handoff-chan-only:
	$(OFF_PATH) $(MAKE) handoff-chan

# documents must build without warnings
docs:
	for file in doc/*.rst runs/*.rst; do $(PYTHON) -m docutils --halt=warning $$file /dev/null || exit 1; done

# continuous integration: the checks, the benches and the flow run side by side
ci: ci-checks ci-bench ci-flow

ci-checks: tables test-model docs stage-test

# the restartable last repair stage (flow/stage.sh) on stand-in files
stage-test:
	tests/stage/test.sh

ci-bench: bench-top bench-chan depths
	$(MAKE) -j 1 mutants

# partition through global placement with its gate checks, its views, the top's
# synthesis with them, and the early sign-off of both levels
ci-flow: ci-early-chan ci-early-top

ci-place:
	flow/ci_place.sh $(abspath $(BUILD))/flow-chan

ci-views: ci-place
	$(MAKE) -j 1 chan-views-only ABSTRACT_SOURCE=3_place

ci-top-synth: ci-views
	$(TOP) synth

ci-early-chan: ci-place
	$(MAKE) -j 1 early-chan

ci-early-top: ci-top-synth
	$(MAKE) -j 1 early-top

# the views come from the routed partition, or from ABSTRACT_SOURCE (a stage name) where it is given
ABSTRACT_SOURCE ?= 6_final
# the top's last strip rail reaches 9 nm into the partitions' south edge; one M2 pitch clears it
ABSTRACT_CLEARANCE = 0.036
chan-views-only:
	$(CHAN) run RUN_SCRIPT=$(CURDIR)/flow/lecc_chan/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow \
	  ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)
	$(CHAN) run RUN_SCRIPT=$(CURDIR)/flow/lecc_chan/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast \
	  ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)
	$(CHAN) run RUN_SCRIPT=$(CURDIR)/flow/lecc_chan/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical \
	  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)
	$(PYTHON) flow/lecc_chan/abstract_clearance.py $(CHAN_RESULTS)/lecc_chan_abstract_source.def \
	  $(CHAN_RESULTS)/lecc_chan.lef $(ABSTRACT_CLEARANCE)

clean:
	rm -rf $(BUILD)/flow-chan $(BUILD)/flow-top $(BUILD)/signoff-* $(BUILD)/eco-*
include flow/handoff.mk
