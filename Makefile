# Reference-frame compressor: synthesis of either level and the slice's physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SUFFIXES:
.DEFAULT_GOAL := slice-place

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
RUN_OPENROAD := $(OPENROAD) -no_init -no_splash -exit

# Yosys's ABC hangs where TERM is dumb or unset and TMPDIR is long
export TMPDIR := /tmp

# A stamp holds a hash of its prerequisites' content, of the files in $(2) and of the
# settings in $(1), and is rewritten only when that changes. Stages depend on stamps,
# so they rerun on a change of content, never of dates alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(2); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage, $(1), logged to $(@D)/$(2).log and timed in $(@D)/$(2).time
define run
	@mkdir -p $(@D)
	@echo "Running $(2)"
	@/usr/bin/time -f '$(2) %e s %M kB' -o $(@D)/$(2).time $(1) > $(@D)/$(2).log 2>&1 \
	  || { tail -n 30 $(@D)/$(2).log; exit 1; }
	@cat $(@D)/$(2).time
endef

# A constraint that matches nothing fails the stage that read it
define unmatched
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(1); then echo "Unmatched constraints in $(1)"; exit 1; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis of any level: make synth LEVEL=name. Per level, NAME_STOP lists modules left
# to a Liberty view (hardened blocks) and NAME_MACRO_LIBS their views, @CORNER@ standing
# for ss, tt or ff.
LEVEL ?= rfc_slice
rfc_slice_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
rfc_slice_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_SCRIPTS := flow/synth/synth.tcl flow/common/platform.tcl scripts/rtl_files.py scripts/cell_mix.py

$(BUILD)/%/rtl.f: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/rtl_files.py $* rtl $(addprefix --stop ,$($*_STOP)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/synth.stamp: $(BUILD)/%/rtl.f $(SYNTH_SCRIPTS) $$(subst @CORNER@,ss,$$($$*_MACRO_LIBS)) FORCE
	$(call stamp,,$$(cat $(BUILD)/$*/rtl.f))

.PRECIOUS: $(BUILD)/%/rtl.f $(BUILD)/%/synth.stamp
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call run,env MACRO_LIBS="$($*_MACRO_LIBS)" $(YOSYS) -p "tcl flow/synth/synth.tcl $*",synth)
	@$(PYTHON) scripts/cell_mix.py $@ | tee $(@D)/synth_cells.txt

.PHONY: synth
synth: $(BUILD)/$(LEVEL)/synth.v

# Slice physical stages, each from the checkpoint before it
SLICE := $(BUILD)/rfc_slice
SLICE_SDC := flow/constraints/rfc_slice_func.sdc
OPENROAD_SCRIPTS := flow/common/platform.tcl flow/common/open.tcl flow/common/supply_check.tcl flow/common/reports.tcl
RUN_SLICE := env MACRO_LEFS="$(rfc_slice_MACRO_LEFS)" MACRO_LIBS="$(rfc_slice_MACRO_LIBS)" $(RUN_OPENROAD)

$(SLICE)/1_floorplan.stamp: $(SLICE)/synth.v flow/slice/floorplan.tcl $(OPENROAD_SCRIPTS) $(rfc_slice_MACRO_LEFS) FORCE
	$(call stamp)

$(SLICE)/1_floorplan.odb: $(SLICE)/1_floorplan.stamp
	$(call run,$(RUN_SLICE) flow/slice/floorplan.tcl,1_floorplan)

$(SLICE)/2_pdn.stamp: $(SLICE)/1_floorplan.odb flow/slice/pdn.tcl $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)

$(SLICE)/2_pdn.odb: $(SLICE)/2_pdn.stamp
	$(call run,$(RUN_SLICE) flow/slice/pdn.tcl,2_pdn)

