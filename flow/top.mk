# Top level (rfc_top): synthesis, floorplan, power grid and placement, and the CI test

# Synthesis keeps the slices and the sensor as black boxes. The slices' ports come
# from a timing view of the synthesized slice, so the top synthesizes before the
# slice is placed.
TOP := $(BUILD)/rfc_top
rfc_top_STOP := rfc_slice thermal_droop_sensor
rfc_top_MACRO_LIBS := $(TOP)/rfc_slice_ports.lib views/thermal_droop_sensor_@CORNER@.lib

$(TOP)/slice_ports.stamp: $(SLICE)/synth.v flow/top/slice_ports.tcl $(SLICE_SDC) flow/common/platform.tcl FORCE
	$(call stamp)

$(TOP)/rfc_slice_ports.lib: $(TOP)/slice_ports.stamp
	$(call run,env MACRO_LIBS="$(rfc_slice_MACRO_LIBS)" sta -no_splash -exit flow/top/slice_ports.tcl,slice_ports)

# Physical stages against the routed slice's views and the sensor's views
TOP_MACRO_LEFS := $(SLICE)/rfc_slice_final.lef views/thermal_droop_sensor.lef
TOP_MACRO_LIBS := $(SLICE)/rfc_slice_final_@CORNER@.lib views/thermal_droop_sensor_@CORNER@.lib
TOP_SDC := flow/constraints/rfc_top_func.sdc
RUN_TOP := env MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" $(RUN_OPENROAD)

$(TOP)/1_floorplan.stamp: $(TOP)/synth.v flow/top/floorplan.tcl $(OPENROAD_SCRIPTS) $(TOP_MACRO_LEFS) FORCE
	$(call stamp)

$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.stamp
	$(call run,$(RUN_TOP) flow/top/floorplan.tcl,1_floorplan)

$(TOP)/2_pdn.stamp: $(TOP)/1_floorplan.odb flow/top/pdn.tcl $(OPENROAD_SCRIPTS) FORCE
	$(call stamp)

$(TOP)/2_pdn.odb: $(TOP)/2_pdn.stamp
	$(call run,$(RUN_TOP) flow/top/pdn.tcl,2_pdn)

$(TOP)/3_place.stamp: $(TOP)/2_pdn.odb flow/top/place.tcl flow/common/scan.tcl $(TOP_SDC) $(OPENROAD_SCRIPTS) \
  $(subst @CORNER@,ss,$(TOP_MACRO_LIBS)) FORCE
	$(call stamp)

$(TOP)/3_place.odb: $(TOP)/3_place.stamp
	$(call run,$(RUN_TOP) flow/top/place.tcl,3_place)
	$(call unmatched,$(@D)/3_place.log)

.PHONY: top-synth top-place
top-synth: $(TOP)/synth.v
top-place: $(TOP)/3_place.odb

# CI test: the model's tests, the sign-off groups that need only sources on both
# levels (the bench's mutants too), the slice through global placement with its early
# sign-off, floorplan check and scan shift simulation, the four-state reset
# simulation, the forward transform's unit bench, the top's synthesis with its early
# sign-off, the sensor views, and ECO 1's patched sources with its design and bench
# checks. The bench runs go in the background beside the flow, each with its own
# cores and output folder, and are read back at the end. Every step runs, and the
# last line counts them.
CI_OUT := $(BUILD)/signoff/ci

.PHONY: test
test:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	step() { \
	  echo "== $$1"; shift; \
	  if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$*"; fi; \
	}; \
	collect() { \
	  echo "== $$1"; cat $$2.log; \
	  if [ "$$(cat $$2.rc)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$1"; fi; \
	}; \
	background() { \
	  log=$$1; shift; { "$$@" > $$log.log 2>&1; echo $$? > $$log.rc; } & \
	}; \
	step "ECO sources" $(MAKE) --no-print-directory eco-sources; \
	background $(CI_OUT)/eco_bench signoff run signoff/rfc_top_eco1.toml -j 2 --only lock,design,bench --out $(CI_OUT)/rfc_top_eco1_bench; \
	background $(CI_OUT)/top_bench signoff run signoff/rfc_top.toml -j 6 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/rfc_top_bench; \
	background $(CI_OUT)/slice_bench signoff run signoff/rfc_slice.toml -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/rfc_slice_bench; \
	step "model tests" $(PYTHON) -m pytest -q tests/; \
	step "sensor views" $(PYTHON) scripts/check_sensor_views.py; \
	step "slice through global placement" $(MAKE) --no-print-directory slice-ci; \
	step "slice early sign-off" signoff run signoff/rfc_slice.toml -j 4 --early $(SLICE)/3_global.odb --out $(CI_OUT)/rfc_slice_early; \
	step "slice floorplan check" $(PYTHON) scripts/check_floorplan.py $(SLICE)/3_global.odb; \
	step "slice scan shift simulation" $(MAKE) --no-print-directory scan-sim-ci; \
	step "four-state reset simulation" $(MAKE) --no-print-directory reset-xcheck; \
	step "forward transform unit bench" $(MAKE) --no-print-directory transform-unit; \
	step "top synthesis" $(MAKE) --no-print-directory top-synth; \
	step "top early sign-off" signoff run signoff/rfc_top.toml -j 4 --early $(TOP)/synth.v --out $(CI_OUT)/rfc_top_early; \
	wait; \
	collect "top design, bench and mutants" $(CI_OUT)/top_bench; \
	collect "slice design, bench and mutants" $(CI_OUT)/slice_bench; \
	collect "ECO design and bench" $(CI_OUT)/eco_bench; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Congestion of the placed top at global route, before the clock tree
$(TOP)/3_congestion.rpt: $(TOP)/3_place.odb flow/top/congestion.tcl
	$(call run,$(RUN_TOP) flow/top/congestion.tcl,3_congestion)
	@grep -A12 'GRT-0096' $(@D)/3_congestion.log

.PHONY: top-congestion
top-congestion: $(TOP)/3_congestion.rpt
