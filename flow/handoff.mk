# Hand-off views of both levels, from the signed-off databases and sign-off's own
# outputs, each read back by the tool that uses it, and a manifest of them all. It runs
# after make signoff (make signoff handoff runs both in order). make handoff-views
# builds the release's folder, make handoff-eco the ECO's, and make handoff both. To
# build the views from databases that exist already without remaking a stage, name
# those with make -o, which make handoff-keep prints:
#   make handoff $(make -s handoff-keep)

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := $(OPENROAD) -no_init -no_splash -threads 2 -exit
SIGNED := $(BUILD)/signoff

# The top of a folder, with its sign-off run, its flat timing and the targets that
# make them. The ECO's folder sets them all (handoff-eco below).
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_SIGNED ?= $(SIGNED)/rfc_top
HANDOFF_FLAT ?= $(BUILD)/checks/flat
HANDOFF_TOP_TARGET ?= top-final
HANDOFF_FLAT_TARGET ?= flat-timing

# Release of each level's views. A file made from several levels belongs to the
# latest of their releases.
HANDOFF_TOP_RELEASE ?= 1.1
HANDOFF_RELEASES = rfc_slice=1.1 thermal_droop_sensor=1.1 rfc_top=$(HANDOFF_TOP_RELEASE)

HAND_SLICE := $(HANDOFF)/rfc_slice
HAND_TOP := $(HANDOFF)/rfc_top
HAND_SENSOR := $(HANDOFF)/thermal_droop_sensor
HAND_CHECKS := $(HANDOFF)/checks
upper = $(shell echo $(1) | tr a-z A-Z)
comma := ,
space := $(subst ,, )

top_databases = $(addprefix $(1)/6_final.,odb def gds)
HANDOFF_SLICE_DATABASES := $(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.gds $(SLICE)/rfc_slice_final.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE)/rfc_slice_final_$(corner).lib)
HANDOFF_DATABASES := $(HANDOFF_SLICE_DATABASES) $(call top_databases,$(HANDOFF_TOP))

# Sign-off's outputs have no rule here. Named beside make signoff, they wait for it,
# and without it a missing one stops the hand-off.
FLAT_REPORTS := summary.txt $(foreach session,func_ss func_ff shift_ss shift_ff,$(session).summary $(session).rpt)
SIGNED_FILES := $(SIGNED)/rfc_slice/report.json $(HANDOFF_TOP_SIGNED)/report.json \
  $(foreach folder,$(SIGNED)/rfc_slice $(HANDOFF_TOP_SIGNED),$(foreach corner,$(HANDOFF_CORNERS),$(folder)/parasitics/$(call upper,$(corner)).spef)) \
  $(addprefix $(HANDOFF_FLAT)/,$(FLAT_REPORTS))

$(SIGNED_FILES): | $(filter signoff,$(MAKECMDGOALS))
	@test -f $@ || { echo "Missing $@: run make signoff first"; exit 1; }

# The ECO's databases too. ECO is defined in flow/eco.mk, which is read after this
# file, so the list is expanded late.
HANDOFF_KEEP = $(HANDOFF_DATABASES) $(call top_databases,$(ECO))

.PHONY: handoff-keep
handoff-keep:
	@echo $(addprefix -o ,$(HANDOFF_KEEP))

# Manifest row of the file $(1): level, corner or mode, what made it and a note. The
# arguments hold no commas or single quotes.
define row
	@mkdir -p $(dir $(HANDOFF)/.rows/$(1:$(HANDOFF)/%=%))
	@printf '%s\t%s\t%s\t%s\n' '$(2)' '$(3)' '$(4)' '$(5)' > $(HANDOFF)/.rows/$(1:$(HANDOFF)/%=%)
endef

# Copy the first prerequisite, with its row
define copy
	@mkdir -p $(@D)
	cp $< $@
	$(call row,$@,$(1),$(2),copy of $<$(if $(3), ($(3))),$(4))
