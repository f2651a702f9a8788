# Continuous integration
#
# The checks that every landing must pass, in about 20 minutes: the function checks of the
# sign-off command at both levels (their lock check holds the limits and the testbench to their
# locked copies) and the lane disable bench, the partition's flow through scan stitching after global
# placement with its placed-design rules, equivalence of that netlist with the RTL, the early
# sign-off run of every level, the floorplan and scan targets, the routed partition's plain
# constraints against their source.

SIGNOFF = signoff
CI := $(BUILD)/ci
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-function-top ci-function-rest ci-layout ci-benches ci-early check-placed-station_queue check-placed-cases

# Run four lanes side by side, each in order: the function checks of the top, those of the
# partition with the lane disable bench, the layout and its checks, and the benches of the
# project's own. The lanes write no file in common. Lines are written whole, so the log
# interleaves the lanes line by line. The gate activity bench's failing cases, each a whole build
# of the bench, run in make signoff.
CI_LAYOUT := place-station_queue check-placed-station_queue check-placed-cases \
	equiv-station_queue equiv-cases ci-early check-floorplan-station_queue check-floorplan-cases \
	gated-share x-check scan-shift-station_queue scripts-cases flat-cases \
	plain-sdc-check-station_queue plain-sdc-check-cases pin-order-station_queue-placed
CI_BENCHES := unit-clock-control unit-clock-control-cases unit-entry-gates unit-entry-gates-cases \
	gate-activity power-breakdown-cases

ci:
	@$(MAKE) --no-print-directory -j4 --output-sync=line ci-function-top ci-function-rest ci-layout ci-benches
	@echo "ci: PASS"

ci-layout:
	@$(MAKE) --no-print-directory -j1 $(CI_LAYOUT)
	@echo "ci-layout: PASS"

ci-benches:
	@$(MAKE) --no-print-directory -j1 $(CI_BENCHES)
	@echo "ci-benches: PASS"

# Build the gate activity bench's three failing cases side by side, each in a folder of its own,
# since each build leaves most cores idle for a while
.PHONY: gate-activity-cases-parallel
gate-activity-cases-parallel:
	@$(MAKE) --no-print-directory -j3 --output-sync=target gate-activity-busy-case gate-activity-entry-case \
		gate-activity-slot-case

# Run the function checks of both levels, and the lane disable bench on its own (its coverage and
# mutants count in the top's run)
ci-function: ci-function-top ci-function-rest

ci-function-top:
	$(SIGNOFF) run signoff/readout_router.toml --only $(CI_FUNCTION_CHECKS) --out $(CI)/function_readout_router

ci-function-rest:
	$(SIGNOFF) run signoff/station_queue.toml --only $(CI_FUNCTION_CHECKS) --out $(CI)/function_station_queue
	$(SIGNOFF) run signoff/readout_router.toml -D bench=_lanes --only lock,design,bench --out $(CI)/function_readout_router_lanes

# Hold the placed partition to the flow's rules in both modes
check-placed-station_queue: $(STATION)/6_scan_stitch.odb
	@for mode in func shift; do \
		echo "check placed: station_queue, mode $$mode"; \
		$(call placed_check_command,$(STATION),$(STATION_SETTINGS),$(STATION_SDC),6_scan_stitch,$$mode) || exit 1; \
	done

# Show that the rules fail on a constraint that matches nothing
check-placed-cases: $(STATION)/6_scan_stitch.odb
	@if $(call placed_check_command,$(STATION),$(STATION_SETTINGS),tests/cases/placed_unmatched_port.sdc,6_scan_stitch,func) \
		> $(CI)/placed_unmatched_port.txt 2>&1; then \
		echo "check-placed-cases: a constraint on a missing port passed"; exit 1; \
	elif grep -q "FAIL mode func: .*no_such_port" $(CI)/placed_unmatched_port.txt; then \
		echo "check-placed-cases: the rules failed on the missing port, as they must"; \
	else \
		echo "check-placed-cases: the rules failed for another reason"; \
		tail -5 $(CI)/placed_unmatched_port.txt; exit 1; \
	fi

# Arguments: build folder, settings, constraints, stage, mode.
placed_check_command = mkdir -p $(CI) && BUILD_DIR='$(1)' FLOW_SETTINGS='$(2)' SDC_FILE='$(3)' CHECK_STAGE='$(4)' \
	CHECK_MODE="$(5)" THREADS='$(THREADS)' $(PNR) scripts/check_placed.tcl

# Run the early sign-off of each level
ci-early: $(STATION)/7_detail_place.def $(TOP)/synth.v
	$(SIGNOFF) run signoff/station_queue.toml --early $(STATION)/7_detail_place.def --out $(CI)/early_station_queue
	$(SIGNOFF) run signoff/readout_router.toml --early $(TOP)/synth.v --out $(CI)/early_readout_router
