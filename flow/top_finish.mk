# Top back end: clock trees, routing, the final database and the GDS with the slices'
# layout merged in. Each stage reads the slice's views at the corners it times.
TOP_VIEWS = $(foreach corner,$(1),$(subst @CORNER@,$(corner),$(TOP_MACRO_LIBS)))

$(TOP)/4_cts.stamp: $(TOP)/3_place.odb flow/top/cts.tcl $(TOP_SDC) $(OPENROAD_SCRIPTS) \
  $(call TOP_VIEWS,ss ff) FORCE
	$(call stamp)

$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	$(call run,$(RUN_TOP) flow/top/cts.tcl,4_cts)
	$(call unmatched,$(@D)/4_cts.log)

$(TOP)/5_route.stamp: $(TOP)/4_cts.odb flow/top/route.tcl $(TOP_SDC) $(OPENROAD_SCRIPTS) \
  $(call TOP_VIEWS,ss ff) FORCE
	$(call stamp)

$(TOP)/5_route.odb: $(TOP)/5_route.stamp
	$(call run,$(RUN_TOP) flow/top/route.tcl,5_route)
	$(call unmatched,$(@D)/5_route.log)

# The route's last markers, rerouted on the routed database (eco.tcl)
$(TOP)/5_eco.stamp: $(TOP)/5_route.odb flow/top/eco.tcl $(OPENROAD_SCRIPTS) $(call TOP_VIEWS,ss ff) FORCE
	$(call stamp)

$(TOP)/5_eco.odb: $(TOP)/5_eco.stamp
	$(call run,$(RUN_TOP) flow/top/eco.tcl,5_eco)

$(TOP)/5_eco.spef: $(TOP)/5_eco.odb flow/top/extract.tcl flow/common/platform.tcl
	$(call run,env EXTRACT_DB=$< EXTRACT_SPEF=$@ $(RUN_OPENROAD) flow/top/extract.tcl,5_eco_extract)

# Port buffers, electrical and timing repair on extracted parasitics (timing_eco.tcl)
$(TOP)/5_timing.stamp: $(TOP)/5_eco.odb $(TOP)/5_eco.spef flow/top/timing_eco.tcl $(TOP_SDC) $(OPENROAD_SCRIPTS) \
  $(call TOP_VIEWS,ss ff) FORCE
	$(call stamp)

$(TOP)/5_timing.odb: $(TOP)/5_timing.stamp
	$(call run,$(RUN_TOP) flow/top/timing_eco.tcl,5_timing)
	$(call unmatched,$(@D)/5_timing.log)

$(TOP)/6_final.stamp: $(TOP)/5_timing.odb flow/top/finish.tcl $(TOP_SDC) $(OPENROAD_SCRIPTS) \
  $(call TOP_VIEWS,ss tt ff) FORCE
	$(call stamp)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/6_final.stamp
	$(call run,$(RUN_TOP) flow/top/finish.tcl,6_final)
	$(call unmatched,$(@D)/6_final.log)

# GDS from the final DEF, the kit's cell layouts and the routed slice's GDS, with the
# platform's layer map. KLayout finds the LEFs of a .lyt relative to the DEF, so the
# run-time copy sits beside it. The sensor and the slices' SRAMs have no layout and
# stay empty cells.
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_MACRO_LEFS)
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE)/6_final.gds

$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_LEFS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(@D) --lef-files $(TOP_LEFS)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/klayout.lyt $(TOP_CELL_GDS)
	$(call run,env GDS_ALLOW_EMPTY='fakeram_256x64|fakeregfile_128x64|thermal_droop_sensor' klayout -zz \
	  -rd design_name=rfc_top -rd in_def=$< -rd in_files="$(TOP_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	@if grep -E '^\[ERROR\]|Macro not found in LEF' $(@D)/6_gds.log; then rm -f $@; exit 1; fi

.PHONY: top-cts top-route top-eco top-timing top-final
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_eco.odb
top-timing: $(TOP)/5_timing.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/6_final.v
