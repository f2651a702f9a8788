# Flat measurements of the routed top

.PHONY: flat-readout_router flat-timing-readout_router clock-insertion-readout_router \
	trunk-latency-readout_router flat-timing-signoff-parasitics flat-cases flat-timing-cases clock-insertion-cases \
	clock-insertion-sram-cases trunk-latency-cases trunk-latency-count-cases trunk-latency-name-cases \
	scan-hold-readout_router scan-hold-cases

FLAT_REPORTS := $(TOP)/reports
FLAT_CASES := $(TOP)/cases
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_INPUTS := $(TOP)/final.v $(TOP)/final.spef $(STATION)/final.v $(STATION)/final.spef
FLAT_EXTRA_SDC ?= constraints/readout_router_flat.sdc

# Regional gates of the clock control, by the instance name of their cell
#
# The entry gates of the partitions and the spare gates use the same cell, so the trunk latency
# takes the regional gates by name and requires all 16 of the clock plan.
FLAT_GATE_COUNT := 16
FLAT_GATES := $(foreach gate,station0 station1 station2 station3 lane0 lane1 lane2 lane3 filter regs rd0 rd1 rd2 rd3 \
	nbrw nbre,u_clock_control.u_gate_$(gate).u_cell)

# Run a flat measurement of the top
#
# Arguments: script, mode, corner, report, and optionally the top's and the partition's
# parasitics in place of the flow's. The top's final netlist is linked with the partition's, and
# every partition instance reads the partition's parasitics.
flat_command = FLAT_NETLISTS='$(TOP)/final.v $(STATION)/final.v' FLAT_TOP=readout_router \
	FLAT_SPEF=$(or $(5),$(TOP)/final.spef) FLAT_BLOCK=station_queue FLAT_BLOCK_SPEF=$(or $(6),$(STATION)/final.spef) \
	FLAT_MACROS='$(TOP_MACROS) $(STATION_MACROS)' FLAT_SDC='$(TOP_SDC) $(FLAT_EXTRA_SDC)' FLAT_CLOCKS='core_clk rd_clk' \
	FLAT_GATES='$(FLAT_GATES)' FLAT_GATE_COUNT=$(FLAT_GATE_COUNT) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORT=$(4) \
	$(CHECK_PNR) scripts/$(1).tcl

flat-readout_router: flat-timing-readout_router clock-insertion-readout_router trunk-latency-readout_router
	@echo "flat-readout_router: PASS"

# Time the top flat on the sign-off command's own extraction of each level
#
# The flow's extraction takes the platform's via resistances, which are lower than the
# technology LEF's. This run reads instead the parasitics that the last whole sign-off runs of
# both levels extracted at each corner, and needs those runs first.
FLAT_SIGNOFF_RUN ?= $(BUILD)/signoff/readout_router
FLAT_SIGNOFF_SPEF := $(FLAT_SIGNOFF_RUN)/parasitics/@RC@.spef
FLAT_SIGNOFF_BLOCK_SPEF := $(BUILD)/signoff/station_queue/parasitics/@RC@.spef
FLAT_SIGNOFF_REPORTS := $(TOP)/reports/signoff_parasitics

flat-timing-signoff-parasitics: $(TOP)/final.v $(STATION)/final.v
	@mkdir -p $(FLAT_SIGNOFF_REPORTS)
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		$(call flat_command,flat_timing,$$mode,$$corner,$(FLAT_SIGNOFF_REPORTS)/flat_timing_$${mode}_$$corner.txt,$(FLAT_SIGNOFF_SPEF),$(FLAT_SIGNOFF_BLOCK_SPEF)) \
			> $(FLAT_SIGNOFF_REPORTS)/flat_timing_$${mode}_$$corner.log 2>&1 || failed=1; \
		grep "^flat timing:" $(FLAT_SIGNOFF_REPORTS)/flat_timing_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed = 1 ]; then echo "flat-timing-signoff-parasitics: FAIL"; exit 1; fi; \
	echo "flat-timing-signoff-parasitics: PASS"

# Time the top and its partitions flat, in both modes at the slow and fast corners
flat-timing-readout_router: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_REPORTS)
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		$(call flat_command,flat_timing,$$mode,$$corner,$(FLAT_REPORTS)/flat_timing_$${mode}_$$corner.txt) \
			> $(FLAT_REPORTS)/flat_timing_$${mode}_$$corner.log 2>&1 || failed=1; \
		grep "^flat timing:" $(FLAT_REPORTS)/flat_timing_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed = 1 ]; then echo "flat-timing-readout_router: FAIL"; exit 1; fi; \
	echo "flat-timing-readout_router: PASS"

