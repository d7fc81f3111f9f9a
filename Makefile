SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := slice-place

# THREADS
# Every stage of make signoff runs at 12 threads, which leaves three of the machine's 15 cores
# free; the slice's detailed route then peaks near 33 GB of the 47. Placement, repair and routing
# give other results at another count (the seventh pass parted from the fifth by 19 ps at global
# route), so each stage's stamp holds the count, and make signoff refuses any other. CI and trials
# may run at another count on a build folder of their own.
SIGNOFF_THREADS := 12
NUM_THREADS ?= $(SIGNOFF_THREADS)
export NUM_THREADS
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# CONTENT STAMPS
# $(call content_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the hash of the files and
# settings changes. A stage that depends on its stamp then reruns on content, never on dates.
define content_stamp
mkdir -p $(dir $(1))
{ sha1sum $(2); echo '$(3) NUM_THREADS=$(NUM_THREADS)'; } | sha1sum > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call run_stage,DIR,NAME,COMMAND) runs a tool with its log, time and peak memory under DIR/logs.
define run_stage
mkdir -p $(1)/logs $(1)/reports
/usr/bin/time -f '$(2): %e s, %M KB peak' -o $(1)/logs/$(2).time $(3) > $(1)/logs/$(2).log 2>&1 \
  || { tail -40 $(1)/logs/$(2).log; exit 1; }
cat $(1)/logs/$(2).time
endef

OPENROAD := openroad -no_init -no_splash -exit

.PHONY: FORCE
FORCE:

# SLICE SETTINGS
SLICE_DIR ?= build/kcc_slice
SLICE_RTL ?= $(sort $(wildcard rtl/kcc_slice*.v)) rtl/kcc_rf128x64.v rtl/kcc_clock_gate.v
SLICE_SDC ?= constraints/kcc_slice.func.sdc
FWD_DEPTH ?=

# synthesis
SLICE_PERIOD_PS := 1111
SLICE_KEEP_COST := 2000
SLICE_GATE_MIN_FLOPS := 4

# floorplan and placement
# 543 tracks of 0.192 um, the narrowest slice that keeps the channels within 12 um at the 116.16 um
# slice pitch. The target of 43% on the synthesized cells gives the routed slice the specification's
# 54% at the growth that the seventh pass measured.
SLICE_WIDTH := 104.256
SLICE_UTILIZATION := 43
SLICE_MACRO_HALO := 4
SLICE_PLACE_DENSITY := 0.62
SLICE_SIGNAL_LAYERS := M2-M6

# clock tree
# Each clock gate is split into copies of at most 48 registers within 60 um (width plus height).
# Smaller groups (24 within 24 um) took 1,495 copies, and their enables' buffer trees cost 80 ps more
# setup at the clock tree than these groups on the seventh pass's placed slice.
SLICE_GATE_SINKS := 48
SLICE_GATE_DIAMETER := 60
# Every branch head (clock gate, or a free register's leaf) more than 10 ps before the 0.9 quantile
# of the register arrivals gets delay buffers (clock_gates.tcl). On the eighth pass's placed slice the
# arrivals at the clock tree went from 376.6-448.0 ps to 412.2-443.5 ps at SS on estimates.
SLICE_TUNE_QUANTILE := 0.9
SLICE_TUNE_TOLERANCE := 10

# routing
SLICE_GRT_ADJUSTMENT := 0.25
SLICE_CLOCK_LAYERS := M4-M6

FLOORPLAN_SETTINGS := SLICE_WIDTH=$(SLICE_WIDTH) SLICE_UTILIZATION=$(SLICE_UTILIZATION) \
  SLICE_MACRO_HALO=$(SLICE_MACRO_HALO)
PLACE_SETTINGS := SLICE_PLACE_DENSITY=$(SLICE_PLACE_DENSITY) SLICE_SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS)
CTS_SETTINGS := SLICE_GATE_SINKS=$(SLICE_GATE_SINKS) SLICE_GATE_DIAMETER=$(SLICE_GATE_DIAMETER) \
  SLICE_TUNE_QUANTILE=$(SLICE_TUNE_QUANTILE) SLICE_TUNE_TOLERANCE=$(SLICE_TUNE_TOLERANCE)
ROUTE_SETTINGS := SLICE_GRT_ADJUSTMENT=$(SLICE_GRT_ADJUSTMENT)
SLICE_ENV := OUT_DIR=$(SLICE_DIR) SLICE_SDC=$(SLICE_SDC) $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS)
SYNTH_ENV = CLOCK_PERIOD_PS=$(SLICE_PERIOD_PS) SYNTH_KEEP_COST=$(SLICE_KEEP_COST) \
  SYNTH_GATE_MIN_FLOPS=$(SLICE_GATE_MIN_FLOPS) SLICE_RTL="$(SLICE_RTL)"

# SLICE STAGES
.PHONY: slice-synth slice-floorplan slice-pdn slice-gpl slice-scan slice-place slice-cts slice-grt \
  slice-drt slice-eco slice-final slice-gds
slice-synth: $(SLICE_DIR)/1_synth.v
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn: $(SLICE_DIR)/3_pdn.odb
slice-gpl: $(SLICE_DIR)/4_gpl.odb
slice-scan: $(SLICE_DIR)/4_scan.odb
slice-place: $(SLICE_DIR)/5_place.odb
slice-cts: $(SLICE_DIR)/6_cts.odb
slice-grt: $(SLICE_DIR)/7_grt.odb
slice-drt: $(SLICE_DIR)/8_route.odb
slice-eco: $(SLICE_DIR)/8_eco.odb
slice-final: $(SLICE_DIR)/9_final.v
slice-gds: $(SLICE_DIR)/9_final.gds

