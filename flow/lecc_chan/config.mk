export DESIGN_NAME = lecc_chan
export DESIGN_NICKNAME = lecc_chan
export PLATFORM = asap7

LECC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LECC_FLOW := $(LECC_ROOT)/flow/lecc_chan
FLOORPLAN_MK ?= $(LECC_ROOT)/flow/floorplan.mk
include $(FLOORPLAN_MK)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export LECC_CHAN_RTL ?= $(addprefix $(LECC_ROOT)/rtl/, \
  lecc_pkg.sv lecc_ecc_pkg.sv lecc_clk_gate.sv lecc_chan.sv lecc_chan_clock.sv \
  lecc_request.sv lecc_tracker.sv lecc_read_queue.sv lecc_rd_fifo.sv \
  lecc_wr_path.sv lecc_rd_path.sv lecc_ecc_encode.sv lecc_ecc_decode.sv lecc_crc8.sv)
export VERILOG_FILES = $(LECC_CHAN_RTL)
export SDC_FILE = $(LECC_ROOT)/constraints/lecc_chan_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(LECC_FLOW)/synth.tcl
export LECC_CLOCK_GATE_MIN_FLOPS = 4

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LECC_FUNC_SDC = $(LECC_ROOT)/constraints/lecc_chan_func.sdc
export LECC_SHIFT_SDC = $(LECC_ROOT)/constraints/lecc_chan_shift.sdc

# the flow leaves scan_en and scan_mode free, so that the shift paths get hold repair too
export LECC_TEST_PINS_FREE = 1

# the stock reports after each stage are left out, because timing.tcl and the CI checks read the database
export SKIP_REPORT_METRICS = 1

# floorplan
export DIE_AREA = 0 0 $(LECC_CHAN_WIDTH) $(LECC_CHAN_HEIGHT)
export CORE_AREA = $(shell awk 'BEGIN { m = $(LECC_CHAN_MARGIN); \
  printf "%.3f %.3f %.3f %.3f", m, m, $(LECC_CHAN_WIDTH) - m, $(LECC_CHAN_HEIGHT) - m }')
export FOOTPRINT_TCL = $(LECC_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LECC_FLOW)/scan_swap.tcl
export PDN_TCL = $(LECC_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = $(LECC_CHAN_TOP_LAYER)

# power straps, um, shared by the grid and the pin placement
export LECC_STRAP_M5 = 0.120 0.072 5.400 0.300
export LECC_STRAP_M6 = 0.288 0.096 5.400 0.513

# placement
export PLACE_DENSITY_LB_ADDON = 0.08
export POST_GLOBAL_PLACE_TCL = $(LECC_FLOW)/scan_stitch.tcl
export LECC_SCAN_CHAINS = 4
export LECC_PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(LECC_FLOW)/supplies.tcl

# clock tree, with timing repair in the hook once the constraints see the tree
export PRE_CTS_TCL = $(LECC_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LECC_FLOW)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# leaves of 30 sinks within 60 um gave up to 74.9 ps of clock slew at the typical corner (limit 60 ps)
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export LECC_FLOW
export LECC_CHANNEL_GATE_CELL = ICGx5_ASAP7_75t_SL
export LECC_FREE_BUFFER_CELL = BUFx12_ASAP7_75t_SL
export LECC_LEAF_GATE_CELL = ICGx5_ASAP7_75t_SL
export LECC_LEAF_GATE_FLOPS = 16
export LECC_LEAF_GATE_CLUSTER_SIZE = 12
export LECC_LEAF_GATE_CLUSTER_DIAMETER = 40
export LECC_CLOCK_SLEW_TARGET = 50
export LECC_BALANCE_CELL = BUFx2_ASAP7_75t_SL
export LECC_BALANCE_TOLERANCE = 8
export HOLD_SLACK_MARGIN = 10
# more hold margin between clk_dfi and clk_ctl, for the derates on the top's two trunks (the functional
# constraints' comment); sign-off keeps the specification's 8 ps
export LECC_CROSSING_HOLD_MARGIN = 25
# implementation only: the read inputs (dfi_rd_*) held this much earlier, about what the top's fast-corner
# launch took from the partition's own 24.3 ps of hold at dfi_rd_valid (constraints/lecc_chan_func.sdc)
export LECC_READ_HOLD_MARGIN = 25
# The second routed partition missed setup by 20.1 ps at sign-off (rst_ctl_n to a channel clock gate's
# enable) and had 58 pins over the 320 ps slew limit, up to 361 ps (scan enable nets at SE pins), where the
# flow's repair had passed them on its own estimates: repair now aims 20 ps and 20% inside the limits.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
# The slew stage on the final route (flow/slew_vt.tcl): the library's default max transition, which
# sign-off takes as the slew limit; the margin inside it on the flow's own extraction; the hold slack under
# which a driver does not take a faster flavour. The release 1.1 route left 291.9 ps (place4250/A) here.
export LECC_SLEW_SDC = $(LECC_ROOT)/constraints/lecc_chan_func.sdc
export LECC_SLEW_LIMIT = 320
export LECC_ROUTED_SLEW_MARGIN = 5
export LECC_SLEW_VT_HOLD_GUARD = 10

# timing views for the top, written by views.tcl one corner at a time
export ABSTRACT_SOURCE ?= 6_final