endef

# Layouts. The SRAMs and the sensor have no layout of their own.
SLICE_EMPTY := fakeram_256x64 fakeregfile_128x64
TOP_EMPTY := $(SLICE_EMPTY) thermal_droop_sensor

$(HAND_SLICE)/gds/rfc_slice.gds: $(SLICE)/6_final.gds
	$(call copy,rfc_slice,all,make slice-final,empty cells without layout: $(SLICE_EMPTY))

$(HAND_TOP)/gds/rfc_top.gds: $(HANDOFF_TOP)/6_final.gds
	$(call copy,rfc_top,all,make $(HANDOFF_TOP_TARGET),slices merged; empty cells without layout: $(TOP_EMPTY))

# Abstracts: the slice's that the top was built on, and the block's from its final
# database, which write_netlists.tcl writes with the netlists
$(HAND_SLICE)/lef/rfc_slice.lef: $(SLICE)/rfc_slice_final.lef
	$(call copy,rfc_slice,all,make slice-views,supply pins VDD and VSS on the M6 straps)

# Netlists of a level from its final database: without the physical-only cells (taps,
# fillers, decaps), with them, and powered without them
netlists = $(foreach kind,.v _physical.v _pg.v,$(HANDOFF)/$(1)/netlist/$(1)$(kind))

define netlist_rows
	$(call row,$(HANDOFF)/$(1)/netlist/$(1).v,$(1),all,write_verilog -remove_cells (physical-only) from $(2),)
	$(call row,$(HANDOFF)/$(1)/netlist/$(1)_physical.v,$(1),all,write_verilog from $(2),with taps and fillers)
	$(call row,$(HANDOFF)/$(1)/netlist/$(1)_pg.v,$(1),all,write_verilog -include_pwr_gnd -remove_cells (physical-only) from $(2),)
	$(call row,$(HANDOFF)/logs/netlists_$(1).log,$(1),all,scripts/handoff/write_netlists.tcl,log)
endef

$(call netlists,rfc_slice) &: $(SLICE)/6_final.odb scripts/handoff/write_netlists.tcl
	@mkdir -p $(HANDOFF)/logs
	CHECKPOINT=$< OUT=$(@D) $(HANDOFF_OPENROAD) scripts/handoff/write_netlists.tcl \
	  > $(HANDOFF)/logs/netlists_rfc_slice.log 2>&1 || { tail -n 20 $(HANDOFF)/logs/netlists_rfc_slice.log; exit 1; }
	$(call netlist_rows,rfc_slice,$<)

$(call netlists,rfc_top) $(HAND_TOP)/lef/rfc_top.lef &: $(HANDOFF_TOP)/6_final.odb scripts/handoff/write_netlists.tcl
	@mkdir -p $(HANDOFF)/logs $(HAND_TOP)/lef
	CHECKPOINT=$< OUT=$(HAND_TOP)/netlist ABSTRACT=$(HAND_TOP)/lef/rfc_top.lef $(HANDOFF_OPENROAD) \
	  scripts/handoff/write_netlists.tcl > $(HANDOFF)/logs/netlists_rfc_top.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/netlists_rfc_top.log; exit 1; }
	$(call netlist_rows,rfc_top,$<)
	$(call row,$(HAND_TOP)/lef/rfc_top.lef,rfc_top,all,write_abstract_lef -bloat_occupied_layers from $<,supply pins VDD VSS VDD_SENSOR are the full M9 straps; every bump feed point lies on them)

# Parasitics of every corner that sign-off extracts, and the constraints of each mode
# as sign-off reads them (signoff/*.toml)
$(HAND_SLICE)/spef/rfc_slice_%.spef: $(SIGNED)/rfc_slice/parasitics/%.spef
	$(call copy,rfc_slice,$*,sign-off extraction)

