BUILD ?= build
PYTHON ?= /usr/bin/python3

# routed databases to hand off, and where the views go
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHAN ?= $(BUILD)/flow-chan/results/asap7/lecc_chan/base
HANDOFF_TOP ?= $(BUILD)/flow-top/results/asap7/lecc_top/base

.PHONY: handoff handoff-chan handoff-top handoff-top-only handoff-manifest handoff-check handoff-selftest handoff-pins handoff-tables

handoff: handoff-chan handoff-top
	$(MAKE) handoff-manifest

handoff-manifest:
	scripts/handoff/manifest.sh $(HANDOFF) $(HANDOFF_CHAN) $(HANDOFF_TOP)

# Each session reads the source database through links in a work folder of its own, so that the flow's
# scripts write their views there and never beside the source.
handoff_out = $(abspath $(HANDOFF))/$(1)
handoff_results = $(abspath $(HANDOFF))/work/$(1)/results/asap7/$(1)/base
handoff_run = NUM_CORES=1 flow/orfs.sh $(1) $(abspath $(HANDOFF))/work/$(1) run

# The views from write_timing_model keep their pins, setup and hold arcs and clock insertion; their
# clock-to-output arcs are characterized again from the routed level at each load of their tables, the
# latest arrivals into LEVEL_CORNER.lib and the earliest into LEVEL_CORNER_min.lib, without derates.
handoff_libs_lecc_chan_typical = 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)'
handoff_libs_lecc_top_typical = 'TYPICAL_LIB_FILES=$$(call mended,$$(TC_NLDM_LIB_FILES)) $$(SRAM_LIB) $$(CHAN_ABSTRACT_DIR)/lecc_chan_typical.lib'
handoff_partition_lecc_top = CHAN_ABSTRACT_DIR=$(call handoff_out,lecc_chan) \
  HANDOFF_PARTITION_MIN=$(call handoff_out,lecc_chan)/lecc_chan_$(1)_min.lib
define handoff_characterize
	$(call handoff_run,$(1)) CORNERS=$(2) $(handoff_libs_$(1)_$(2)) $(call handoff_partition_$(1),$(2)) \
	  RUN_SCRIPT=$(CURDIR)/scripts/handoff/characterize.tcl RUN_LOG_NAME_STEM=characterize_$(2) \
	  HANDOFF_VIEW=$(call handoff_results,$(1))/$(1)_$(2).lib HANDOFF_SDC_SOURCE=$(CURDIR)/constraints/$(1)_func.sdc \
	  HANDOFF_TABLE=$(call handoff_results,$(1))/characterize_$(2).txt
	$(PYTHON) scripts/handoff/characterize_view.py $(call handoff_results,$(1))/$(1)_$(2).lib \
	  $(call handoff_results,$(1))/characterize_$(2).txt $(call handoff_out,$(1))/$(1)_$(2).lib \
	  $(call handoff_out,$(1))/$(1)_$(2)_min.lib
endef

# partition
handoff-chan:
	rm -rf $(HANDOFF)/work/lecc_chan $(HANDOFF)/lecc_chan
	mkdir -p $(call handoff_results,lecc_chan) $(call handoff_out,lecc_chan)
	ln -s $(abspath $(HANDOFF_CHAN))/6_final.odb $(call handoff_results,lecc_chan)/6_final.odb
	ln -s $(call handoff_out,lecc_chan)/lecc_chan.spef $(call handoff_results,lecc_chan)/6_final.spef
	cp $(HANDOFF_CHAN)/6_final.gds $(HANDOFF)/lecc_chan/lecc_chan.gds
	$(call handoff_run,lecc_chan) RUN_SCRIPT=$(CURDIR)/scripts/handoff/netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  HANDOFF_NETLIST=$(call handoff_out,lecc_chan)/lecc_chan.v HANDOFF_SPEF=$(call handoff_out,lecc_chan)/lecc_chan.spef
	$(call handoff_run,lecc_chan) RUN_SCRIPT=$(CURDIR)/flow/lecc_chan/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow ABSTRACT_SOURCE=6_final
	$(call handoff_run,lecc_chan) RUN_SCRIPT=$(CURDIR)/flow/lecc_chan/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' ABSTRACT_SOURCE=6_final
	$(call handoff_run,lecc_chan) RUN_SCRIPT=$(CURDIR)/flow/lecc_chan/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast ABSTRACT_SOURCE=6_final
	cp $(call handoff_results,lecc_chan)/lecc_chan.lef $(HANDOFF)/lecc_chan/
	$(call handoff_characterize,lecc_chan,slow)
	$(call handoff_characterize,lecc_chan,typical)
	$(call handoff_characterize,lecc_chan,fast)
