# Release 1.4: spare modules on both levels

SPARES_ROOT := $(BUILD_ROOT)/spares
SPARES_LEVELS := tdoa_panel tdoa_top
SPARES_STAGES := start place route finish
SPARES_MODES := func shift

# Start points and their partition views
# The partition starts from the routed 1.2 partition and the top from the ECO'd 1.3 top, which
# were both signed off with the 1.2 partition's views.
SPARES_START_tdoa_panel := $(BUILD_ROOT)/tdoa_panel
SPARES_START_tdoa_top := $(ECO1_TOP)
SPARES_START_PANEL := $(BUILD_ROOT)/tdoa_panel

# Keys
$(call key,$(SPARES_ROOT)/tdoa_panel/start.key,$(BUILD_ROOT)/tdoa_panel/finish.key spares/start.tcl \
  scripts/endpoint_slack.tcl flow/tdoa_panel.tcl $(FLOW_COMMON),$(PNR) $(PNR_VERSION) $(EXTRACT) $(EXTRACT_VERSION))
$(call key,$(SPARES_ROOT)/tdoa_top/start.key,$(ECO1_TOP)/finish.key $(BUILD_ROOT)/tdoa_panel/abstract.key spares/start.tcl \
  scripts/endpoint_slack.tcl flow/tdoa_top.tcl $(FLOW_COMMON),$(PNR) $(PNR_VERSION) $(EXTRACT) $(EXTRACT_VERSION))
$(foreach level,$(SPARES_LEVELS),\
  $(call key,$(SPARES_ROOT)/$(level)/place.key,$(SPARES_ROOT)/$(level)/start.key spares/place.tcl spares/plan.json \
    $(if $(filter tdoa_top,$(level)),$(SPARES_ROOT)/tdoa_panel/abstract.key),)\
  $(call key,$(SPARES_ROOT)/$(level)/route.key,$(SPARES_ROOT)/$(level)/place.key spares/route.tcl spares/splice_def.py,)\
  $(call key,$(SPARES_ROOT)/$(level)/finish.key,$(SPARES_ROOT)/$(level)/route.key spares/finish.tcl scripts/merge_gds.py,)\
  $(call key,$(SPARES_ROOT)/$(level)/abstract.key,$(SPARES_ROOT)/$(level)/finish.key flow/abstract.tcl,))

# Stages of one level
# The start also writes every endpoint's slack in the released layout, for the comparison after
# the change.
define spares_level
$(SPARES_ROOT)/$(1)/start.odb: $(SPARES_ROOT)/$(1)/start.key | $(SPARES_START_$(1))/finish.odb
	@echo "== spares $(1): start"
	LEVEL=$(1) BUILD=$(SPARES_ROOT)/$(1) START=$(SPARES_START_$(1)) PANEL_BUILD=$(SPARES_START_PANEL) \
	  $(PNR) spares/start.tcl > $(SPARES_ROOT)/$(1)/start.log 2>&1 || { tail -40 $(SPARES_ROOT)/$(1)/start.log; exit 1; }
	for mode in $(SPARES_MODES); do \
	  LEVEL=$(1) BUILD=$(SPARES_ROOT)/$(1) PANEL_BUILD=$(SPARES_START_PANEL) MODE=$$$$mode \
	    DATABASE=$(SPARES_START_$(1))/final.odb SPEF=$(SPARES_START_$(1))/final.spef OUTPUT=$(SPARES_ROOT)/$(1)/before_$$$$mode \
	    $(PNR) scripts/endpoint_slack.tcl > $(SPARES_ROOT)/$(1)/before_$$$$mode.log 2>&1 || \
	    { tail -20 $(SPARES_ROOT)/$(1)/before_$$$$mode.log; rm -f $$@; exit 1; }; \
	done

$(SPARES_ROOT)/$(1)/place.odb: $(SPARES_ROOT)/$(1)/place.key | $(SPARES_ROOT)/$(1)/start.odb \
  $(if $(filter tdoa_top,$(1)),$(SPARES_ROOT)/tdoa_panel/abstract.done)
	@echo "== spares $(1): modules"
	LEVEL=$(1) BUILD=$(SPARES_ROOT)/$(1) $(PNR) spares/place.tcl > $(SPARES_ROOT)/$(1)/place.log 2>&1 || \
	  { tail -40 $(SPARES_ROOT)/$(1)/place.log; exit 1; }
	grep "^spares: \(grid\|.* own\|.* beyond\|.* modules$$$$\|.* tie nets\)" $(SPARES_ROOT)/$(1)/place.log