$(HAND_TOP)/spef/rfc_top_%.spef: $(HANDOFF_TOP_SIGNED)/parasitics/%.spef
	$(call copy,rfc_top,$*,sign-off extraction)

$(HAND_SLICE)/sdc/rfc_slice_%.sdc: flow/constraints/rfc_slice_%.sdc
	$(call copy,rfc_slice,$*,,sources /opt/signoff/sdc.tcl)

$(HAND_TOP)/sdc/rfc_top_%.sdc: flow/constraints/rfc_top_%.sdc
	$(call copy,rfc_top,$*,,sources /opt/signoff/sdc.tcl)

# Timing views: the slice's three that the top was built on, the sensor's as they
# are, and the block's from a flat session of both levels, the corners side by side
# with a thread each
$(HAND_SLICE)/lib/rfc_slice_final_%.lib: $(SLICE)/rfc_slice_final_%.lib
	$(call copy,rfc_slice,$*,make slice-views)

$(HAND_SENSOR)/lib/thermal_droop_sensor_%.lib: views/thermal_droop_sensor_%.lib
	$(call copy,thermal_droop_sensor,$*,,black box on VDD_SENSOR)

FLAT_INPUTS = TOP_NETLIST=$(HAND_TOP)/netlist/rfc_top.v TOP_SPEF=$(HAND_TOP)/spef/rfc_top_$(1).spef \
  SLICE_NETLIST=$(HAND_SLICE)/netlist/rfc_slice.v SLICE_SPEF=$(HAND_SLICE)/spef/rfc_slice_$(1).spef
HAND_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HAND_TOP)/lib/rfc_top_$(corner).lib)

$(HAND_TOP_LIBS) &: $(HAND_TOP)/netlist/rfc_top.v $(HAND_SLICE)/netlist/rfc_slice.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HAND_TOP)/spef/rfc_top_$(call upper,$(corner)).spef \
    $(HAND_SLICE)/spef/rfc_slice_$(call upper,$(corner)).spef) \
  flow/constraints/rfc_top_func.sdc scripts/handoff/block_view.tcl scripts/flat_session.tcl \
  scripts/timing_model.tcl scripts/annotation.tcl
	@mkdir -p $(HANDOFF)/logs
	@echo "Running the block's timing views: $(HANDOFF_CORNERS)"
	@pids=; for corner in $(HANDOFF_CORNERS); do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  env CORNER=$$corner LIB=$(HAND_TOP)/lib/rfc_top_$$corner.lib $(call FLAT_INPUTS,$$upper) \
	    /usr/bin/time -f "block view $$corner %e s %M kB" -o $(HANDOFF)/logs/block_view_$$corner.time \
	    sta -no_splash -threads 1 -exit scripts/handoff/block_view.tcl > $(HANDOFF)/logs/block_view_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/logs/block_view_$(corner).time); \
	grep -h '^Derates' $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/logs/block_view_$(corner).log); \
	if [ $$failed -ne 0 ]; then grep -h '^FAIL' $(HANDOFF)/logs/block_view_*.log; exit 1; fi
	$(foreach corner,$(HANDOFF_CORNERS),$(call block_view_rows,$(corner)))

define block_view_rows
	$(call row,$(HAND_TOP)/lib/rfc_top_$(1).lib,rfc_top,$(1),write_timing_model in scripts/handoff/block_view.tcl,flat on the SPEF of both levels; setup and hold carry the derates; resets timed as inputs of their clock; time with set_timing_derate -early -data -cell_delay 0.85 on the cell)
	$(call row,$(HANDOFF)/logs/block_view_$(1).log,rfc_top,$(1),scripts/handoff/block_view.tcl,log)
	$(call row,$(HANDOFF)/logs/block_view_$(1).time,rfc_top,$(1),scripts/handoff/block_view.tcl,run time)

endef

