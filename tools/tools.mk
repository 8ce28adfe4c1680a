# Tools of the flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQCHECK_EXE ?= eqcheck
SIM_EXE ?= poppy

# Scheduler unit test against the reference model
SCHEDULER_TEST = $(SIM_EXE) sim -f tests/sched/files.f --top xbs_scheduler_tb --seed 1

# Plane control outputs after reset
RESET_X_TEST = $(SIM_EXE) sim -f tests/reset_x/files.f --top xbs_plane_reset_tb --threads $(THREADS)

# The stock flow runs its layout steps in the router
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE)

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