# Measure the insertion and skew of every clock, flat and within the partitions
clock-insertion-readout_router: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_REPORTS)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
		$(call flat_command,clock_insertion,func,$$corner,$(FLAT_REPORTS)/clock_insertion_$$corner.txt) \
			> $(FLAT_REPORTS)/clock_insertion_$$corner.log 2>&1 || failed=1; \
		grep "^clock insertion:" $(FLAT_REPORTS)/clock_insertion_$$corner.log || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "clock-insertion-readout_router: FAIL"; exit 1; fi; \
	echo "clock-insertion-readout_router: PASS"

# Measure each regional gate's latency along the trunk, and write the trunk table
trunk-latency-readout_router: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_REPORTS)
	@failed=0; rm -f $(FLAT_REPORTS)/trunk.txt; \
	for corner in $(FLAT_CORNERS); do \
		$(call flat_command,trunk_latency,func,$$corner,$(FLAT_REPORTS)/trunk_$$corner.txt) \
			> $(FLAT_REPORTS)/trunk_$$corner.log 2>&1 || failed=1; \
		grep "^trunk latency:" $(FLAT_REPORTS)/trunk_$$corner.log || failed=1; \
		if [ -f $(FLAT_REPORTS)/trunk_$$corner.txt ]; then \
			cat $(FLAT_REPORTS)/trunk_$$corner.txt >> $(FLAT_REPORTS)/trunk.txt; echo >> $(FLAT_REPORTS)/trunk.txt; \
		fi; \
	done; \
	if [ $$failed = 1 ]; then echo "trunk-latency-readout_router: FAIL"; exit 1; fi; \
	echo "trunk-latency-readout_router: PASS, table in $(FLAT_REPORTS)/trunk.txt"

# Time the hold of scan enable and test mode into every chain clock, in both modes
#
# Sign-off holds both controls by mode, so only this run, with the controls free, times their
# hold and removal into the flops and clock gates of each clock. The fast corner is the one that
# hold fails at. Each session shows its table as it runs, and passes only on its own final PASS.
SCAN_HOLD_CORNER := fast

scan-hold-readout_router: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_REPORTS)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
		log=$(FLAT_REPORTS)/scan_hold_$${mode}_$(SCAN_HOLD_CORNER).log; \
		$(call flat_command,scan_hold,$$mode,$(SCAN_HOLD_CORNER),$(FLAT_REPORTS)/scan_hold_$${mode}_$(SCAN_HOLD_CORNER).txt) \
			2>&1 | tee $$log | grep --line-buffered "^scan hold:" || failed=1; \
		grep -qx "scan hold: PASS" $$log || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "scan-hold-readout_router: FAIL"; exit 1; fi; \
	echo "scan-hold-readout_router: PASS, tables in $(FLAT_REPORTS)/scan_hold_*_$(SCAN_HOLD_CORNER).txt"

# Show that the scan hold fails on the controls timed against core_clk alone
#
# The case's constraints are read after the block's and give scan enable and test mode a delay on
# core_clk only, as before every chain clock had one, so no path from them into rd_clk is timed.
scan-hold-cases: FLAT_EXTRA_SDC = constraints/readout_router_flat.sdc tests/cases/scan_hold_core_only.sdc
scan-hold-cases: CASE_COMMAND = $(call flat_command,scan_hold,func,$(SCAN_HOLD_CORNER),$(FLAT_CASES)/scan_hold_core_only.txt)
scan-hold-cases: CASE_REPORT = $(FLAT_CASES)/scan_hold_core_only.log
scan-hold-cases: CASE_EXPECTED = scan hold: FAIL  func [a-z_]* rd_clk: [0-9]* endpoints reachable, none timed
scan-hold-cases: CASE_INPUT = scan controls timed against core_clk alone
scan-hold-cases: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_CASES)
	$(expect_failure)

