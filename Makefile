# Riez-XBS build

NAME ?= xbs_group
THREADS ?= 8
LEVELS := xbs_group xbs_plane

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit

# The base revision is built from the committed sources. The final revision
# is built from a copy with the patches of eco/final applied, in its own
# folder, with the base's flow settings and scripts.
REVISION ?= base
FINAL_SOURCE := build/final/src
ifeq ($(REVISION),base)
SOURCE :=
BUILD := build/$(NAME)
else ifeq ($(REVISION),final)
SOURCE := $(FINAL_SOURCE)/
BUILD := build/final/$(NAME)
else
$(error REVISION is base or final, not $(REVISION))
endif

OUT := $(BUILD)/out
STAMPS := $(BUILD)/stamps
FLOW := $(BUILD)/flow
RESULTS := $(FLOW)/results/asap7/$(NAME)/base
CONFIG := flow/$(NAME)/config.mk

# The final revision of a level named here is an ECO of the base
# revision's final layout: its route stage takes the base's final
# database and the final netlist, and it has no floorplan, placement or
# clock tree stage of its own
ECO_LEVELS := xbs_group
ECO := $(if $(filter final,$(REVISION)),$(filter $(NAME),$(ECO_LEVELS)))
ECO_BASE_RESULTS := build/$(NAME)/flow/results/asap7/$(NAME)/base
NO_OWN_STAGE = $(if $(ECO),@echo "$(NAME): the final revision takes the base revision's routed layout and has no $(1) stage of its own"; exit 1)

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

define newline


endef