$(SLICE_DIR)/stamps/synth: FORCE
	@$(call content_stamp,$@,$(SLICE_RTL) flow/slice/synth.tcl flow/common/kit.tcl flow/common/map.tcl,$(SYNTH_ENV) FWD_DEPTH=$(FWD_DEPTH))
$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/stamps/synth
	$(call run_stage,$(SLICE_DIR),1_synth,env OUT_DIR=$(SLICE_DIR) FWD_DEPTH=$(FWD_DEPTH) $(SYNTH_ENV) yosys -c flow/slice/synth.tcl)
	cat $(SLICE_DIR)/reports/synth_summary.txt

$(SLICE_DIR)/stamps/floorplan: $(SLICE_DIR)/1_synth.v FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/slice/floorplan.tcl flow/common/scan.tcl flow/common/kit.tcl,$(FLOORPLAN_SETTINGS))
$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/stamps/floorplan
	$(call run_stage,$(SLICE_DIR),2_floorplan,env $(SLICE_ENV) $(OPENROAD) flow/slice/floorplan.tcl)

$(SLICE_DIR)/stamps/pdn: $(SLICE_DIR)/2_floorplan.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/slice/pdn.tcl flow/common/grid.tcl flow/common/open.tcl flow/common/kit.tcl,)
$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/stamps/pdn
	$(call run_stage,$(SLICE_DIR),3_pdn,env $(SLICE_ENV) $(OPENROAD) flow/slice/pdn.tcl)

$(SLICE_DIR)/stamps/gpl: $(SLICE_DIR)/3_pdn.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(SLICE_SDC) flow/slice/gpl.tcl flow/common/open.tcl flow/common/kit.tcl,$(PLACE_SETTINGS))
$(SLICE_DIR)/4_gpl.odb: $(SLICE_DIR)/stamps/gpl
	$(call run_stage,$(SLICE_DIR),4_gpl,env $(SLICE_ENV) $(OPENROAD) flow/slice/gpl.tcl)

$(SLICE_DIR)/stamps/scan: $(SLICE_DIR)/4_gpl.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/slice/scan.tcl flow/common/scan.tcl flow/common/kit.tcl,)
$(SLICE_DIR)/4_scan.odb: $(SLICE_DIR)/stamps/scan
	$(call run_stage,$(SLICE_DIR),4_scan,env $(SLICE_ENV) $(OPENROAD) flow/slice/scan.tcl)
	cat $(SLICE_DIR)/reports/scan_chains.txt

$(SLICE_DIR)/stamps/place: $(SLICE_DIR)/4_scan.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(SLICE_SDC) flow/slice/place.tcl flow/common/open.tcl flow/common/kit.tcl,$(PLACE_SETTINGS))
$(SLICE_DIR)/5_place.odb: $(SLICE_DIR)/stamps/place
	$(call run_stage,$(SLICE_DIR),5_place,env $(SLICE_ENV) $(OPENROAD) flow/slice/place.tcl)

$(SLICE_DIR)/stamps/cts: $(SLICE_DIR)/5_place.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(SLICE_SDC) $(SLICE_DIR)/scan_chains.txt flow/slice/cts.tcl flow/common/clock.tcl flow/common/clock_tune.tcl flow/common/clock_leaves.tcl flow/common/clock_gates.tcl flow/common/names.tcl \
	  flow/common/scan.tcl flow/common/scan_order.tcl flow/common/corners.tcl flow/common/kit.tcl,$(PLACE_SETTINGS) $(CTS_SETTINGS))
$(SLICE_DIR)/6_cts.odb: $(SLICE_DIR)/stamps/cts
	$(call run_stage,$(SLICE_DIR),6_cts,env $(SLICE_ENV) $(OPENROAD) flow/slice/cts.tcl)
	cat $(SLICE_DIR)/reports/cts_slack.txt

SLICE_ROUTE_ENV = $(SLICE_ENV) STAGE_SDC=$(SLICE_SDC) SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) \
  GRT_ADJUSTMENT=$(SLICE_GRT_ADJUSTMENT) MAX_UTILIZATION=72 MAX_WIRE_UM= FREE_TEST_PORTS="scan_en test_mode" USE_CELLS= \
  MACRO_LIBS_SS=$(SLICE_MACRO_LIB) MACRO_LIBS_FF=$(SLICE_MACRO_LIB) RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl
SLICE_MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
$(SLICE_DIR)/stamps/grt: $(SLICE_DIR)/6_cts.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(SLICE_SDC) flow/common/grt.tcl flow/common/names.tcl flow/common/corners.tcl flow/common/kit.tcl,$(SLICE_ROUTE_ENV))
$(SLICE_DIR)/7_grt.odb: $(SLICE_DIR)/stamps/grt
	$(call run_stage,$(SLICE_DIR),7_grt,env $(SLICE_ROUTE_ENV) $(OPENROAD) flow/common/grt.tcl)
	cat $(SLICE_DIR)/reports/grt_slack.txt

$(SLICE_DIR)/stamps/drt: $(SLICE_DIR)/7_grt.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/common/drt.tcl flow/common/kit.tcl,$(SLICE_SIGNAL_LAYERS) $(SLICE_CLOCK_LAYERS))
$(SLICE_DIR)/8_route.odb: $(SLICE_DIR)/stamps/drt
	$(call run_stage,$(SLICE_DIR),8_drt,env $(SLICE_ROUTE_ENV) $(OPENROAD) flow/common/drt.tcl)
	tail -3 $(SLICE_DIR)/reports/drt_violations.rpt || true

