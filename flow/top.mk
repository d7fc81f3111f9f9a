# TOP SETTINGS
TOP_DIR ?= build/kcc_top
TOP_RTL ?= $(filter-out rtl/kcc_slice% rtl/kcc_rf128x64.v,$(sort $(wildcard rtl/kcc_*.v)))
TOP_SLICE_STUB ?= rtl/kcc_slice.v
TOP_SLICE_ODB ?= $(SLICE_DIR)/9_final.odb
TOP_SDC ?= constraints/kcc_top.func.sdc
TOP_VIEW_DIR := $(TOP_DIR)/slice
TOP_BUMPS_TOML := signoff/kcc_top.bumps.toml
TOP_EARLY_INPUT ?= $(TOP_DIR)/1_synth.v

# synthesis
TOP_PERIOD_PS := 1111
TOP_GATE_MIN_FLOPS := 4

# placement
TOP_PLACE_DENSITY := 0.60

# routing
TOP_SIGNAL_LAYERS := M2-M7
TOP_GRT_ADJUSTMENT := 0.25
TOP_CLOCK_LAYERS := M5-M7

TOP_ENV := OUT_DIR=$(TOP_DIR) SLICE_VIEW_DIR=$(TOP_VIEW_DIR) TOP_SDC=$(TOP_SDC) \
  TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) BUMPS_TOML=$(TOP_BUMPS_TOML) TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS)
TOP_SYNTH_ENV = CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) SYNTH_GATE_MIN_FLOPS=$(TOP_GATE_MIN_FLOPS) \
  SLICE_STUB=$(TOP_SLICE_STUB) TOP_RTL="$(TOP_RTL)"
# The IR estimate takes each slice's logic power from its synthesized cell count.
TOP_SLICE_SUMMARY := $(SLICE_DIR)/reports/synth_summary.txt
TOP_IR_ENV = IR_SLICE_CELLS=$(shell sed -n 's/^standard cells *\([0-9]*\).*/\1/p' $(TOP_SLICE_SUMMARY))
TOP_SLICE_LIBS := $(foreach corner,SS TT FF,$(TOP_VIEW_DIR)/kcc_slice_$(corner).lib)
TOP_VIEW_ENV := SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SDC=$(SLICE_SDC) SLICE_VIEW_DIR=$(TOP_VIEW_DIR)

# TOP STAGES
.PHONY: top-synth top-slice-views top-floorplan top-pdn top-bumps top-ir-estimate top-gpl top-scan top-place \
  top-ir-place top-early top-cts top-grt top-drt top-eco top-final top-gds
top-synth: $(TOP_DIR)/1_synth.v
top-slice-views: $(TOP_VIEW_DIR)/kcc_slice.lef
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-bumps: $(TOP_DIR)/bumps.csv
top-ir-estimate: $(TOP_DIR)/reports/ir_3_pdn.txt
top-gpl: $(TOP_DIR)/4_gpl.odb
top-scan: $(TOP_DIR)/4_scan.odb
top-place: $(TOP_DIR)/5_place.odb
top-cts: $(TOP_DIR)/6_cts.odb
top-grt: $(TOP_DIR)/7_grt.odb
top-drt: $(TOP_DIR)/8_route.odb
top-eco: $(TOP_DIR)/8_eco_route.odb
top-final: $(TOP_DIR)/9_final.v
top-gds: $(TOP_DIR)/9_final.gds
top-ir-place: $(TOP_DIR)/reports/ir_5_place.txt

$(TOP_DIR)/stamps/synth: FORCE
	@$(call content_stamp,$@,$(TOP_RTL) $(TOP_SLICE_STUB) flow/top/synth.tcl flow/common/kit.tcl flow/common/map.tcl,$(TOP_SYNTH_ENV))
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/synth
	$(call run_stage,$(TOP_DIR),1_synth,env OUT_DIR=$(TOP_DIR) $(TOP_SYNTH_ENV) yosys -c flow/top/synth.tcl)
	cat $(TOP_DIR)/reports/synth_summary.txt

# Slice views: one session for each corner, the abstract written from the typical one.
$(TOP_DIR)/stamps/slice_views: $(TOP_SLICE_ODB) FORCE
	@$(call content_stamp,$@,$(TOP_SLICE_ODB) $(SLICE_SDC) flow/top/slice_views.tcl flow/common/timing_model.tcl flow/common/names.tcl scripts/annotation.tcl flow/common/kit.tcl,)
