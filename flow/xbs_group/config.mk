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
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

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

# place
# A denser target keeps each unit's cells together, which shortens the
# traffic across the middle stacks; 0.70 beat 0.55, 0.62 and 0.78
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# later stages
export GDS_ALLOW_EMPTY = fake.*
