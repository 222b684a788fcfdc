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