$(TOP_VIEW_DIR)/kcc_slice.lef: $(TOP_DIR)/stamps/slice_views
	$(call run_stage,$(TOP_DIR),slice_view_SS,env $(TOP_VIEW_ENV) SLICE_VIEW_CORNER=SS $(OPENROAD) flow/top/slice_views.tcl)
	$(call run_stage,$(TOP_DIR),slice_view_FF,env $(TOP_VIEW_ENV) SLICE_VIEW_CORNER=FF $(OPENROAD) flow/top/slice_views.tcl)
	$(call run_stage,$(TOP_DIR),slice_view_TT,env $(TOP_VIEW_ENV) SLICE_VIEW_CORNER=TT $(OPENROAD) flow/top/slice_views.tcl)
$(TOP_SLICE_LIBS): $(TOP_VIEW_DIR)/kcc_slice.lef

$(TOP_DIR)/stamps/floorplan: $(TOP_DIR)/1_synth.v $(TOP_VIEW_DIR)/kcc_slice.lef FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_VIEW_DIR)/kcc_slice_SS.lib flow/top/floorplan.tcl \
	  flow/top/pins.tcl flow/common/kit.tcl flow/common/grid.tcl flow/common/scan.tcl,$(TOP_ENV))
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call run_stage,$(TOP_DIR),2_floorplan,env $(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl)
	cat $(TOP_DIR)/reports/floorplan.txt

$(TOP_DIR)/stamps/pdn: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/top/pdn.tcl flow/common/grid.tcl,)
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/stamps/pdn
	$(call run_stage,$(TOP_DIR),3_pdn,env $(TOP_ENV) $(OPENROAD) flow/top/pdn.tcl)

# The bump map is written from the die outline and the M9 straps. Its sign-off sources are committed.
$(TOP_DIR)/stamps/bumps: $(TOP_DIR)/3_pdn.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/top/bumps.tcl,)
$(TOP_DIR)/bumps.csv: $(TOP_DIR)/stamps/bumps
	$(call run_stage,$(TOP_DIR),bumps,env $(TOP_ENV) $(OPENROAD) flow/top/bumps.tcl)
	cat $(TOP_DIR)/reports/bumps.txt

$(TOP_DIR)/stamps/ir_3_pdn: $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/bumps.csv FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_BUMPS_TOML) flow/top/ir_estimate.tcl flow/top/rc.tcl,$(TOP_IR_ENV))
$(TOP_DIR)/reports/ir_3_pdn.txt: $(TOP_DIR)/stamps/ir_3_pdn
	$(call run_stage,$(TOP_DIR),ir_3_pdn,env $(TOP_ENV) $(TOP_IR_ENV) IR_ODB=$(TOP_DIR)/3_pdn.odb $(OPENROAD) flow/top/ir_estimate.tcl)
	cat $@

$(TOP_DIR)/stamps/gpl: $(TOP_DIR)/3_pdn.odb $(TOP_SLICE_LIBS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/top/gpl.tcl flow/top/rc.tcl,$(TOP_ENV))
$(TOP_DIR)/4_gpl.odb: $(TOP_DIR)/stamps/gpl
	$(call run_stage,$(TOP_DIR),4_gpl,env $(TOP_ENV) $(OPENROAD) flow/top/gpl.tcl)

$(TOP_DIR)/stamps/scan: $(TOP_DIR)/4_gpl.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/top/scan.tcl flow/common/scan.tcl flow/common/kit.tcl,)
$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/stamps/scan
	$(call run_stage,$(TOP_DIR),4_scan,env $(TOP_ENV) $(OPENROAD) flow/top/scan.tcl)
	cat $(TOP_DIR)/reports/scan_chains.txt

$(TOP_DIR)/stamps/place: $(TOP_DIR)/4_scan.odb $(TOP_SLICE_LIBS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/top/place.tcl flow/top/rc.tcl,$(TOP_ENV))
$(TOP_DIR)/5_place.odb: $(TOP_DIR)/stamps/place
	$(call run_stage,$(TOP_DIR),5_place,env $(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/place.tcl)
	cat $(TOP_DIR)/reports/place_slack.txt

$(TOP_DIR)/stamps/ir_5_place: $(TOP_DIR)/5_place.odb $(TOP_DIR)/bumps.csv FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_BUMPS_TOML) flow/top/ir_estimate.tcl flow/top/rc.tcl,$(TOP_IR_ENV))
$(TOP_DIR)/reports/ir_5_place.txt: $(TOP_DIR)/stamps/ir_5_place
	$(call run_stage,$(TOP_DIR),ir_5_place,env $(TOP_ENV) $(TOP_IR_ENV) IR_ODB=$(TOP_DIR)/5_place.odb $(OPENROAD) flow/top/ir_estimate.tcl)
	cat $@