# Timing ECO on the routed slice, on its extracted parasitics: threshold-voltage swaps only. Setup
# keeps 6 ps in hand, since flat timing at the top read a slice path 5.2 ps worse than the slice alone
# (run record Third full pass). Hold keeps 6 ps too, since flat timing read slice hold up to 6 ps worse;
# on the eighth pass's routed slice it left internal hold at 5.8 ps after the setup phase, where the
# ports' own hold paths, which the top times, kept 3.6 ps.
SLICE_ECO_ENV = $(SLICE_ROUTE_ENV) ECO_SETUP_MARGIN=6 ECO_HOLD_MARGIN=6
$(SLICE_DIR)/stamps/eco: $(SLICE_DIR)/8_route.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(SLICE_SDC) flow/common/eco.tcl flow/common/names.tcl scripts/annotation.tcl flow/common/corners.tcl flow/common/kit.tcl,$(SLICE_ECO_ENV))
$(SLICE_DIR)/8_eco.odb: $(SLICE_DIR)/stamps/eco
	$(call run_stage,$(SLICE_DIR),8_eco_extract,env $(SLICE_ECO_ENV) ECO_PHASE=extract $(OPENROAD) flow/common/eco.tcl)
	$(call run_stage,$(SLICE_DIR),8_eco_hold,env $(SLICE_ECO_ENV) ECO_PHASE=hold $(OPENROAD) flow/common/eco.tcl)
	$(call run_stage,$(SLICE_DIR),8_eco_setup,env $(SLICE_ECO_ENV) ECO_PHASE=setup $(OPENROAD) flow/common/eco.tcl)
	cat $(SLICE_DIR)/reports/eco_hold.txt $(SLICE_DIR)/reports/eco_setup.txt

$(SLICE_DIR)/stamps/final: $(SLICE_DIR)/8_eco.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/common/final.tcl flow/common/names.tcl flow/common/kit.tcl,)
$(SLICE_DIR)/9_final.v: $(SLICE_DIR)/stamps/final
	$(call run_stage,$(SLICE_DIR),9_final,env OUT_DIR=$(SLICE_DIR) FINAL_INPUT=8_eco.odb $(OPENROAD) flow/common/final.tcl)
	grep '^FINAL' $(SLICE_DIR)/logs/9_final.log
$(SLICE_DIR)/9_final.def $(SLICE_DIR)/9_final.odb: $(SLICE_DIR)/9_final.v

# A picture of the routed slice for the run records.
.PHONY: slice-picture
slice-picture: $(SLICE_DIR)/reports/route.png
$(SLICE_DIR)/reports/route.png: $(SLICE_DIR)/8_eco.odb flow/common/picture.tcl
	$(call run_stage,$(SLICE_DIR),picture,env PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_WIDTH=1000 $(OPENROAD) flow/common/picture.tcl)

KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The final stage writes the DEF beside the netlist, so the stream waits on the netlist.
$(SLICE_DIR)/9_final.gds: $(SLICE_DIR)/9_final.v flow/common/gds.sh
	$(call run_stage,$(SLICE_DIR),9_gds,flow/common/gds.sh kcc_slice $(SLICE_DIR)/9_final.def $@ \
	  "$(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef" "$(KIT_GDS)")

# CELLS BY KIND
# Where the slice's cells come from: each stage's database against the one before, by kind and area.
SLICE_CELL_STAGES := 1_synth.v 2_floorplan.odb 4_gpl.odb 4_scan.odb 5_place.odb 6_cts.odb 7_grt.odb 8_route.odb \
  8_eco.odb 9_final.odb
.PHONY: slice-cell-kinds
slice-cell-kinds:
	env CELL_DATABASES="$(addprefix $(SLICE_DIR)/,$(SLICE_CELL_STAGES))" $(OPENROAD) scripts/cell_kinds.tcl \
	  | tee $(SLICE_DIR)/reports/cell_kinds.txt

# EARLY SIGN-OFF
# Constraints in every mode and corner, and the taps, on the globally placed slice.
.PHONY: slice-early
slice-early: $(SLICE_DIR)/4_gpl.odb
	signoff run signoff/kcc_slice.toml --early $<

# FLOORPLAN CHECK
# The check runs on a placed database. Each case under tests/cases/floorplan_* moves one setting
# out of its rule, and the check must fail on it with the line that the case expects.
CHECK_DATABASE ?= $(SLICE_DIR)/5_place.odb
CHECK_CASES := $(sort $(wildcard tests/cases/floorplan_*.env))
.PHONY: slice-check-floorplan test-check-floorplan
slice-check-floorplan: $(CHECK_DATABASE)
	env $(SLICE_ENV) DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