$(SLICE)/3_global.stamp: $(SLICE)/2_pdn.odb flow/slice/global_place.tcl flow/common/scan.tcl $(SLICE_SDC) \
  $(OPENROAD_SCRIPTS) $(rfc_slice_MACRO_LIBS) FORCE
	$(call stamp)

$(SLICE)/3_global.odb: $(SLICE)/3_global.stamp
	$(call run,$(RUN_SLICE) flow/slice/global_place.tcl,3_global)
	$(call unmatched,$(@D)/3_global.log)

$(SLICE)/4_place.stamp: $(SLICE)/3_global.odb flow/slice/place.tcl $(SLICE_SDC) $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)

$(SLICE)/4_place.odb: $(SLICE)/4_place.stamp
	$(call run,$(RUN_SLICE) flow/slice/place.tcl,4_place)
	$(call unmatched,$(@D)/4_place.log)
	@$(PYTHON) scripts/cell_mix.py $(@D)/4_place.v | tee $(@D)/4_place_cells.txt

# Abstract of the placed slice for the top: the LEF, and a timing view for each corner,
# each corner in a session of its own
$(SLICE)/abstract_%.stamp: $(SLICE)/4_place.odb flow/slice/abstract.tcl $(SLICE_SDC) $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)

.PRECIOUS: $(SLICE)/abstract_%.stamp
$(SLICE)/rfc_slice.lef: $(SLICE)/abstract_lef.stamp
	$(call run,env VIEW=lef $(RUN_SLICE) flow/slice/abstract.tcl,abstract_lef)

$(SLICE)/rfc_slice_%.lib: $(SLICE)/abstract_%.stamp
	$(call run,env VIEW=$* $(RUN_SLICE) flow/slice/abstract.tcl,abstract_$*)
	$(call unmatched,$(@D)/abstract_$*.log)

.PHONY: slice-place slice-abstract slice-ci
slice-place: $(SLICE)/4_place.odb

slice-abstract: $(SLICE)/rfc_slice.lef $(SLICE)/rfc_slice_ss.lib $(SLICE)/rfc_slice_tt.lib $(SLICE)/rfc_slice_ff.lib

# CI: synthesis through global placement. The stages fail on an unconstrained endpoint
# (check_setup), a constraint that matches nothing, a macro off its site and an
# unconnected supply pin.
slice-ci: $(SLICE)/3_global.odb
	@echo "Slice flow through global placement passed"

-include flow/top.mk
-include flow/slice_finish.mk
-include flow/top_finish.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/handoff.mk
-include flow/eco.mk

# Layout pictures for runs/ and the README, from the placed checkpoints
runs/%_placed.png: scripts/layout_boxes.tcl scripts/layout_picture.py
	@mkdir -p $(BUILD)/pictures
	CHECKPOINT=$(BUILD)/$*/$(if $(filter rfc_slice,$*),4_place,3_place).odb BOXES=$(BUILD)/pictures/$*.boxes \
	  $(RUN_OPENROAD) scripts/layout_boxes.tcl > $(BUILD)/pictures/$*.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/pictures/$*.boxes -rd png=$@ -rd width=640

# Pictures of the routed levels, from their GDS: every metal, and for the README the
# signal layers with the M8 and M9 straps faint
runs/%_routed.png: $(BUILD)/%/6_final.gds scripts/gds_picture.py
	klayout -zz -r scripts/gds_picture.py -rd gds=$< -rd png=$@ -rd width=640

runs/%_layout.png: $(BUILD)/%/6_final.gds scripts/gds_picture.py
	klayout -zz -r scripts/gds_picture.py -rd gds=$< -rd png=$@ -rd width=640 -rd straps=faint

.PHONY: pictures
pictures: runs/rfc_slice_placed.png runs/rfc_top_placed.png runs/rfc_slice_routed.png runs/rfc_top_routed.png \
  runs/rfc_top_layout.png

