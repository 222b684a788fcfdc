# Tool commands

THREADS ?= 4
SYNTH_EFFORT ?= medium
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := $(SYNTH) tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1)

# Place and route
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)
PNR_VERSION := $(shell $(firstword $(PNR)) --version 2>&1)

# Simulator
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>&1)

# Equivalence checker
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>&1)

# Slow-corner libraries for the equivalence job
ASAP7_SS_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORY_LIBS := $(foreach master,fakeram_256x128 fakeregfile_128x64 fakeram7_64x28,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

# equivalence LEVEL, NETLIST, FOLDER, CLOCKS, RTL FILES, STAGES FOLDER
#
# The checker refuses inputs in its working folder and paths through a
# link, so the job runs in the resolved folder with its inputs one below.
# The scan outputs leave the reference and the netlist copy because the
# RTL ties them low, and scan_en is held at 0. The recipe fails unless
# every compare point is proved: an undecided point fails it as a
# difference does.
define equivalence
	@rm -rf $(3) && mkdir -p $(3)/in
	@echo "equivalence: reference of $(1) from the RTL"
	@$(SYNTH) ref --top $(1) $(if $(filter tdoa_top,$(1)),--blackbox tdoa_panel) \
	  $(foreach lib,$(ASAP7_SS_LIBS) $(MEMORY_LIBS),--lib $(lib)) --ignore-assertions \
	  --remove-port scan_out --threads $(THREADS) -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(5) > $(3)/ref.log 2>&1 || \
	  { tail -20 $(3)/ref.log; echo "equivalence: FAIL, no reference"; exit 1; }
	@python3 tools/equivalence_job.py write --top $(1) --netlist $(2) --folder $(3) --stages $(6) \
	  $(foreach clock,$(4),--clock $(clock)) --constant scan_en=0 --remove-port scan_out \
	  $(foreach lib,$(ASAP7_SS_LIBS) $(MEMORY_LIBS),--lib $(lib)) --ignore-cell 'TAPCELL*' \
	  --threads $(THREADS) --budget 1800 || { echo "equivalence: FAIL, no job"; exit 1; }
	@echo "equivalence: $(2) against the reference, $(THREADS) threads"
	@python3 tools/equivalence_job.py check --checker "$(EQUIV)" --top $(1) --netlist $(2) --folder $(3)
endef
