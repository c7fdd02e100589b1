.PHONY: floorplan pdn scan place stitch cts leaves grt trunk route eco final gds views check-floorplan layout-picture tree-report cell-count trunk-picture

OPENROAD := BUILD_DIR=$(BUILD) openroad -exit -no_init -threads $(THREADS)

# A stage hashes its own script and those of the stages before it, with the synthesis stamp in
# place of the netlist. The stamps are taken in the second expansion, after synthesis has
# refreshed its own.
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/common.tcl flow/platform.tcl $(BUILD)/stamps/synth
PDN_INPUTS = flow/pdn.tcl $(FLOORPLAN_INPUTS)
SCAN_INPUTS = flow/scan_swap.tcl $(PDN_INPUTS)
PLACE_INPUTS = flow/place.tcl flow/spares.tcl $(SCAN_INPUTS) constraints/icb_func.sdc
STITCH_INPUTS = flow/stitch.tcl flow/chains.tcl $(PLACE_INPUTS)
CTS_INPUTS = flow/cts.tcl flow/cts_repair.tcl $(STITCH_INPUTS)
LEAVES_INPUTS = flow/leaves.tcl $(CTS_INPUTS)
GRT_INPUTS = flow/grt.tcl flow/landing.tcl scripts/trunk_nets.tcl scripts/trunk_pads.tcl scripts/trunk_landing.tcl $(LEAVES_INPUTS)
TRUNK_INPUTS = flow/trunk.tcl flow/trunk_m67.tcl flow/trunk_merge.tcl flow/trunk_procs.tcl scripts/trunk_layers.tcl $(GRT_INPUTS)
ROUTE_INPUTS = flow/route.tcl $(TRUNK_INPUTS)
ECO_INPUTS = flow/eco_hold.tcl flow/eco.tcl flow/eco_apply.tcl $(ROUTE_INPUTS)
FINAL_INPUTS = flow/final.tcl $(ECO_INPUTS)

.SECONDEXPANSION:

floorplan: $(BUILD)/floorplan/icb.odb
pdn: $(BUILD)/pdn/icb.odb
scan: $(BUILD)/scan/icb.odb
place: $(BUILD)/place/icb.odb
stitch: $(BUILD)/stitch/icb.odb
cts: $(BUILD)/cts/icb.odb
leaves: $(BUILD)/leaves/icb.odb
grt: $(BUILD)/grt/icb.odb
trunk: $(BUILD)/trunk/icb.odb
route: $(BUILD)/route/icb.odb
eco: $(BUILD)/eco/icb.odb
final: $(BUILD)/final/icb.odb
gds: $(BUILD)/final/icb.gds
CORNERS := SS TT FF
MODELS := $(foreach corner,$(CORNERS),$(BUILD)/final/icb_$(corner).lib $(BUILD)/final/icb_shift_$(corner).lib)
SDC_VIEWS := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(BUILD)/final/icb_$(mode)_$(corner).sdc))
views: gds $(MODELS) $(SDC_VIEWS)

$(BUILD)/floorplan/icb.odb: $$(call stamp,floorplan,$$(FLOORPLAN_INPUTS)) | $(BUILD)/synth/icb.v
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl > $(@D)/floorplan.out 2>&1 || { tail -n 20 $(@D)/floorplan.out; exit 1; }
	@grep -h '^floorplan: written' $(@D)/floorplan.log

$(BUILD)/pdn/icb.odb: $$(call stamp,pdn,$$(PDN_INPUTS)) | $(BUILD)/floorplan/icb.odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl > $(@D)/pdn.out 2>&1 || { tail -n 20 $(@D)/pdn.out; exit 1; }
	@grep -h '^pdn: written' $(@D)/pdn.log

$(BUILD)/scan/icb.odb: $$(call stamp,scan,$$(SCAN_INPUTS)) | $(BUILD)/pdn/icb.odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/scan.log flow/scan_swap.tcl > $(@D)/scan.out 2>&1 || { tail -n 20 $(@D)/scan.out; exit 1; }
	@grep -h '^scan: ' $(@D)/scan.log