ifdef ABSTRACT_CLEARANCE
	$(PYTHON) flow/lecc_chan/abstract_clearance.py $(HANDOFF_CHAN)/6_final.def $(HANDOFF)/lecc_chan/lecc_chan.lef \
	  $(ABSTRACT_CLEARANCE)
endif
	for mode in func shift; do \
	  $(call handoff_run,lecc_chan) RUN_SCRIPT=$(CURDIR)/scripts/handoff/sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    HANDOFF_SDC_SOURCE=$(CURDIR)/constraints/lecc_chan_$$mode.sdc \
	    HANDOFF_SDC=$(call handoff_out,lecc_chan)/lecc_chan_$$mode.sdc || exit 1; \
	done

# top, on the handed-off partition's views; the retry SRAM's only view is the kit's typical one
handoff-top: handoff-chan
	$(MAKE) handoff-top-only

handoff-top-only:
	test -s $(call handoff_out,lecc_chan)/lecc_chan_fast_min.lib || \
	  { echo "handoff-top-only: no partition hand-off in $(HANDOFF)/lecc_chan; make handoff-chan first"; exit 1; }
	rm -rf $(HANDOFF)/work/lecc_top $(HANDOFF)/lecc_top
	mkdir -p $(call handoff_results,lecc_top) $(call handoff_out,lecc_top)
	ln -s $(abspath $(HANDOFF_TOP))/6_final.odb $(call handoff_results,lecc_top)/6_final.odb
	ln -s $(call handoff_out,lecc_top)/lecc_top.spef $(call handoff_results,lecc_top)/6_final.spef
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/lecc_top/lecc_top.gds
	$(call handoff_run,lecc_top) CHAN_ABSTRACT_DIR=$(call handoff_out,lecc_chan) \
	  RUN_SCRIPT=$(CURDIR)/scripts/handoff/netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  HANDOFF_NETLIST=$(call handoff_out,lecc_top)/lecc_top.v HANDOFF_SPEF=$(call handoff_out,lecc_top)/lecc_top.spef
	$(call handoff_run,lecc_top) CHAN_ABSTRACT_DIR=$(call handoff_out,lecc_chan) \
	  RUN_SCRIPT=$(CURDIR)/flow/lecc_top/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow
	$(call handoff_run,lecc_top) CHAN_ABSTRACT_DIR=$(call handoff_out,lecc_chan) \
	  RUN_SCRIPT=$(CURDIR)/flow/lecc_top/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical \
	  'TYPICAL_LIB_FILES=$$(call mended,$$(TC_NLDM_LIB_FILES)) $$(SRAM_LIB) $$(CHAN_ABSTRACT_DIR)/lecc_chan_typical.lib'
	$(call handoff_run,lecc_top) CHAN_ABSTRACT_DIR=$(call handoff_out,lecc_chan) \
	  RUN_SCRIPT=$(CURDIR)/flow/lecc_top/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast
	cp $(call handoff_results,lecc_top)/lecc_top.lef $(HANDOFF)/lecc_top/
	$(call handoff_characterize,lecc_top,slow)
	$(call handoff_characterize,lecc_top,typical)
	$(call handoff_characterize,lecc_top,fast)
	for mode in func shift; do \
	  $(call handoff_run,lecc_top) CHAN_ABSTRACT_DIR=$(call handoff_out,lecc_chan) \
	    RUN_SCRIPT=$(CURDIR)/scripts/handoff/sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    HANDOFF_SDC_SOURCE=$(CURDIR)/constraints/lecc_top_$$mode.sdc \
	    HANDOFF_SDC=$(call handoff_out,lecc_top)/lecc_top_$$mode.sdc || exit 1; \
	done

# read-back of the views, and the same checks on broken copies, which must fail
handoff-check:
	scripts/handoff/readback.sh $(HANDOFF)

handoff-selftest:
	scripts/handoff/selftest.sh $(HANDOFF)

# pin tables of the integration notes, from the handed-off LEFs
handoff-pins:
	$(PYTHON) scripts/handoff/pin_table.py $(HANDOFF)/lecc_chan/lecc_chan.lef $(HANDOFF)/lecc_top/lecc_top.lef \
	  >doc/integration_pins.rst

# tables of the integration notes on the views, from a hand-off folder after handoff-check; RUN names its run
handoff-tables:
	test -n "$(RUN)" || { echo "handoff-tables: give RUN, the run that built $(HANDOFF)"; exit 1; }
	$(PYTHON) scripts/handoff/view_tables.py $(HANDOFF) "$(RUN)" >doc/integration_views.rst.tmp
	mv doc/integration_views.rst.tmp doc/integration_views.rst