# Flat timing across both levels from sign-off's own checks (make flat-timing)
$(HANDOFF)/timing/flat/%: $(HANDOFF_FLAT)/%
	$(call copy,rfc_top and rfc_slice,$(if $(filter summary.txt,$*),func and shift at ss and ff,$(subst _, at ,$(basename $*))),make $(HANDOFF_FLAT_TARGET))

HAND_VIEWS := $(HAND_SLICE)/gds/rfc_slice.gds $(HAND_TOP)/gds/rfc_top.gds \
  $(HAND_SLICE)/lef/rfc_slice.lef $(HAND_TOP)/lef/rfc_top.lef \
  $(call netlists,rfc_slice) $(call netlists,rfc_top) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HAND_SLICE)/lib/rfc_slice_final_$(corner).lib \
    $(HAND_SENSOR)/lib/thermal_droop_sensor_$(corner).lib \
    $(HAND_SLICE)/spef/rfc_slice_$(call upper,$(corner)).spef $(HAND_TOP)/spef/rfc_top_$(call upper,$(corner)).spef) \
  $(HAND_TOP_LIBS) \
  $(foreach mode,$(HANDOFF_MODES),$(HAND_SLICE)/sdc/rfc_slice_$(mode).sdc $(HAND_TOP)/sdc/rfc_top_$(mode).sdc) \
  $(addprefix $(HANDOFF)/timing/flat/,$(FLAT_REPORTS))

# Read-back in sta: each level's Liberty, netlist, SPEF and SDC at every corner and
# mode, three sessions at a time with a thread each. A constraint that matches nothing
# fails the session, as in the flow's stages; sta words the message its own way.
READ_SESSIONS := $(foreach level,rfc_slice rfc_top,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(level)_$(corner)_$(mode))))

$(HAND_CHECKS)/timing/summary.txt: $(HAND_VIEWS) scripts/handoff/read_timing.tcl scripts/annotation.tcl
	@mkdir -p $(@D)
	@echo "Running the read-back in sta: $(words $(READ_SESSIONS)) sessions"
	@failed=0; running=0; \
	for session in $(READ_SESSIONS); do \
	  { env SESSION=$$session VIEWS=$(HANDOFF) \
	      sta -no_splash -threads 1 -exit scripts/handoff/read_timing.tcl > $(@D)/$$session.log 2>&1 \
	    && ! grep -E '^Warning [0-9]+: .*(not found|no valid objects)' $(@D)/$$session.log; } & \
	  running=$$((running + 1)); \
	  if [ $$running -ge 3 ]; then wait -n || failed=1; running=$$((running - 1)); fi; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || failed=1; running=$$((running - 1)); done; \
	cat $(addprefix $(@D)/,$(addsuffix .log,$(READ_SESSIONS))) | grep -E '^(Read-back|FAIL)' > $@.new || true; \
	cat $@.new; \
	if [ $$failed -ne 0 ] || [ $$(grep -c '^Read-back' $@.new) -ne $(words $(READ_SESSIONS)) ]; then \
	  rm -f $@.new; echo "Read-back in sta failed"; exit 1; \
	fi; \
	mv $@.new $@
	$(call row,$@,rfc_slice and rfc_top,every corner and mode,scripts/handoff/read_timing.tcl,summary)
	$(foreach session,$(READ_SESSIONS),$(call read_timing_row,$(subst _, ,$(session)),$(session)))

define read_timing_row
	$(call row,$(HAND_CHECKS)/timing/$(2).log,rfc_$(word 2,$(1)),$(word 3,$(1)) $(word 4,$(1)),scripts/handoff/read_timing.tcl,log)

endef

# Sign-off's verdicts, and every source of the views as sign-off read it
SIGNED_SOURCES := $(SLICE)/6_final.odb $(SLICE)/6_final.gds $(SLICE)/rfc_slice_final.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE)/rfc_slice_final_$(corner).lib views/thermal_droop_sensor_$(corner).lib) \
  $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.gds \
  $(foreach mode,$(HANDOFF_MODES),flow/constraints/rfc_slice_$(mode).sdc flow/constraints/rfc_top_$(mode).sdc)

