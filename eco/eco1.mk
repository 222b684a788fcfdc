# ECO 1 (release 1.3): weak first-path flag on the routed 1.2 top

ECO1_ROOT := $(BUILD_ROOT)/eco1
ECO1_SOURCE := $(ECO1_ROOT)/src
ECO1_TOP := $(ECO1_ROOT)/tdoa_top
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_model.patch) $(wildcard eco/eco1_tests.patch)
ECO1_COPIED := rtl model tb tests
ECO1_RTL := $(addprefix $(ECO1_SOURCE)/,$(RTL_tdoa_top))

# Patched copy of the sources
# The patches apply in order to a fresh copy, never to the checkout.
$(call key,$(ECO1_ROOT)/source.key,$(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),)

$(ECO1_ROOT)/source.done: $(ECO1_ROOT)/source.key
	@echo "== eco1: patched copy of the sources"
	rm -rf $(ECO1_SOURCE) $@
	mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_COPIED) $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || \
	    { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_ROOT)/source.done

# Locked 1.2 bench on the patched RTL
# The committed bench reads the committed cases from the project's root. Every
# run must pass except the ring run, whose one error must be the ID read of
# the new version. The build matches the sign-off bench (Verilator,
# --binary --timing), because the simulator's four-state mode does not
# finish an occasion of this bench.
ECO1_LOCKED := $(ECO1_ROOT)/locked_bench
ECO1_BENCH_RTL ?= $(ECO1_RTL)
ECO1_BENCH_MODELS ?= $(addprefix $(ECO1_SOURCE)/rtl/models/,fakeram_256x128.sv fakeregfile_128x64.sv fakeram7_64x28.sv)
ECO1_BENCH_JOBS ?= 4
ECO1_BENCH_FLAGS ?=
ECO1_NEW_ID := 7d0a0101

