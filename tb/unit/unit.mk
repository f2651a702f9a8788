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

# Staging FIFO with its entry clock gates
ENTRY_GATES_BENCH := tb/unit/chamber_stage_tb.sv
ENTRY_GATES_CASE := $(UNIT)/entry_gates_ignore_full

.PHONY: unit-entry-gates unit-entry-gates-cases

# Files of the staging bench around one copy of the module
entry_gates_files = rtl/router_pkg.sv rtl/clock_gate.sv tb/cells/sg13g2_slgcp_1.v $(1) $(ENTRY_GATES_BENCH)

# The run passes when the simulator exits 0 and the log ends with UNIT PASS. A gate output that
# the bench probes by name and that no longer exists fails the build with an error line.
unit-entry-gates:
	@mkdir -p $(UNIT)
	@printf '%s\n' $(call entry_gates_files,rtl/chamber_stage.sv) > $(UNIT)/entry_gates.f
	@echo "unit: staging entry gates on the RTL"
	@if $(call unit_simulator,chamber_stage_tb,$(UNIT)/entry_gates.f) > $(UNIT)/entry_gates.log 2>&1 \
		&& [ "$$(tail -n 1 $(UNIT)/entry_gates.log)" = "UNIT PASS" ]; then \
		grep '^chamber stage: .* checks' $(UNIT)/entry_gates.log; \
		echo "$@: PASS"; \
	else \
		grep -m 20 -e '^ERROR' -e '^FATAL' -e '^UNIT FAIL' -e ': error:' $(UNIT)/entry_gates.log \
			|| tail -5 $(UNIT)/entry_gates.log; \
		echo "$@: FAIL, see $(UNIT)/entry_gates.log"; exit 1; \
	fi

# The bench must fail on a copy whose entry gates open for every push, a dropped one included
unit-entry-gates-cases: CASE_COMMAND = $(call unit_simulator,chamber_stage_tb,$(ENTRY_GATES_CASE)/entry_gates.f)
unit-entry-gates-cases: CASE_REPORT = $(ENTRY_GATES_CASE)/entry_gates.log
unit-entry-gates-cases: CASE_EXPECTED = expected 0 (push to a full chamber
unit-entry-gates-cases: CASE_INPUT = a staging FIFO whose entry enable takes push in place of accept
unit-entry-gates-cases:
	@rm -rf $(ENTRY_GATES_CASE) && mkdir -p $(ENTRY_GATES_CASE)
	@sed 's/\.enable(accept &&/.enable(push \&\&/' rtl/chamber_stage.sv > $(ENTRY_GATES_CASE)/chamber_stage.sv
	@grep -q '\.enable(push &&' $(ENTRY_GATES_CASE)/chamber_stage.sv
	@printf '%s\n' $(call entry_gates_files,$(ENTRY_GATES_CASE)/chamber_stage.sv) > $(ENTRY_GATES_CASE)/entry_gates.f
	$(expect_failure)

# Gate activity bench
#
# The top's testbench with a probe on every regional clock gate and on every staging entry gate,
# run on the RTL. The sign-off bench may not reach inside the design, so the probes are built only
# into this bench, with the reset probes. Each run ends with lines that sum up its entry gate, FIFO
# gate and reset probe checks.
GATE_BENCH := $(BUILD)/tb/gates
GATE_RUNS := workload latency idle reset_core reset_rd reset_neighbor reset_cfg full flow filter map override \
	lane_edge lane_reset lane_idle

.PHONY: gate-activity gate-activity-cases gate-activity-busy-case gate-activity-entry-case gate-activity-slot-case
gate-activity:
	@GATE_PROBES=1 TB_OPT=-O0 TB_BUILD=$(GATE_BENCH) tb/run.sh $(GATE_RUNS)
	@for run in $(GATE_RUNS); do for kind in "entry gates" "fifo gates" "reset probes"; do \
		summary=$$(grep -h "^- $$kind:" $(GATE_BENCH)/$$run.log); \
		case "$$summary" in \
			*" 0 failures") echo "$$run: $${summary#- }" ;; \
			*) echo "$@: $$run has no clean $$kind summary, see $(GATE_BENCH)/$$run.log"; exit 1 ;; \
		esac; \
	done; done
	@for run in $(GATE_RUNS); do \
		grep -q "^- reset probes: 1 access checker, 4 map SRAM pin checkers, 8 queue SRAM write ports and 4 FIFO pointer groups probed" \
			$(GATE_BENCH)/$$run.log || { echo "$@: $$run did not bind every reset probe"; exit 1; }; done
	@echo "$@: PASS"

