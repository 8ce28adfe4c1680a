# Own sign-off checks

# Each level's final layout is read by default. CHECK_STAGE=placed takes the
# placed one while no routed level exists. REVISION=final checks the final
# revision's layouts and sign-off runs.
REVISION_BUILD.base := build
REVISION_BUILD.final := build/final
REVISION_SUFFIX.base :=
REVISION_SUFFIX.final := _final
CHECKS_WORK ?= $(REVISION_BUILD.$(REVISION))/checks
CHECK_STAGE ?= final
LEVEL_OUT.xbs_group ?= $(REVISION_BUILD.$(REVISION))/xbs_group/out
LEVEL_OUT.xbs_plane ?= $(REVISION_BUILD.$(REVISION))/xbs_plane/out
NETLIST.xbs_group ?= $(LEVEL_OUT.xbs_group)/$(CHECK_STAGE).v
NETLIST.xbs_plane ?= $(LEVEL_OUT.xbs_plane)/$(CHECK_STAGE).v
LAYOUT.xbs_group ?= $(LEVEL_OUT.xbs_group)/$(CHECK_STAGE).def
LAYOUT.xbs_plane ?= $(LEVEL_OUT.xbs_plane)/$(CHECK_STAGE).def
SIGNOFF_OUT.xbs_group ?= build/signoff/xbs_group$(REVISION_SUFFIX.$(REVISION))
SIGNOFF_OUT.xbs_plane ?= build/signoff/xbs_plane$(REVISION_SUFFIX.$(REVISION))

CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_MACROS := fakeram_256x128 fakeregfile_128x64 fakeram7_128x64
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)
CELL_MODELS = $(PYTHON) $(SOURCE)tests/scan_shift/cell_models.py --kit $(CHECK_PLATFORM)/verilog/stdcell --out $(1)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: scan-shift flat-timing latency utilization channels threshold ir-top ir-sum own-checks \
  test-own-check-cases

# Scan shift through every chain of a level's netlist. The trace gives each
# chain's length and polarity, and the simulation must agree.
SCAN_CHAINS.xbs_group := 4
SCAN_CHAINS.xbs_plane := 20
SCAN_NETLISTS.xbs_group = $(NETLIST.xbs_group)
SCAN_NETLISTS.xbs_plane = $(NETLIST.xbs_plane) $(NETLIST.xbs_group)
SCAN_MODELS.xbs_group := $(SOURCE)sim/fakeram_256x128.sv $(SOURCE)sim/fakeregfile_128x64.sv
SCAN_MODELS.xbs_plane := $(SCAN_MODELS.xbs_group) $(SOURCE)sim/fakeram7_128x64.sv
SCAN_NETLISTS ?= $(SCAN_NETLISTS.$(NAME))
SCAN_MODELS = $(SCAN_MODELS.$(NAME))
SCAN_WORK ?= $(CHECKS_WORK)/scan_shift/$(NAME)

scan-shift:
	@echo "scan shift: $(NAME), $(SCAN_NETLISTS)"
	@rm -rf $(SCAN_WORK) && mkdir -p $(SCAN_WORK)
	@$(call CELL_MODELS,$(SCAN_WORK)/cells)
	@status=0; \
	$(PYTHON) $(SOURCE)tests/scan_shift/chain_trace.py --top $(NAME) --chains $(SCAN_CHAINS.$(NAME)) \
	  --plusargs $(SCAN_WORK)/chains.f $(SCAN_NETLISTS) || status=1; \
	$(SCAN_SHIFT_SIM) || status=1; \
	exit $$status