# Final revision's source
FINAL_PATCH_DIR ?= eco/final
FINAL_PATCHES := $(sort $(wildcard $(FINAL_PATCH_DIR)/*.patch))
FINAL_FOLDERS := $(sort rtl tb sim tests $(if $(FINAL_PATCHES),$(shell sed -n \
  's,^\(---\|+++\) [ab]/\([^/[:space:]]*\).*,\2,p' $(FINAL_PATCHES))))
ifeq ($(REVISION),final)
include $(FINAL_SOURCE)/source.mk
# The final plane reads the final partition's views
GROUP_VIEWS := $(abspath build/final/xbs_group/out)
REVISION_FLOW_ARGS = VERILOG_FILES="$(VERILOG_FILES)" GROUP_VIEWS=$(GROUP_VIEWS)
endif
SDC := $(firstword $(wildcard $(SOURCE)constraints/$(NAME).sdc) constraints/$(NAME).sdc)

# Level settings; every variable that the level's flow file assigns, and
# any variable given on the command line, counts towards the stage stamps
DESIGN_DIR := $(abspath flow/$(NAME))
# Targets that only run other levels' makes read no level's settings, which
# make would otherwise export into those makes
ifeq ($(filter ci signoff handoff,$(MAKECMDGOALS)),)
-include $(CONFIG)
endif
ifeq ($(REVISION),final)
VERILOG_FILES := $(abspath $(sort $(wildcard $(FINAL_SOURCE)/rtl/$(subst xbs_,,$(NAME))/*.sv)))
endif
SETTINGS := $(sort $(if $(wildcard $(CONFIG)),$(shell sed -n \
  's/^[[:space:]]*\(override[[:space:]]\+\)\?\(export[[:space:]]\+\)\?\([A-Za-z_][A-Za-z0-9_]*\)[[:space:]]*[:?+]\?=.*/\3/p' $(CONFIG))) \
  $(filter-out NAME THREADS VIEW_STAGE CHECK_STAGE REVISION REVISIONS SIGNOFF_ARGS FINAL_PATCH_DIR,$(foreach v,$(.VARIABLES),$(if $(filter command line,$(origin $(v))),$(v)))))

# Synthesis settings for a level whose flow file does not give them yet
MACROS.xbs_group := fakeram_256x128 fakeregfile_128x64
MACROS.xbs_plane := fakeram7_128x64
ASAP7_USE_VT ?= RVT LVT SLVT
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
ADDITIONAL_LIBS ?= $(foreach m,$(MACROS.$(NAME)),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
ADDITIONAL_LEFS ?= $(foreach m,$(MACROS.$(NAME)),$(PLATFORM_DIR)/lef/$(m).lef)
NEEDS_CONFIG = @test -f $(CONFIG) || { echo "$(CONFIG) is missing"; exit 1; }

include tools/tools.mk
include tests/checks.mk

# RTL of each level; the plane reads the partition as a black box
RTL_COMMON := $(sort $(wildcard $(SOURCE)rtl/common/*.sv)) $(sort $(wildcard $(SOURCE)rtl/mem/*.sv))
RTL.xbs_group := $(RTL_COMMON) $(sort $(wildcard $(SOURCE)rtl/group/*.sv))
RTL.xbs_plane := $(RTL.xbs_group) $(sort $(wildcard $(SOURCE)rtl/plane/*.sv))
BLACKBOXES.xbs_group :=
BLACKBOXES.xbs_plane := xbs_group
RTL := $(RTL.$(NAME))
BLACKBOXES := $(BLACKBOXES.$(NAME))

# Slow corner cells, regular threshold first, then the level's macros
VT_TAGS := $(patsubst %VT,%,$(ASAP7_USE_VT))
CELL_LIBS := $(foreach vt,$(VT_TAGS),$(foreach kind,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)VT_SS_nldm_2*.lib*)))
# Views of a lower level that is not built yet are left out, so that it
# stays a black box without timing
LIBS := $(CELL_LIBS) $(wildcard $(ADDITIONAL_LIBS))
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(wildcard $(ADDITIONAL_LEFS))
MISSING_VIEWS := $(filter-out $(wildcard $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)),$(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS))

# Stock flow, with the level's settings
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(FLOW)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(REVISION_FLOW_ARGS) $(FLOW_TOOLS)

.PHONY: help final-source synth floorplan place cts route base-final final views clock-report signoff flow-check report equivalence floorplan-check \
  test test-floorplan-cases test-scheduler test-spare-starts test-reset-x placed-partition model ci handoff clean FORCE

help:
	@echo "make synth|floorplan|place [NAME=xbs_group|xbs_plane] [REVISION=base|final] [THREADS=8]"
	@echo "make final-source   the final revision's sources, patched from eco/final"
	@echo "make flow-check equivalence floorplan-check   checks of the placed partition"
	@echo "make report    timing, congestion map and picture of the placed level"
	@echo "make test      the project's own tests"
	@echo "make model     the protocol models"
	@echo "make ci        what CI runs"
	@echo "make signoff   both revisions, both levels, to GDS and sign-off"
	@echo "make handoff   GDS, abstracts, timing views, netlists, SPEF and SDC of both revisions"

# Stage stamps. A stamp is rewritten only when the content that its stage
# reads changes, and paths inside the checkout or build/ count relative to
# them, so that a copy of a build in another folder stays current. Each
# stamp takes in the one before it and the earlier stage's results.
# The + runs the stamps under make -n as well, which would otherwise list
# every stage as due.
$(shell mkdir -p $(STAMPS))
$(file >$(STAMPS)/settings.txt,$(foreach v,$(SETTINGS),$(v)=$(strip $($(v)))$(newline))$(foreach w,$(FLOW_TOOLS),$(w)$(newline)))
STAGE_HASH = $(PYTHON) flow/common/stage_hash.py
STAGE_SETTINGS = --settings $(STAMPS)/settings.txt --variables $(FLOW_HOME)/scripts/variables.yaml

$(STAMPS)/synth.hash: FORCE
	+@$(STAGE_HASH) $@ --files $(RTL) $(SDC) $(SYNTH_SCRIPT) $(LIBS) $(LEFS) \
	  --values "top=$(NAME)" "blackboxes=$(BLACKBOXES)" "dont_use=$(DONT_USE_CELLS)" \
	  "libs=$(LIBS)" "rtl=$(RTL)"

$(STAMPS)/floorplan.hash: $(OUT)/synth.v FORCE
	+@$(STAGE_HASH) $@ --after $(STAMPS)/synth.hash --stage floorplan $(STAGE_SETTINGS) \
	  --files $(OUT)/synth.v $(SDC) flow/common/set_rc.tcl flow/common/scan.tcl $(FLOORPLAN_BASE)

$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb FORCE
	+@$(STAGE_HASH) $@ --after $(STAMPS)/floorplan.hash --stage place $(STAGE_SETTINGS) \
	  --files $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_FILES)

$(STAMPS)/cts.hash: $(OUT)/placed.def FORCE
	+@$(STAGE_HASH) $@ --after $(STAMPS)/place.hash --stage cts $(STAGE_SETTINGS) \
	  --files $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_FILES)

# The stock flow lists the global route's settings under a stage of their own
ifeq ($(ECO),)
$(STAMPS)/route.hash: $(RESULTS)/4_cts.odb FORCE
	+@$(STAGE_HASH) $@ --after $(STAMPS)/cts.hash --stage grt route $(STAGE_SETTINGS) \
	  --files $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROUTE_FILES)
else
$(STAMPS)/route.hash: $(OUT)/synth.v base-final FORCE
	+@$(STAGE_HASH) $@ --after $(STAMPS)/synth.hash --stage grt route $(STAGE_SETTINGS) \
	  --files $(OUT)/synth.v $(SDC) $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_FILES) \
	  --values "eco_tools=$(ECO_TOOLS)"
endif

$(STAMPS)/final.hash: $(RESULTS)/5_route.odb FORCE
	+@$(STAGE_HASH) $@ --after $(STAMPS)/route.hash --stage final $(STAGE_SETTINGS) \
	  --files $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FINAL_FILES)

# Final revision's source: the folders that every revision reads and those
# that the patches touch, copied, then patched in name order. Any hunk that
# needs fuzz or is rejected stops the build.
final-source: $(FINAL_SOURCE)/source.mk

build/final/source.hash: FORCE
	@test -n "$(FINAL_PATCHES)" || { echo "final source: no patch in $(FINAL_PATCH_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@$(STAGE_HASH) $@ --files $(FINAL_PATCHES) $(shell find $(wildcard $(FINAL_FOLDERS)) -type f -not -name "*.pyc") \
	  --values "patches=$(FINAL_PATCHES)" "folders=$(FINAL_FOLDERS)"

$(FINAL_SOURCE)/source.mk: build/final/source.hash
	@echo "final source: copying $(FINAL_FOLDERS)"
	@rm -rf $(FINAL_SOURCE) && mkdir -p $(FINAL_SOURCE)
	@cp -r $(wildcard $(FINAL_FOLDERS)) $(FINAL_SOURCE)/
	@for patch in $(FINAL_PATCHES); do \
	  echo "final source: applying $$patch"; \
	  patch -p1 -d $(FINAL_SOURCE) --fuzz=0 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@printf '# Final revision source, patched with $(FINAL_PATCHES)\n' > $@

# Synthesis
synth: $(OUT)/synth.v

$(OUT)/synth.v: $(STAMPS)/synth.hash
	@echo "synthesis: $(NAME)"
	$(if $(MISSING_VIEWS),@echo "synthesis: views not built yet and left out: $(MISSING_VIEWS)")
	@mkdir -p $(OUT) $(BUILD)/synth
	$(SYNTHESIZE)

# Floorplan, from the synthesized netlist
# The final revision's floorplan scripts start from the base's
FLOORPLAN_BASE = $(if $(filter final,$(REVISION)),$(wildcard flow/$(NAME)/floorplan.tcl))
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call NO_OWN_STAGE,floorplan)
	@echo "floorplan: $(NAME)"
	$(NEEDS_CONFIG)
	@mkdir -p $(RESULTS)
	cp $(OUT)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Global and detailed placement, then the placed design as DEF and netlist;
# the plane's port buffer script is sourced by one of its hooks
PLACE_FILES = flow/common/export.tcl flow/common/scan.tcl $(if $(filter xbs_plane,$(NAME)),flow/common/port_buffers.tcl)
place: $(OUT)/placed.def

$(OUT)/placed.def: $(STAMPS)/place.hash
	$(call NO_OWN_STAGE,placement)
	@echo "placement: $(NAME)"
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/common/export.tcl) \
	  EXPORT_DB=3_place.odb EXPORT_SDC=3_place.sdc EXPORT_DEF=$(abspath $(OUT)/placed.def) \
	  EXPORT_NETLIST=$(abspath $(OUT)/placed.v)

# Clock tree, with the memories hung on the register tree and repair
# against the built tree
CTS_FILES = flow/common/set_rc.tcl flow/common/cts_macro_clocks.tcl flow/common/cts_repair.tcl flow/common/scan.tcl $(SDC)
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(call NO_OWN_STAGE,clock tree)
	@echo "clock tree: $(NAME)"
	$(ORFS) do-cts

# Global and detailed routing, fill
ROUTE_FILES = $(wildcard flow/$(NAME)/fastroute.tcl)
route: $(RESULTS)/5_route.odb

ifeq ($(ECO),)
$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	@echo "routing: $(NAME)"
	$(ORFS) do-route
else
# Routed ECO of the final revision: the base's scan chains are read from
# its final database, the final netlist gets scan flops on the same
# chains, and the final database, with the base's routed ECO, lifted
# macros and grid cuts, takes that netlist on. The base is built first
# where it is not current, with the thread count of its signed-off
# layout.
ECO_FILES = flow/$(NAME)/eco_chains.tcl flow/$(NAME)/eco_netlist.tcl flow/$(NAME)/eco_route.tcl \
  flow/$(NAME)/fastroute.tcl flow/common/scan.tcl flow/common/route_more.tcl $(ECO_HOOKS)
ECO_WORK = $(BUILD)/eco
ECO_ARGS = ECO_BASE_DB=base_6_final.odb ECO_BASE_SDC=base_6_final.sdc \
  ECO_CHAINS=$(abspath $(ECO_WORK)/chains.txt) ECO_NETLIST=$(abspath $(ECO_WORK)/netlist.v)

define ECO_STEP
$(ORFS) run RUN_SCRIPT=$(abspath flow/$(NAME)/eco_$(1).tcl) $(ECO_ARGS) $(ECO_TOOLS) \
  > $(ECO_WORK)/$(1).log 2>&1 || { tail -30 $(ECO_WORK)/$(1).log; exit 1; }
@grep -h "^ECO" $(ECO_WORK)/$(1).log
endef

base-final:
	+@$(MAKE) --no-print-directory REVISION=base NAME=$(NAME) THREADS=$(LAYOUT_THREADS.$(NAME)) final

$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	@echo "routing: $(NAME), the final netlist on the base revision's routed layout"
	@mkdir -p $(RESULTS) $(ECO_WORK)
	cp $(ECO_BASE_RESULTS)/6_final.odb $(RESULTS)/base_6_final.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(RESULTS)/base_6_final.sdc
	cp $(OUT)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(call ECO_STEP,chains)
	$(call ECO_STEP,netlist)
	$(call ECO_STEP,route)
endif

# Final report, GDS, and the routed design as DEF and netlist
FINAL_FILES = flow/common/final_eco.tcl flow/common/port_nets.tcl flow/common/eco_vt.tcl \
  $(wildcard flow/$(NAME)/drop_analysis.tcl flow/$(NAME)/route_eco.tcl flow/$(NAME)/pdn_cuts.tcl flow/$(NAME)/seam_lift.tcl) \
  $(if $(wildcard flow/$(NAME)/seam_lift.tcl),flow/$(NAME)/pdn.tcl) $(FINAL_HOOKS) $(ADDITIONAL_GDS)
final: $(OUT)/final.def

$(OUT)/final.def: $(STAMPS)/final.hash
	@echo "final: $(NAME)"
	$(ORFS) do-finish do-gds $(FINAL_TOOLS)
	cp $(RESULTS)/6_final.v $(OUT)/final.v
	cp $(RESULTS)/6_final.gds $(OUT)/final.gds
	cp $(RESULTS)/6_final.def $@

# Abstract and timing views of the routed level, one corner a session, and
# its parasitics and constraints for hand-off beside the GDS, netlist and
# DEF of the final stage. The views' SDC loses its driving cells, which
# would otherwise count in every arc.
# VIEW_STAGE=cts writes them from the clock tree stage with estimated
# wires instead, so that the top can start before the level is routed.
VIEW_CORNERS := slow:WC typ:TC fast:BC
VIEW_STAGE ?= final
VIEW_DB.final := 6_final
VIEW_SPEF.final := $(abspath $(RESULTS)/6_final.spef)
VIEW_AFTER.final := $(OUT)/final.def
VIEW_DB.cts := 4_cts
VIEW_SPEF.cts :=
VIEW_AFTER.cts := $(RESULTS)/4_cts.odb

views: $(OUT)/$(NAME).lef

$(OUT)/$(NAME).lef: $(VIEW_AFTER.$(VIEW_STAGE))
	@echo "views: $(NAME) from $(VIEW_DB.$(VIEW_STAGE))"
	grep -v set_driving_cell $(RESULTS)/$(VIEW_DB.$(VIEW_STAGE)).sdc > $(RESULTS)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(ORFS) run RUN_SCRIPT=$(abspath flow/common/views.tcl) \
	  CORNERS= CORNER=$(word 2,$(subst :, ,$(corner))) VIEW_DB=$(VIEW_DB.$(VIEW_STAGE)).odb VIEW_SDC=views.sdc \
	  VIEW_SPEF=$(VIEW_SPEF.$(VIEW_STAGE)) VIEW_LIBRARY=$(NAME)_$(word 1,$(subst :, ,$(corner))) \
	  VIEW_LIB=$(abspath $(OUT)/$(NAME)_$(word 1,$(subst :, ,$(corner))).lib) \
	  $(if $(filter slow:%,$(corner)),VIEW_LEF=$(abspath $@)) > $(BUILD)/views_$(word 1,$(subst :, ,$(corner))).log 2>&1 \
	  || { tail -20 $(BUILD)/views_$(word 1,$(subst :, ,$(corner))).log; exit 1; }$(newline))
	$(if $(filter final,$(VIEW_STAGE)),cp $(RESULTS)/6_final.spef $(OUT)/$(NAME).spef)
	$(if $(filter final,$(VIEW_STAGE)),cp $(RESULTS)/6_final.sdc $(OUT)/$(NAME).sdc)

# Insertion delay and skew of the routed level's tree, one corner a
# session, against the skew budget of the specification; the SDC keeps its
# driving cells but not the slow library's name. It runs on every call, so
# that a changed budget is judged at once.
CLOCK_SPREAD_LIMIT_PS ?= 50
CLOCK_PORT_LIMIT_PS ?= 25

clock-report: $(OUT)/clock_tree.txt

$(OUT)/clock_tree.txt: $(OUT)/final.def flow/common/clock_report.tcl FORCE
	@echo "clock report: $(NAME)"
	sed -e 's/-library [^ ]* //' $(RESULTS)/6_final.sdc > $(RESULTS)/clock.sdc
	rm -f $@.tmp
	@status=0; $(foreach corner,slow fast,$(ORFS) run RUN_SCRIPT=$(abspath flow/common/clock_report.tcl) \
	  CORNERS=$(corner) REPORT_DB=6_final.odb REPORT_SDC=clock.sdc REPORT_SPEF=$(abspath $(RESULTS)/6_final.spef) \
	  CLOCK_SPREAD_LIMIT_PS=$(CLOCK_SPREAD_LIMIT_PS) CLOCK_PORT_LIMIT_PS=$(CLOCK_PORT_LIMIT_PS) \
	  REPORT_FILE=$(abspath $@.tmp) > $(BUILD)/clock_$(corner).log 2>&1 || status=1;) \
	grep -hE "Clock report:|FAIL|Error" $(BUILD)/clock_slow.log $(BUILD)/clock_fast.log; \
	test $$status -eq 0
	mv $@.tmp $@

# Checks of the placed design
flow-check: $(OUT)/placed.def
	@echo "flow check: $(NAME)"
	$(ORFS) run RUN_SCRIPT=$(abspath flow/common/flow_check.tcl) CHECK_DB=3_place.odb \
	  CHECK_SDC=$(abspath $(SDC))

# Timing by path kind, a trial global route with its congestion map, and a
# picture of the placed level
report: $(OUT)/placed.def
	@echo "report: $(NAME)"
	@mkdir -p $(BUILD)/report
	$(ORFS) run RUN_SCRIPT=$(abspath flow/common/timing_report.tcl) \
	  REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_FILE=$(abspath $(OUT)/placed_timing.rpt)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/common/congestion.tcl) \
	  REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_CONGESTION=$(abspath $(BUILD)/report/congestion.rpt) \
	  > $(BUILD)/report/congestion.log 2>&1
	@grep -A11 "Final congestion report" $(BUILD)/report/congestion.log
	CONGESTION_REPORT=$(BUILD)/report/congestion.rpt CONGESTION_DEF=$(OUT)/placed.def \
	  CONGESTION_PNG=$(abspath $(OUT)/congestion.png) \
	  $(PYTHON) flow/common/congestion.py
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(OUT)/placed.def PICTURE_PNG=$(abspath $(OUT)/placed.png) \
	  $(PYTHON) flow/common/picture.py

equivalence: $(OUT)/placed.def
	@echo "equivalence: $(NAME) placed netlist against the RTL"
	$(EQUIVALENCE)

floorplan-check: $(OUT)/placed.def
	@echo "floorplan check: $(NAME)"
	CHECK_DEF=$(OUT)/placed.def CHECK_CONFIG=$(CONFIG) CHECK_LEFS="$(LEFS)" \
	  CHECK_LISTED=tests/floorplan_listed $(OPENROAD) tests/floorplan_check.tcl

# Project tests
TESTS := test-floorplan-cases test-scheduler test-reset-x

test: $(TESTS)

# Floorplan check on inputs that must fail
test-floorplan-cases: placed-partition
	CHECK_DEF=build/xbs_group/out/placed.def CHECK_CONFIG=flow/xbs_group/config.mk \
	  CHECK_LEFS="$(LEFS)" CHECK_LISTED=tests/floorplan_listed CHECK_WORK=build/tests \
	  $(OPENROAD) tests/cases/floorplan_bad_inputs.tcl

placed-partition:
	@$(MAKE) --no-print-directory NAME=xbs_group place

# Scheduler against the reference model; the command comes with the testbench
SCHEDULER_TEST ?=
test-scheduler:
	$(if $(strip $(SCHEDULER_TEST)),$(SCHEDULER_TEST),@echo "test-scheduler: no command yet"; exit 1)

# Spare grants of the final revision's reference model on the R15 pattern
# from random pointer starts, with the uniform and permutation figures
SPARE_STARTS_TEST ?=
test-spare-starts:
	@test "$(REVISION)" = final || { echo "test-spare-starts: the study is part of the final revision, run it with REVISION=final"; exit 1; }
	$(if $(strip $(SPARE_STARTS_TEST)),$(SPARE_STARTS_TEST),@echo "test-spare-starts: no command yet"; exit 1)

# Control outputs of the plane known from reset on
RESET_X_TEST ?=
test-reset-x:
	$(if $(strip $(RESET_X_TEST)),$(RESET_X_TEST),@echo "test-reset-x: no command yet"; exit 1)

# Protocol models
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# Continuous integration. The final revision's bench, mutants and coverage
# are left to make signoff, since they would add about 9 minutes to the 19
# that CI takes; its patches and design descriptions are checked here.
CI_STEPS := \
  "signoff run signoff/xbs_group.toml --only lock,design,bench,mutants,coverage -j $(THREADS)" \
  "signoff run signoff/xbs_plane.toml --only lock,design,bench,mutants,coverage -j $(THREADS)" \
  "$(MAKE) final-source" \
  "signoff run signoff/xbs_group_final.toml --only lock,design -j $(THREADS)" \
  "signoff run signoff/xbs_plane_final.toml --only lock,design -j $(THREADS)" \
  "$(MAKE) NAME=xbs_group place" \
  "$(MAKE) NAME=xbs_group flow-check" \
  "$(MAKE) NAME=xbs_group equivalence" \
  "signoff run signoff/xbs_group.toml --early build/xbs_group/out/placed.def" \
  "$(MAKE) NAME=xbs_group views VIEW_STAGE=cts" \
  "$(MAKE) NAME=xbs_plane synth" \
  "signoff run signoff/xbs_plane.toml --early build/xbs_plane/out/synth.v" \
  "$(MAKE) NAME=xbs_group floorplan-check" \
  "$(MAKE) test" \
  "$(MAKE) NAME=xbs_plane place" \
  "$(MAKE) test-own-check-cases CHECK_STAGE=placed"

# Whole sign-off: every level of both revisions from the committed files to
# GDS, the sign-off command on each, then the own checks. A partition is
# signed off before the top, which reads its run, and the base revision
# before the final one, whose frozen pins and outline are the base's.
# The router's results follow its thread count, so each level is laid out
# with the count of its signed-off layout (runs 036 and 047)
LAYOUT_THREADS.xbs_group := 4
LAYOUT_THREADS.xbs_plane := 12
REVISIONS := base final
SIGNOFF_CONFIG.base = signoff/$(1).toml
SIGNOFF_CONFIG.final = signoff/$(1)_final.toml
# make -n runs every recipe line that holds $(MAKE), so the sign-off runs
# are only printed then; otherwise a dry run would start whole sign-offs
SIGNOFF_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo signoff run,signoff run)
# Further options of the sign-off runs, such as --record after a change
# that moves the recorded figures
SIGNOFF_ARGS ?=

signoff:
	@status=0; \
	$(foreach revision,$(REVISIONS),echo "signoff: $(revision) revision"; \
	$(MAKE) REVISION=$(revision) NAME=xbs_group THREADS=$(LAYOUT_THREADS.xbs_group) final views || exit 1; \
	$(MAKE) REVISION=$(revision) NAME=xbs_group clock-report || status=1; \
	$(SIGNOFF_RUN) $(call SIGNOFF_CONFIG.$(revision),xbs_group) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) REVISION=$(revision) NAME=xbs_plane THREADS=$(LAYOUT_THREADS.xbs_plane) final views || exit 1; \
	$(SIGNOFF_RUN) $(call SIGNOFF_CONFIG.$(revision),xbs_plane) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) REVISION=$(revision) own-checks || status=1; ) \
	exit $$status

# Hand-off views of both revisions and both levels: GDS, netlist and DEF of
# the final stage, then the abstract, the timing views, parasitics and SDC
handoff:
	$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS), \
	  $(MAKE) REVISION=$(revision) NAME=$(level) THREADS=$(LAYOUT_THREADS.$(level)) final views$(newline)))

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if sh -c "$$step"; then result=passed; passed=$$((passed + 1)); else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "ci: $$result after $$(( $$(date +%s) - start )) s: $$step"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(BUILD)