$(SPARES_ROOT)/$(1)/route.def: $(SPARES_ROOT)/$(1)/route.key | $(SPARES_ROOT)/$(1)/place.odb
	@echo "== spares $(1): tie nets, every other net held"
	rm -f $(SPARES_ROOT)/$(1)/route_scratch.def
	LEVEL=$(1) BUILD=$(SPARES_ROOT)/$(1) PLACED_DEF=$(SPARES_ROOT)/$(1)/place.def CHANGED_NETS=$(SPARES_ROOT)/$(1)/tie_nets.txt \
	  $(PNR) spares/route.tcl > $(SPARES_ROOT)/$(1)/route.log 2>&1 || { tail -40 $(SPARES_ROOT)/$(1)/route.log; exit 1; }
	grep "^route:" $(SPARES_ROOT)/$(1)/route.log
	python3 spares/splice_def.py --placed $(SPARES_ROOT)/$(1)/place.def --routed $(SPARES_ROOT)/$(1)/route_scratch.def \
	  --nets $(SPARES_ROOT)/$(1)/tie_nets.txt --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --out $$@.new
	mv $$@.new $$@

$(SPARES_ROOT)/$(1)/finish.odb: $(SPARES_ROOT)/$(1)/finish.key | $(SPARES_ROOT)/$(1)/route.def
	@echo "== spares $(1): fill, supplies, GDS and extraction"
	LEVEL=$(1) BUILD=$(SPARES_ROOT)/$(1) EXTRACT="$(EXTRACT)" $(PNR) spares/finish.tcl > $(SPARES_ROOT)/$(1)/finish.log 2>&1 || \
	  { tail -40 $(SPARES_ROOT)/$(1)/finish.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\].* not found" $(SPARES_ROOT)/$(1)/finish.log || \
	  { echo "spares $(1) finish: a constraint matches nothing"; rm -f $$@; exit 1; }
	grep "^finish: \(SS\|FF\)" $(SPARES_ROOT)/$(1)/finish.log

$(SPARES_ROOT)/$(1)/abstract.done: $(SPARES_ROOT)/$(1)/abstract.key | $(SPARES_ROOT)/$(1)/finish.odb
	rm -f $$@
	$(if $(filter tdoa_top,$(1)),ln -sfn ../../tdoa_top/cts.log $(SPARES_ROOT)/$(1)/cts.log)
	for corner in $(CORNERS); do \
	  echo "== spares $(1): abstract and $$$$corner timing view"; \
	  LEVEL=$(1) BUILD=$(SPARES_ROOT)/$(1) CORNER=$$$$corner $(PNR) flow/abstract.tcl > $(SPARES_ROOT)/$(1)/abstract_$$$$corner.log 2>&1 || \
	    { tail -20 $(SPARES_ROOT)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done
	touch $$@

.PHONY: spares-$(1)
spares-$(1): $(SPARES_ROOT)/$(1)/abstract.done
endef
$(foreach level,$(SPARES_LEVELS),$(eval $(call spares_level,$(level))))

.PHONY: spares
spares: $(addprefix spares-,$(SPARES_LEVELS))

# Endpoint slack of the 1.4 layouts against the released ones
# Each endpoint's setup at SS and hold at FF in both modes, read with the flow's extraction of
# each layout. The top is read with the partition view of its own release.
.PHONY: spares-endpoints
spares-endpoints: | $(addprefix $(SPARES_ROOT)/,$(addsuffix /finish.odb,$(SPARES_LEVELS)))
	@status=0; \
	for level in $(SPARES_LEVELS); do \
	  for mode in $(SPARES_MODES); do \
	    echo "== spares $$level: endpoint slack against the start, $$mode mode"; \
	    LEVEL=$$level BUILD=$(SPARES_ROOT)/$$level MODE=$$mode DATABASE=$(SPARES_ROOT)/$$level/final.odb \
	      SPEF=$(SPARES_ROOT)/$$level/final.spef OUTPUT=$(SPARES_ROOT)/$$level/after_$$mode \
	      $(PNR) scripts/endpoint_slack.tcl > $(SPARES_ROOT)/$$level/after_$$mode.log 2>&1 || \
	      { tail -5 $(SPARES_ROOT)/$$level/after_$$mode.log; status=1; continue; }; \
	    python3 scripts/endpoint_compare.py --before $(SPARES_ROOT)/$$level/before_$$mode \
	      --after $(SPARES_ROOT)/$$level/after_$$mode --ignore 'spare_m*' \
	      --report $(SPARES_ROOT)/$$level/endpoints_$$mode.txt || status=1; \
	  done; \
	done; \
	[ $$status = 0 ] && echo "spares endpoints: PASS" || echo "spares endpoints: FAIL"; \
	exit $$status

# Spare report and check of each level, and the check on bad copies of the partition's DEF
SPARES_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeram_256x128 fakeregfile_128x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef) \
  $(SPARES_ROOT)/tdoa_panel/tdoa_panel.lef

