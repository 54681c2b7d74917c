# ECO 1 (over-temperature hold) on the released top. The release's RTL and bench stay
# as they are; the ECO's sources are copies under $(ECO)/src with the patches in eco/
# applied, and its stages start from the released top's final database.
ECO := $(BUILD)/rfc_top_eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.patch)

$(ECO)/src.stamp: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) FORCE
	$(call stamp)

$(ECO_SRC)/done: $(ECO)/src.stamp
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@patch -s -p1 -d $(ECO_SRC)/rtl --no-backup-if-mismatch < eco/rtl.patch
	@if [ -f eco/tb.patch ]; then patch -s -p1 -d $(ECO_SRC)/tb --no-backup-if-mismatch < eco/tb.patch; fi
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/done

# Synthesis of the patched top, as the release's, with the slices and the sensor as
# black boxes
rfc_top_eco1_MACRO_LIBS := $(rfc_top_MACRO_LIBS)

$(ECO)/rtl.f: $(ECO_SRC)/done
	@$(PYTHON) scripts/rtl_files.py rfc_top $(ECO_SRC)/rtl $(addprefix --stop ,$(rfc_top_STOP)) > $@

$(ECO)/synth.stamp: $(ECO)/rtl.f $(SYNTH_SCRIPTS) $(subst @CORNER@,ss,$(rfc_top_MACRO_LIBS)) FORCE
	$(call stamp,,$$(cat $(ECO)/rtl.f))

$(ECO)/synth.v: $(ECO)/synth.stamp
	$(call run,env MACRO_LIBS="$(rfc_top_MACRO_LIBS)" $(YOSYS) -p "tcl flow/synth/synth.tcl rfc_top_eco1 rfc_top",synth)
	@$(PYTHON) scripts/cell_mix.py $@ | tee $(@D)/synth_cells.txt

.PHONY: eco-synth
eco-synth: $(ECO)/synth.v

