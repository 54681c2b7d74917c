# Slice back end: clock tree, routing, the final database and GDS, and views of the
# routed slice for the top

$(SLICE)/4_cts.stamp: $(SLICE)/4_place.odb flow/slice/cts.tcl flow/common/scan.tcl flow/common/scan_restitch.tcl $(SLICE_SDC) \
  $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)

$(SLICE)/4_cts.odb: $(SLICE)/4_cts.stamp
	$(call run,$(RUN_SLICE) flow/slice/cts.tcl,4_cts)
	$(call unmatched,$(@D)/4_cts.log)

$(SLICE)/5_route.stamp: $(SLICE)/4_cts.odb flow/slice/route.tcl $(SLICE_SDC) $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)

$(SLICE)/5_route.odb: $(SLICE)/5_route.stamp
	$(call run,$(RUN_SLICE) flow/slice/route.tcl,5_route)
	$(call unmatched,$(@D)/5_route.log)

$(SLICE)/6_final.stamp: $(SLICE)/5_route.odb flow/slice/finish.tcl $(SLICE_SDC) $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)

$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef &: $(SLICE)/6_final.stamp
	$(call run,$(RUN_SLICE) flow/slice/finish.tcl,6_final)
	$(call unmatched,$(@D)/6_final.log)

# GDS from the final DEF and the kit's cell layouts, with the platform's layer map.
# KLayout finds the LEFs of a .lyt relative to the DEF and also reads every LEF beside
# the DEF, where the slice's own abstracts would clash with the design, so the DEF is
# streamed from a folder of its own with the run-time .lyt. The SRAMs have no layout
# and stay empty cells.
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(rfc_slice_MACRO_LEFS)
SLICE_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/gds/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(SLICE_LEFS)
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(@D) --lef-files $(SLICE_LEFS)

$(SLICE)/6_final.gds: $(SLICE)/6_final.def $(SLICE)/gds/klayout.lyt $(SLICE_CELL_GDS)
	@cp $< $(SLICE)/gds/6_final.def
	$(call run,env GDS_ALLOW_EMPTY='fakeram_256x64|fakeregfile_128x64' klayout -zz \
	  -rd design_name=rfc_slice -rd in_def=$(SLICE)/gds/6_final.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(SLICE)/gds/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	@if grep -E '^\[ERROR\]|Macro not found in LEF' $(@D)/6_gds.log; then rm -f $@; exit 1; fi

# Views of the routed slice, each corner in a session of its own
$(SLICE)/abstract_final_%.stamp: $(SLICE)/6_final.odb $(SLICE)/6_final.spef flow/slice/abstract.tcl \
  scripts/annotation.tcl scripts/timing_model.tcl $(SLICE_SDC) $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)

.PRECIOUS: $(SLICE)/abstract_final_%.stamp
$(SLICE)/rfc_slice_final.lef: $(SLICE)/abstract_final_lef.stamp
	$(call run,env CHECKPOINT=6_final VIEW=lef $(RUN_SLICE) flow/slice/abstract.tcl,abstract_final_lef)

$(SLICE)/rfc_slice_final_%.lib: $(SLICE)/abstract_final_%.stamp
	$(call run,env CHECKPOINT=6_final VIEW=$* $(RUN_SLICE) flow/slice/abstract.tcl,abstract_final_$*)
	$(call unmatched,$(@D)/abstract_final_$*.log)

.PHONY: slice-cts slice-route slice-final slice-views
slice-cts: $(SLICE)/4_cts.odb
slice-route: $(SLICE)/5_route.odb
slice-final: $(SLICE)/6_final.odb $(SLICE)/6_final.gds $(SLICE)/6_final.v
slice-views: $(SLICE)/rfc_slice_final.lef $(SLICE)/rfc_slice_final_ss.lib $(SLICE)/rfc_slice_final_tt.lib \
  $(SLICE)/rfc_slice_final_ff.lib
