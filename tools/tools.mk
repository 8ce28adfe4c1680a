# Tools of the flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQCHECK_EXE ?= eqcheck
SIM_EXE ?= poppy

# Scheduler unit test against the reference model, in the revision's source
SCHEDULER_TEST = cd ./$(SOURCE) && $(SIM_EXE) sim -f tests/sched/files.f --top xbs_scheduler_tb --seed 1 --threads $(THREADS)

# Reference model alone on the R15 pattern from random pointer starts, final revision
SPARE_STARTS_TEST = cd ./$(SOURCE) && $(SIM_EXE) sim -f tests/sched/spare_starts.f --top xbs_spare_starts_tb --seed 1 --threads 1

# Plane control outputs after reset
RESET_X_TEST = cd ./$(SOURCE) && $(SIM_EXE) sim -f tests/reset_x/files.f --top xbs_plane_reset_tb --threads $(THREADS)

# The stock flow runs its layout steps in the router. A level whose flow
# file sets ESTIMATE_BY_RULES has its estimates follow the kit's extraction
# rules (tools/estimate_rules.tcl, from flow/common/set_rc.tcl). Its repair buffers
# nets into and over hardened blocks against crosstalk, which no limit of
# the design asks for; at the plane's global route that took 10,000
# buffers in 9,008 nets (RSZ-9972), so those cures are off.
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE) PRE_GLOBAL_PLACE_TCL=$(abspath tools/place_parts.tcl) \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/route_parts.tcl) ESTIMATE_RULES_TCL=$(abspath tools/estimate_rules.tcl)

# Synthesis of one level; tools/synth.tcl reads these settings
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_LOG = $(BUILD)/synth/synth.log

define SYNTHESIZE
@SYNTH_TOP=$(NAME) SYNTH_RTL="$(RTL)" SYNTH_BLACKBOXES="$(BLACKBOXES)" \
  SYNTH_LIBS="$(LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
  SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=/opt/signoff THREADS=$(THREADS) \
  SYNTH_OUT=$(abspath $@) SYNTH_REPORTS=$(abspath $(BUILD)/synth) \
  $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(SYNTH_LOG) 2>&1 \
  || { tail -30 $(SYNTH_LOG); exit 1; }
@grep -E "FLOW-040|PROOF-001" $(SYNTH_LOG)
endef

# Equivalence of the placed netlist with the RTL, in shift-free mode: the
# scan outputs leave both designs and scan_en is held at 0. The checker
# refuses paths through links, so it runs in the real folder.
EQ_WORK = $(BUILD)/equivalence
EQ_JOB := tools/eqcheck/job.yaml.in
EQ_LOG = $(EQ_WORK)/eqcheck.log

define EQUIVALENCE
@rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in
@$(SYNTH_EXE) ref --top $(NAME) $(foreach lib,$(LIBS),--lib $(lib)) \
  $(foreach box,$(BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
  --findings $(EQ_WORK)/in/ref.found -o $(EQ_WORK)/in/ref.v $(RTL) > $(EQ_WORK)/ref.log 2>&1 \
  || { tail -20 $(EQ_WORK)/ref.log; exit 1; }
@perl tools/eqcheck/drop_port.pl $(NAME) scan_out < $(OUT)/placed.v > $(EQ_WORK)/in/placed.v
@cp -r $(BUILD)/synth/stages $(EQ_WORK)/in/stages
@sed -e 's|@TOP@|$(NAME)|g' -e 's|@THREADS@|$(THREADS)|g' \
  -e 's|@LIBS@|$(foreach lib,$(LIBS),"$(lib)",)|' -e 's|,\]|]|' $(EQ_JOB) > $(EQ_WORK)/job.yaml
@cd $$(realpath $(EQ_WORK)) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# Shift through every scan chain of a level's netlist, after the trace has
# given each chain's length and polarity
SCAN_SHIFT_SIM = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps -f $(SCAN_WORK)/cells/cells.f \
  -f $(SCAN_WORK)/chains.f $(SCAN_MODELS) $(SCAN_NETLISTS) $(SOURCE)tests/scan_shift/scan_shift_checker.sv \
  $(SOURCE)tests/scan_shift/$(NAME)_scan_tb.sv --top $(NAME)_scan_tb --threads $(THREADS)

# Lone cells through the plane's netlist, grant to first egress beat
LATENCY_SIM = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps -f $(LATENCY_WORK)/cells/cells.f \
  $(LATENCY_MODELS) $(LATENCY_NETLISTS) $(SOURCE)tests/latency/xbs_plane_latency_tb.sv \
  --top xbs_plane_latency_tb --threads $(THREADS)

# Flat timing across the levels, in the router's timer
FLAT_TIMING = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)

# Static drop of the top with distributed partition loads
IR_TOP_ANALYSIS = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)

# The router's own commands that have a routed layout take on a new
# netlist and repair it on extracted wires, for the final revision's routed
# ECO (flow/xbs_group/eco_route.tcl)
ECO_HOOKS := tools/netlist_eco.tcl tools/routed_repair.tcl
ECO_TOOLS = NETLIST_ECO_TCL=$(abspath tools/netlist_eco.tcl) ROUTED_REPAIR_TCL=$(abspath tools/routed_repair.tcl)

# The router's extraction keeps no parasitics of a layout with faults
# between nets; the final stage's hooks have it extract such a layout with
# the faults kept (tools/extraction_faults.tcl)
FINAL_HOOKS := tools/extraction_faults.tcl
FINAL_TOOLS = EXTRACTION_FAULTS_TCL=$(abspath tools/extraction_faults.tcl)