gate-activity-cases: gate-activity-busy-case gate-activity-entry-case gate-activity-slot-case

# The idle run must fail on a copy of the RTL whose partition reports busy at every edge
GATE_CASE := $(BUILD)/tb/gates_busy_stuck
gate-activity-busy-case: CASE_COMMAND = GATE_PROBES=1 TB_OPT=-O0 TB_BUILD=$(GATE_CASE)/build TB_RTL=$(GATE_CASE)/rtl tb/run.sh idle
gate-activity-busy-case: CASE_REPORT = $(GATE_CASE)/run.log
gate-activity-busy-case: CASE_EXPECTED = clock gate station0 (idle)
gate-activity-busy-case: CASE_INPUT = a partition whose busy is stuck at 1
gate-activity-busy-case:
	@rm -rf $(GATE_CASE) && mkdir -p $(GATE_CASE)/rtl && cp rtl/*.sv $(GATE_CASE)/rtl/
	@sed -i 's/busy <= in_valid || (|stage_not_empty) || (|ram_write) || (|queued);/busy <= 1'"'"'b1;/' $(GATE_CASE)/rtl/station_queue.sv
	@grep -q "busy <= 1'b1;" $(GATE_CASE)/rtl/station_queue.sv
	$(expect_failure)

# The workload and full runs must fail on a copy of the RTL whose entry enable drops push, so
# that the free entry of every chamber with room is written at each partition edge. Those words
# land where no copy is held and never reach a port, so the run must fail on the entry gate
# checks alone.
GATE_ENTRY_CASE := $(BUILD)/tb/gates_entry_without_push
GATE_ENTRY_RUNS := workload full
gate-activity-entry-case: CASE_COMMAND = GATE_PROBES=1 TB_OPT=-O0 TB_BUILD=$(GATE_ENTRY_CASE)/build TB_RTL=$(GATE_ENTRY_CASE)/rtl \
	tb/run.sh $(GATE_ENTRY_RUNS)
gate-activity-entry-case: CASE_REPORT = $(GATE_ENTRY_CASE)/run.log
gate-activity-entry-case: CASE_EXPECTED = port entry gate station.* expected no pulse (
gate-activity-entry-case: CASE_INPUT = entry gates whose enable ignores push
gate-activity-entry-case:
	@rm -rf $(GATE_ENTRY_CASE) && mkdir -p $(GATE_ENTRY_CASE)/rtl && cp rtl/*.sv $(GATE_ENTRY_CASE)/rtl/
	@sed -i 's/\.enable(accept &&/.enable(!full \&\&/' $(GATE_ENTRY_CASE)/rtl/chamber_stage.sv
	@grep -q '\.enable(!full &&' $(GATE_ENTRY_CASE)/rtl/chamber_stage.sv
	$(expect_failure)
	@for run in $(GATE_ENTRY_RUNS); do \
		log=$(GATE_ENTRY_CASE)/build/$$run.log; \
		if ! grep -q '^ERROR.* port entry gate station' $$log; then \
			echo "$@: $$run did not fail on the entry gates, see $$log"; exit 1; \
		elif grep '^ERROR' $$log | grep -v -q ' port entry gate station'; then \
			echo "$@: $$run also failed on other checks, see $$log"; exit 1; \
		fi; \
		echo "$$run: $$(grep -h '^- entry gates:' $$log | sed 's/^- //')"; \
		grep '^ERROR' $$log | sed 's/.* port entry gate station[0-9]* chamber [0-9]* entry [0-9]* //' | sort | uniq -c; \
	done
	@echo "$@: only the entry gate checks failed, as they must"

# The idle run must fail on a copy of the RTL whose gate of lane 1 slot 2 is held open, and only on
# the lane FIFO gate checks for that slot. The gate then pulses at every crossbar edge, the edges
# in reset included, while the idle run offers no word at all.
GATE_SLOT_CASE := $(BUILD)/tb/gates_slot_open
gate-activity-slot-case: CASE_COMMAND = GATE_PROBES=1 TB_OPT=-O0 TB_BUILD=$(GATE_SLOT_CASE)/build TB_RTL=$(GATE_SLOT_CASE)/rtl \
	tb/run.sh idle
gate-activity-slot-case: CASE_REPORT = $(GATE_SLOT_CASE)/run.log
gate-activity-slot-case: CASE_EXPECTED = port fifo gate lane 1 slot 2 expected no pulse (
gate-activity-slot-case: CASE_INPUT = a lane FIFO slot gate whose enable is held at 1
gate-activity-slot-case:
	@rm -rf $(GATE_SLOT_CASE) && mkdir -p $(GATE_SLOT_CASE)/rtl && cp rtl/*.sv $(GATE_SLOT_CASE)/rtl/
	@sed -i 's/\.enable(offer\[l\] &&/.enable((l == 1 \&\& i == 2) || offer[l] \&\&/' $(GATE_SLOT_CASE)/rtl/fanout_xbar.sv
	@grep -q '\.enable((l == 1 && i == 2) || offer\[l\] &&' $(GATE_SLOT_CASE)/rtl/fanout_xbar.sv
	$(expect_failure)
	@log=$(GATE_SLOT_CASE)/build/idle.log; \
	if grep '^ERROR' $$log | grep -v -q ' port fifo gate lane 1 slot 2 '; then \
		echo "$@: idle also failed on other checks, see $$log"; exit 1; \
	fi; \
	grep -h -e '^- fifo gate lane 1 slot 2:' -e '^- fifo gates:' $$log | sed 's/^- //'
	@echo "$@: only the gate of lane 1 slot 2 failed, as it must"

# Sign-off bench cases
#
# The full run must fail on a copy of the RTL whose no-station counter clears are decoded to every
# lane but the one written, and only on the no-station counter checks. Each write then clears the
# other three lanes' counts and leaves its own, which the full run's final check cannot see, since
# all four writes together still clear every counter. The run reads each cause's four counters
# back after every single clear.
BENCH_CLEAR_CASE := $(BUILD)/tb/no_station_clear_other_lanes
.PHONY: bench-clear-case
bench-clear-case: CASE_COMMAND = TB_BUILD=$(BENCH_CLEAR_CASE)/build TB_RTL=$(BENCH_CLEAR_CASE)/rtl tb/run.sh full
bench-clear-case: CASE_REPORT = $(BENCH_CLEAR_CASE)/run.log
bench-clear-case: CASE_EXPECTED = port DROP_NO_STATION\[1\] (after the write to counter 0) expected 3 seen 0
bench-clear-case: CASE_INPUT = no-station counter clears decoded to the other lanes
bench-clear-case:
	@rm -rf $(BENCH_CLEAR_CASE) && mkdir -p $(BENCH_CLEAR_CASE)/rtl && cp rtl/*.sv $(BENCH_CLEAR_CASE)/rtl/
	@sed -i '/no_station_clear\[i\] <=/s/(member == /(member != /' $(BENCH_CLEAR_CASE)/rtl/reg_file.sv
	@grep -q 'no_station_clear\[i\] <=.*(member != ' $(BENCH_CLEAR_CASE)/rtl/reg_file.sv
	$(expect_failure)
	@log=$(BENCH_CLEAR_CASE)/build/full.log; \
	if grep '^ERROR' $$log | grep -v -q ' port DROP_NO_STATION'; then \
		echo "$@: full also failed on other checks, see $$log"; exit 1; \
	fi; \
	grep -c '^ERROR' $$log | sed 's/$$/ no-station counter checks failed/'
	@echo "$@: only the no-station counter checks failed, as they must"