# Flat timing of the plane with its partitions, one corner a session: setup
# at the slow corner, hold at the fast one. Each level's netlist and
# parasitics come from its sign-off run, and the top's own figure from the
# plane's report.
FLAT_CORNER ?= slow
FLAT_CHECK.slow := setup
FLAT_CHECK.fast := hold
FLAT_KIT_CORNER.slow := SS
FLAT_KIT_CORNER.fast := FF
FLAT_KIT := $(FLAT_KIT_CORNER.$(FLAT_CORNER))
FLAT_LIBS = $(foreach vt,R L SL,$(foreach file,AO_$(vt)VT_$(FLAT_KIT)_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(FLAT_KIT)_nldm_220122.lib.gz OA_$(vt)VT_$(FLAT_KIT)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(FLAT_KIT)_nldm_220123.lib SIMPLE_$(vt)VT_$(FLAT_KIT)_nldm_211120.lib.gz, \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(file))) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)
FLAT_GROUP_NETLIST ?= $(SIGNOFF_OUT.xbs_group)/layout/final.v
FLAT_PLANE_NETLIST ?= $(SIGNOFF_OUT.xbs_plane)/layout/final.v
FLAT_GROUP_SPEF ?= $(SIGNOFF_OUT.xbs_group)/parasitics/$(FLAT_KIT).spef
FLAT_PLANE_SPEF ?= $(SIGNOFF_OUT.xbs_plane)/parasitics/$(FLAT_KIT).spef
FLAT_PARASITICS ?= spef
FLAT_CLOCKS ?= propagated
FLAT_PATHS ?= 10
FLAT_SDC ?= $(firstword $(wildcard $(SOURCE)constraints/xbs_plane.sdc) constraints/xbs_plane.sdc)
FLAT_TOP_FIGURE = $(FLAT_CHECK.$(FLAT_CORNER))_slack_func_$(FLAT_KIT)_ns
FLAT_TOP_SLACK_NS ?= $(shell $(PYTHON) $(SOURCE)tests/checks/report_figure.py $(SIGNOFF_OUT.xbs_plane)/report.json $(FLAT_TOP_FIGURE))

flat-timing:
	@echo "flat timing: $(FLAT_CORNER) corner"
	@FLAT_CORNER=$(FLAT_CORNER) FLAT_LEFS="$(CHECK_LEFS)" FLAT_LIBS="$(FLAT_LIBS)" \
	  FLAT_GROUP_NETLIST=$(FLAT_GROUP_NETLIST) FLAT_PLANE_NETLIST=$(FLAT_PLANE_NETLIST) \
	  FLAT_GROUP_SPEF=$(FLAT_GROUP_SPEF) FLAT_PLANE_SPEF=$(FLAT_PLANE_SPEF) \
	  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PATHS=$(FLAT_PATHS) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_TOP_SLACK_NS="$(FLAT_TOP_SLACK_NS)" \
	  $(FLAT_TIMING) $(SOURCE)tests/flat_timing/flat_timing.tcl

# Grant to first egress beat of lone cells, on the plane's netlist with its
# partitions
LATENCY_NETLISTS ?= $(NETLIST.xbs_plane) $(NETLIST.xbs_group)
LATENCY_MODELS := $(SCAN_MODELS.xbs_plane)
LATENCY_WORK ?= $(CHECKS_WORK)/latency

latency:
	@echo "latency: $(LATENCY_NETLISTS)"
	@rm -rf $(LATENCY_WORK) && mkdir -p $(LATENCY_WORK)
	@$(call CELL_MODELS,$(LATENCY_WORK)/cells)
	@for netlist in $(LATENCY_NETLISTS); do \
	  test -f $$netlist || { echo "latency: FAIL: $$netlist is missing"; exit 1; }; \
	done
	$(LATENCY_SIM)

# Partition utilization in the final outline, measured as the outline was
# sized, with the synthesized cells and scan flops and the taps over the
# core less the macros
# about 55% for the final revision, whose logic grows by about 8% in the
# base revision's outline
UTILIZATION_TARGET.base := 51
UTILIZATION_TARGET.final := 55
UTILIZATION_TARGET ?= $(UTILIZATION_TARGET.$(REVISION))
UTILIZATION_TOLERANCE ?= 1
UTILIZATION_LAYOUT ?= $(LAYOUT.xbs_group)
UTILIZATION_NETLIST ?= $(LEVEL_OUT.xbs_group)/synth.v

utilization:
	@$(PYTHON) $(SOURCE)tests/checks/utilization.py --def $(UTILIZATION_LAYOUT) --netlist $(UTILIZATION_NETLIST) \
	  --top xbs_group --config flow/xbs_group/config.mk --target $(UTILIZATION_TARGET) \
	  --tolerance $(UTILIZATION_TOLERANCE) --lefs $(CHECK_LEFS)

# Channels between the four partitions at the plane
CHANNEL_LIMIT := 12
CHANNELS_LAYOUT ?= $(LAYOUT.xbs_plane)
GROUP_LEF ?= $(LEVEL_OUT.xbs_group)/xbs_group.lef

channels:
	@$(PYTHON) $(SOURCE)tests/checks/channels.py --def $(CHANNELS_LAYOUT) --partition xbs_group --count 4 \
	  --limit $(CHANNEL_LIMIT) --lefs $(CHECK_LEFS) $(GROUP_LEF)

