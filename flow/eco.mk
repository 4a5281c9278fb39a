# ECOs on the released databases. Each is a patch in eco/ that is applied to a copy of the repository,
# whose build/ folder holds the ECO's databases, views and sign-off, laid out as the release's are.
ECO ?= counter_clear
ECO_ROOT = $(BUILD)/eco-$(ECO)
ECO_MAKE = $(MAKE) -C $(ECO_ROOT) BUILD=build

.PHONY: eco-copy chan-eco-counter-clear top-eco-counter-clear eco-bench eco-signoff-chan eco-signoff-top \
	eco-final-checks eco-chan-all eco-top-all eco-selftest

eco-copy:
	eco/copy.sh $(ECO) $(ECO_ROOT)

# the partition's ECO on the released routed database, then its characterized views, which become the
# partition's views for the top
chan-eco-counter-clear: eco-copy
	cd $(ECO_ROOT) && flow/eco/chan.sh $(ECO) $(abspath $(CHAN_RESULTS))
	$(ECO_MAKE) handoff-chan HANDOFF=build/handoff
	cp $(ECO_ROOT)/build/handoff/lecc_chan/lecc_chan.lef $(ECO_ROOT)/build/handoff/lecc_chan/lecc_chan_*.lib \
	  $(ECO_ROOT)/build/flow-chan/results/asap7/lecc_chan/base/

# the released top timed again with the ECO's partition views, repaired only where they leave a miss, and
# its GDS merged with the ECO's partition
top-eco-counter-clear: eco-copy
	cd $(ECO_ROOT) && flow/eco/top.sh $(abspath $(TOP_RESULTS)) .

# the ECO's benches and lock on the patched copy
eco-bench: eco-copy
	$(ECO_MAKE) build/power/fakeregfile_128x64.lib
	cd $(ECO_ROOT) && signoff run signoff/lecc_chan_$(ECO).toml --only lock,design,bench --out build/signoff-bench-chan
	cd $(ECO_ROOT) && signoff run signoff/lecc_top_$(ECO).toml --only lock,design,bench --out build/signoff-bench-top

eco-signoff-chan:
	cd $(ECO_ROOT) && signoff run signoff/lecc_chan_$(ECO).toml --record --out build/signoff-chan

eco-signoff-top:
	$(ECO_MAKE) build/power/fakeregfile_128x64.lib
	cd $(ECO_ROOT) && signoff run signoff/lecc_top_$(ECO).toml --record --out build/signoff-top

# the project's checks on the ECO's final databases, and its hand-off (release 1.4's views)
eco-final-checks:
	$(ECO_MAKE) -j 1 -k scan-flush xprop alignment own-checks handoff handoff-check

# under make signoff: the partition's ECO and sign-off beside the top's flow, the top's after that flow,
# with its sign-off beside its checks
eco-chan-all:
	$(OFF_PATH) $(MAKE) chan-eco-counter-clear
	$(OFF_PATH) $(MAKE) eco-signoff-chan

eco-top-all:
	$(MAKE) top-eco-counter-clear
	$(MAKE) -j 2 -k eco-signoff-top eco-final-checks

# the changed-register comparison fed two bad inputs
eco-selftest:
	tests/eco/selftest.sh $(CHAN_RESULTS)/1_2_yosys.v
