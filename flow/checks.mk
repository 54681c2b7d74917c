# Own checks beside sign-off: scan shift simulation of the placed netlists and the
# four-state reset check of the RTL. Each prints a PASS or FAIL line and fails on a
# missing netlist or a tool error.

CHECKS := $(BUILD)/checks
SCAN_SIM := $(PYTHON) scripts/scan_shift_sim.py
SCAN_MODELS := --model views/fakeram_256x64.sv --model views/fakeregfile_128x64.sv \
  --model tb/sensor_stimulus_pkg.sv --model views/thermal_droop_sensor.sv
SCAN_SLICE_NETLIST ?= $(BUILD)/rfc_slice/4_place.v
SCAN_TOP_NETLIST ?= $(BUILD)/rfc_top/3_place.v

# The slice's netlist comes from make slice-place. The top's (make top-place) runs
# with the slice's netlist in all four slices, so that chains 0 to 31 pass through them.
SCAN_SIM_SLICE = $(SCAN_SIM) --top rfc_slice --netlist $(SCAN_SLICE_NETLIST) $(SCAN_MODELS) \
  --work $(CHECKS)/scan_rfc_slice
SCAN_SIM_TOP = $(SCAN_SIM) --top rfc_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
  $(SCAN_MODELS) --work $(CHECKS)/scan_rfc_top

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-ci reset-xcheck transform-unit

# Both levels run side by side, each logged, and either one failing fails the target
scan-sim:
	@mkdir -p $(CHECKS)
	@$(SCAN_SIM_SLICE) > $(CHECKS)/scan_rfc_slice.log 2>&1 & slice=$$!; \
	$(SCAN_SIM_TOP) > $(CHECKS)/scan_rfc_top.log 2>&1; top=$$?; \
	wait $$slice; slice=$$?; \
	cat $(CHECKS)/scan_rfc_slice.log $(CHECKS)/scan_rfc_top.log; \
	test $$slice -eq 0 -a $$top -eq 0

scan-sim-slice:
	@$(SCAN_SIM_SLICE)

scan-sim-top:
	@$(SCAN_SIM_TOP)

# CI places the slice only globally, so its netlist is written from that checkpoint
$(CHECKS)/rfc_slice_3_global.v: $(BUILD)/rfc_slice/3_global.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@CHECKPOINT=$< NETLIST=$@ $(RUN_OPENROAD) scripts/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1 \
	  || { cat $(CHECKS)/write_netlist.log; exit 1; }

scan-sim-ci: $(CHECKS)/rfc_slice_3_global.v
	@$(SCAN_SIM) --top rfc_slice --netlist $< $(SCAN_MODELS) --work $(CHECKS)/scan_rfc_slice_3_global

reset-xcheck:
	@tests/reset_xcheck/run.sh rtl $(CHECKS)/reset_xcheck

# Unit bench of the forward transform, with its valid pipeline through every reset, on
# rtl/ and on a copy without the reset of its last valid register, which it must fail
transform-unit:
	@tests/transform_unit/run.sh $(CHECKS)/transform_unit

# The routed slice's timing views against its netlist and SPEF, SS and FF side by side
# with a thread each. VIEW_CHECK_LIB names the views, @CORNER@ standing for ss or ff.
VIEW_CHECK_LIB ?= $(SLICE)/rfc_slice_final_@CORNER@.lib
VIEW_CHECK_OUT ?= $(CHECKS)/views

.PHONY: view-check
view-check:
	@mkdir -p $(VIEW_CHECK_OUT)
	@pids=; for corner in ss ff; do \
	  env CORNER=$$corner VIEW=$(subst @CORNER@,$$corner,$(VIEW_CHECK_LIB)) OUT=$(VIEW_CHECK_OUT) \
	    sta -no_splash -threads 1 -exit scripts/view_check.tcl > $(VIEW_CHECK_OUT)/view_check_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in ss ff; do \
	  table=$(VIEW_CHECK_OUT)/view_check_$$corner.txt; \
	  if [ -f $$table ]; then cat $$table; else tail -n 20 $(VIEW_CHECK_OUT)/view_check_$$corner.log; fi; \
	done; \
	test $$failed -eq 0