# SLVT share of the cells, of the partition and of the whole plane
SLVT_LIMIT := 25

threshold:
	@$(PYTHON) $(SOURCE)tests/checks/threshold_share.py --limit $(SLVT_LIMIT) --lefs $(CHECK_LEFS) $(GROUP_LEF) \
	  --level xbs_group $(LAYOUT.xbs_group) --level xbs_plane $(LAYOUT.xbs_plane)

# Static IR drop of the top, with each partition's power spread over the
# crossings of its M6 pins with the top's M7 straps, at the power of the
# partition's sign-off run and in proportion to the current of each pin in
# that run's drop analysis. The top's own cells take their workload power
# from the plane's sign-off run. It stands in for the sign-off's drop of
# the top, which puts each partition's whole current on its centre column.
# The top's share of the drop, as the specification's limits give it
IR_TOP_LIMIT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/xbs_plane.limits.toml)
IR_TOP_MACRO_MW := $(shell sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *= *\([^ #]*\).*/\1 \2/p' signoff/xbs_plane.limits.toml)
IR_TOP_VOLTS := 0.7
IR_TOP_LAYOUT ?= $(LAYOUT.xbs_plane)
IR_TOP_PARTITION_MW ?= $(shell $(PYTHON) $(SOURCE)tests/checks/report_figure.py $(SIGNOFF_OUT.xbs_group)/report.json power_mw)
IR_TOP_PIN_CURRENTS ?= $(SIGNOFF_OUT.xbs_group)/ir
IR_TOP_POWER_TABLE ?= $(SIGNOFF_OUT.xbs_plane)/power/instances.tsv
IR_TOP_WORK ?= $(CHECKS_WORK)/ir_top
IR_TOP_LIBS = $(foreach vt,R L SL,$(foreach file,AO_$(vt)VT_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_TT_nldm_220122.lib.gz OA_$(vt)VT_TT_nldm_211120.lib.gz \
  SEQ_$(vt)VT_TT_nldm_220123.lib SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz, \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(file))) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib) $(LEVEL_OUT.xbs_group)/xbs_group_typ.lib

ir-top:
	@IR_TOP_LEFS="$(CHECK_LEFS) $(GROUP_LEF)" IR_TOP_LIBS="$(IR_TOP_LIBS)" IR_TOP_DEF=$(IR_TOP_LAYOUT) \
	  IR_TOP_RC=$(CHECK_PLATFORM)/setRC.tcl IR_TOP_PARTITION=xbs_group \
	  IR_TOP_PARTITION_MW="$(IR_TOP_PARTITION_MW)" IR_TOP_PIN_CURRENTS=$(IR_TOP_PIN_CURRENTS) \
	  IR_TOP_POWER_TABLE=$(IR_TOP_POWER_TABLE) IR_TOP_MACRO_MW="$(IR_TOP_MACRO_MW)" IR_TOP_LIMIT=$(IR_TOP_LIMIT) \
	  IR_TOP_VOLTS=$(IR_TOP_VOLTS) IR_TOP_WORK=$(IR_TOP_WORK) $(IR_TOP_ANALYSIS) $(SOURCE)tests/checks/ir_top.tcl

# Static IR drop of both levels together, on each rail: the partition's
# from its sign-off run, the top's from the check above
IR_LIMIT := 3
IR_REPORTS ?= $(SIGNOFF_OUT.xbs_group)/report.json $(IR_TOP_WORK)/drops.json

ir-sum:
	@$(PYTHON) $(SOURCE)tests/checks/ir_sum.py --limit $(IR_LIMIT) $(IR_REPORTS)

# Every own check, each run to its end
OWN_CHECKS := "scan-shift NAME=xbs_group" "scan-shift NAME=xbs_plane" "flat-timing FLAT_CORNER=slow" \
  "flat-timing FLAT_CORNER=fast" latency utilization channels threshold ir-top ir-sum

own-checks:
	@passed=0; failed=0; for check in $(OWN_CHECKS); do \
	  if $(CHECKS_MAKE) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own checks: FAILED: $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# Each check against inputs that must fail
CASES_WORK ?= $(CHECKS_WORK)/cases

test-own-check-cases:
	@$(PYTHON) tests/cases/own_check_bad_inputs.py --make "$(CHECKS_MAKE)" \
	  --work $(CASES_WORK) --stage $(CHECK_STAGE)
