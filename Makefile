# Lovebird-TDOA build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD_ROOT ?= build
LEVELS := tdoa_panel tdoa_top
STAGES := floorplan pdn scan place cts route trim eco recover finish
CORNERS := SS TT FF

# Extraction of the routed stages
# OpenROAD's extractor, which sign-off runs, reads each routed stage's DEF.
EXTRACT := openroad -no_init -no_splash -exit -threads $(THREADS)
EXTRACT_VERSION := $(shell openroad -version 2>&1)

# Stage that each stage reads
PREVIOUS_floorplan := synth
PREVIOUS_pdn := floorplan
PREVIOUS_scan := pdn
PREVIOUS_place := scan
PREVIOUS_cts := place
PREVIOUS_route := cts
PREVIOUS_trim := route
PREVIOUS_eco := trim
PREVIOUS_recover := eco
PREVIOUS_finish := recover

# Inputs of a stage beside its script
INPUTS_finish := scripts/merge_gds.py

# Sources
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_PANEL := $(sort $(wildcard rtl/panel/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL_tdoa_panel := $(RTL_COMMON) $(RTL_PANEL)
RTL_tdoa_top := $(RTL_COMMON) $(RTL_PANEL) $(RTL_TOP)

CLOCKS_tdoa_panel := core_clk pnl_clk ring_clk
CLOCKS_tdoa_top := core_clk pnl_clk0 pnl_clk1 pnl_clk2 pnl_clk3 ring_clk

# Every file in flow/ that is neither a stage nor a level's settings is
# read by every stage.
STAGE_SCRIPTS := $(addprefix flow/,$(addsuffix .tcl,$(STAGES) abstract))
LEVEL_SCRIPTS := $(addprefix flow/,$(addsuffix .tcl,$(LEVELS)))
FLOW_COMMON := $(filter-out $(STAGE_SCRIPTS) $(LEVEL_SCRIPTS),$(sort $(wildcard flow/*.tcl)))

# A stage is redone when the content of its inputs changes, not their
# dates. Its key file holds a hash of its input files, of the words given
# and of the key of the stage before it, and is rewritten only when that
# hash changes. The stage's output depends on the key file alone.
#
# key FILE, INPUTS, WORDS
define key
$(shell mkdir -p $(dir $(1)) && \
  hash=$$( { echo '$(3)'; sha256sum $(2) 2>&1; } | sha256sum | cut -c1-64) && \
  { [ "$$(cat $(1) 2>/dev/null)" = "$$hash" ] || echo "$$hash" > $(1); })
endef

# Keys of one level. The top's synthesis reads the partition's timing
# view, so its key follows the partition's abstract.
define level_keys
$(call key,$(BUILD_ROOT)/$(1)/synth.key,$(RTL_$(1)) tools/synth.tcl $(wildcard constraints/$(1).*sdc) \
  $(if $(filter tdoa_top,$(1)),$(BUILD_ROOT)/tdoa_panel/abstract.key),$(SYNTH_SCRIPT) $(SYNTH_VERSION) $(SYNTH_EFFORT))
$(call key,$(BUILD_ROOT)/$(1)/floorplan.key,$(BUILD_ROOT)/$(1)/synth.key flow/floorplan.tcl flow/$(1).tcl $(FLOW_COMMON),$(PNR) $(PNR_VERSION) $(EXTRACT) $(EXTRACT_VERSION))
$(foreach stage,$(filter-out floorplan,$(STAGES)),\
  $(call key,$(BUILD_ROOT)/$(1)/$(stage).key,$(BUILD_ROOT)/$(1)/$(PREVIOUS_$(stage)).key flow/$(stage).tcl $(INPUTS_$(stage)),))
$(call key,$(BUILD_ROOT)/$(1)/abstract.key,$(BUILD_ROOT)/$(1)/finish.key flow/abstract.tcl,)
$(call key,$(BUILD_ROOT)/$(1)/netlist.key,$(BUILD_ROOT)/$(1)/place.key scripts/write_netlist.tcl,)
$(call key,$(BUILD_ROOT)/$(1)/equivalence.key,$(BUILD_ROOT)/$(1)/netlist.key tools/equivalence_job.py tools/tools.mk,$(EQUIV_VERSION))
endef

# Synthesis, netlist and equivalence of one level
define level_rules
$(BUILD_ROOT)/$(1)/synth.v: $(BUILD_ROOT)/$(1)/synth.key $(if $(filter tdoa_top,$(1)),| $(BUILD_ROOT)/tdoa_panel/abstract.done)
	@echo "== $(1): synthesis"
	rm -rf $(BUILD_ROOT)/$(1)/stages
	LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SDC=constraints/$(1).func.sdc \
	  RTL_FILES="$(RTL_$(1))" $(SYNTH_SCRIPT) > $(BUILD_ROOT)/$(1)/synth.log 2>&1 || \
	  { tail -40 $(BUILD_ROOT)/$(1)/synth.log; exit 1; }
	grep -h "^synth:" $(BUILD_ROOT)/$(1)/synth.log

$(BUILD_ROOT)/$(1)/place.v: $(BUILD_ROOT)/$(1)/netlist.key | $(BUILD_ROOT)/$(1)/place.odb
	@echo "== $(1): netlist of the placed design"
	LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) STAGE=place $(PNR) scripts/write_netlist.tcl > $(BUILD_ROOT)/$(1)/place_netlist.log 2>&1 || \
	  { tail -20 $(BUILD_ROOT)/$(1)/place_netlist.log; exit 1; }

$(BUILD_ROOT)/$(1)/equivalence.pass: $(BUILD_ROOT)/$(1)/equivalence.key | $(BUILD_ROOT)/$(1)/place.v
	@echo "== $(1): equivalence of the placed netlist with the RTL"
	rm -f $$@
	$(call equivalence,$(1),$(BUILD_ROOT)/$(1)/place.v,$(BUILD_ROOT)/$(1)/equivalence,$(CLOCKS_$(1)),$(RTL_$(1)),$(BUILD_ROOT)/$(1)/stages)
	touch $$@

$(BUILD_ROOT)/$(1)/abstract.done: $(BUILD_ROOT)/$(1)/abstract.key | $(BUILD_ROOT)/$(1)/finish.odb
	rm -f $$@
	for corner in $(CORNERS); do \
	  echo "== $(1): abstract and $$$$corner timing view"; \
	  LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) CORNER=$$$$corner $(PNR) flow/abstract.tcl > $(BUILD_ROOT)/$(1)/abstract_$$$$corner.log 2>&1 || \
	    { tail -20 $(BUILD_ROOT)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done
	touch $$@

.PHONY: $(1)-synth $(1)-equivalence $(1)-abstract
$(1)-synth: $(BUILD_ROOT)/$(1)/synth.v
$(1)-equivalence: $(BUILD_ROOT)/$(1)/equivalence.pass
$(1)-abstract: $(BUILD_ROOT)/$(1)/abstract.done

# The last stage also writes the views
$(1)-finish: $(BUILD_ROOT)/$(1)/abstract.done

# Layout pictures for runs/, drawn by KLayout from a drawing list of the finished database
.PHONY: $(1)-image
$(1)-image: | $(BUILD_ROOT)/$(1)/finish.odb
	LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) DRAWING=$(BUILD_ROOT)/$(1)/layout_image.tsv \
	  $(PNR) scripts/layout_image.tcl > $(BUILD_ROOT)/$(1)/image.log 2>&1 || \
	  { tail -20 $(BUILD_ROOT)/$(1)/image.log; exit 1; }
	for picture in $(1)_layout.png:2000 $(if $(filter tdoa_top,$(1)),$(1)_layout_small.png:900); do \
	  DRAWING=$(BUILD_ROOT)/$(1)/layout_image.tsv IMAGE=runs/$$$${picture%:*} WIDTH=$$$${picture#*:} \
	    QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_image.py >> $(BUILD_ROOT)/$(1)/image.log 2>&1 || \
	    { tail -20 $(BUILD_ROOT)/$(1)/image.log; exit 1; }; \
	done
	grep "^layout image: wrote" $(BUILD_ROOT)/$(1)/image.log
endef

# Place and route stage: LEVEL, STAGE
define stage_rule
$(BUILD_ROOT)/$(1)/$(2).odb: $(BUILD_ROOT)/$(1)/$(2).key | $(BUILD_ROOT)/$(1)/$(if $(filter floorplan,$(2)),synth.v,$(PREVIOUS_$(2)).odb)
	@echo "== $(1): $(2)"
	LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) EXTRACT="$(EXTRACT)" $(PNR) flow/$(2).tcl > $(BUILD_ROOT)/$(1)/$(2).log 2>&1 || \
	  { tail -40 $(BUILD_ROOT)/$(1)/$(2).log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\].* not found" $(BUILD_ROOT)/$(1)/$(2).log || \
	  { echo "$(1) $(2): a constraint matches nothing"; rm -f $(BUILD_ROOT)/$(1)/$(2).odb; exit 1; }

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD_ROOT)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_keys,$(level))))
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# Targets over both levels
.PHONY: all synth ci-flow signoff signoff-1.3 clean
all: synth

synth: $(addsuffix -synth,$(LEVELS))

# The partition through global placement, then its placed netlist against the RTL
ci-flow: tdoa_panel-equivalence

# Releases 1.2 and 1.3: every level from the RTL to GDS, the sign-off command
# on each, then the project's own checks of what the command does not measure.
# Release 1.2 is rebuilt and its views are compared with its manifest; ECO 1
# then starts from the finished 1.2 top. The release run of 1.4 (make signoff,
# in spares/spares.mk) rebuilds both and proves their views instead. The partition's sign-off run starts as soon as it
# is built and runs beside the top's build with half the threads. Both tops'
# runs start only once it has ended, since a top's levels check and its power
# read the partition's finished run; they then run side by side with half the
# threads each. The checks of a level run once its run has ended. Every step
# runs, and the target fails if any of them failed.
SIGNOFF_CHECKS := \
  "python3 scripts/check_floorplan.py tdoa_panel" \
  "python3 scripts/check_floorplan.py tdoa_top" \
  "$(MAKE) --no-print-directory fourstate" \
  "$(MAKE) --no-print-directory scan-flush" \
  "$(MAKE) --no-print-directory trunk-report" \
  "$(MAKE) --no-print-directory pin-order-check" \
  "$(MAKE) --no-print-directory flat-timing" \
  "python3 scripts/ir_total.py --build $(BUILD_ROOT)" \
  "$(MAKE) --no-print-directory tdoa_top-final-equivalence" \
  "$(MAKE) --no-print-directory release-1.2-views"
SIGNOFF_HALF := $(shell echo $$(( ($(THREADS) + 1) / 2 )))
SIGNOFF_LOGS := $(BUILD_ROOT)/signoff-logs

signoff-1.3:
	@status=0; ecobuilt=1; mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory tdoa_panel-finish || status=1; \
	signoff run -j $(SIGNOFF_HALF) signoff/tdoa_panel.toml > $(SIGNOFF_LOGS)/tdoa_panel.log 2>&1 & panel=$$!; \
	$(MAKE) --no-print-directory tdoa_top-finish || status=1; \
	$(MAKE) --no-print-directory eco1 || { status=1; ecobuilt=0; }; \
	wait $$panel || status=1; \
	cat $(SIGNOFF_LOGS)/tdoa_panel.log; \
	signoff run -j $(SIGNOFF_HALF) signoff/tdoa_top.toml > $(SIGNOFF_LOGS)/tdoa_top.log 2>&1 & top=$$!; \
	if [ $$ecobuilt = 1 ]; then \
	  signoff run -j $(SIGNOFF_HALF) signoff/tdoa_top_eco1.toml > $(SIGNOFF_LOGS)/tdoa_top_eco1.log 2>&1 & eco=$$!; \
	else echo "signoff: ECO 1 did not build, so its sign-off was not run"; fi; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/tdoa_top.log; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== signoff: $$check"; \
	  eval $$check || { echo "signoff: FAIL in $$check"; status=1; }; \
	done; \
	if [ $$ecobuilt = 1 ]; then \
	  wait $$eco || status=1; \
	  cat $(SIGNOFF_LOGS)/tdoa_top_eco1.log; \
	  echo "== signoff: project checks of the ECO'd top"; \
	  $(MAKE) --no-print-directory eco1-checks || { echo "signoff: FAIL in the checks of the ECO'd top"; status=1; }; \
	fi; \
	[ $$status = 0 ] && echo "signoff: every level and check passed" || echo "signoff: FAIL"; \
	exit $$status

clean:
	rm -rf $(addprefix $(BUILD_ROOT)/,$(LEVELS))

# Views for chip integration, taken from each level's last stage under the
# level's name. The constraints are written from the final database for
# every mode and corner, because each port budget counts from a clock
# arrival that differs by corner, and every view is then loaded in a fresh
# timing session. Build both levels first; the target writes the top's
# trunk plan itself. The pin
# order is the committed one, checked against the layout. A missing view
# fails the target by name, and the manifest is written only when every view
# is there and loads.
HANDOFF_ROOT ?= $(BUILD_ROOT)/handoff
HANDOFF_MODES := func shift

# The release's views come from the spare ECO's folder, which holds both 1.4 levels.
# HANDOFF_SOURCE=$(BUILD_ROOT)/eco1 writes the views of release 1.3, whose partition is the 1.2
# build, and HANDOFF_SOURCE=$(BUILD_ROOT) those of release 1.2. A level's spare list is a view
# wherever the source has one, and a source of 1.4 must have one.
HANDOFF_SOURCE ?= $(BUILD_ROOT)/spares
HANDOFF_SPARES := $(if $(filter $(BUILD_ROOT)/spares,$(HANDOFF_SOURCE)),1,0)
# The trunk plan names the partition's folder, which for release 1.3 is the 1.2 build itself.
HANDOFF_PANEL := $(if $(filter $(BUILD_ROOT)/eco1,$(HANDOFF_SOURCE)),$(BUILD_ROOT)/tdoa_panel,$(HANDOFF_SOURCE)/tdoa_panel)

.PHONY: handoff
handoff:
	@status=0; \
	$(MAKE) --no-print-directory trunk-plan TRUNK_BUILD=$(HANDOFF_SOURCE)/tdoa_top \
	  TRUNK_PANEL=$(HANDOFF_PANEL) TRUNK_PLAN=$(HANDOFF_SOURCE)/tdoa_top/trunk_plan.txt || status=1; \
	for level in $(LEVELS); do \
	  echo "== $$level: hand-off views from $(HANDOFF_SOURCE)"; \
	  build=$(HANDOFF_SOURCE)/$$level; \
	  out=$(HANDOFF_ROOT)/$$level; \
	  rm -rf $$out && mkdir -p $$out; \
	  views="final.odb:$$level.odb final.def:$$level.def final.gds:$$level.gds $$level.lef:$$level.lef \
	    $(foreach corner,$(CORNERS),$${level}_$(corner).lib:$${level}_$(corner).lib) \
	    final.v:$$level.v final_pg.v:$${level}_pg.v final.spef:$$level.spef"; \
	  if [ $$level = tdoa_top ]; then views="$$views trunk_plan.txt:tdoa_top_trunk_plan.txt"; fi; \
	  if [ $(HANDOFF_SPARES) = 1 ] || [ -f $$build/$${level}_spares.txt ]; then views="$$views $${level}_spares.txt:$${level}_spares.txt"; fi; \
	  for pair in $$views; do \
	    if [ -f $$build/$${pair%%:*} ]; then \
	      cp $$build/$${pair%%:*} $$out/$${pair##*:}; \
	    else \
	      echo "handoff: $$level is missing $$build/$${pair%%:*}"; status=1; \
	    fi; \
	  done; \
	  if python3 scripts/pin_order.py --build $(HANDOFF_SOURCE) --check $$level; then \
	    cp doc/$${level}_pins.csv $$out/; \
	  else \
	    echo "handoff: $$level is missing a pin order that matches the layout in doc/$${level}_pins.csv"; status=1; \
	  fi; \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(CORNERS); do \
	      log=$$build/handoff_sdc_$${mode}_$$corner.log; \
	      LEVEL=$$level BUILD=$$build MODE=$$mode CORNER=$$corner OUTPUT=$$out/$$level.$$mode.$$corner.sdc \
	        $(PNR) scripts/handoff_sdc.tcl > $$log 2>&1 && grep "^handoff sdc: .* wrote" $$log || \
	        { tail -5 $$log; echo "handoff: $$level is missing $$level.$$mode.$$corner.sdc"; status=1; }; \
	    done; \
	  done; \
	  if python3 scripts/scan_chains.py --build $(HANDOFF_SOURCE) --sdc $$out/$$level.shift.SS.sdc $$level; then \
	    cp $$build/scan_chains.txt $$out/$${level}_scan_chains.txt; \
	  else \
	    echo "handoff: $$level is missing $${level}_scan_chains.txt"; status=1; \
	  fi; \
	done; \
	for level in $(LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(CORNERS); do \
	      log=$(HANDOFF_SOURCE)/$$level/handoff_load_$${mode}_$$corner.log; \
	      LEVEL=$$level HANDOFF=$(HANDOFF_ROOT) MODE=$$mode CORNER=$$corner \
	        $(PNR) scripts/handoff_load.tcl > $$log 2>&1 || status=1; \
	      grep "^handoff load: " $$log || { tail -5 $$log; echo "handoff: no load summary in $$log"; status=1; }; \
	    done; \
	  done; \
	done; \
	rm -f $(HANDOFF_ROOT)/MANIFEST; \
	commit=$$(git rev-parse HEAD) || { echo "handoff: no commit to name in the manifest"; status=1; }; \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit with uncommitted changes"; fi; \
	if [ $$status = 0 ]; then \
	  ( cd $(HANDOFF_ROOT) && \
	    { echo "# Written by the handoff target of the Makefile"; \
	      echo "# commit $$commit"; \
	      echo "# views of $(HANDOFF_SOURCE)"; \
	      find $(LEVELS) -type f | sort | xargs sha256sum; } > MANIFEST ) || status=1; \
	fi; \
	[ $$status = 0 ] && echo "handoff: views of every level in $(HANDOFF_ROOT), MANIFEST of commit $$commit" || \
	  echo "handoff: FAIL, no MANIFEST written"; \
	exit $$status

# Release 1.2 rebuilt from the frozen sources, its views against the 1.2 manifest
# The extractor dates each SPEF, so those compare without their date line.
.PHONY: release-1.2-views
release-1.2-views:
	@$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(BUILD_ROOT) HANDOFF_ROOT=$(BUILD_ROOT)/handoff-1.2
	python3 scripts/manifest_check.py $(BUILD_ROOT)/handoff-1.2 --manifest runs/release-1.2.MANIFEST \
	  --undated runs/release-1.2-spef.sha256

# Release 1.3 rebuilt by ECO 1 on the rebuilt 1.2 top, its views against the 1.3 manifest
.PHONY: release-1.3-views
release-1.3-views:
	@$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(BUILD_ROOT)/eco1 HANDOFF_ROOT=$(BUILD_ROOT)/handoff-1.3
	python3 scripts/manifest_check.py $(BUILD_ROOT)/handoff-1.3 --manifest runs/release-1.3.MANIFEST \
	  --undated runs/release-1.3-spef.sha256

# Four-state reset simulation and scan flush
.PHONY: fourstate scan-flush
fourstate:
	BUILD_ROOT=$(BUILD_ROOT) scripts/fourstate.sh

# The flush reads the latest netlist of each level, and scan_en is timed on the finished levels.
scan-flush: $(BUILD_ROOT)/tdoa_panel/place.v $(BUILD_ROOT)/tdoa_top/place.v
	@status=0; \
	python3 scripts/scan_flush.py --build $(BUILD_ROOT) tdoa_panel tdoa_top || status=1; \
	for level in $(LEVELS); do \
	  echo "== $$level: scan_en arrival and transition in shift"; \
	  log=$(BUILD_ROOT)/$$level/scan_enable.log; \
	  LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level $(PNR) scripts/scan_enable.tcl > $$log 2>&1 || status=1; \
	  grep "^scan enable:" $$log; \
	  grep -q "^scan enable: PASS" $$log || status=1; \
	done; \
	[ $$status = 0 ] && echo "scan-flush: PASS" || echo "scan-flush: FAIL"; \
	exit $$status

# Pin order and trunk plan
# Both read what the last build left, so build the levels first. The trunk plan reads one corner
# per session, and the FF session writes the table from both. TRUNK_PLAN=runs/trunk_plan.txt
# writes the committed copy, and BUS_WINDOW="SS low high FF low high" holds the bus stages' flop
# latency to a window in ps.
TRUNK_BUILD ?= $(BUILD_ROOT)/tdoa_top
TRUNK_PANEL ?= $(BUILD_ROOT)/tdoa_panel
TRUNK_PLAN ?= $(TRUNK_BUILD)/trunk_plan.txt

.PHONY: pin-order pin-order-check trunk-plan
pin-order:
	python3 scripts/pin_order.py --build $(BUILD_ROOT) $(LEVELS)

pin-order-check:
	python3 scripts/pin_order.py --build $(BUILD_ROOT) --check $(LEVELS)

trunk-plan:
	@rm -f $(TRUNK_BUILD)/trunk_plan_SS.dict $(TRUNK_BUILD)/trunk_plan_FF.dict
	@for corner in SS FF; do \
	  echo "== tdoa_top: trunk plan at $$corner from $(TRUNK_BUILD)"; \
	  log=$(TRUNK_BUILD)/trunk_plan_$$corner.log; \
	  TOP_BUILD=$(TRUNK_BUILD) PANEL_BUILD=$(TRUNK_PANEL) CORNER=$$corner TRUNK_PLAN=$(TRUNK_PLAN) \
	    $(if $(BUS_WINDOW),BUS_WINDOW="$(BUS_WINDOW)") \
	    $(PNR) scripts/trunk_plan.tcl > $$log 2>&1; status=$$?; \
	  grep "^trunk plan:" $$log; \
	  [ $$status = 0 ] || exit 1; \
	done; \
	grep -q "^trunk plan: PASS" $(TRUNK_BUILD)/trunk_plan_FF.log

# Worst paths by clock and mode
# Each level is read with its own SPEF, the top with the partition's timing view, and the flat top
# with the partitions' netlists and parasitics. SS gives the setup paths and FF the hold paths.
# A part fails like a stage does when a constraint matches nothing.
WORST_PATHS_READINGS := tdoa_panel tdoa_top flat
WORST_PATHS_MODES := func shift
WORST_PATHS_CORNERS := SS FF

.PHONY: worst-paths
worst-paths:
	@status=0; report=$(BUILD_ROOT)/worst_paths.txt; mkdir -p $(BUILD_ROOT)/worst_paths; \
	echo "Written by scripts/worst_paths.tcl through make worst-paths, one part per reading, mode and corner" > $$report; \
	for reading in $(WORST_PATHS_READINGS); do \
	  if [ $$reading = flat ]; then \
	    source="TOP_BUILD=$(BUILD_ROOT)/tdoa_top PANEL_BUILD=$(BUILD_ROOT)/tdoa_panel"; \
	  else \
	    source="LEVEL=$$reading BUILD=$(BUILD_ROOT)/$$reading"; \
	  fi; \
	  for mode in $(WORST_PATHS_MODES); do \
	    for corner in $(WORST_PATHS_CORNERS); do \
	      echo "== worst paths: $$reading reading, $$mode mode at $$corner"; \
	      part=$(BUILD_ROOT)/worst_paths/$${reading}_$${mode}_$$corner; \
	      rm -f $$part.txt; \
	      if env $$source MODE=$$mode CORNER=$$corner WORST_PATHS_REPORT=$$part.txt \
	          $(PNR) scripts/worst_paths.tcl > $$part.log 2>&1 && [ -f $$part.txt ] && \
	          ! grep -E "WARNING STA-[0-9]+\].* not found" $$part.log; then \
	        { echo; cat $$part.txt; } >> $$report; \
	      else \
	        grep "^worst paths: FAIL" $$part.log || tail -5 $$part.log; \
	        { echo; echo "worst paths: FAIL, $$reading reading, $$mode mode at $$corner, see $$part.log"; } >> $$report; \
	        status=1; \
	      fi; \
	    done; \
	  done; \
	done; \
	[ $$status = 0 ] && echo "worst-paths: wrote $$report" || echo "worst-paths: FAIL"; \
	exit $$status

# Equivalence of the top's final netlist with the RTL, with the partitions
# and memories compared at their pins. Like the trunk report it reads what
# the last build left, so build the top first. It fails unless every
# compare point is proved.
.PHONY: tdoa_top-final-equivalence
tdoa_top-final-equivalence:
	@echo "== tdoa_top: equivalence of the final netlist with the RTL"
	$(call equivalence,tdoa_top,$(BUILD_ROOT)/tdoa_top/final.v,$(BUILD_ROOT)/tdoa_top/final_equivalence,$(CLOCKS_tdoa_top),$(RTL_tdoa_top),$(BUILD_ROOT)/tdoa_top/stages)

# Hold buffers of each level by class
HOLD_STAGE ?= finish

.PHONY: hold-buffers
hold-buffers:
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== $$level: hold buffers by class ($(HOLD_STAGE))"; \
	  log=$(BUILD_ROOT)/$$level/hold_buffers_$(HOLD_STAGE).log; \
	  LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level STAGE=$(HOLD_STAGE) \
	    $(PNR) scripts/hold_buffers.tcl > $$log 2>&1 || status=1; \
	  grep "^hold buffers:" $$log; \
	  grep -q "^hold buffers: done" $$log || { echo "hold-buffers: $$level did not finish, see $$log"; status=1; }; \
	done; \
	exit $$status

# Trunk report and flat timing of the finished top
# Both read what the last build left and fail on a missing file, so build the levels first.
# The trunk report reads the partitions' netlists and parasitics by default. TRUNK_SOURCE=view
# reads the top's database with the partition's timing view instead, for a top that is not finished.
TRUNK_SOURCE ?= flat
TRUNK_STAGE ?= finish
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

.PHONY: trunk-report flat-timing
trunk-report:
	@echo "== tdoa_top: trunk report ($(TRUNK_SOURCE))"
	@TOP_BUILD=$(BUILD_ROOT)/tdoa_top PANEL_BUILD=$(BUILD_ROOT)/tdoa_panel TRUNK_SOURCE=$(TRUNK_SOURCE) TRUNK_STAGE=$(TRUNK_STAGE) \
	  $(PNR) scripts/trunk_report.tcl > $(BUILD_ROOT)/tdoa_top/trunk_report.log 2>&1; status=$$?; \
	  sed -n '/^trunk report: .* reading/,$$p' $(BUILD_ROOT)/tdoa_top/trunk_report.log; \
	  grep -q "^trunk report: PASS" $(BUILD_ROOT)/tdoa_top/trunk_report.log && [ $$status = 0 ]

flat-timing:
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "== tdoa_top: flat timing, $$mode mode at $$corner"; \
	    log=$(BUILD_ROOT)/tdoa_top/flat_timing_$${mode}_$$corner.log; \
	    TOP_BUILD=$(BUILD_ROOT)/tdoa_top PANEL_BUILD=$(BUILD_ROOT)/tdoa_panel MODE=$$mode CORNER=$$corner \
	      $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep "^flat timing:" $$log | tail -n +2; \
	    grep -q "^flat timing: PASS" $$log || status=1; \
	  done; \
	done; \
	[ $$status = 0 ] && echo "flat-timing: PASS" || echo "flat-timing: FAIL"; \
	exit $$status

# Power and leakage of each finished level by group and threshold flavour
# The activity is the workload that the sign-off command simulated for the level, so run the
# sign-off first. At the top each partition counts with its own level's reading.
POWER_CORNERS := TT SS

.PHONY: power-groups
power-groups:
	@status=0; \
	for level in $(LEVELS); do \
	  for corner in $(POWER_CORNERS); do \
	    echo "== $$level: power by group at $$corner"; \
	    log=$(BUILD_ROOT)/$$level/power_groups_$$corner.log; \
	    LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level CORNER=$$corner \
	      ACTIVITY=$(BUILD_ROOT)/signoff/$$level/activity/activity.tcl \
	      $(PNR) scripts/power_groups.tcl > $$log 2>&1 || status=1; \
	    grep "^power groups: $$level" $$log; \
	    grep -q "^power groups: done" $$log || { grep "^power groups: FAIL" $$log || tail -5 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status

# DRC on more windows
# Each seed of each level is a sign-off run of the DRC alone in a folder of its own, run side by
# side; the coverage then places every drawn window, those of the full sign-off run included.
DRC_LEVELS ?= $(LEVELS)
DRC_SEEDS ?= 1 2 3 4
DRC_THREADS ?= 2
DRC_ROOT := $(BUILD_ROOT)/signoff-drc

.PHONY: drc-draws drc-coverage
drc-draws:
	@mkdir -p $(DRC_ROOT); \
	for level in $(DRC_LEVELS); do \
	  for seed in $(DRC_SEEDS); do \
	    echo "== $$level: DRC draw with seed $$seed"; \
	    signoff run -j $(DRC_THREADS) signoff/$$level.toml --only drc --seed $$seed \
	      --out $(DRC_ROOT)/$$level-$$seed > $(DRC_ROOT)/$$level-$$seed.log 2>&1 & \
	  done; \
	done; \
	wait; \
	status=0; \
	for level in $(DRC_LEVELS); do \
	  for seed in $(DRC_SEEDS); do \
	    grep -H "drc  \|^SIGNOFF" $(DRC_ROOT)/$$level-$$seed.log | head -2; \
	    grep -q "^PASS  drc" $(DRC_ROOT)/$$level-$$seed.log || status=1; \
	  done; \
	done; \
	exit $$status

drc-coverage:
	@status=0; \
	for level in $(DRC_LEVELS); do \
	  echo "== $$level: DRC windows covered"; \
	  $(PYTHON_EXE) scripts/drc_coverage.py $(BUILD_ROOT)/signoff/$$level $$(ls -d $(DRC_ROOT)/$$level-*/ 2>/dev/null) \
	    $(if $(DRC_REQUIRE),--require $(DRC_REQUIRE)) || status=1; \
	done; \
	exit $$status

# What sets the hold need of each class of hold buffers, and the trunk leaf pairs of the top's
# functional class
.PHONY: hold-causes
hold-causes:
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== $$level: hold causes"; \
	  log=$(BUILD_ROOT)/$$level/hold_causes.log; \
	  LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level $(PNR) scripts/hold_causes.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^hold causes: .*endpoints, /,$$p' $$log | grep -v "^hold causes: done"; \
	  grep -q "^hold causes: done" $$log || { grep "^hold causes: FAIL" $$log || tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# ECO 1 (release 1.3) on the routed 1.2 top
include eco/eco1.mk
include spares/spares.mk