.PHONY: spare-check spare-check-faults
spare-check:
	@status=0; \
	for level in $(SPARES_LEVELS); do \
	  echo "== spares $$level: spare check"; \
	  python3 scripts/spare_check.py $$level --def $(SPARES_ROOT)/$$level/final.def --plan spares/plan.json \
	    --placed $(SPARES_ROOT)/$$level/spares.txt $(foreach lef,$(SPARES_LEFS),--lef $(lef)) \
	    --list $(SPARES_ROOT)/$$level/$${level}_spares.txt || status=1; \
	done; \
	exit $$status

spare-check-faults:
	python3 scripts/spare_faults.py --def $(SPARES_ROOT)/tdoa_panel/final.def --out $(SPARES_ROOT)/tdoa_panel/faults \
	  --check tdoa_panel --plan spares/plan.json --placed $(SPARES_ROOT)/tdoa_panel/spares.txt \
	  $(foreach lef,$(SPARES_LEFS),--lef $(lef))

# Project checks of the 1.4 levels
.PHONY: spares-scan-flush spares-trunk-report spares-trunk-plan spares-flat-timing spares-equivalence spares-checks

spares-scan-flush:
	@status=0; \
	python3 scripts/scan_flush_spares.py --build $(SPARES_ROOT) --reference $(ECO1_ROOT) $(SPARES_LEVELS) || status=1; \
	for level in $(SPARES_LEVELS); do \
	  echo "== spares $$level: scan_en arrival and transition in shift"; \
	  log=$(SPARES_ROOT)/$$level/scan_enable.log; \
	  LEVEL=$$level BUILD=$(SPARES_ROOT)/$$level $(PNR) scripts/scan_enable.tcl > $$log 2>&1 || status=1; \
	  grep "^scan enable:" $$log; \
	  grep -q "^scan enable: PASS" $$log || status=1; \
	done; \
	[ $$status = 0 ] && echo "spares scan-flush: PASS" || echo "spares scan-flush: FAIL"; \
	exit $$status

spares-trunk-report:
	@echo "== spares tdoa_top: trunk report (flat)"
	@TOP_BUILD=$(SPARES_ROOT)/tdoa_top PANEL_BUILD=$(SPARES_ROOT)/tdoa_panel TRUNK_SOURCE=flat TRUNK_STAGE=finish \
	  $(PNR) scripts/trunk_report.tcl > $(SPARES_ROOT)/tdoa_top/trunk_report.log 2>&1; status=$$?; \
	  sed -n '/^trunk report: .* reading/,$$p' $(SPARES_ROOT)/tdoa_top/trunk_report.log; \
	  grep -q "^trunk report: PASS" $(SPARES_ROOT)/tdoa_top/trunk_report.log && [ $$status = 0 ]

# Bus stage latency: the window of release 1.3
spares-trunk-plan:
	@$(MAKE) --no-print-directory trunk-plan TRUNK_BUILD=$(SPARES_ROOT)/tdoa_top TRUNK_PANEL=$(SPARES_ROOT)/tdoa_panel \
	  BUS_WINDOW="$(ECO1_BUS_WINDOW)"

spares-flat-timing:
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "== spares: flat timing, $$mode mode at $$corner"; \
	    log=$(SPARES_ROOT)/tdoa_top/flat_timing_$${mode}_$$corner.log; \
	    TOP_BUILD=$(SPARES_ROOT)/tdoa_top PANEL_BUILD=$(SPARES_ROOT)/tdoa_panel MODE=$$mode CORNER=$$corner \
	      $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep "^flat timing:" $$log | tail -n +2; \
	    grep -q "^flat timing: PASS" $$log || status=1; \
	  done; \
	done; \
	[ $$status = 0 ] && echo "spares flat-timing: PASS" || echo "spares flat-timing: FAIL"; \
	exit $$status

