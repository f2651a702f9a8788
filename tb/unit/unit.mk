# Unit testbenches

UNIT := $(BUILD)/unit
CLOCK_CONTROL_BENCH := tb/unit/clock_control_tb.sv
CLOCK_CONTROL_CASE := tests/cases/clock_control_hold_on_enable.sv

.PHONY: unit-clock-control unit-clock-control-cases

# Files of the clock control bench around one copy of the module
clock_control_files = rtl/router_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv \
	tb/cells/sg13g2_slgcp_1.v $(1) $(CLOCK_CONTROL_BENCH)

# Simulator call for a top and its file list
unit_simulator = $(subst @FILES@,$(2),$(subst @TOP@,$(1),$(CHECK_SIMULATOR)))

# The run passes when the simulator exits 0 and the log ends with UNIT PASS
unit-clock-control:
	@mkdir -p $(UNIT)
	@printf '%s\n' $(call clock_control_files,rtl/clock_control.sv) > $(UNIT)/clock_control.f
	@echo "unit: clock control on the RTL"
	@if $(call unit_simulator,clock_control_tb,$(UNIT)/clock_control.f) > $(UNIT)/clock_control.log 2>&1 \
		&& [ "$$(tail -n 1 $(UNIT)/clock_control.log)" = "UNIT PASS" ]; then \
		grep '^clock control: .* checks' $(UNIT)/clock_control.log; \
		echo "$@: PASS"; \
	else \
		grep -m 20 -e '^ERROR' -e '^FATAL' -e '^UNIT FAIL' $(UNIT)/clock_control.log || tail -5 $(UNIT)/clock_control.log; \
		echo "$@: FAIL, see $(UNIT)/clock_control.log"; exit 1; \
	fi

# The bench must fail on a copy whose hold-over registers sample the enable
unit-clock-control-cases: CASE_COMMAND = $(call unit_simulator,clock_control_tb,$(UNIT)/clock_control_hold_on_enable.f)
unit-clock-control-cases: CASE_REPORT = $(UNIT)/clock_control_hold_on_enable.log
unit-clock-control-cases: CASE_EXPECTED = still running at the end of the window
unit-clock-control-cases: CASE_INPUT = a clock control whose hold-over registers sample the enable
unit-clock-control-cases:
	@mkdir -p $(UNIT)
	@printf '%s\n' $(call clock_control_files,$(CLOCK_CONTROL_CASE)) > $(UNIT)/clock_control_hold_on_enable.f
	$(expect_failure)

# Gate activity bench
#
# The top's testbench with a probe on every regional clock gate, run on the RTL. The sign-off
# bench may not reach inside the design, so the probes are built only into this bench.
GATE_BENCH := $(BUILD)/tb/gates

.PHONY: gate-activity gate-activity-cases
gate-activity:
	@GATE_PROBES=1 TB_BUILD=$(GATE_BENCH) tb/run.sh
	@echo "$@: PASS"

# The idle run must fail on a copy of the RTL whose partition reports busy at every edge
GATE_CASE := $(BUILD)/tb/gates_busy_stuck
gate-activity-cases: CASE_COMMAND = GATE_PROBES=1 TB_BUILD=$(GATE_CASE)/build TB_RTL=$(GATE_CASE)/rtl tb/run.sh idle
gate-activity-cases: CASE_REPORT = $(GATE_CASE)/run.log
gate-activity-cases: CASE_EXPECTED = clock gate station0 (idle)
gate-activity-cases: CASE_INPUT = a partition whose busy is stuck at 1
gate-activity-cases:
	@rm -rf $(GATE_CASE) && mkdir -p $(GATE_CASE)/rtl && cp rtl/*.sv $(GATE_CASE)/rtl/
	@sed -i 's/busy <= in_valid || (|stage_not_empty) || (|ram_write) || (|queued);/busy <= 1'"'"'b1;/' $(GATE_CASE)/rtl/station_queue.sv
	@grep -q "busy <= 1'b1;" $(GATE_CASE)/rtl/station_queue.sv
	$(expect_failure)
