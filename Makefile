BUILD ?= build/flow
NUM_CORES ?= 8
export NUM_CORES

RTL := rtl/yd_pkg.sv rtl/yd_hb_csd_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl
OPENROAD_COMMON := $(FLOW_COMMON) flow/setup.tcl flow/units.tcl flow/constraints/func_1125.sdc

INPUTS_synth := $(RTL) $(FLOW_COMMON) flow/synth.tcl flow/synth_report.tcl flow/setup.tcl flow/units.tcl
INPUTS_floorplan := $(OPENROAD_COMMON) flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl
INPUTS_global_place := $(OPENROAD_COMMON) flow/global_place.tcl flow/control.tcl flow/spares.tcl
INPUTS_place := $(OPENROAD_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl

OPENROAD := openroad -exit -no_init -no_splash

.PHONY: synth floorplan global_place place early check-floorplan check-placed clean-flow FORCE
.DELETE_ON_ERROR:

RESULTS := $(BUILD)/results

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/floorplan.odb
global_place: $(RESULTS)/global_placed.odb
place: $(RESULTS)/placed.odb

# a stage is redone when the hash of its inputs changes. Dates don't serve, because every
# checkout lays the files anew.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# each run keeps its own log, and the stage's name links to the latest.
run = mkdir -p $(BUILD)/logs && \
  log=$(BUILD)/logs/$(1).$$(date +%Y%m%d-%H%M%S).log && \
  echo "$(1): $$log" && \
  ln -sf $$(basename $$log) $(BUILD)/logs/$(1).log && \
  { BUILD_DIR=$(BUILD) $(2) > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; }

$(RESULTS)/synth.v: $(BUILD)/synth.inputs
	@$(call run,synth,RTL_FILES="$(RTL)" yosys -c flow/synth.tcl)
	@$(call run,synth_units,$(OPENROAD) flow/synth_report.tcl)
	@cat $(BUILD)/reports/synth_units.txt

$(RESULTS)/floorplan.odb: $(RESULTS)/synth.v $(BUILD)/floorplan.inputs
	@$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD)/reports/floorplan.txt

$(RESULTS)/global_placed.odb: $(RESULTS)/floorplan.odb $(BUILD)/global_place.inputs
	@$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(RESULTS)/placed.odb: $(RESULTS)/global_placed.odb $(BUILD)/place.inputs
	@$(call run,place,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/reports/place_summary.txt


# both grades read the one placement
early: $(RESULTS)/global_placed.odb
	signoff run signoff/yaqui_dds.toml -j $(NUM_CORES) --early $(RESULTS)/global_placed.odb --out $(BUILD)/early
	signoff run signoff/yaqui_dds_1125.toml -j $(NUM_CORES) --early $(RESULTS)/global_placed.odb --out $(BUILD)/early_1125

check-floorplan: $(RESULTS)/floorplan.odb $(RESULTS)/global_placed.odb
	CHECK_DB=$(RESULTS)/floorplan.odb CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(RESULTS)/global_placed.odb CHECK_STAGE=global_placed $(OPENROAD) scripts/check_floorplan.tcl

# the scan chains are stitched in the place stage
check-placed: $(RESULTS)/placed.odb
	CHECK_DB=$(RESULTS)/placed.odb CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)

# generated sources, vectors and the 941 ps design file must match their generators
.PHONY: generate check-generated bench xcheck reset-skew ci
generate:
	python3 scripts/design_grade.py
	python3 model/sincos.py
	python3 model/halfband.py
	python3 tests/gen_cases.py

check-generated: generate
	git diff --exit-code -- rtl/yd_sincos_rom.sv rtl/yd_hb_csd_pkg.sv tests/cases designs

bench:
	signoff run signoff/yaqui_dds.toml --only design,bench --out build/bench

xcheck:
	tests/xcheck/run.sh

reset-skew:
	tests/reset_skew/run.sh

# the test command of continuous integration
ci:
	scripts/ci.sh

# clock tree, routing and the final layout
INPUTS_cts := $(OPENROAD_COMMON) flow/settings_cts.tcl flow/cts.tcl flow/late_leaves.tcl flow/reports.tcl flow/stage_reports.tcl
ROUTE_COMMON := $(OPENROAD_COMMON) flow/settings_cts.tcl flow/settings_route.tcl flow/reports.tcl flow/stage_reports.tcl
INPUTS_groute := $(ROUTE_COMMON) flow/groute.tcl
INPUTS_route := $(ROUTE_COMMON) flow/route.tcl
INPUTS_eco := $(ROUTE_COMMON) flow/settings_eco.tcl flow/eco.tcl
INPUTS_final := $(ROUTE_COMMON) flow/final.tcl flow/stream_gds.py