$(BUILD)/place/icb.odb: $$(call stamp,place,$$(PLACE_INPUTS)) | $(BUILD)/scan/icb.odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/place.log flow/place.tcl > $(@D)/place.out 2>&1 || { tail -n 20 $(@D)/place.out; exit 1; }
	@grep -h '^place: written' $(@D)/place.log

$(BUILD)/stitch/icb.odb: $$(call stamp,stitch,$$(STITCH_INPUTS)) | $(BUILD)/place/icb.odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/stitch.log flow/stitch.tcl > $(@D)/stitch.out 2>&1 || { tail -n 20 $(@D)/stitch.out; exit 1; }
	@grep -h '^stitch: ' $(@D)/stitch.log

$(BUILD)/cts/icb.odb: $$(call stamp,cts,$$(CTS_INPUTS)) | $(BUILD)/stitch/icb.odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/cts.log flow/cts.tcl > $(@D)/cts.out 2>&1 || { tail -n 20 $(@D)/cts.out; exit 1; }
	$(OPENROAD) -log $(@D)/cts_repair.log flow/cts_repair.tcl > $(@D)/cts_repair.out 2>&1 || { tail -n 20 $(@D)/cts_repair.out; exit 1; }
	@grep -h '^chains: .*removed\|^cts: tree written' $(@D)/cts.log
	@grep -h '^cts: written' $(@D)/cts_repair.log

$(BUILD)/leaves/icb.odb: $$(call stamp,leaves,$$(LEAVES_INPUTS)) | $(BUILD)/cts/icb.odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/leaves.log flow/leaves.tcl > $(@D)/leaves.out 2>&1 || { tail -n 20 $(@D)/leaves.out; exit 1; }
	@grep -h '^leaves: ' $(@D)/leaves.log

$(BUILD)/grt/icb.odb: $$(call stamp,grt,$$(GRT_INPUTS)) | $(BUILD)/leaves/icb.odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/grt.log flow/grt.tcl > $(@D)/grt.out 2>&1 || { tail -n 20 $(@D)/grt.out; exit 1; }
	@grep -h '^landing: [0-9]\|^grt: written' $(@D)/grt.log
	@$(call layout_check,trunk_landing,$@,,trunk_landing,$(@D)/reports) || { mv $@ $(@D)/icb_failed.odb; exit 1; }

$(BUILD)/trunk/icb.odb: $$(call stamp,trunk,$$(TRUNK_INPUTS)) | $(BUILD)/grt/icb.odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/trunk.log flow/trunk.tcl > $(@D)/trunk.out 2>&1 || { tail -n 20 $(@D)/trunk.out; exit 1; }
	$(OPENROAD) -log $(@D)/trunk_m67.log flow/trunk_m67.tcl > $(@D)/trunk_m67.out 2>&1 || { tail -n 20 $(@D)/trunk_m67.out; exit 1; }
	$(OPENROAD) -log $(@D)/trunk_merge.log flow/trunk_merge.tcl > $(@D)/trunk_merge.out 2>&1 || { tail -n 20 $(@D)/trunk_merge.out; exit 1; }
	@grep -h '^trunk: ' $(@D)/trunk.log $(@D)/trunk_m67.log $(@D)/trunk_merge.log
	@$(call layout_check,trunk_layers,$@,,trunk_layers,$(@D)/reports) \
	  || echo "trunk: trunk_layers fails on the stage's output (report $(@D)/reports/trunk_layers.rpt); the flow goes on, and the own check trunk-layers fails at sign-off"

# The route stage reads the trunk stage's database, with the trunk nets FIXED.
$(BUILD)/route/icb.odb: $$(call stamp,route,$$(ROUTE_INPUTS)) | $(BUILD)/trunk/icb.odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/route.log flow/route.tcl > $(@D)/route.out 2>&1 || { tail -n 20 $(@D)/route.out; exit 1; }
	@grep -h '^route: written' $(@D)/route.log