# Feed points of the top's supplies for sign-off, one set under each bump, from the
# top's power grid. The file is committed, so sign-off reads it without a build.
signoff/rfc_top.bumps.toml: $(TOP)/2_pdn.odb scripts/bump_sources.tcl
	CHECKPOINT=$< OUT=$@ $(RUN_OPENROAD) scripts/bump_sources.tcl

.PHONY: bumps
bumps: signoff/rfc_top.bumps.toml

# Whole sign-off from a clean checkout: both levels to GDS, the slice's run before the
# top's, which needs it, then the project's own scripts on the final netlists, and ECO 1
# on the released top's database with its own sign-off and scripts (flow/eco.mk). It
# takes hours, so it stays out of CI. With make -j 3 the slice's sign-off runs beside
# the top's flow, and the own scripts beside the top's sign-off. Flat timing waits for
# the top's sign-off, because it reads that run's netlist and SPEF. Each part writes its
# exit status and wall-clock time under build/signoff/; every part runs, and any
# failure fails the target. SIGNOFF_FLAGS passes flags to both sign-off runs, for
# example --release, which compares the figures with runs/signoff.csv. Sign-off
# refuses --record together with --release: the record is written in a run of its own.
FINAL_SCAN := SCAN_SLICE_NETLIST=$(SLICE)/6_final.v SCAN_TOP_NETLIST=$(TOP)/6_final.v
SIGNOFF_FLAGS ?=
SIGNOFF_SLICE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 10
STATUS := $(BUILD)/signoff/status

# Run $(1), log it to $(STATUS)/$(2).log, write its exit status to $(STATUS)/$(2).rc and
# its time to $(STATUS)/$(2).time, and never stop make
define status
	@mkdir -p $(STATUS)
	@echo "Running $(2)"
	@/usr/bin/time -f '$(2) %e s %M kB' -o $(STATUS)/$(2).time bash -o pipefail -c '$(1)' \
	  > $(STATUS)/$(2).log 2>&1; echo $$? > $(STATUS)/$(2).rc; cat $(STATUS)/$(2).time; tail -n 1 $(STATUS)/$(2).log
endef

.PHONY: signoff signoff-slice-status signoff-top-status signoff-own-status signoff-flat-status
signoff-slice-status: slice-final slice-views
	$(call status,signoff run signoff/rfc_slice.toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS),signoff_rfc_slice)

signoff-top-status: top-final
	$(call status,signoff run signoff/rfc_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS),signoff_rfc_top)

signoff-own-status: slice-final slice-views top-final
	$(call status,failed=0; \
	$(MAKE) --no-print-directory view-check clock-report || failed=1; \
	$(MAKE) --no-print-directory scan-sim $(FINAL_SCAN) || failed=1; \
	$(MAKE) --no-print-directory reset-xcheck || failed=1; \
	$(PYTHON) scripts/check_floorplan.py $(SLICE)/3_global.odb || failed=1; \
	for level in rfc_slice rfc_top; do \
	  $(PYTHON) scripts/cell_mix.py $(BUILD)/$$level/6_final.v | tee $(BUILD)/$$level/6_final_cells.txt || failed=1; \
	done; \
	test $$failed -eq 0,own_checks)

signoff-flat-status: signoff-top-status
	$(call status,$(MAKE) --no-print-directory flat-timing,flat_timing)

signoff: signoff-slice-status signoff-top-status signoff-own-status signoff-flat-status \
  signoff-eco-status signoff-eco-own-status signoff-eco-flat-status
	@failed=0; for part in signoff_rfc_slice signoff_rfc_top own_checks flat_timing \
	  signoff_rfc_top_eco1 eco_own_checks eco_flat_timing; do \
	  rc=$$(cat $(STATUS)/$$part.rc 2>/dev/null || echo missing); \
	  echo "$$part: exit $$rc, $$(cut -d' ' -f2-3 $(STATUS)/$$part.time 2>/dev/null)"; \
	  test "$$rc" = 0 || failed=1; \
	done; \
	test $$failed -eq 0