.PHONY: eco1-locked-bench
eco1-locked-bench: $(ECO1_ROOT)/source.done
	@echo "== eco1: locked bench on the patched RTL"
	@rm -rf $(ECO1_LOCKED) && mkdir -p $(ECO1_LOCKED)
	@for file in $(ECO1_BENCH_RTL) $(ECO1_BENCH_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/tdoa_tb.sv; do \
	  [ -f $$file ] || { echo "eco1 locked bench: FAIL, $$file is missing"; exit 1; }; \
	done
	@echo "eco1 locked bench: building tdoa_tb with $(words $(ECO1_BENCH_RTL)) RTL files, $(ECO1_BENCH_JOBS) jobs"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(ECO1_BENCH_FLAGS) \
	  --top-module tdoa_tb --Mdir $(ECO1_LOCKED)/obj -o tdoa_tb -j $(ECO1_BENCH_JOBS) \
	  $(ECO1_BENCH_RTL) $(ECO1_BENCH_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/tdoa_tb.sv \
	  > $(ECO1_LOCKED)/build.log 2>&1 || \
	  { grep -m 5 "%Error" $(ECO1_LOCKED)/build.log; echo "eco1 locked bench: FAIL, the bench does not build"; exit 1; }
	@python3 -c 'import json; design = json.load(open("designs/tdoa_top.json")); \
	  [print(entry, "+period_ns=%s" % design["clocks"][0]["period_ns"]) for entry in design["bench"]["plusargs"]]' \
	  > $(ECO1_LOCKED)/runs.txt || { echo "eco1 locked bench: FAIL, no runs in designs/tdoa_top.json"; exit 1; }
	@status=0; count=0; \
	while read -r plusargs; do \
	  count=$$((count + 1)); \
	  name=$$(echo "$$plusargs" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g'); \
	  log=$(ECO1_LOCKED)/run_$$count.log; \
	  timeout 600 $(ECO1_LOCKED)/obj/tdoa_tb $$plusargs < /dev/null > $$log 2>&1; \
	  code=$$?; \
	  errors=$$(grep -c "^ERROR" $$log); \
	  last=$$(grep -v "^- " $$log | tail -1); \
	  id_error=$$(grep -c "^ERROR .*: ring node 0 register 0 reads $(ECO1_NEW_ID), expected 7d0a0100 " $$log); \
	  if [ $$code -ne 0 ]; then \
	    verdict="FAIL, exit $$code (crash or time-out)"; \
	  elif grep -q "%Error" $$log; then \
	    verdict="FAIL, error or failed assertion"; \
	  elif [ "$$name" = "test=ring" ]; then \
	    if [ "$$last" = "BENCH FAIL" ] && [ $$errors -eq 1 ] && [ $$id_error -eq 1 ]; then \
	      verdict="pass, the ID read alone fails on $(ECO1_NEW_ID)"; \
	    elif [ "$$last" = "BENCH PASS" ]; then \
	      verdict="FAIL, the ID read passed"; \
	    else \
	      verdict="FAIL, $$errors errors and the ID error $$id_error times, last line '$$last'"; \
	    fi; \
	  elif [ "$$last" = "BENCH PASS" ] && [ $$errors -eq 0 ] && ! grep -q "BENCH FAIL" $$log; then \
	    verdict="pass"; \
	  else \
	    verdict="FAIL, $$errors errors, last line '$$last'"; \
	  fi; \
	  echo "eco1 locked bench: $$name: $$verdict ($$log)"; \
	  case "$$verdict" in pass*) ;; *) status=1; grep -m 3 "^ERROR" $$log;; esac; \
	done < $(ECO1_LOCKED)/runs.txt; \
	[ $$count -gt 0 ] || { echo "eco1 locked bench: FAIL, no run was read"; status=1; }; \
	[ $$status = 0 ] && echo "eco1 locked bench: PASS, $$count runs" || echo "eco1 locked bench: FAIL"; \
	exit $$status

# Synthesis of the patched RTL with the frozen settings
# The synthesis reads the partition's timing view beside the level's folder, so the ECO's
# folder holds a link to the partition's build.
$(call key,$(ECO1_TOP)/synth.key,$(ECO1_ROOT)/source.key tools/synth.tcl $(wildcard constraints/tdoa_top.*sdc) \
  $(BUILD_ROOT)/tdoa_panel/abstract.key,$(SYNTH_SCRIPT) $(SYNTH_VERSION) $(SYNTH_EFFORT))

$(ECO1_TOP)/synth.v: $(ECO1_TOP)/synth.key | $(ECO1_ROOT)/source.done $(BUILD_ROOT)/tdoa_panel/abstract.done
	@echo "== eco1: synthesis of the patched RTL"
	rm -rf $(ECO1_TOP)/stages
	ln -sfn ../tdoa_panel $(ECO1_ROOT)/tdoa_panel
	LEVEL=tdoa_top BUILD=$(ECO1_TOP) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SDC=constraints/tdoa_top.func.sdc \
	  RTL_FILES="$(ECO1_RTL)" $(SYNTH_SCRIPT) > $(ECO1_TOP)/synth.log 2>&1 || \
	  { tail -40 $(ECO1_TOP)/synth.log; exit 1; }
	grep -h "^synth:" $(ECO1_TOP)/synth.log

# Netlist edits: the changed registers' cones of the patched netlist, copied into the routed 1.2 top
ECO1_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach master,fakeram_256x128 fakeregfile_128x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib) \
  $(BUILD_ROOT)/tdoa_panel/tdoa_panel_SS.lib
ECO1_BESIDE := 'u_sequencer.floor[*]$$_DFFE_PP_=u_sequencer.tag[*]$$_DFFE_PP_'

$(call key,$(ECO1_TOP)/edits.key,$(ECO1_TOP)/synth.key $(BUILD_ROOT)/tdoa_top/finish.key eco/netlist_patch.py \
  scripts/scan_chains.py scripts/scan_flush.py,$(ECO1_BESIDE))

$(ECO1_TOP)/edits.tcl: $(ECO1_TOP)/edits.key | $(ECO1_TOP)/synth.v $(BUILD_ROOT)/tdoa_top/finish.odb
	@echo "== eco1: netlist edits"
	python3 eco/netlist_patch.py --top tdoa_top --old $(BUILD_ROOT)/tdoa_top/synth.v --new $(ECO1_TOP)/synth.v \
	  --routed $(BUILD_ROOT)/tdoa_top/final.v --def $(BUILD_ROOT)/tdoa_top/final.def \
	  $(foreach lib,$(ECO1_LIBS),--lib $(lib)) --beside $(ECO1_BESIDE) --chain-clock core_clk \
	  --edits $@.new --summary $(ECO1_TOP)/edits.txt > $(ECO1_TOP)/edits.log 2>&1 || \
	  { tail -20 $(ECO1_TOP)/edits.log; exit 1; }
	grep "^netlist patch: .*\(registers\|cells\|reconnected\|chains\)" $(ECO1_TOP)/edits.log
	mv $@.new $@

# Layout stages of the ECO: start point, routing round, repair and finish
ECO1_STAGES := start route repair finish
ECO1_PREVIOUS_route := start
ECO1_PREVIOUS_repair := route
ECO1_PREVIOUS_finish := repair

$(call key,$(ECO1_TOP)/start.key,$(BUILD_ROOT)/tdoa_top/finish.key eco/start.tcl flow/tdoa_top.tcl $(FLOW_COMMON),$(PNR) $(PNR_VERSION) $(EXTRACT) $(EXTRACT_VERSION))
$(call key,$(ECO1_TOP)/route.key,$(ECO1_TOP)/start.key $(ECO1_TOP)/edits.key eco/route.tcl,)
$(call key,$(ECO1_TOP)/repair.key,$(ECO1_TOP)/route.key eco/repair.tcl,)
$(call key,$(ECO1_TOP)/finish.key,$(ECO1_TOP)/repair.key eco/finish.tcl scripts/merge_gds.py,)
$(call key,$(ECO1_TOP)/abstract.key,$(ECO1_TOP)/finish.key flow/abstract.tcl,)

define eco1_stage
$(ECO1_TOP)/$(1).odb: $(ECO1_TOP)/$(1).key | $(if $(ECO1_PREVIOUS_$(1)),$(ECO1_TOP)/$(ECO1_PREVIOUS_$(1)).odb,$(BUILD_ROOT)/tdoa_top/finish.odb) \
  $(if $(filter route,$(1)),$(ECO1_TOP)/edits.tcl)
	@echo "== eco1: $(1)"
	mkdir -p $(ECO1_TOP) && ln -sfn ../tdoa_panel $(ECO1_ROOT)/tdoa_panel
	LEVEL=tdoa_top BUILD=$(ECO1_TOP) START=$(BUILD_ROOT)/tdoa_top EDITS=$(ECO1_TOP)/edits.tcl EXTRACT="$(EXTRACT)" \
	  $(PNR) eco/$(1).tcl > $(ECO1_TOP)/$(1).log 2>&1 || { tail -40 $(ECO1_TOP)/$(1).log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\].* not found" $(ECO1_TOP)/$(1).log || \
	  { echo "eco1 $(1): a constraint matches nothing"; rm -f $(ECO1_TOP)/$(1).odb; exit 1; }

.PHONY: eco1-$(1)
eco1-$(1): $(ECO1_TOP)/$(1).odb
endef
$(foreach stage,$(ECO1_STAGES),$(eval $(call eco1_stage,$(stage))))

.PHONY: eco1-synth eco1-edits
eco1-synth: $(ECO1_TOP)/synth.v
eco1-edits: $(ECO1_TOP)/edits.tcl

# Views of the ECO'd top
# The ECO keeps the 1.2 trunk, so the trunk plan reads the log of the 1.2 clock tree stage.
$(ECO1_TOP)/abstract.done: $(ECO1_TOP)/abstract.key | $(ECO1_TOP)/finish.odb
	rm -f $@
	ln -sfn ../../tdoa_top/cts.log $(ECO1_TOP)/cts.log
	for corner in $(CORNERS); do \
	  echo "== eco1: abstract and $$corner timing view"; \
	  LEVEL=tdoa_top BUILD=$(ECO1_TOP) CORNER=$$corner $(PNR) flow/abstract.tcl > $(ECO1_TOP)/abstract_$$corner.log 2>&1 || \
	    { tail -20 $(ECO1_TOP)/abstract_$$corner.log; exit 1; }; \
	done
	touch $@

.PHONY: eco1
eco1: $(ECO1_TOP)/abstract.done

# Project checks of the ECO'd top
# Each reads the ECO's folder, whose partition is the 1.2 one through a link.
.PHONY: eco1-fourstate eco1-scan-flush eco1-trunk-report eco1-pin-order-check eco1-flat-timing \
  eco1-equivalence eco1-equivalence-unpatched eco1-checks

eco1-fourstate: $(ECO1_ROOT)/source.done
	RTL_ROOT=$(ECO1_SOURCE)/rtl BUILD_ROOT=$(ECO1_ROOT) scripts/fourstate.sh

eco1-scan-flush:
	@status=0; \
	python3 scripts/scan_flush.py --build $(ECO1_ROOT) tdoa_top || status=1; \
	echo "== eco1: scan_en arrival and transition in shift"; \
	LEVEL=tdoa_top BUILD=$(ECO1_TOP) $(PNR) scripts/scan_enable.tcl > $(ECO1_TOP)/scan_enable.log 2>&1 || status=1; \
	grep "^scan enable:" $(ECO1_TOP)/scan_enable.log; \
	grep -q "^scan enable: PASS" $(ECO1_TOP)/scan_enable.log || status=1; \
	[ $$status = 0 ] && echo "eco1 scan-flush: PASS" || echo "eco1 scan-flush: FAIL"; \
	exit $$status

eco1-trunk-report:
	@echo "== eco1: trunk report (flat)"
	@TOP_BUILD=$(ECO1_TOP) PANEL_BUILD=$(BUILD_ROOT)/tdoa_panel TRUNK_SOURCE=flat TRUNK_STAGE=finish \
	  $(PNR) scripts/trunk_report.tcl > $(ECO1_TOP)/trunk_report.log 2>&1; status=$$?; \
	  sed -n '/^trunk report: .* reading/,$$p' $(ECO1_TOP)/trunk_report.log; \
	  grep -q "^trunk report: PASS" $(ECO1_TOP)/trunk_report.log && [ $$status = 0 ]

# Bus stage latency: the range of release 1.2 at each corner, widened by 3 ps
ECO1_BUS_WINDOW := SS 455.7 481.3 FF 256.3 275.9

.PHONY: eco1-trunk-plan
eco1-trunk-plan:
	@$(MAKE) --no-print-directory trunk-plan TRUNK_BUILD=$(ECO1_TOP) BUS_WINDOW="$(ECO1_BUS_WINDOW)"

eco1-pin-order-check:
	python3 scripts/pin_order.py --build $(ECO1_ROOT) --check tdoa_top

eco1-flat-timing:
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "== eco1: flat timing, $$mode mode at $$corner"; \
	    log=$(ECO1_TOP)/flat_timing_$${mode}_$$corner.log; \
	    TOP_BUILD=$(ECO1_TOP) PANEL_BUILD=$(BUILD_ROOT)/tdoa_panel MODE=$$mode CORNER=$$corner \
	      $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep "^flat timing:" $$log | tail -n +2; \
	    grep -q "^flat timing: PASS" $$log || status=1; \
	  done; \
	done; \
	[ $$status = 0 ] && echo "eco1 flat-timing: PASS" || echo "eco1 flat-timing: FAIL"; \
	exit $$status

# Equivalence of the ECO'd final netlist with the patched RTL
eco1-equivalence:
	@echo "== eco1: equivalence of the final netlist with the patched RTL"
	$(call equivalence,tdoa_top,$(ECO1_TOP)/final.v,$(ECO1_TOP)/final_equivalence,$(CLOCKS_tdoa_top),$(ECO1_RTL),$(ECO1_TOP)/stages)

# The same netlist against the frozen 1.2 RTL must be disproved, not merely left undecided
eco1-equivalence-unpatched:
	@echo "== eco1: equivalence of the final netlist with the unpatched RTL, which must fail"
	-@$(MAKE) --no-print-directory eco1-equivalence-frozen-rtl
	@grep -q "^equivalence: FAIL, .*disproved" $(ECO1_TOP)/unpatched_equivalence/summary.txt && \
	  grep "^equivalence: \(FAIL\|disproved\)" $(ECO1_TOP)/unpatched_equivalence/summary.txt && \
	  echo "eco1 equivalence against the unpatched RTL: disproved, as it must be" || \
	  { echo "eco1 equivalence against the unpatched RTL: FAIL, the difference was not shown"; exit 1; }

.PHONY: eco1-equivalence-frozen-rtl
eco1-equivalence-frozen-rtl:
	$(call equivalence,tdoa_top,$(ECO1_TOP)/final.v,$(ECO1_TOP)/unpatched_equivalence,$(CLOCKS_tdoa_top),$(RTL_tdoa_top),$(BUILD_ROOT)/tdoa_top/stages)

ECO1_CHECKS := \
  "python3 scripts/check_floorplan.py tdoa_top --def $(ECO1_TOP)/final.def" \
  "$(MAKE) --no-print-directory eco1-locked-bench" \
  "$(MAKE) --no-print-directory eco1-fourstate" \
  "$(MAKE) --no-print-directory eco1-scan-flush" \
  "$(MAKE) --no-print-directory eco1-trunk-report" \
  "$(MAKE) --no-print-directory eco1-trunk-plan" \
  "$(MAKE) --no-print-directory eco1-pin-order-check" \
  "$(MAKE) --no-print-directory eco1-flat-timing" \
  "python3 scripts/ir_total.py --build $(BUILD_ROOT) --top-signoff tdoa_top_eco1" \
  "$(MAKE) --no-print-directory eco1-equivalence" \
  "$(MAKE) --no-print-directory eco1-equivalence-unpatched"

eco1-checks:
	@status=0; \
	for check in $(ECO1_CHECKS); do \
	  echo "== eco1 check: $$check"; \
	  eval $$check || { echo "eco1 check: FAIL in $$check"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "eco1 checks: every check passed" || echo "eco1 checks: FAIL"; \
	exit $$status

# Layout picture of the ECO'd top with the ECO's cells ringed
.PHONY: eco1-image
eco1-image: | $(ECO1_TOP)/finish.odb
	LEVEL=tdoa_top BUILD=$(ECO1_TOP) DRAWING=$(ECO1_TOP)/layout_image.tsv MARK=$(ECO1_TOP)/eco_cells.txt \
	  $(PNR) scripts/layout_image.tcl > $(ECO1_TOP)/image.log 2>&1 || { tail -20 $(ECO1_TOP)/image.log; exit 1; }
	DRAWING=$(ECO1_TOP)/layout_image.tsv IMAGE=runs/tdoa_top_eco1_layout.png WIDTH=2000 \
	  QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_image.py >> $(ECO1_TOP)/image.log 2>&1 || \
	  { tail -20 $(ECO1_TOP)/image.log; exit 1; }
	grep "^layout image: \(wrote\|.*marked\)" $(ECO1_TOP)/image.log

# Worst paths of the ECO'd top, alone and flat with the 1.2 partitions
.PHONY: eco1-worst-paths
eco1-worst-paths:
	@status=0; report=$(ECO1_ROOT)/worst_paths.txt; mkdir -p $(ECO1_ROOT)/worst_paths; \
	echo "Written by scripts/worst_paths.tcl through make eco1-worst-paths, one part per reading, mode and corner" > $$report; \
	for reading in tdoa_top flat; do \
	  if [ $$reading = flat ]; then \
	    source="TOP_BUILD=$(ECO1_TOP) PANEL_BUILD=$(BUILD_ROOT)/tdoa_panel"; \
	  else \
	    source="LEVEL=tdoa_top BUILD=$(ECO1_TOP)"; \
	  fi; \
	  for mode in $(WORST_PATHS_MODES); do \
	    for corner in $(WORST_PATHS_CORNERS); do \
	      echo "== eco1 worst paths: $$reading reading, $$mode mode at $$corner"; \
	      part=$(ECO1_ROOT)/worst_paths/$${reading}_$${mode}_$$corner; \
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
	[ $$status = 0 ] && echo "eco1 worst-paths: wrote $$report" || echo "eco1 worst-paths: FAIL"; \
	exit $$status

# DRC windows that the ECO touched: those holding one of its cells or a routed
# segment of a net that reaches one, and how many of them the ECO'd top's
# sign-off run and its further draws (make drc-draws DRC_LEVELS=tdoa_top_eco1)
# checked. ECO1_DRC_REQUIRE makes a share of them a bar.
ECO1_DRC_REQUIRE ?=
.PHONY: eco1-drc-windows
eco1-drc-windows: | $(ECO1_TOP)/finish.odb
	$(PYTHON_EXE) scripts/eco_windows.py --def $(ECO1_TOP)/final.def --cells $(ECO1_TOP)/eco_cells.txt \
	  --out $(ECO1_TOP)/eco_windows.txt
	$(PYTHON_EXE) scripts/drc_coverage.py --changed $(ECO1_TOP)/eco_windows.txt \
	  --missing $(ECO1_TOP)/drc_missing.txt $(if $(ECO1_DRC_REQUIRE),--require-changed $(ECO1_DRC_REQUIRE)) \
	  $(BUILD_ROOT)/signoff/tdoa_top_eco1 $$(ls -d $(DRC_ROOT)/tdoa_top_eco1-*/ 2>/dev/null)