$(BUILD)/eco/icb.odb: $$(call stamp,eco,$$(ECO_INPUTS)) | $(BUILD)/route/icb.odb
	mkdir -p $(@D)
	mkdir -p $(@D)/reports
	ECO_HOLD=guard $(OPENROAD) -log $(@D)/eco_guard.log flow/eco_hold.tcl > $(@D)/eco_guard.out 2>&1 || { tail -n 20 $(@D)/eco_guard.out; exit 1; }
	@grep -h '^eco: ' $(@D)/eco_guard.log
	$(OPENROAD) -log $(@D)/eco.log flow/eco.tcl > $(@D)/eco.out 2>&1 || { tail -n 20 $(@D)/eco.out; exit 1; }
	$(OPENROAD) -log $(@D)/eco_apply.log flow/eco_apply.tcl > $(@D)/eco_apply.out 2>&1 || { tail -n 20 $(@D)/eco_apply.out; exit 1; }
	@grep -h '^eco_apply: \|^eco: written' $(@D)/eco_apply.log
	ECO_HOLD=check $(OPENROAD) -log $(@D)/eco_check.log flow/eco_hold.tcl > $(@D)/eco_check.out 2>&1 || { tail -n 20 $(@D)/eco_check.out; exit 1; }
	@grep -h '^eco: ' $(@D)/eco_check.log

$(BUILD)/final/icb.odb: $$(call stamp,final,$$(FINAL_INPUTS)) | $(BUILD)/eco/icb.odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/final.log flow/final.tcl > $(@D)/final.out 2>&1 || { tail -n 20 $(@D)/final.out; exit 1; }
	@grep -h '^final: written' $(@D)/final.log

# The layer map for KLayout names the LEFs relative to the DEF's folder, so the technology
# file is generated beside it. The register files have no GDS and stay empty cells.
$(BUILD)/final/icb.gds: $(BUILD)/final/icb.odb
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(@D)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(@D)/klayout_tech.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --reference-dir $(abspath $(@D)) > $(@D)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=icb -rd in_def=$(@D)/icb.def \
	  -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }

# one model for each mode and corner, from that corner's hand-off SDC; the functional models
# keep their old names, icb_SS.lib and so on
$(BUILD)/final/icb_shift_%.lib: $(BUILD)/final/icb_shift_%.sdc flow/timing_model.tcl
	MODE=shift CORNER=$* $(OPENROAD) -log $(@D)/timing_model_shift_$*.log flow/timing_model.tcl > /dev/null || { tail -n 20 $(@D)/timing_model_shift_$*.log; exit 1; }
	@grep -h '^timing model: ' $(@D)/timing_model_shift_$*.log

$(BUILD)/final/icb_%.lib: $(BUILD)/final/icb_func_%.sdc flow/timing_model.tcl
	MODE=func CORNER=$* $(OPENROAD) -log $(@D)/timing_model_func_$*.log flow/timing_model.tcl > /dev/null || { tail -n 20 $(@D)/timing_model_func_$*.log; exit 1; }
	@grep -h '^timing model: ' $(@D)/timing_model_func_$*.log

# hand-off SDC with every figure resolved, icb_MODE_CORNER.sdc
$(BUILD)/final/icb_%.sdc: $(BUILD)/final/icb.odb constraints/icb_$$(word 1,$$(subst _, ,$$*)).sdc flow/handoff_sdc.tcl flow/common.tcl
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) -log $(@D)/handoff_sdc_$*.log flow/handoff_sdc.tcl > /dev/null || { tail -n 20 $(@D)/handoff_sdc_$*.log; exit 1; }
	@grep -h '^hand-off sdc: ' $(@D)/handoff_sdc_$*.log

check-floorplan: $(BUILD)/place/icb.odb
	$(OPENROAD) scripts/check_floorplan.tcl

layout-picture: $(BUILD)/place/icb.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/place/icb.odb $(BUILD)/place/icb.png

# reports for the run records: the tree's slew and gate enables, the cell count with its parts,
# and a picture of the trunk wiring
REPORT_DB ?= $(BUILD)/final/icb.odb

tree-report:
	CHECK_DB=$(REPORT_DB) CORNER=TT $(OPENROAD) scripts/tree_report.tcl | grep '^tree_report'
	CHECK_DB=$(REPORT_DB) CORNER=SS $(OPENROAD) scripts/tree_report.tcl | grep '^tree_report'

cell-count:
	CHECK_DB=$(REPORT_DB) $(OPENROAD) scripts/cell_count.tcl | grep '^cell_count'

trunk-picture:
	$(PYTHON_EXE) scripts/trunk_picture.py $(REPORT_DB) $(BUILD)/final/trunk.png