$(TOP_DIR)/stamps/cts: $(TOP_DIR)/5_place.odb $(TOP_SLICE_LIBS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) $(TOP_DIR)/scan_chains.txt flow/top/cts.tcl flow/top/detour.tcl flow/top/clock_trunk.tcl flow/top/scan_ends.tcl flow/top/rc.tcl \
	  flow/common/clock.tcl flow/common/clock_tune.tcl flow/common/clock_leaves.tcl flow/common/scan.tcl flow/common/scan_order.tcl \
	  flow/common/corners.tcl,$(TOP_ENV))
$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/stamps/cts
	$(call run_stage,$(TOP_DIR),6_cts,env $(TOP_ENV) $(OPENROAD) flow/top/cts.tcl)
	cat $(TOP_DIR)/reports/cts_slack.txt

TOP_RAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
TOP_ROUTE_ENV = $(TOP_ENV) STAGE_SDC=$(TOP_SDC) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  GRT_ADJUSTMENT=$(TOP_GRT_ADJUSTMENT) MAX_UTILIZATION=100 MAX_WIRE_UM=80 FREE_TEST_PORTS="scan_en test_mode" FREE_CASE_NETS=bist_active USE_CELLS="DFFASRHQN*" \
  MACRO_LIBS_SS="$(TOP_RAM_LIB) $(TOP_VIEW_DIR)/kcc_slice_SS.lib" MACRO_LIBS_FF="$(TOP_RAM_LIB) $(TOP_VIEW_DIR)/kcc_slice_FF.lib" \
  RC_SCRIPT=flow/top/rc.tcl
$(TOP_DIR)/stamps/grt: $(TOP_DIR)/6_cts.odb $(TOP_SLICE_LIBS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) flow/common/grt.tcl flow/common/names.tcl flow/common/corners.tcl flow/top/rc.tcl,$(TOP_ROUTE_ENV))
$(TOP_DIR)/7_grt.odb: $(TOP_DIR)/stamps/grt
	$(call run_stage,$(TOP_DIR),7_grt,env $(TOP_ROUTE_ENV) $(OPENROAD) flow/common/grt.tcl)
	cat $(TOP_DIR)/reports/grt_slack.txt

$(TOP_DIR)/stamps/drt: $(TOP_DIR)/7_grt.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/common/drt.tcl flow/common/kit.tcl,$(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS))
$(TOP_DIR)/8_route.odb: $(TOP_DIR)/stamps/drt
	$(call run_stage,$(TOP_DIR),8_drt,env $(TOP_ROUTE_ENV) $(OPENROAD) flow/common/drt.tcl)
	tail -3 $(TOP_DIR)/reports/drt_violations.rpt || true

# The trunk's branches are tuned to the extracted parasitics first (flow/top/trunk_tune.tcl).
$(TOP_DIR)/stamps/eco: $(TOP_DIR)/8_route.odb $(TOP_SLICE_LIBS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) $(TOP_VIEW_DIR)/kcc_slice_SS.latency flow/common/eco.tcl \
	  flow/common/corners.tcl flow/common/names.tcl scripts/annotation.tcl flow/top/rc.tcl flow/top/trunk_tune.tcl flow/top/clock_trunk.tcl,$(TOP_ROUTE_ENV))
