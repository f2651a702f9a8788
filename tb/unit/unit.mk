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