test-check-floorplan: $(CHECK_DATABASE)
	@passed=0; failed=0; \
	for case in $(CHECK_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if env $(SLICE_ENV) DATABASE=$< $$(grep -v '^#' $$case) $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(SLICE_DIR)/logs/$$(basename $$case .env).log 2>&1; then \
	    echo "$$case: the check passed a bad setting"; failed=$$((failed + 1)); \
	  elif grep -qF "FAIL $$expect" $(SLICE_DIR)/logs/$$(basename $$case .env).log; then \
	    echo "$$case: caught ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$case: failed without the expected line"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check_floorplan: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# FWD_DEPTH CHOICE
# Cell counts of the slice at each legal depth, each synthesized in a folder of its own.
SLICE_COUNT_DEPTHS := 8 10 12 14
.PHONY: slice-count
slice-count: $(foreach depth,$(SLICE_COUNT_DEPTHS),$(SLICE_DIR)/count_D$(depth)/1_synth.v)
	@for depth in $(SLICE_COUNT_DEPTHS); do \
	  printf 'FWD_DEPTH %-3s %s\n' $$depth "$$(head -1 $(SLICE_DIR)/count_D$$depth/reports/synth_summary.txt)"; \
	done | tee $(SLICE_DIR)/reports/fwd_depth_counts.txt
$(SLICE_DIR)/count_D%/1_synth.v: FORCE
	@$(MAKE) --no-print-directory SLICE_DIR=$(SLICE_DIR)/count_D$* FWD_DEPTH=$* $@

# CONTINUOUS INTEGRATION
# Function checks of both levels and the flow run side by side (make -j). Each sign-off run
# writes to a folder of its own, since a run empties its folder first. The top's early run reads
# its synthesized netlist, with the slice views written from the slice that CI has just placed.
CI_DIR := build/ci
.PHONY: ci slice-ci ci-lock ci-function-top ci-function-slice ci-top-early ci-netsim
slice-ci: slice-place slice-check-floorplan test-check-floorplan slice-early
ci-lock:
	signoff lock
ci-function-top:
	signoff run signoff/kcc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/kcc_top
ci-function-slice:
	signoff run signoff/kcc_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/kcc_slice
ci-top-early: slice-place
	$(MAKE) --no-print-directory TOP_SLICE_ODB=$(SLICE_DIR)/5_place.odb top-slice-views top-synth
	$(MAKE) --no-print-directory TOP_SLICE_ODB=$(SLICE_DIR)/5_place.odb top-early
ci-netsim: slice-place
	$(MAKE) --no-print-directory four-state test-four-state
	$(MAKE) --no-print-directory NETSIM_SLICE_NETLIST=$(SLICE_DIR)/4_scan.v \
	  NETSIM_SLICE_CHAINS=$(SLICE_DIR)/scan_chains.txt slice-scan-shift
ci: ci-lock ci-function-top ci-function-slice slice-ci ci-top-early ci-netsim mutant-proof test-mutant-proof \
  test-timing-model

# TOP LEVEL
include flow/top.mk

# SIGNOFF
# Every level from its RTL to GDS, each level's sign-off run in every mode, then the project's own
# checks. A failing run does not stop the others: each verdict is kept, and the summary fails at
# the end unless every one passed.
SIGNOFF_DIR := build/signoff
.PHONY: signoff signoff-threads signoff-slice signoff-top signoff-summary
# The top's stages up to global route, about 3 GB, are built beside the slice's sign-off run, in a
# make of their own that the recipe waits for. Its failure shows again where signoff-top needs them.
# The inner make is called by name, not through $(MAKE), so that make -n prints this line and does not
# run the sign-off.
signoff-slice: $(SLICE_DIR)/9_final.gds
	mkdir -p $(TOP_DIR)/logs; \
	make -f $(firstword $(MAKEFILE_LIST)) --no-print-directory top-grt > $(TOP_DIR)/logs/beside_slice_signoff.log 2>&1 & top=$$!; \
	status=0; signoff run signoff/kcc_slice.toml --record --out $(SIGNOFF_DIR)/kcc_slice > $(SLICE_DIR)/logs/signoff.log 2>&1 \
	  || status=$$?; echo $$status > $(SLICE_DIR)/reports/signoff.status; tail -3 $(SLICE_DIR)/logs/signoff.log; \
	wait $$top || echo "top stages beside the slice's sign-off failed: $(TOP_DIR)/logs/beside_slice_signoff.log"
signoff-top: $(TOP_DIR)/9_final.gds signoff-slice
	status=0; signoff run signoff/kcc_top.toml --record --out $(SIGNOFF_DIR)/kcc_top > $(TOP_DIR)/logs/signoff.log 2>&1 \
	  || status=$$?; echo $$status > $(TOP_DIR)/reports/signoff.status; tail -3 $(TOP_DIR)/logs/signoff.log
signoff-summary:
	@failed=0; \
	for level in kcc_slice kcc_top; do \
	  verdict=$$(tail -1 build/$$level/logs/signoff.log 2>/dev/null); \
	  echo "$$level: $${verdict:-no sign-off run}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed
# The project's own checks run after both sign-off runs, each with its log, whatever the others gave.
# The clock reports time the routed levels on sign-off's extraction, read onto the database that
# sign-off exported, whose net names the SPEF matches.
# The slice's sign-off run and the top's detailed route do not fit in memory together: beside the
# slice's run, the top's router was killed at 23.7 GB (run record Seventh full pass). The slice is
# signed off before the top is built.
.NOTPARALLEL: signoff
OWN_CHECKS := slice-scan-shift top-scan-shift four-state four-state-netlist slice-clock-report top-clock-report \
  slice-physical-report top-physical-report flat-sta ir-instances
# $(call own_verdict,LOG) prints an own check's verdict line: its first FAIL line if it has one, else
# its last PASS line (the clock reports and flat timing print one for each corner or mode, and their
# logs end with a blank or a time line), else a line saying that it has none.
own_verdict = verdicts=$$(grep -E '^[A-Z][A-Z -]* (PASS|FAIL)' $(1)); \
  fail=$$(printf '%s\n' "$$verdicts" | grep -m1 ' FAIL'); \
  pass=$$(printf '%s\n' "$$verdicts" | grep ' PASS' | tail -1); \
  echo "$${fail:-$${pass:-no verdict line in $(1)}}"
signoff-threads:
	@[ "$(NUM_THREADS)" = "$(SIGNOFF_THREADS)" ] || \
	  { echo "make signoff runs at $(SIGNOFF_THREADS) threads, not $(NUM_THREADS)"; exit 1; }
signoff: signoff-threads signoff-slice signoff-top
	@mkdir -p build/own; failed=""; \
	for check in $(OWN_CHECKS); do \
	  views=$$(case $$check in \
	    slice-clock-report) echo CLOCK_SPEF_DIR=$(SIGNOFF_DIR)/kcc_slice/parasitics \
	      SLICE_CLOCK_ODB=$(SIGNOFF_DIR)/kcc_slice/layout/final.odb;; \
	    top-clock-report) echo CLOCK_SPEF_DIR=$(SIGNOFF_DIR)/kcc_top/parasitics \
	      TOP_CLOCK_ODB=$(SIGNOFF_DIR)/kcc_top/layout/final.odb;; esac); \
	  $(MAKE) --no-print-directory $$check $$views > build/own/$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$($(call own_verdict,build/own/$$check.log))"; \
	done; \
	$(MAKE) --no-print-directory signoff-summary; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }

# HAND-OFF
# The views that chip integration takes, in build/handoff. The top: GDS with the slices' inside,
# netlist, abstract, timing models at SS, TT and FF (one session each, from the function SDC
# without its driving cell) and extracted parasitics. The slice: the views the top was built on
# (abstract, timing models, parasitics), GDS and netlist. Both levels get an SDC for each mode and
# corner, in which each port budget is a number (flow/top/handoff.tcl, one session each).
# MANIFEST.txt gives each file's checksum and where it comes from.
HANDOFF_DIR := build/handoff
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(TOP_DIR)/9_final.odb HANDOFF_SDC=$(TOP_SDC) \
  $(foreach corner,SS TT FF,HANDOFF_MACRO_LIBS_$(corner)="$(TOP_RAM_LIB) $(TOP_VIEW_DIR)/kcc_slice_$(corner).lib")
HANDOFF_COPIES := $(TOP_DIR)/9_final.gds:kcc_top.gds $(TOP_DIR)/9_final.v:kcc_top.v \
  $(SLICE_DIR)/9_final.gds:kcc_slice.gds $(SLICE_DIR)/9_final.v:kcc_slice.v \
  $(TOP_VIEW_DIR)/kcc_slice.lef:kcc_slice.lef $(TOP_VIEW_DIR)/kcc_slice_TT.spef:kcc_slice.spef \
  $(foreach corner,SS TT FF,$(TOP_VIEW_DIR)/kcc_slice_$(corner).lib:kcc_slice_$(corner).lib) \
  $(TOP_DIR)/bumps.csv:kcc_top.bumps.csv \
  $(TOP_DIR)/scan_chains_cts.txt:kcc_top.scan_chains.txt $(SLICE_DIR)/scan_chains_cts.txt:kcc_slice.scan_chains.txt

# Port budgets in the constraint files count from at_mean_arrival, which needs sign-off's sdc.tcl
# and a register inside the block. The hand-off SDCs give them as delays from the clock pin, with
# each clock's arrival at that register folded in, so they differ by corner as the timing models do.
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDCS := $(foreach design,kcc_top kcc_slice,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(design)_$(corner).$(mode).sdc)))

# $(call handoff_sdc_session,DESIGN,CORNER,MODE,DATABASE,SPEF,MACRO_LIBS)
define handoff_sdc_session
$(call run_stage,$(TOP_DIR),handoff_$(1)_$(2)_$(3),env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) \
  HANDOFF_MODE_SDC=constraints/$(1).$(3).sdc HANDOFF_ODB=$(4) HANDOFF_SPEF=$(5) HANDOFF_MACRO_LIBS_$(2)="$(6)" \
  $(OPENROAD) flow/top/handoff.tcl)

endef

# $(call handoff_sdc_check,FILES) stops on a hand-off SDC that is missing, unreadable or still needs
# sign-off's sdc.tcl.
define handoff_sdc_check
for sdc in $(1); do \
  test -s $$sdc || { echo "HANDOFF FAIL $$sdc is missing or empty"; exit 1; }; \
  status=0; left=$$(grep -nwE 'source|at_mean_arrival|mean_clock_arrival|reference_pin' $$sdc | head -1) || status=$$?; \
  [ $$status -le 1 ] || { echo "HANDOFF FAIL $$sdc could not be read"; exit 1; }; \
  [ -z "$$left" ] || { echo "HANDOFF FAIL $$sdc line $${left%%:*} still reads: $${left#*:}"; exit 1; }; \
done
endef

