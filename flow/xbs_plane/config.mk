# Plane flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
GROUP_VIEWS ?= $(PROJECT_DIR)/build/xbs_group/out

export DESIGN_NAME = xbs_plane
export DESIGN_NICKNAME = xbs_plane
export PLATFORM = asap7

# synthesis, with the partition as a black box
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/plane/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/xbs_plane.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(GROUP_VIEWS)/xbs_group.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(GROUP_VIEWS)/xbs_group_slow.lib
# The platform bars every xp cell; the hold buffers (HB) among them are
# freed, as in the partition
DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_*

# floorplan, with the die taken from the partition's LEF
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
# The platform sets its own tracks after this file is read
override export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# The final revision's scheduler outgrows the base region and takes rows
# under the inner column hops
ifeq ($(REVISION),final)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan_final.tcl
endif
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# place: ports are buffered with BUFx2, since the smallest buffer is now
# the HB delay cell, which gave the row hops 480 ps edges at the plane
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/hops.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/release_regions.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# timing corners: repair sees setup at SS and hold at FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(GROUP_VIEWS)/xbs_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(GROUP_VIEWS)/xbs_group_fast.lib
# Wire values for every stage's estimates, in place of the platform's own
# (the stock flow reads LAYER_PARASITICS_FILE, not SET_RC_TCL). With the
# kit's extraction rules the global route prices the top's clock trunks as
# the routed extraction does; with the platform's values alone it put them
# 60 ps late at FF, and hold repair padded the egress outputs for a clock
# that the routed plane does not have (runs 167, 182).
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/set_rc.tcl
export ESTIMATE_BY_RULES = 1
export FLOW_SDC := $(SDC_FILE)
# Hold repair keeps 25 ps. Flat timing counts the port budgets from the
# mean clock arrival over every register, the partitions' included, which
# lies some 20 ps before the mean over the top's own registers at FF; with
# 25 ps at the top the pass-through inputs keep at least 5 ps flat, where
# 10 ps left 4.5 ps (runs 182, 188, 189).
export HOLD_SLACK_MARGIN = 25

# clock tree: the partitions stay on the tree, which drives each one's
# clock pin early by the insertion delay of its timing view; the counter
# memories join the register tree after it is built
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_macro_clocks.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
export SCAN_AVOID_LAST = *stage1*
# Repair after the tree, and the final ECO, also time rst_n through the
# reset synchronizers' bypass, which only the shift mode's constraints reach
export REPAIR_TEST_MODE_FREE = 1

# routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/route_more.tcl
export ROUTE_MORE_SECONDS = 900

# later stages
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/drop_analysis.tcl
export ADDITIONAL_GDS = $(GROUP_VIEWS)/final.gds
export GDS_ALLOW_EMPTY = fake.*