.PHONY: cts groute route eco final

cts: $(RESULTS)/cts.odb
groute: $(RESULTS)/global_route.odb
route: $(RESULTS)/routed.odb
eco: $(RESULTS)/eco_swaps.tcl
final: $(RESULTS)/final.gds

$(RESULTS)/cts.odb: $(RESULTS)/placed.odb $(BUILD)/cts.inputs
	@$(call run,cts,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD)/reports/cts_corners.txt $(BUILD)/reports/cts_hold_buffers.txt

$(RESULTS)/global_route.odb: $(RESULTS)/cts.odb $(BUILD)/groute.inputs
	@$(call run,groute,$(OPENROAD) flow/groute.tcl)
	@cat $(BUILD)/reports/groute_summary.txt $(BUILD)/reports/route_repaired_corners.txt

$(RESULTS)/routed.odb: $(RESULTS)/global_route.odb $(BUILD)/route.inputs
	@$(call run,route,$(OPENROAD) flow/route.tcl)
	@cat $(BUILD)/reports/route_summary.txt

$(RESULTS)/eco_swaps.tcl: $(RESULTS)/routed.odb $(BUILD)/eco.inputs
	@$(call run,eco,$(OPENROAD) flow/eco.tcl)
	@cat $(BUILD)/reports/eco_hold.txt $(BUILD)/reports/eco_after_corners.txt

$(RESULTS)/final.odb: $(RESULTS)/routed.odb $(RESULTS)/eco_swaps.tcl $(BUILD)/final.inputs
	@$(call run,final,$(OPENROAD) flow/final.tcl)

$(RESULTS)/final.gds: $(RESULTS)/final.odb
	@$(call run,gds,klayout -zz -rd results=$(abspath $(RESULTS)) -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/stream_gds.py)

# hand-off views of the final layout, each timing view in a session of its own
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_CORNERS := slow typical fast
VIEW_INPUTS := $(RESULTS)/final.odb $(RESULTS)/final.spef $(FLOW_COMMON) flow/corner_design.tcl flow/views.tcl
.PHONY: views signoff check-views
views: $(VIEWS)/yaqui_dds.gds $(VIEWS)/yaqui_dds.lef $(VIEWS)/yaqui_dds.v $(VIEWS)/yaqui_dds.spef \
  $(VIEWS)/yaqui_dds_func.sdc $(VIEWS)/yaqui_dds_func_1125.sdc $(VIEWS)/yaqui_dds_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/yaqui_dds_$(corner).lib)

$(VIEWS)/yaqui_dds.gds: $(RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/yaqui_dds.v: $(RESULTS)/final.v
	@mkdir -p $(@D)
	cp $< $@

# one extraction serves every corner
$(VIEWS)/yaqui_dds.spef: $(RESULTS)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/yaqui_dds.lef: $(RESULTS)/final.odb $(FLOW_COMMON) flow/abstract.tcl
	@$(call run,views_abstract,$(OPENROAD) flow/abstract.tcl)

$(VIEWS)/yaqui_dds_%.sdc: $(VIEW_INPUTS) flow/constraints/%.sdc
	@$(call run,views_$*_sdc,VIEW_CORNER=slow VIEW_STEP=sdc VIEW_MODE=$* $(OPENROAD) flow/views.tcl)

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/reference_$(corner).txt)
# the reference step also writes the inputs' slews (slews_CORNER.sdc) for the model step
$(VIEW_WORK)/reference_%.txt: $(VIEW_INPUTS) flow/constraints/func.sdc
	@$(call run,views_$*_reference,VIEW_CORNER=$* VIEW_STEP=reference $(OPENROAD) flow/views.tcl)

# the model step also writes the early model (yaqui_dds_CORNER_early.lib) and the reference's
# arrival (yaqui_dds_CORNER_reference.tcl)
$(VIEWS)/yaqui_dds_%.lib: $(VIEW_WORK)/reference_%.txt $(VIEW_INPUTS) flow/constraints/func.sdc \
  flow/derate_sdf.py flow/output_arcs.py
	@$(call run,views_$*,VIEW_CORNER=$* VIEW_STEP=model $(OPENROAD) flow/views.tcl)

# each model read back as a black box against the block's own timing, one corner a session
check-views: views
	scripts/check_views.sh

# every stage from this checkout to GDS and the views, then the whole sign-off run of each
# grade and the project's own scripts on the final layout
signoff: views
	scripts/signoff.sh

# scan shift through every chain of the placed design
.PHONY: scan-flush
scan-flush:
	tests/scan/run.sh $(RESULTS)/placed.odb