# Show that each measurement fails on a block clocked 2 ns after the top
#
# The case has no parasitics. Its block captures straight from a top register, behind a gate
# that four delay cells hold back, so hold fails flat, the clock's skew is 2.4 ns and the gate's
# latency 2.3 ns at the slow corner. A map SRAM hangs on the delay line's end, about 2 ns after
# the top register.
#
# Arguments: script, and optionally the regional gates and their count in place of the case's one
# gate, and the report's name.
flat_case_command = FLAT_NETLISTS='tests/cases/flat_late_block_top.v tests/cases/flat_late_block.v' \
	FLAT_TOP=flat_case FLAT_SPEF= FLAT_BLOCK=flat_case_block FLAT_BLOCK_SPEF= FLAT_MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist \
	FLAT_SDC=tests/cases/flat_late_block.sdc FLAT_CLOCKS=core_clk FLAT_GATES='$(or $(2),u_gate)' \
	FLAT_GATE_COUNT=$(or $(3),1) FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT=$(FLAT_CASES)/$(or $(4),$(1)).txt \
	$(CHECK_PNR) scripts/$(1).tcl

flat-cases: flat-timing-cases clock-insertion-cases clock-insertion-sram-cases trunk-latency-cases \
	trunk-latency-count-cases trunk-latency-name-cases
	@echo "flat-cases: PASS"

flat-timing-cases: CASE_COMMAND = $(call flat_case_command,flat_timing)
flat-timing-cases: CASE_REPORT = $(FLAT_CASES)/flat_timing.log
flat-timing-cases: CASE_EXPECTED = flat timing: FAIL  mode func, corner slow: .* worst hold -
flat-timing-cases: CASE_INPUT = a block clocked 2 ns after the top
flat-timing-cases:
	@mkdir -p $(FLAT_CASES)
	$(expect_failure)

clock-insertion-cases: CASE_COMMAND = $(call flat_case_command,clock_insertion)
clock-insertion-cases: CASE_REPORT = $(FLAT_CASES)/clock_insertion.log
clock-insertion-cases: CASE_EXPECTED = clock insertion: FAIL  core_clk skew
clock-insertion-cases: CASE_INPUT = a block clocked 2 ns after the top
clock-insertion-cases:
	@mkdir -p $(FLAT_CASES)
	$(expect_failure)

clock-insertion-sram-cases: CASE_COMMAND = $(call flat_case_command,clock_insertion)
clock-insertion-sram-cases: CASE_REPORT = $(FLAT_CASES)/clock_insertion_sram.log
clock-insertion-sram-cases: CASE_EXPECTED = clock insertion: FAIL    core_clk SRAM pin spread .* u_sram/A_CLK
clock-insertion-sram-cases: CASE_INPUT = an SRAM clocked 2 ns after a top register
clock-insertion-sram-cases:
	@mkdir -p $(FLAT_CASES)
	$(expect_failure)

trunk-latency-cases: CASE_COMMAND = $(call flat_case_command,trunk_latency)
trunk-latency-cases: CASE_REPORT = $(FLAT_CASES)/trunk_latency.log
trunk-latency-cases: CASE_EXPECTED = trunk latency: FAIL  corner slow: 1 gates later than
trunk-latency-cases: CASE_INPUT = a gate behind four delay cells
trunk-latency-cases:
	@mkdir -p $(FLAT_CASES)
	$(expect_failure)

# Show that the trunk latency takes exactly the plan's regional gates
trunk-latency-count-cases: CASE_COMMAND = $(call flat_case_command,trunk_latency,$(wordlist 1,15,$(FLAT_GATES)),$(FLAT_GATE_COUNT),trunk_latency_count)
trunk-latency-count-cases: CASE_REPORT = $(FLAT_CASES)/trunk_latency_count.log
trunk-latency-count-cases: CASE_EXPECTED = trunk latency: FAIL  FLAT_GATES names 15 regional gates, the clock plan has 16
trunk-latency-count-cases: CASE_INPUT = a list of regional gates without u_gate_nbre
trunk-latency-count-cases:
	@mkdir -p $(FLAT_CASES)
	$(expect_failure)

trunk-latency-name-cases: CASE_COMMAND = $(call flat_case_command,trunk_latency,u_gate u_delay_4,2,trunk_latency_name)
trunk-latency-name-cases: CASE_REPORT = $(FLAT_CASES)/trunk_latency_name.log
trunk-latency-name-cases: CASE_EXPECTED = trunk latency: FAIL  u_delay_4 is a sg13g2_dlygate4sd3_1, not a clock gate
trunk-latency-name-cases: CASE_INPUT = a list that names a delay cell as a regional gate
trunk-latency-name-cases:
	@mkdir -p $(FLAT_CASES)
	$(expect_failure)