$(HAND_CHECKS)/signed.txt: $(SIGNED)/rfc_slice/report.json $(HANDOFF_TOP_SIGNED)/report.json $(SIGNED_SOURCES) \
  scripts/handoff/signed_inputs.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff/signed_inputs.py --report $(SIGNED)/rfc_slice/report.json \
	  --report $(HANDOFF_TOP_SIGNED)/report.json $(SIGNED_SOURCES) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@cat $@.new; mv $@.new $@
	$(call row,$@,rfc_slice and rfc_top,all,scripts/handoff/signed_inputs.py,)

# Read-back of the LEFs in OpenROAD and of the GDS in KLayout. The bump points are
# read from the committed file and not named as a prerequisite, since its rule would
# rebuild it from the top's power grid.
$(HAND_CHECKS)/lef.txt: $(HAND_SLICE)/lef/rfc_slice.lef $(HAND_TOP)/lef/rfc_top.lef $(SLICE)/6_final.def \
  $(HANDOFF_TOP)/6_final.def scripts/handoff/read_lef.tcl
	@mkdir -p $(@D)
	{ env LEF=$(HAND_SLICE)/lef/rfc_slice.lef DEF=$(SLICE)/6_final.def MACRO=rfc_slice SUPPLIES=VDD,VSS \
	    $(HANDOFF_OPENROAD) scripts/handoff/read_lef.tcl && \
	  env LEF=$(HAND_TOP)/lef/rfc_top.lef DEF=$(HANDOFF_TOP)/6_final.def MACRO=rfc_top SUPPLIES=VDD,VSS,VDD_SENSOR \
	    BUMPS=signoff/rfc_top.bumps.toml $(HANDOFF_OPENROAD) scripts/handoff/read_lef.tcl; } \
	  | grep -v '^\[INFO' > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@cat $@.new; mv $@.new $@
	$(call row,$@,rfc_slice and rfc_top,all,scripts/handoff/read_lef.tcl,)

$(HAND_CHECKS)/gds.txt: $(HAND_SLICE)/gds/rfc_slice.gds $(HAND_TOP)/gds/rfc_top.gds $(SLICE)/6_final.def \
  $(HANDOFF_TOP)/6_final.def scripts/handoff/read_gds.py
	@mkdir -p $(@D)
	{ klayout -zz -r scripts/handoff/read_gds.py -rd gds=$(HAND_SLICE)/gds/rfc_slice.gds \
	    -rd def_file=$(SLICE)/6_final.def -rd top=rfc_slice -rd empty=$(subst $(space),$(comma),$(SLICE_EMPTY)) && \
	  klayout -zz -r scripts/handoff/read_gds.py -rd gds=$(HAND_TOP)/gds/rfc_top.gds \
	    -rd def_file=$(HANDOFF_TOP)/6_final.def -rd top=rfc_top -rd empty=$(subst $(space),$(comma),$(TOP_EMPTY)); } \
	  > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@cat $@.new; mv $@.new $@
	$(call row,$@,rfc_slice and rfc_top,all,scripts/handoff/read_gds.py,)

# The block's timing view against flat timing of both levels at a few ports (view
# check of the top), SS and FF side by side with a thread each
HAND_VIEW_CHECK := $(HAND_CHECKS)/views