.PHONY: handoff test-handoff-sdc
handoff: $(TOP_DIR)/9_final.gds $(SLICE_DIR)/9_final.gds $(TOP_DIR)/bumps.csv
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(call run_stage,$(TOP_DIR),handoff_TT,env $(HANDOFF_ENV) HANDOFF_CORNER=TT $(OPENROAD) flow/top/handoff.tcl)
	$(call run_stage,$(TOP_DIR),handoff_SS,env $(HANDOFF_ENV) HANDOFF_CORNER=SS $(OPENROAD) flow/top/handoff.tcl)
	$(call run_stage,$(TOP_DIR),handoff_FF,env $(HANDOFF_ENV) HANDOFF_CORNER=FF $(OPENROAD) flow/top/handoff.tcl)
	@set -e; for pair in $(HANDOFF_COPIES); do \
	  test -s $${pair%%:*} || { echo "handoff: missing $${pair%%:*}"; exit 1; }; \
	  cp $${pair%%:*} $(HANDOFF_DIR)/$${pair##*:}; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_sdc_session,kcc_top,$(corner),$(mode),$(TOP_DIR)/9_final.odb,$(HANDOFF_DIR)/kcc_top.spef,$(TOP_RAM_LIB) $(TOP_VIEW_DIR)/kcc_slice_$(corner).lib)\
	  $(call handoff_sdc_session,kcc_slice,$(corner),$(mode),$(TOP_SLICE_ODB),$(HANDOFF_DIR)/kcc_slice.spef,$(SLICE_MACRO_LIB))))
	grep -h '^HANDOFF' $(foreach name,TT SS FF $(foreach design,kcc_top kcc_slice,$(foreach corner,$(HANDOFF_CORNERS),\
	  $(foreach mode,$(HANDOFF_MODES),$(design)_$(corner)_$(mode)))),$(TOP_DIR)/logs/handoff_$(name).log)
	@$(call handoff_sdc_check,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDCS)))
	@commit=$$(git rev-parse --short HEAD); \
	cd $(HANDOFF_DIR); \
	{ echo "# Hand-off views of kcc_top, written by make handoff at commit $$commit."; \
	  echo "# sha256, file, source"; \
	  for pair in $(HANDOFF_COPIES); do echo "$$(sha256sum $${pair##*:} | cut -c1-64)  $${pair##*:}  $${pair%%:*}"; done; \
	  for file in kcc_top.lef kcc_top.spef kcc_top_SS.lib kcc_top_TT.lib kcc_top_FF.lib; do \
	    test -s $$file || { echo "handoff: missing $$file" >&2; exit 1; }; \
	    echo "$$(sha256sum $$file | cut -c1-64)  $$file  flow/top/handoff.tcl on $(TOP_DIR)/9_final.odb"; \
	  done; \
	  for file in $(HANDOFF_SDCS); do \
	    design=$${file%_*}; mode=$${file#*.}; mode=$${mode%.sdc}; \
	    database=$$(case $$design in kcc_top) echo $(TOP_DIR)/9_final.odb;; *) echo $(TOP_SLICE_ODB);; esac); \
	    echo "$$(sha256sum $$file | cut -c1-64)  $$file  flow/top/handoff.tcl on constraints/$$design.$$mode.sdc and $$database"; \
	  done; } > MANIFEST.txt
	@echo "HANDOFF PASS: $$(($$(wc -l < $(HANDOFF_DIR)/MANIFEST.txt) - 2)) files in $(HANDOFF_DIR)"

# Each case under tests/cases/handoff_sdc_* is a written SDC that still needs sign-off's sdc.tcl, and
# each under tests/cases/handoff_fold_* a constraint file whose budgets cannot be folded. The check and
# handoff.tcl must stop on each with the text of its '# expect:' line. The fold cases stop before any
# database is read.
HANDOFF_TEST_DIR ?= build/handoff_test
test-handoff-sdc:
	@mkdir -p $(HANDOFF_TEST_DIR); passed=0; failed=0; \
	for case in $(sort $(wildcard tests/cases/handoff_sdc_*.sdc tests/cases/handoff_fold_*.sdc)); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(HANDOFF_TEST_DIR)/$$(basename $$case .sdc).log; \
	  status=0; \
	  case $$case in \
	    */handoff_sdc_*) ( $(call handoff_sdc_check,$$case) ) > $$log 2>&1 || status=$$?;; \
	    *) env NUM_THREADS=1 HANDOFF_DIR=$(HANDOFF_TEST_DIR) HANDOFF_CORNER=SS HANDOFF_MODE=func \
	         HANDOFF_MODE_SDC=$$case $(OPENROAD) flow/top/handoff.tcl > $$log 2>&1 || status=$$?;; \
	  esac; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$case: the check passed a bad input"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && grep 'HANDOFF FAIL' $$log | grep -qF -- "$$expect"; then \
	    echo "$$case: caught ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$case: failed without the expected line, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "test-handoff-sdc: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# NETLIST SIMULATIONS
# A flush of every scan chain, a four-state reset run, and the TAP and memory BIST tests of the
# testbench on both netlists together, on the final netlists by default.
NETSIM_DIR := build/netsim
NETSIM_SLICE_NETLIST ?= $(SLICE_DIR)/9_final.v
NETSIM_SLICE_CHAINS ?= $(SLICE_DIR)/scan_chains_cts.txt
NETSIM_TOP_NETLIST ?= $(TOP_DIR)/9_final.v
NETSIM_TOP_CHAINS ?= $(TOP_DIR)/scan_chains_cts.txt
SCAN_SHIFT := python3 scripts/scan_shift/check.py --build-dir $(NETSIM_DIR)/scan
FOUR_STATE := python3 scripts/four_state.py --build-dir $(NETSIM_DIR)/four_state
NETLIST_BENCH := python3 scripts/netlist_bench.py --build-dir $(NETSIM_DIR)/bench \
  --netlist $(NETSIM_TOP_NETLIST) --slice-netlist $(NETSIM_SLICE_NETLIST)
.PHONY: slice-scan-shift top-scan-shift test-scan-shift four-state four-state-netlist test-four-state \
  netlist-bench test-netlist-bench
slice-scan-shift:
	$(SCAN_SHIFT) --netlist $(NETSIM_SLICE_NETLIST) --chains $(NETSIM_SLICE_CHAINS)
top-scan-shift:
	$(SCAN_SHIFT) --netlist $(NETSIM_TOP_NETLIST) --chains $(NETSIM_TOP_CHAINS) \
	  --slice-netlist $(NETSIM_SLICE_NETLIST) --slice-chains $(NETSIM_SLICE_CHAINS)
test-scan-shift:
	$(SCAN_SHIFT) --netlist $(NETSIM_SLICE_NETLIST) --chains $(NETSIM_SLICE_CHAINS) --cases tests/cases
four-state:
	$(FOUR_STATE)
four-state-netlist:
	$(FOUR_STATE) --netlist $(NETSIM_TOP_NETLIST) --slice-netlist $(NETSIM_SLICE_NETLIST)
test-four-state:
	$(FOUR_STATE) --cases tests/cases
