export DESIGN_NAME = lecc_top
export DESIGN_NICKNAME = lecc_top
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(PROJECT_DIR)/flow/lecc_top
export WORK_HOME ?= $(PROJECT_DIR)/build/flow-top
FLOORPLAN_MK ?= $(PROJECT_DIR)/flow/floorplan.mk
include $(FLOORPLAN_MK)

# partition abstract, written by the partition flow
export CHAN_ABSTRACT_DIR ?= $(PROJECT_DIR)/build/flow-chan/results/asap7/lecc_chan/base
export CHAN_LEF = $(CHAN_ABSTRACT_DIR)/lecc_chan.lef
export CHAN_SLOW_LIB = $(CHAN_ABSTRACT_DIR)/lecc_chan_slow.lib
export CHAN_FAST_LIB = $(CHAN_ABSTRACT_DIR)/lecc_chan_fast.lib
export SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = lecc_chan
export SDC_FILE = $(PROJECT_DIR)/constraints/lecc_top_func.sdc
export TOP_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ADDITIONAL_LEFS = $(SRAM_LEF) $(CHAN_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(CHAN_SLOW_LIB)
# the partition's own GDS is merged in; the retry SRAM has no layout in the kit
export ADDITIONAL_GDS = $(CHAN_ABSTRACT_DIR)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export LECC_TEST_PINS_FREE = 1

# corners, with the clock gate's held-open arc mended in a run-time copy of the sequential views
export CORNERS = slow fast
export MENDED_LIB_DIR = $(WORK_HOME)/liberty
MENDED := $(shell python3 $(TOP_FLOW_DIR)/mend_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $(MENDED_LIB_DIR))
mended = $(foreach file,$(1),$(if $(findstring _SEQ_,$(file)),$(MENDED_LIB_DIR)/$(notdir $(file)),$(file)))
export SLOW_LIB_FILES = $(call mended,$(WC_NLDM_LIB_FILES)) $(SRAM_LIB) $(CHAN_SLOW_LIB)
export FAST_LIB_FILES = $(call mended,$(BC_NLDM_LIB_FILES)) $(SRAM_LIB) $(CHAN_FAST_LIB)
export HOLD_SLACK_MARGIN = 15
# Route 2 had 212 pins over the 320 ps slew limit at sign-off (up to 474 ps, on the log's copy registers)
# and one driver over its capacitance limit (92.91 against 92.16 fF), where the flow's repair had passed
# them on its own estimates: repair now aims 20% and 10% inside the limits, as the partition does.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# floorplan: die and core from the partitions, the channels, the port buffer strip and the band
export SRAM_WIDTH = 8.36
export SRAM_HEIGHT = 33.6
export CORE_MARGIN = 2.16
# the PHY port buffers stand in a strip of rows under the partitions, each under its partition pin. Two
# rows of BUFx2 hold a partition's 307 buffers at its pin pitch; the strip is 2.16 um (8 rows), the
# smallest height that keeps the partitions' M2 to M6 tracks on the top's.
export PORT_STRIP_HEIGHT = 2.16
# the band holds the SRAMs (33.6 um), the controller port buffer rows over them with the SRAMs' halo,
# and room under them for the retry buses and the nets along the band. Over an SRAM only M6 runs east to
# west (6 tracks a gcell), and with a 41 um band about 800 nets crossed the band at its centre, where
# global route overflowed. 48 um leaves about 15 um of all layers under the SRAMs.
export BAND_MIN_HEIGHT = 48
export CTL_BUFFER_ROWS_HEIGHT = 2.16
# the east end leaves u_chan7's side pins half a channel; the rest of the width is the west end
export PARTITION_EAST_END = 4
OUTLINE = $(shell python3 $(TOP_FLOW_DIR)/outline.py $(LECC_CHAN_WIDTH) $(LECC_CHAN_HEIGHT) $(LECC_CHANNEL_WIDTH) \
  $(PORT_STRIP_HEIGHT) $(BAND_MIN_HEIGHT) $(CORE_MARGIN) $(PARTITION_EAST_END))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
export PARTITION_ROW_X = $(word 9,$(OUTLINE))
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
# The divider's phase counter stays out of the chains: clocked at the root, 300 to 350 ps ahead of the
# balanced trees, its scan input missed functional setup from any neighbour (-225 ps behind a lock-up
# latch in mid-chain), and at a chain's end it put the scan port 0.5 ns off the port budget (route 3).
export SCAN_EXCLUDE_INSTANCES = *u_sync* u_clk_div.phase*
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/keepouts.tcl
export SRAM_MASTER = fakeregfile_128x64
export CLOCK_ROOT_INSTANCES = u_clk_mux u_clk_div u_rst
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_place.tcl
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/release.tcl
export LECC_SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 32
export SCAN_BRANCH_GATES = u_clk_div.*
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
# timing-driven placement would strip the port buffers placed before it
export GPL_TIMING_DRIVEN = 0
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/pre_resize.tcl

# clock tree: port budgets follow the built tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
# Clock tree: clock_trunk.tcl builds a balanced trunk of each divider gate to the eight partitions' clock
# pins and gives the gate's other loads one buffer. pre_cts.tcl gives the builder those top sinks' nets and
# every other clock gate's output as trees of their own, and clock_balance.tcl balances them against the
# partitions' registers afterwards. The builder's long-wire repair of clock nets is left off, because in
# route 3 it put a BUFx16f on a 41 fF leaf of the clk_ctl registers (201 ps of slew at sign-off).
# Trunk cell: at the trunk's loads of 10 to 25 fF BUFx12f is about 5 ps faster a stage than BUFx24, and an
# INVx11 trunk was no faster than either, since each stage then loads the last with 6.3 fF.
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_SL
# Longest wire (um) that a trunk cell drives to the next. The 111 um arms from the root gave 78 ps of slew
# at the slow corner, and the 94 um from the clk_dfi pin to a repeater 68 ps.
export CLOCK_TRUNK_SPAN = 65
# The builder's clusters of 30 registers within 60 um left leaves up to 371 um long, with 393 ps of slew
# at the slow corner. Each SRAM clock pin gets a leaf of its own; a macro cluster size of one crashed the
# builder (signal 11 in checkUpstreamConnections).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 \
  -sink_clustering_max_diameter 20 -buf_list {BUFx12_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -macro_clustering_size 4 -macro_clustering_max_diameter 10
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_SL
# a balanced mean ends within this many ps below its target; a BUFx4 stage gives about 12.5 ps at the slow corner
export LECC_BALANCE_TOLERANCE = 8
# slew target of the clock drivers' copies at the slow corner (the partition's clock_slew.tcl)
export LECC_CLOCK_SLEW_TARGET = 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_REPORT_METRICS = 1

# routing
# With the 41 um band the global route overflowed at the band's centre (916 after ten passes, lecc_top
# route 1); with the 48 um band it ends with none. Overflow stays allowed and the detailed router stops
# after ten passes, so that a congested trial still reaches a GDS and a whole sign-off run with its misses
# counted; the overflow is then a sign-off miss, not a stop.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 10
# cells deeper than this under the band, in a channel that their partition pin does not face, move up
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export LECC_CHANNEL_CELL_DEPTH = 20
# output port buffers further than this from their port move next to it
export LECC_PORT_BUFFER_REACH = 20
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
# hold margin of the last repair on the routed database (eco.tcl)
export LECC_ECO_HOLD_MARGIN = 10
# the library's default max transition, which sign-off takes as the slew limit, and the buffer that the
# repair on the routed database puts beside a driver whose net is over it
export LECC_SLEW_LIMIT = 320
export LECC_ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
# cells of this power (uW, slow corner, the timer's activities) or more move, in the last repair, to the
# nearest free place within LECC_IR_RAIL_REACH um of a via of each of their rails, up to LECC_IR_ROW_SEARCH
# rows away (ir_moves.tcl)
export LECC_IR_POWER_UW = 5
export LECC_IR_RAIL_REACH = 1.0
export LECC_IR_ROW_SEARCH = 4
# the slew stage on the final route (flow/slew_vt.tcl): its constraints, the margin inside the limit on
# the flow's own extraction, and the hold slack under which a driver does not take a faster flavour
export LECC_SLEW_SDC = $(TOP_SDC)
export LECC_ROUTED_SLEW_MARGIN = 5
export LECC_SLEW_VT_HOLD_GUARD = 10
