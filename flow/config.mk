PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# VARIANT
# IPM_LANES=4 (from the Makefile's LANES) builds the four-lane derivative with flow/lanes4.mk.
ifneq ($(filter-out 2,$(IPM_LANES)),)
include $(PROJECT_ROOT)/flow/lanes$(IPM_LANES).mk
endif

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hakea_ipm
export DESIGN_NICKNAME = hakea_ipm
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/flow.sdc
export IPM_SDC = $(SDC_FILE)
export IPM_FUNC_SDC = $(PROJECT_ROOT)/flow/constraints/func.sdc

# LIBRARIES
# Both corners are repaired; synthesis maps against the slow one.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export CORNERS = slow fast
# The SRAMs' output load limit of 64 fF is derated to 80% in run-time copies of their views
# (flow/sram_views.py, from make synth), so that every repair, the routed ECO's included, leaves
# those pins 13 fF in hand. Run signoff_10 failed sign-off on one SRAM output at 64.75 fF.
export IPM_SRAM_LIB_DIR = $(FLOW_BUILD)/lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(IPM_SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(IPM_SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# WIRES
# Layer and via parasitics fitted to sign-off's extraction of the routed block, in place of the
# platform's (plan, Wire model).
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/layer_rc.tcl

# SYNTHESIS
# The default ABC script gives slow logic on IHP; the area script meets the clock.
# Units are kept whole down to a few hundred gates, so that flat synthesis does not
# merge one lane's registers with another's across the die.
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7300
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Outline, macro slots and pin zones come from flow/floorplan.py.
include $(FLOW_BUILD)/floorplan/floorplan.mk
export IPM_FLOORPLAN = $(FLOW_BUILD)/floorplan/floorplan.tcl
export IPM_EDGE_PIN_ORDER = $(PROJECT_ROOT)/flow/edge_pin_order.txt
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn.tcl

# PLACEMENT
# The placer's target density is the block's own uniform density plus a fifth of the space left, in
# place of the platform's fixed 0.65, so that it follows the 53% utilization and leaves each bin room
# for the buffers that repair and the tree add later.
export PLACE_DENSITY_LB_ADDON = 0.2
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement stays off. The placed block met its clock without it (run place_4, setup
# WNS -0.001 ns), and the routed misses of runs signoff_2 and signoff_3 came from the clock tree and
# extracted wires, which it does not see.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
# Spare cells for metal-only changes, a cluster every 250 um, where a reconnection adds at most
# 0.4 ns at slow to a one-drive gate (plan, Spare cells)
export IPM_SPARES = $(PROJECT_ROOT)/flow/scripts/spares.tcl
export IPM_SPARE_PITCH = 250
export IPM_SPARE_CELLS = sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 \
  sg13g2_inv_1 sg13g2_a21o_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1 sg13g2_dfrbpq_1
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/post_resize.tcl
# Tied pins share a tie cell within 150 um (half-perimeter), about 6 pins a cell in run place_7
export IPM_TIE_SPAN = 150
# Repair sizes for load with room for what routing, hold buffers and antenna diodes add later: run
# signoff_1 ended with SRAM read data nets up to 104 fF against the macros' 64 fF. Placement keeps
# no slew margin, since its wires are not known yet. Global routing repairs slew with 30% of margin
# (flow/scripts/pre_global_route.tcl).
export CAP_MARGIN = 30
export SLEW_MARGIN = 0

# CLOCK TREE
# The tree is laid out in the plan (Clock tree and timing). After global placement every register
# hangs off a leaf buffer for a group of at most 8 registers within 120 um (half-perimeter). A clone
# of the clock gate drives up to 2 such leaves within 120 um, and each clock pin drives a buffer
# beside it. The tree builder then builds only the trunks clk_tree and hclk_tree down to the leaves,
# with 500 um between trunk buffers, where a wire's delay is about a quarter of the buffer's at slow.
export IPM_CLOCK_LEAVES = $(PROJECT_ROOT)/flow/scripts/clock_leaves.tcl
# A leaf drives at most 8 clock pins within 120 um. With the register gates of release 1.2 the tree
# stage read the clk registers' spread at 0.299 ns with sg13g2_buf_2 leaves and 0.300 ns with
# sg13g2_buf_4 (run place_10), and routed both read about 0.25 ns (runs signoff_10 and signoff_11).
# sg13g2_buf_2 places 0.4 points lower and uses 0.6 mW less. Its run signoff_10 failed sign-off only
# on one SRAM output's load, which the derated SRAM views now keep in hand. Stronger leaves only for
# groups wider than 60 um mixed the two delays and spread the registers over 0.344 ns.
export IPM_CLOCK_LEAF = sg13g2_buf_2
export IPM_CLOCK_GROUP = 8
export IPM_CLOCK_GROUP_SPAN = 120
# Four leaves within 160 um saved 9,000 um2 of clones, but spread clk registers over 0.311 ns at the
# tree stage against 0.272 ns with two (run place_7).
export IPM_CLOCK_GATE_LEAVES = 2
export IPM_CLOCK_GATE_SPAN = 120
# The free leaves' balancing stage: sg13g2_buf_1 has the clock gate's drive, and at the slow corner
# with two leaves' load it is about 40 ps faster than sg13g2_slgcp_1, against 0.19 ns without it.
export IPM_CLOCK_BALANCE = sg13g2_buf_1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 500 -clk_nets {clk_tree hclk_tree}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
# With 0.05 ns, the routed and extracted run signoff_1 still missed hold by up to 0.123 ns at the
# fast corner, with 1.2 ns of register skew. The leaf tree holds the skew to about 0.3 ns, and the
# routed ECO repairs what is left against extracted parasitics, so 0.1 ns is kept.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/pre_global_route.tcl
# Metal1 carries the cells' pins and rails, and TopMetal1 and TopMetal2 are the supply's and the chip's.
# Clock nets keep to Metal3 to Metal5 (flow/scripts/fastroute.tcl).
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/pre_final_report.tcl