netlist-bench:
	$(NETLIST_BENCH)
test-netlist-bench:
	$(NETLIST_BENCH) --cases tests/cases

# MUTANT PROOFS
# Survivors of sign-off's mutant runs proved to change no output of their module under the
# environment that each proof states (scripts/mutant_proof/check.py), with cases that must fail.
MUTANT_PROOF := python3 scripts/mutant_proof/check.py --build-dir build/mutant_proof
.PHONY: mutant-proof test-mutant-proof
mutant-proof:
	$(MUTANT_PROOF)
test-mutant-proof:
	$(MUTANT_PROOF) --cases tests/cases

# PHYSICAL REPORTS
# The project's own reports beside sign-off: clock trees, utilization and the slice row, flat
# timing across both levels, and IR drop for each slice instance. Each ends on a PASS or FAIL line.
# They read what the flow and sign-off have written and never start a stage, and a missing input
# fails the report.
PHYS_DIR := build/physchecks
PHYS_LOG_DIR := $(PHYS_DIR)/logs
PHYS_SHOW := grep -v -e '^\[INFO' -e '^\[WARNING' -e '^Warning'

# $(call run_cases,CASES,ENV,COMMAND) runs COMMAND once for each case, with ENV and then the
# case's settings in the environment. A case passes when the command fails with the text that its
# '# expect:' line gives on a FAIL or INCOMPLETE line.
define run_cases
mkdir -p $(PHYS_LOG_DIR); passed=0; failed=0; \
for case in $(1); do \
  expect=$$(sed -n 's/^# expect: //p' $$case); \
  log=$(PHYS_LOG_DIR)/$$(basename $$case .env).log; \
  if env $(2) $$(grep -v '^#' $$case) $(3) > $$log 2>&1; then \
    echo "$$case: the check passed a bad input"; failed=$$((failed + 1)); \
  elif grep -E 'FAIL|INCOMPLETE' $$log | grep -qF -- "$$expect"; then \
    echo "$$case: caught ($$expect)"; passed=$$((passed + 1)); \
  else \
    echo "$$case: failed without the expected line, see $$log"; failed=$$((failed + 1)); \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# CLOCK TREES
# One session for each corner, on a database with a built tree. CLOCK_SPEF_DIR, when set, holds
# CORNER.spef files that replace the placement estimate.
SLICE_CLOCK_ODB ?= $(SLICE_DIR)/9_final.odb
TOP_CLOCK_ODB ?= $(TOP_DIR)/9_final.odb
CLOCK_MODE ?= func
CLOCK_CORNERS ?= SS TT FF
CLOCK_SPEF_DIR ?=
# The slice's tree is held to a spread of 50 ps over all its registers, at every corner.
SLICE_CLOCK_ENV = DATABASE=$(SLICE_CLOCK_ODB) SDC=constraints/kcc_slice.$(CLOCK_MODE).sdc SPREAD_CLOCK=core_clk \
  SPREAD_LIMIT_PS=50
TOP_CLOCK_ENV = DATABASE=$(TOP_CLOCK_ODB) SDC=constraints/kcc_top.$(CLOCK_MODE).sdc SLICE_VIEW_DIR=$(TOP_VIEW_DIR)

# $(call clock_report,LEVEL,ENV)
define clock_report
mkdir -p $(PHYS_LOG_DIR); failed=0; \
for corner in $(CLOCK_CORNERS); do \
  log=$(PHYS_LOG_DIR)/clock_$(1)_$(CLOCK_MODE)_$$corner.log; \
  spef=$(if $(CLOCK_SPEF_DIR),SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef); \
  env $(2) CORNER=$$corner $$spef $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
  $(PHYS_SHOW) $$log || true; echo; \
done; \
[ $$failed -eq 0 ]
endef

.PHONY: slice-clock-report top-clock-report test-clock-report
slice-clock-report:
	@$(call clock_report,slice,$(SLICE_CLOCK_ENV))
top-clock-report:
	@$(call clock_report,top,$(TOP_CLOCK_ENV))
test-clock-report:
	@mkdir -p $(PHYS_DIR)/cases
	@python3 tests/cases/spef_drop_driven_net.py $(SIGNOFF_DIR)/kcc_slice/parasitics/SS.spef clkbuf_0_core_clk_regs \
	  $(PHYS_DIR)/cases/clock_slice_spef_missing_instance.spef
	@$(call run_cases,$(sort $(wildcard tests/cases/clock_slice_*.env)),$(SLICE_CLOCK_ENV) CORNER=SS,$(OPENROAD) scripts/clock_report.tcl)

# UTILIZATION AND THE SLICE ROW
# The routed slice is held to 53-55%, around the specification's 54%. The top's core is mostly the
# four slices and the two RAMs, and its row must keep the grid's pitch and channel.
SLICE_FINAL_ODB ?= $(SLICE_DIR)/9_final.odb
TOP_FINAL_ODB ?= $(TOP_DIR)/9_final.odb
SLICE_PHYSICAL_ENV = DATABASE=$(SLICE_FINAL_ODB) MAX_SLVT_PCT=35 UTILIZATION_MIN=53 UTILIZATION_MAX=55
TOP_PHYSICAL_ENV = DATABASE=$(TOP_FINAL_ODB) MAX_SLVT_PCT=35 UTILIZATION_MIN=70 UTILIZATION_MAX=78 \
  PITCH_UM=116.16 CHANNEL_UM=11.904

.PHONY: slice-physical-report top-physical-report test-physical-report
slice-physical-report:
	@mkdir -p $(PHYS_LOG_DIR)
	@status=0; env $(SLICE_PHYSICAL_ENV) $(OPENROAD) scripts/physical_report.tcl > $(PHYS_LOG_DIR)/physical_slice.log 2>&1 \
	  || status=$$?; $(PHYS_SHOW) $(PHYS_LOG_DIR)/physical_slice.log || true; exit $$status
