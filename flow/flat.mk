# Flat timing of the top with its routed slices, from both levels' sign-off runs, and
# clock tree reports of either level from its final database. To report on databases
# that are already built without rebuilding them, name them with make -o:
#   make -o build/rfc_slice/6_final.odb -o build/rfc_top/6_final.odb -o build/rfc_top/6_final.spef clock-report

# Each corner and mode runs in an sta session of its own, all four in parallel with one
# thread each, on the netlists and per-corner SPEF that each level's sign-off run
# extracted (@CORNER@ stands for SS or FF). FLAT_NO_TOP_SPEF=1 lets the top's SPEF be
# absent, for a trial on the placed top only. The top's nets then have no parasitics
# and its clock has no tree, so such a run shows that the script works and nothing
# about the timing.
FLAT := $(BUILD)/checks/flat
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/rfc_top/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/rfc_top/parasitics/@CORNER@.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/signoff/rfc_slice/layout/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/signoff/rfc_slice/parasitics/@CORNER@.spef
FLAT_SLICE_VIEWS ?= $(SLICE)
FLAT_NO_TOP_SPEF ?= 0
FLAT_THREADS ?= 1
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_ROW := %-6s %-6s %12s %14s %12s %14s %13s %12s %8s %8s\n
flat_corners = $(foreach corner,SS FF,$(subst @CORNER@,$(corner),$(1)))

.PHONY: flat-timing
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(call flat_corners,$(FLAT_SLICE_SPEF)) \
  $(if $(filter 1,$(FLAT_NO_TOP_SPEF)),,$(call flat_corners,$(FLAT_TOP_SPEF))) \
  scripts/flat_timing.tcl scripts/flat_session.tcl scripts/annotation.tcl scripts/port_reference.tcl \
  flow/constraints/rfc_top_func.sdc flow/constraints/rfc_top_shift.sdc
	@mkdir -p $(FLAT)
	@rm -f $(addprefix $(FLAT)/,$(addsuffix .summary,$(FLAT_SESSIONS)))
	@echo "Running the top's port references: $(FLAT_SESSIONS)"
	@rm -f $(addprefix $(FLAT)/,$(addsuffix .reference,$(FLAT_SESSIONS)))
	@pids=; for session in $(FLAT_SESSIONS); do \
	  corner=$${session#*_}; upper=$$(echo $$corner | tr a-z A-Z); \
	  env MODE=$${session%_*} CORNER=$$corner OUT=$(FLAT) SLICE_VIEW_DIR=$(FLAT_SLICE_VIEWS) \
	    ALLOW_NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst @CORNER@,$$upper,$(FLAT_TOP_SPEF)) \
	    sta -no_splash -threads $(FLAT_THREADS) -exit scripts/port_reference.tcl > $(FLAT)/$$session.reference.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h '^Port reference' $(addprefix $(FLAT)/,$(addsuffix .reference.log,$(FLAT_SESSIONS))); \
	if [ $$failed -ne 0 ]; then \
	  grep -h '^FAIL' $(addprefix $(FLAT)/,$(addsuffix .reference.log,$(FLAT_SESSIONS))); \
	  exit 1; \
	fi
	@echo "Running flat timing: $(FLAT_SESSIONS)"
	@pids=; for session in $(FLAT_SESSIONS); do \
	  corner=$${session#*_}; upper=$$(echo $$corner | tr a-z A-Z); \
	  env MODE=$${session%_*} CORNER=$$corner OUT=$(FLAT) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst @CORNER@,$$upper,$(FLAT_TOP_SPEF)) \
	    ALLOW_NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) \
	    SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(subst @CORNER@,$$upper,$(FLAT_SLICE_SPEF)) \
	    /usr/bin/time -f "$$session %e s %M kB" -o $(FLAT)/$$session.time \
	    sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT)/$$session.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(addprefix $(FLAT)/,$(addsuffix .time,$(FLAT_SESSIONS))); \
	{ printf '$(FLAT_ROW)' Mode Corner "Setup slack" "Setup TNS" "Hold slack" "Hold TNS" \
	    Unconstrained Unannotated Partial "Top SPEF"; \
	  for session in $(FLAT_SESSIONS); do \
	    if [ -f $(FLAT)/$$session.summary ]; then \
	      read mode corner setup setup_tns hold hold_tns unconstrained unannotated partial top < $(FLAT)/$$session.summary; \
	      printf '$(FLAT_ROW)' $$mode $$corner $$(printf '%.1f %.1f %.1f %.1f' $$setup $$setup_tns $$hold $$hold_tns) \
	        $$unconstrained $$unannotated $$partial $$top; \
	    else \
	      printf '%-6s %-6s FAILED, see %s\n' $${session%_*} $${session#*_} $(FLAT)/$$session.log; \
	    fi; \
	  done; } | tee $(FLAT)/summary.txt; \
	if [ $$failed -ne 0 ]; then \
	  grep -h '^FAIL' $(addprefix $(FLAT)/,$(addsuffix .log,$(FLAT_SESSIONS))); \
	  exit 1; \
	fi

# Clock tree report of a level from its database, SPEF, constraints and macro views.
# The three corners run in parallel, one thread each, and the top is reported once its
# database and SPEF exist.
CLOCKS := $(BUILD)/checks/clocks
CLOCK_CORNERS := ss tt ff
rfc_slice_CLOCK_INPUTS := $(SLICE)/6_final.odb $(SLICE)/6_final.spef flow/constraints/rfc_slice_func.sdc
rfc_top_CLOCK_INPUTS := $(TOP)/6_final.odb $(TOP)/6_final.spef flow/constraints/rfc_top_func.sdc
rfc_top_CLOCK_MACRO_LIBS = $(TOP_MACRO_LIBS)
rfc_slice_CLOCK_MACRO_LIBS = $(rfc_slice_MACRO_LIBS)
CLOCK_LEVELS := rfc_slice $(if $(and $(wildcard $(TOP)/6_final.odb),$(wildcard $(TOP)/6_final.spef)),rfc_top)

define clock_level
	@echo "Running clock report of $(1)"
	@pids=; for corner in $(CLOCK_CORNERS); do \
	  env LEVEL=$(1) CORNER=$$corner CHECKPOINT=$(word 1,$($(1)_CLOCK_INPUTS)) SPEF=$(word 2,$($(1)_CLOCK_INPUTS)) \
	    SDC=$(word 3,$($(1)_CLOCK_INPUTS)) MACRO_LIBS="$($(1)_CLOCK_MACRO_LIBS)" TABLE=$(CLOCKS)/$(1)_$$corner.txt \
	    /usr/bin/time -f "$(1) $$corner %e s %M kB" -o $(CLOCKS)/$(1)_$$corner.time \
	    $(RUN_OPENROAD) scripts/clock_report.tcl > $(CLOCKS)/$(1)_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(foreach corner,$(CLOCK_CORNERS),$(CLOCKS)/$(1)_$(corner).time); \
	if [ $$failed -ne 0 ]; then tail -n 20 $(foreach corner,$(CLOCK_CORNERS),$(CLOCKS)/$(1)_$(corner).log); exit 1; fi; \
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(CLOCK_CORNERS),$(CLOCKS)/$(1)_$(corner).txt) | tee $(CLOCKS)/$(1).txt

endef

.PHONY: clock-report
clock-report: $(foreach level,$(CLOCK_LEVELS),$($(level)_CLOCK_INPUTS)) scripts/clock_report.tcl
	@mkdir -p $(CLOCKS)
	$(foreach level,$(CLOCK_LEVELS),$(call clock_level,$(level)))
