# Testbench runs in the simulators

.PHONY: bench bench-poppy

BENCH_RUNS := workload latency idle reset_core reset_rd reset_neighbor reset_cfg full flow filter map override
BENCH_PERIOD_NS := 8.3167
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SOURCES := rtl/router_pkg.sv $(filter-out rtl/router_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	tb/cells/sg13g2_slgcp_1.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tb/router_model.sv tb/readout_router_tb.sv
BENCH_POPPY ?= build/tb/poppy
SIM ?= poppy sim

# All twelve runs in Verilator, as the sign-off command runs them
bench:
	tb/run.sh

# One run in Poppy, four-state
#
# Arguments: run name, log.
bench_poppy_run = $(SIM) --cache $(BENCH_POPPY)/cache -f $(BENCH_POPPY)/files.f +define+FUNCTIONAL \
	--timescale 1ns/1ps --top readout_router_tb +test=$(1) +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1

# All twelve runs in Poppy
#
# A run passes when Poppy exits 0 and the run's last line is BENCH PASS.
bench-poppy:
	@mkdir -p $(BENCH_POPPY)
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH_POPPY)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_POPPY)/$$run.log; \
		start=$$(date +%s%N); \
		if $(call bench_poppy_run,$$run,$$log) && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			passed=$$((passed + 1)); \
			elapsed=$$(( ($$(date +%s%N) - start) / 10000000 )); \
			printf 'bench-poppy: %s passed in %d.%02d s\n' $$run $$((elapsed / 100)) $$((elapsed % 100)); \
		else \
			failed=$$((failed + 1)); \
			echo "bench-poppy: $$run FAILED, see $$log"; \
			grep -m 5 -e '^ERROR' -e 'BENCH FAIL' $$log || true; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