# Equivalence of each 1.4 final netlist with its RTL: the partition's 1.2 RTL, the top's patched 1.3 RTL
spares-equivalence:
	@echo "== spares tdoa_panel: equivalence of the final netlist with the RTL"
	$(call equivalence,tdoa_panel,$(SPARES_ROOT)/tdoa_panel/final.v,$(SPARES_ROOT)/tdoa_panel/final_equivalence,$(CLOCKS_tdoa_panel),$(RTL_tdoa_panel),$(BUILD_ROOT)/tdoa_panel/stages)
	@echo "== spares tdoa_top: equivalence of the final netlist with the patched RTL"
	$(call equivalence,tdoa_top,$(SPARES_ROOT)/tdoa_top/final.v,$(SPARES_ROOT)/tdoa_top/final_equivalence,$(CLOCKS_tdoa_top),$(ECO1_RTL),$(ECO1_TOP)/stages)

SPARES_CHECKS := \
  "python3 scripts/check_floorplan.py tdoa_panel --def $(SPARES_ROOT)/tdoa_panel/final.def" \
  "python3 scripts/check_floorplan.py tdoa_top --def $(SPARES_ROOT)/tdoa_top/final.def --panel-lef $(SPARES_ROOT)/tdoa_panel/tdoa_panel.lef" \
  "$(MAKE) --no-print-directory eco1-fourstate" \
  "$(MAKE) --no-print-directory spares-scan-flush" \
  "$(MAKE) --no-print-directory spares-trunk-report" \
  "$(MAKE) --no-print-directory spares-trunk-plan" \
  "python3 scripts/pin_order.py --build $(SPARES_ROOT) --check $(SPARES_LEVELS)" \
  "$(MAKE) --no-print-directory spares-flat-timing" \
  "python3 scripts/ir_total.py --build $(BUILD_ROOT) --top-signoff tdoa_top_spares --panel-signoff tdoa_panel_spares" \
  "$(MAKE) --no-print-directory spares-equivalence" \
  "$(MAKE) --no-print-directory spare-check" \
  "$(MAKE) --no-print-directory spare-check-faults" \
  "$(MAKE) --no-print-directory spares-endpoints"

