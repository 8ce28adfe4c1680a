# Partition flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = xbs_group
export DESIGN_NICKNAME = xbs_group
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/group/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/xbs_group.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The platform bars every xp cell; the hold buffers (HB) among them are
# freed, so that a hold fix on a scan path takes one delay cell in place of
# a chain of BUFx2
DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_*

# floorplan
export DIE_AREA = 0 0 111.672 174.96
# Both levels share the tracks, so that mirrored copies keep every pin on
# track; the platform sets its own tracks after this file is read
override export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export CORE_AREA = 1.08 1.08 110.592 173.88
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# place: ports are buffered with BUFx2, since the smallest buffer is now
# the HB delay cell, which gave the row hops 480 ps edges at the plane
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
# The lowest density that the placer takes spreads the channels' cells most,
# which the routing across the middle stacks needs once the clock tree and
# hold repair have added their cells
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# timing corners: repair sees setup at SS and hold at FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The partition's stages estimate wires by the platform's layer values.
# With the project's values and the kit's extraction rules (as at the
# plane) its placement moved and the route kept 44 faults, 614 with the
# stacks lifted (runs 184, 185).
export FLOW_SDC := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# clock tree: the memories join the register tree after it is built, and
# the SDC is read again with the tree so that port budgets follow it
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_macro_clocks.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Bound the skew: left free, the tree builder spends up to 100 ps of it on
# setup, and the port registers then leave the mean arrival that the port
# budgets count from
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25

# routing: the global route leaves a few hundred tracks of overflow over the
# middle stacks' M6, which the detailed router takes on
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/route_more.tcl
export ROUTE_MORE_SECONDS = 900

# later stages: driver ECO with its own routing, then renaming and
# threshold ECO on the routed design
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/route_eco.tcl
export GDS_ALLOW_EMPTY = fake.*