$(TOP_DIR)/8_eco.odb: $(TOP_DIR)/stamps/eco
	$(call run_stage,$(TOP_DIR),8_eco_extract,env $(TOP_ROUTE_ENV) ECO_PHASE=extract $(OPENROAD) flow/common/eco.tcl)
	rm -f $(TOP_DIR)/8_eco_trunk.odb $(TOP_DIR)/reports/trunk_state.txt $(TOP_DIR)/reports/eco_trunk.txt
	for round in 1 2 3 4; do \
	  rm -f $(TOP_DIR)/reports/trunk_SS.txt $(TOP_DIR)/reports/trunk_FF.txt; \
	  for corner in SS FF; do \
	    env $(TOP_ROUTE_ENV) TUNE_PHASE=measure TUNE_CORNER=$$corner $(OPENROAD) flow/top/trunk_tune.tcl \
	      > $(TOP_DIR)/logs/8_eco_trunk_$$round$$corner.log 2>&1 & \
	  done; \
	  wait; \
	  grep -q . $(TOP_DIR)/reports/trunk_SS.txt && grep -q . $(TOP_DIR)/reports/trunk_FF.txt || exit 1; \
	  env $(TOP_ROUTE_ENV) TUNE_PHASE=apply TUNE_ROUND=$$round $(OPENROAD) flow/top/trunk_tune.tcl > $(TOP_DIR)/logs/8_eco_trunk_$$round.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/8_eco_trunk_$$round.log; exit 1; }; \
	done
	$(call run_stage,$(TOP_DIR),8_eco_hold,env $(TOP_ROUTE_ENV) ECO_INPUT=8_eco_trunk.odb ECO_PHASE=hold $(OPENROAD) flow/common/eco.tcl)
	$(call run_stage,$(TOP_DIR),8_eco_setup,env $(TOP_ROUTE_ENV) ECO_PHASE=setup $(OPENROAD) flow/common/eco.tcl)
	cat $(TOP_DIR)/reports/eco_trunk.txt $(TOP_DIR)/reports/eco_hold.txt $(TOP_DIR)/reports/eco_setup.txt

# Hold misses that no swap could mend get a buffer each, and the top is routed again from its guides.
TOP_ECO_ROUTE_ENV = $(TOP_ROUTE_ENV) ECO_ROUTE_INPUT=8_eco.odb ECO_ROUTE_OUTPUT=8_eco_route.odb
$(TOP_DIR)/stamps/eco_route: $(TOP_DIR)/8_eco.odb $(TOP_SLICE_LIBS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_DIR)/8_route.spef $(TOP_SDC) flow/common/eco_route.tcl \
	  flow/common/names.tcl flow/common/kit.tcl flow/top/rc.tcl,$(TOP_ECO_ROUTE_ENV))
$(TOP_DIR)/8_eco_route.odb: $(TOP_DIR)/stamps/eco_route
	$(call run_stage,$(TOP_DIR),8_eco_route,env $(TOP_ECO_ROUTE_ENV) $(OPENROAD) flow/common/eco_route.tcl)
	cat $(TOP_DIR)/reports/eco_route.txt; tail -3 $(TOP_DIR)/reports/eco_route_violations.rpt || true

$(TOP_DIR)/stamps/final: $(TOP_DIR)/8_eco_route.odb FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) flow/common/final.tcl flow/common/names.tcl flow/common/kit.tcl,)
$(TOP_DIR)/9_final.v: $(TOP_DIR)/stamps/final
	$(call run_stage,$(TOP_DIR),9_final,env OUT_DIR=$(TOP_DIR) FINAL_INPUT=8_eco_route.odb $(OPENROAD) flow/common/final.tcl)
	grep '^FINAL' $(TOP_DIR)/logs/9_final.log
$(TOP_DIR)/9_final.def $(TOP_DIR)/9_final.odb: $(TOP_DIR)/9_final.v

# A picture of the routed top for the run records.
.PHONY: top-picture
top-picture: $(TOP_DIR)/reports/route.png
$(TOP_DIR)/reports/route.png: $(TOP_DIR)/8_eco_route.odb flow/common/picture.tcl
	$(call run_stage,$(TOP_DIR),picture,env PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 $(OPENROAD) flow/common/picture.tcl)

# The slice's GDS goes in with the cells', so that the top's stream holds the whole chip.
$(TOP_DIR)/9_final.gds: $(TOP_DIR)/9_final.v $(SLICE_DIR)/9_final.gds flow/common/gds.sh
	$(call run_stage,$(TOP_DIR),9_gds,flow/common/gds.sh kcc_top $(TOP_DIR)/9_final.def $@ \
	  "$(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(TOP_VIEW_DIR)/kcc_slice.lef" \
	  "$(KIT_GDS) $(SLICE_DIR)/9_final.gds")

# CONSTRAINTS BEFORE ROUTING
top-early: $(TOP_EARLY_INPUT)
	signoff run signoff/kcc_top.toml --early $(TOP_EARLY_INPUT)