# The functional patch: the patched synthesis and the released database, each dumped as
# connectivity, and the cones that differ copied by scripts/eco_patch.py
ECO_START := $(TOP)/6_final.odb
ECO_LIBS := $(foreach lib,$(filter-out %FAKE.lib %SRAM%,$(wildcard $(PLATFORM_DIR)/lib/NLDM/*_SS_*)),--liberty $(lib))
RUN_ECO := env MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" $(RUN_OPENROAD)

$(ECO)/start_netlist.txt: $(ECO_START) flow/eco/netlist_dump.tcl
	$(call run,env DUMP_DB=$< DUMP_OUT=$@ $(RUN_OPENROAD) flow/eco/netlist_dump.tcl,dump_start)

$(ECO)/synth_netlist.txt: $(ECO)/synth.v flow/eco/netlist_dump.tcl $(TOP_MACRO_LEFS)
	$(call run,env DUMP_VERILOG=$< DUMP_OUT=$@ MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  MACRO_LIBS="$(rfc_top_MACRO_LIBS)" $(RUN_OPENROAD) flow/eco/netlist_dump.tcl,dump_synth)

$(ECO)/patch.tcl: $(ECO)/start_netlist.txt $(ECO)/synth_netlist.txt scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --old $(ECO)/start_netlist.txt --new $(ECO)/synth_netlist.txt $(ECO_LIBS) \
	  --inserted 'scan_out*' --tcl $@ --report $(ECO)/patch.rpt

# Stages on the released top, each from the checkpoint before it
$(ECO)/1_patch.stamp: $(ECO_START) $(ECO)/patch.tcl flow/eco/patch.tcl $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)
$(ECO)/2_place.stamp: $(ECO)/1_patch.odb flow/eco/place.tcl flow/eco/common.tcl $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)
$(ECO)/3_scan.stamp: $(ECO)/2_place.odb flow/eco/scan.tcl flow/common/scan.tcl $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)
$(ECO)/4_clock.stamp: $(ECO)/3_scan.odb flow/eco/clock.tcl flow/common/scan.tcl $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)
$(ECO)/5_route.stamp: $(ECO)/4_clock.odb $(ECO)/start_netlist.txt flow/eco/route.tcl flow/eco/common.tcl $(TOP_SDC) \
  $(OPENROAD_SCRIPTS) $(call TOP_VIEWS,ss ff) FORCE
	$(call stamp)

.PRECIOUS: $(ECO)/%.stamp
$(ECO)/%.odb: $(ECO)/%.stamp
	$(call run,$(RUN_ECO) flow/eco/$(lastword $(subst _, ,$*)).tcl,$*)

$(ECO)/5_route.spef: $(ECO)/5_route.odb flow/top/extract.tcl flow/common/platform.tcl
	$(call run,env EXTRACT_DB=$< EXTRACT_SPEF=$@ $(RUN_OPENROAD) flow/top/extract.tcl,5_route_extract)

$(ECO)/5_timing.stamp: $(ECO)/5_route.odb $(ECO)/5_route.spef $(ECO)/start_netlist.txt flow/eco/timing.tcl \
  flow/eco/common.tcl $(TOP_SDC) $(OPENROAD_SCRIPTS) \
  $(call TOP_VIEWS,ss ff) FORCE
	$(call stamp)

$(ECO)/5_timing.odb: $(ECO)/5_timing.stamp
	$(call run,$(RUN_ECO) flow/eco/timing.tcl,5_timing)
	$(call unmatched,$(@D)/5_timing.log)

# Fill and the final views as the release's, then the GDS with the slices merged
$(ECO)/6_final.stamp: $(ECO)/5_timing.odb flow/top/finish.tcl $(TOP_SDC) $(OPENROAD_SCRIPTS) \
  $(call TOP_VIEWS,ss tt ff) FORCE
	$(call stamp)

$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef &: $(ECO)/6_final.stamp
	$(call run,env TOP_BUILD=$(ECO) $(RUN_ECO) flow/top/finish.tcl,6_final)
	$(call unmatched,$(@D)/6_final.log)

$(ECO)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_LEFS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(@D) --lef-files $(TOP_LEFS)

$(ECO)/6_final.gds: $(ECO)/6_final.def $(ECO)/klayout.lyt $(TOP_CELL_GDS)
	$(call run,env GDS_ALLOW_EMPTY='fakeram_256x64|fakeregfile_128x64|thermal_droop_sensor' klayout -zz \
	  -rd design_name=rfc_top -rd in_def=$< -rd in_files="$(TOP_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	@if grep -E '^\[ERROR\]|Macro not found in LEF' $(@D)/6_gds.log; then rm -f $@; exit 1; fi

.PHONY: eco eco-final
eco eco-final: $(ECO)/6_final.odb $(ECO)/6_final.gds $(ECO)/6_final.v

# The ECO's [frozen] table lists the cells that its stages removed. The file is
# committed, so that sign-off reads it without a build; make eco-frozen writes it anew.
signoff/rfc_top_eco1.frozen.toml: $(ECO)/1_patch.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --start $(ECO_START) --logic $(ECO)/1_patch_removed.txt --out $@

.PHONY: eco-frozen
eco-frozen: signoff/rfc_top_eco1.frozen.toml

# Own checks on the ECO's database, as on the release's: scan shift through every chain,
# the four-state reset check of the patched RTL, the cell mix and the clock report. Flat
# timing and the sensor excerpt read the ECO's sign-off run.
ECO_CHECKS := $(BUILD)/checks/eco1
rfc_top_eco1_CLOCK_INPUTS := $(ECO)/6_final.odb $(ECO)/6_final.spef flow/constraints/rfc_top_func.sdc
rfc_top_eco1_CLOCK_MACRO_LIBS = $(TOP_MACRO_LIBS)
ECO_SIGNOFF := $(BUILD)/signoff/rfc_top_eco1

.PHONY: eco-checks eco-flat-timing eco-sensor-excerpt
eco-checks: $(ECO)/6_final.v $(ECO)/6_final.odb $(ECO)/6_final.spef $(SLICE)/6_final.v $(ECO_SRC)/done
	@mkdir -p $(ECO_CHECKS); failed=0; \
	$(MAKE) --no-print-directory scan-sim-top CHECKS=$(ECO_CHECKS) SCAN_TOP_NETLIST=$(ECO)/6_final.v \
	  SCAN_SLICE_NETLIST=$(SLICE)/6_final.v || failed=1; \
	tests/reset_xcheck/run.sh $(ECO_SRC)/rtl $(ECO_CHECKS)/reset_xcheck || failed=1; \
	$(PYTHON) scripts/cell_mix.py $(ECO)/6_final.v | tee $(ECO)/6_final_cells.txt || failed=1; \
	$(MAKE) --no-print-directory -o $(ECO)/6_final.odb -o $(ECO)/6_final.spef clock-report \
	  CLOCK_LEVELS=rfc_top_eco1 CLOCKS=$(ECO_CHECKS)/clocks || failed=1; \
	test $$failed -eq 0

eco-flat-timing:
	@$(MAKE) --no-print-directory flat-timing FLAT=$(ECO_CHECKS)/flat \
	  FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/@CORNER@.spef

# The excerpt exits 1 where the reports leave items unshown, as release 1.1's did for the
# same 8 items (runs/release-02-sensor.txt); an unreadable input (2) fails
eco-sensor-excerpt:
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON) scripts/sensor_excerpt.py $(ECO_SIGNOFF) -o $(ECO_CHECKS)/sensor.txt; status=$$?; \
	tail -n 1 $(ECO_CHECKS)/sensor.txt; test $$status -le 1

# Parts of make signoff for the ECO, once the release's top is built
SIGNOFF_ECO_JOBS ?= 10
SIGNOFF_ECO_FLAGS ?= $(SIGNOFF_FLAGS)
.PHONY: signoff-eco-status signoff-eco-own-status signoff-eco-flat-status
signoff-eco-status: eco-final slice-final slice-views
	$(call status,signoff run signoff/rfc_top_eco1.toml -j $(SIGNOFF_ECO_JOBS) $(SIGNOFF_ECO_FLAGS),signoff_rfc_top_eco1)

signoff-eco-own-status: eco-final slice-final
	$(call status,$(MAKE) --no-print-directory eco-checks,eco_own_checks)

signoff-eco-flat-status: signoff-eco-status
	$(call status,$(MAKE) --no-print-directory eco-flat-timing && $(MAKE) --no-print-directory eco-sensor-excerpt,eco_flat_timing)

# The spine around the ECO's new cells (red), from its final database
runs/eco1_spine.png: $(ECO)/6_final.odb $(ECO)/1_patch_added.txt scripts/eco_picture.tcl scripts/layout_picture.py
	@mkdir -p $(BUILD)/pictures
	CHECKPOINT=$< ADDED=$(ECO)/1_patch_added.txt MARGIN=8 BOXES=$(BUILD)/pictures/eco1_spine.boxes \
	  $(RUN_OPENROAD) scripts/eco_picture.tcl > $(BUILD)/pictures/eco1_spine.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/pictures/eco1_spine.boxes -rd png=$@ -rd width=640