spares-checks:
	@status=0; \
	for check in $(SPARES_CHECKS); do \
	  echo "== spares check: $$check"; \
	  eval $$check || { echo "spares check: FAIL in $$check"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "spares checks: every check passed" || echo "spares checks: FAIL"; \
	exit $$status

# Release 1.4 from a clean checkout
# Releases 1.2 and 1.3 are rebuilt and their views proven equal to their manifests, in place of
# their own sign-off runs (make signoff-1.3). The spares then go onto both levels. The partition's
# sign-off run starts once it is built and runs beside the top's spare stages; the top's run
# starts once it has ended, because the top's levels check and power read the partition's run.
# SIGNOFF_RUN_FLAGS=--release makes both runs release runs.
SIGNOFF_RUN_FLAGS ?=

signoff:
	@status=0; mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory tdoa_panel-finish tdoa_top-finish eco1 || status=1; \
	$(MAKE) --no-print-directory release-1.2-views || { echo "signoff: FAIL, the 1.2 views differ from the 1.2 manifest"; status=1; }; \
	$(MAKE) --no-print-directory release-1.3-views || { echo "signoff: FAIL, the 1.3 views differ from the 1.3 manifest"; status=1; }; \
	$(MAKE) --no-print-directory spares-tdoa_panel || status=1; \
	signoff run -j $(SIGNOFF_HALF) $(SIGNOFF_RUN_FLAGS) signoff/tdoa_panel_spares.toml > $(SIGNOFF_LOGS)/tdoa_panel_spares.log 2>&1 & panel=$$!; \
	$(MAKE) --no-print-directory spares-tdoa_top || status=1; \
	wait $$panel || status=1; \
	cat $(SIGNOFF_LOGS)/tdoa_panel_spares.log; \
	signoff run -j $(THREADS) $(SIGNOFF_RUN_FLAGS) signoff/tdoa_top_spares.toml > $(SIGNOFF_LOGS)/tdoa_top_spares.log 2>&1; top=$$?; \
	cat $(SIGNOFF_LOGS)/tdoa_top_spares.log; \
	[ $$top = 0 ] || status=1; \
	echo "== signoff: project checks of the 1.4 levels"; \
	$(MAKE) --no-print-directory spares-checks || { echo "signoff: FAIL in the checks of the 1.4 levels"; status=1; }; \
	[ $$status = 0 ] && echo "signoff: every level and check passed" || echo "signoff: FAIL"; \
	exit $$status

# Layout pictures of the 1.4 levels with the spare cells ringed
.PHONY: spares-image
SPARES_IMAGE_LEVELS ?= $(SPARES_LEVELS)
spares-image:
	@for level in $(SPARES_IMAGE_LEVELS); do \
	  build=$(SPARES_ROOT)/$$level; \
	  awk -F'\t' 'NR > 2 {print "spare", $$1}' $$build/spares.txt > $$build/spare_marks.txt; \
	  LEVEL=$$level BUILD=$$build DRAWING=$$build/layout_image.tsv MARK=$$build/spare_marks.txt \
	    $(PNR) scripts/layout_image.tcl > $$build/image.log 2>&1 || { tail -20 $$build/image.log; exit 1; }; \
	  pictures=$${level}_spares_layout.png:2000; \
	  if [ $$level = tdoa_top ]; then pictures="$$pictures tdoa_top_spares_layout_small.png:900"; fi; \
	  for picture in $$pictures; do \
	    DRAWING=$$build/layout_image.tsv IMAGE=runs/$${picture%:*} WIDTH=$${picture#*:} \
	      QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_image.py >> $$build/image.log 2>&1 || \
	      { tail -20 $$build/image.log; exit 1; }; \
	  done; \
	  grep "^layout image: \(wrote\|.*marked\)" $$build/image.log; \
	done

# DRC windows of the 1.4 top that a spare or ECO 1 touched, and how many of them the top's
# sign-off run and its further draws (make drc-draws DRC_LEVELS=tdoa_top_spares) checked
.PHONY: spares-drc-windows
spares-drc-windows: | $(SPARES_ROOT)/tdoa_top/finish.odb
	{ cat $(ECO1_TOP)/eco_cells.txt; awk -F'\t' 'NR > 2 {print "spare", $$1}' $(SPARES_ROOT)/tdoa_top/spares.txt; } \
	  > $(SPARES_ROOT)/tdoa_top/touched_cells.txt
	$(PYTHON_EXE) scripts/eco_windows.py --def $(SPARES_ROOT)/tdoa_top/final.def --cells $(SPARES_ROOT)/tdoa_top/touched_cells.txt \
	  --out $(SPARES_ROOT)/tdoa_top/touched_windows.txt
	$(PYTHON_EXE) scripts/drc_coverage.py --changed $(SPARES_ROOT)/tdoa_top/touched_windows.txt \
	  --missing $(SPARES_ROOT)/tdoa_top/drc_missing.txt \
	  $(BUILD_ROOT)/signoff/tdoa_top_spares $$(ls -d $(DRC_ROOT)/tdoa_top_spares-*/ 2>/dev/null)

# Power and leakage of each 1.4 level by group, the spares as a group of their own
# The activity is the workload of each level's 1.4 sign-off run, so run the sign-off first.
.PHONY: spares-power-groups
spares-power-groups:
	@status=0; \
	for level in $(SPARES_LEVELS); do \
	  for corner in $(POWER_CORNERS); do \
	    echo "== spares $$level: power by group at $$corner"; \
	    log=$(SPARES_ROOT)/$$level/power_groups_$$corner.log; \
	    LEVEL=$$level BUILD=$(SPARES_ROOT)/$$level PANEL_BUILD=$(SPARES_ROOT)/tdoa_panel CORNER=$$corner \
	      ACTIVITY=$(BUILD_ROOT)/signoff/$${level}_spares/activity/activity.tcl \
	      $(PNR) scripts/power_groups.tcl > $$log 2>&1 || status=1; \
	    grep "^power groups: $$level" $$log; \
	    grep -q "^power groups: done" $$log || { grep "^power groups: FAIL" $$log || tail -5 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status