top-physical-report:
	@mkdir -p $(PHYS_LOG_DIR)
	@status=0; env $(TOP_PHYSICAL_ENV) $(OPENROAD) scripts/physical_report.tcl > $(PHYS_LOG_DIR)/physical_top.log 2>&1 \
	  || status=$$?; $(PHYS_SHOW) $(PHYS_LOG_DIR)/physical_top.log || true; exit $$status
test-physical-report:
	@$(call run_cases,$(sort $(wildcard tests/cases/physical_slice_*.env)),$(SLICE_PHYSICAL_ENV),$(OPENROAD) scripts/physical_report.tcl)
	@$(call run_cases,$(sort $(wildcard tests/cases/physical_top_*.env)),$(TOP_PHYSICAL_ENV),$(OPENROAD) scripts/physical_report.tcl)

# FLAT TIMING
# Both levels' netlists and parasitics as the sign-off runs wrote them, one session for each mode
# and corner.
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift mbist
FLAT_ENV = TOP_NETLIST=$(SIGNOFF_DIR)/kcc_top/layout/final.v SLICE_NETLIST=$(SIGNOFF_DIR)/kcc_slice/layout/final.v \
  OUT_DIR=$(PHYS_DIR)/flat
flat_spef = TOP_SPEF=$(SIGNOFF_DIR)/kcc_top/parasitics/$(1).spef SLICE_SPEF=$(SIGNOFF_DIR)/kcc_slice/parasitics/$(1).spef

.PHONY: flat-sta test-flat-sta
flat-sta:
	@mkdir -p $(PHYS_LOG_DIR); failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    log=$(PHYS_LOG_DIR)/flat_$${mode}_$$corner.log; \
	    env $(FLAT_ENV) $(call flat_spef,$$corner) CORNER=$$corner MODE=$$mode \
	      /usr/bin/time -f "flat $$mode $$corner: %e s, %M KB peak" sta -no_init -no_splash -exit scripts/flat_sta.tcl \
	      > $$log 2>&1 || failed=1; \
	    grep -v '^Warning' $$log | sed -n '/^flat timing/,$$p'; echo; \
	  done; \
	done; \
	[ $$failed -eq 0 ]
test-flat-sta:
	@$(call run_cases,$(sort $(wildcard tests/cases/flat_*.env)),$(FLAT_ENV) $(call flat_spef,SS) CORNER=SS MODE=func,sta -no_init -no_splash -exit scripts/flat_sta.tcl)

# DERATED TIMING MODELS
# The steps of flow/common/timing_model.tcl on written inputs (scripts/timing_model_case.tcl): the
# project's derates with a good pair of models must give the derated check arcs and keep the plain
# clock-to-output arc, and each case under tests/cases/timing_model_*.env must stop on its line.
TIMING_MODEL_OUT := $(PHYS_DIR)/timing_model
.PHONY: test-timing-model
test-timing-model:
	@mkdir -p $(TIMING_MODEL_OUT) $(PHYS_LOG_DIR); log=$(PHYS_LOG_DIR)/timing_model_good.log; \
	env MODEL_DERATES=tests/cases/timing_model_derates.tcl MODEL_PLAIN=tests/cases/timing_model_plain.lib \
	  MODEL_DERATED=tests/cases/timing_model_derated.lib MODEL_OUT=$(TIMING_MODEL_OUT)/good.lib \
	  $(OPENROAD) scripts/timing_model_case.tcl > $$log 2>&1 \
	  && grep -qx 'TIMING MODEL PASS 2 check arcs from the derated model' $$log \
	  && grep -qx 'derate cell early: 0.95' $$log && grep -qx 'derate cell late: 1.10' $$log \
	  && grep -qx 'derate net late: 1.05' $$log \
	  && grep -q 'values("105.0")' $(TIMING_MODEL_OUT)/good.lib && grep -q 'values("-85.0")' $(TIMING_MODEL_OUT)/good.lib \
	  && grep -q 'values("50.0")' $(TIMING_MODEL_OUT)/good.lib && ! grep -q 'values("100.0")' $(TIMING_MODEL_OUT)/good.lib \
	  || { echo "the good case did not give the derated model, see $$log"; exit 1; }; \
	echo "tests/cases/timing_model_derates.tcl with the good models: derated check arcs written"
	@$(call run_cases,$(sort $(wildcard tests/cases/timing_model_*.env)),MODEL_OUT=$(TIMING_MODEL_OUT)/case.lib,$(OPENROAD) scripts/timing_model_case.tcl)

# IR DROP FOR EACH SLICE INSTANCE
# The top grid's share is 2.0% of the supply and the slice's 0.4%.
IR_ENV = IR_DIR=$(SIGNOFF_DIR)/kcc_top/ir TOP_DEF=$(SIGNOFF_DIR)/kcc_top/layout/final.def \
  SLICE_LEF=$(TOP_VIEW_DIR)/kcc_slice.lef TOP_REPORT=$(SIGNOFF_DIR)/kcc_top/report.json \
  SLICE_REPORT=$(SIGNOFF_DIR)/kcc_slice/report.json TOP_SHARE_PCT=2.0 SLICE_SHARE_PCT=0.4

.PHONY: ir-instances test-ir-instances
ir-instances:
	@env $(IR_ENV) python3 scripts/ir_instances.py
test-ir-instances:
	@$(call run_cases,$(sort $(wildcard tests/cases/ir_*.env)),$(IR_ENV),python3 scripts/ir_instances.py)