$(HAND_VIEW_CHECK)/summary.txt: $(HAND_VIEWS) scripts/view_check.tcl scripts/flat_session.tcl \
  scripts/timing_model.tcl
	@mkdir -p $(@D)
	@echo "Running the view check of the top: ss ff"
	@pids=; for corner in ss ff; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  env LEVEL=rfc_top CORNER=$$corner VIEW=$(HAND_TOP)/lib/rfc_top_$$corner.lib OUT=$(@D) $(call FLAT_INPUTS,$$upper) \
	    sta -no_splash -threads 1 -exit scripts/view_check.tcl > $(@D)/view_check_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in ss ff; do \
	  table=$(@D)/view_check_$$corner.txt; \
	  if [ -f $$table ]; then cat $$table; else tail -n 20 $(@D)/view_check_$$corner.log; fi; \
	done | tee $@.new; \
	if [ $$failed -ne 0 ]; then rm -f $@.new; exit 1; fi; \
	mv $@.new $@
	$(call row,$@,rfc_top,ss and ff,scripts/view_check.tcl (LEVEL=rfc_top),tables of both corners)
	$(foreach corner,ss ff,$(call view_check_rows,$(corner),scripts/view_check.tcl (LEVEL=rfc_top)))

define view_check_rows
	$(call row,$(HAND_VIEW_CHECK)/view_check_$(1).txt,rfc_top,$(1),$(2),table)
	$(call row,$(HAND_VIEW_CHECK)/view_check_$(1).log,rfc_top,$(1),$(2),log)
	$(call row,$(HAND_VIEW_CHECK)/view_check_$(1)_netlist.figures,rfc_top,$(1),$(2),figures of the flat netlist)
	$(call row,$(HAND_VIEW_CHECK)/view_check_$(1)_view.figures,rfc_top,$(1),$(2),figures of the view)
	$(call row,$(HAND_VIEW_CHECK)/view_check_$(1)_top.v,rfc_top,$(1),$(2),wrapper around the view)

endef

# Manifest, rewritten on every run because the commit may have moved. The ECO's folder
# inside this one has a manifest of its own.
HAND_CHECK_FILES := $(HAND_CHECKS)/signed.txt $(HAND_CHECKS)/timing/summary.txt $(HAND_CHECKS)/lef.txt \
  $(HAND_CHECKS)/gds.txt $(HAND_VIEW_CHECK)/summary.txt

.PHONY: handoff handoff-views handoff-eco
handoff-views: $(HAND_VIEWS) $(HAND_CHECK_FILES) scripts/handoff/manifest.py
	@$(PYTHON) scripts/handoff/manifest.py $(HANDOFF) $(addprefix --release ,$(HANDOFF_RELEASES)) \
	  $(addprefix --exclude ,$(filter $(HANDOFF)/%,$(HANDOFF_ECO)))

# ECO 1 (release 1.2) in a folder of its own: the same rules on the ECO's top, its
# sign-off run and its flat timing, with release 1.1's slice and sensor views. Make
# passes no -o on to a submake, so every database is named to it again, and the
# submake never remakes a stage. Under make handoff the ECO's folder waits for the
# release's, to keep to three sessions at a time.
HANDOFF_ECO ?= $(HANDOFF)/eco1
HANDOFF_ECO_SETTINGS = HANDOFF=$(HANDOFF_ECO) HANDOFF_ECO=$(HANDOFF_ECO) HANDOFF_TOP=$(ECO) \
  HANDOFF_TOP_SIGNED=$(ECO_SIGNOFF) HANDOFF_FLAT=$(ECO_CHECKS)/flat HANDOFF_TOP_RELEASE=1.2 \
  HANDOFF_TOP_TARGET=eco-final HANDOFF_FLAT_TARGET=eco-flat-timing

handoff-eco: $(HANDOFF_SLICE_DATABASES) $$(call top_databases,$$(ECO)) | $(filter signoff,$(MAKECMDGOALS)) \
  $(if $(filter handoff,$(MAKECMDGOALS)),handoff-views)
	@for file in $(call top_databases,$(ECO)); do \
	  test -f $$file || { echo "Missing $$file: run make eco-final first"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory handoff-views $(HANDOFF_ECO_SETTINGS) $(addprefix -o ,$(HANDOFF_KEEP))

handoff: handoff-views handoff-eco
