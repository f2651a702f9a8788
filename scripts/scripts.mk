# Project scripts

include tools/checks.mk

SCRIPTS ?= $(BUILD)/scripts
SCRIPT_CASES := $(SCRIPTS)/cases
PARTITION_LEF ?= $(STATION)/station_queue.lef
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro_libs = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
macro_lefs = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lef/$(macro).lef)

.PHONY: scripts scripts-cases gated-share gated-share-cases gated-share-region-cases scan-shift-station_queue \
	scan-shift-readout_router scan-shift-cases scan-shift-chain-cases x-check x-check-netlist x-check-cases \
	utilization-station_queue utilization-station_queue-placed utilization-readout_router \
	utilization-readout_router-placed utilization-cases cell-count cell-count-cases check-floorplan-gate-cases \
	pin-order-station_queue pin-order-station_queue-placed pin-order-readout_router pin-order-cases \
	pin-places-readout_router pin-places-cases

scripts: gated-share scan-shift-station_queue scan-shift-readout_router x-check x-check-netlist \
	utilization-station_queue utilization-readout_router
	@echo "scripts: PASS"

scripts-cases: gated-share-cases gated-share-region-cases scan-shift-cases scan-shift-chain-cases x-check-cases \
	utilization-cases idle-power-cases cell-count-cases check-floorplan-gate-cases pin-order-cases
	@echo "scripts-cases: PASS"

# Show that a script fails on its bad input for the expected reason
#
# Each case target sets the command, its report, the line that the failure must print and a
# description of the input.
define expect_failure
	@mkdir -p $(SCRIPT_CASES)
	@if $(CASE_COMMAND) > $(CASE_REPORT) 2>&1; then \
		echo "$@: the script passed $(CASE_INPUT)"; exit 1; \
	elif grep -q "$(CASE_EXPECTED)" $(CASE_REPORT); then \
		grep -m 3 "$(CASE_EXPECTED)" $(CASE_REPORT); \
		echo "$@: the script failed on $(CASE_INPUT), as it must"; \
	else \
		echo "$@: the script failed for another reason"; tail -5 $(CASE_REPORT); exit 1; \
	fi
endef

# Flops behind a regional gate
#
# The top's netlist comes first and the partition's follows, so that each partition instance
# counts with the partition's own flops. Point GATED_NETLISTS at the final netlists once they exist.
# The regional gates are the clock control's, by instance path. The entry gates of the partitions
# use the same wrapper and cell, and count only through the regional gate in front of them.
GATED_NETLISTS ?= $(TOP)/synth.v $(STATION)/synth.v
GATED_REGIONAL := u_clock_control.u_gate_*
GATED_SHARE = python3 -B scripts/gated_share.py --liberty $(CELL_LIB) \
	$(foreach lib,$(call macro_libs,$(TOP_MACROS) $(STATION_MACROS)),--liberty $(lib)) \
	--regional '$(GATED_REGIONAL)'

gated-share: $(GATED_NETLISTS)
	@mkdir -p $(SCRIPTS)
	$(GATED_SHARE) --design $(X_DESIGN) $(foreach netlist,$^,--netlist $(netlist)) 2>&1 | tee $(SCRIPTS)/gated_share.txt

gated-share-cases: CASE_COMMAND = $(GATED_SHARE) --netlist tests/cases/gated_share_free_clock.v --clocks core_clk,rd_clk
gated-share-cases: CASE_REPORT = $(SCRIPT_CASES)/gated_share_free_clock.txt
gated-share-cases: CASE_EXPECTED = gated share: the share of all flops is under the target
gated-share-cases: CASE_INPUT = a netlist with most flops ungated
gated-share-cases:
	$(expect_failure)

gated-share-region-cases: CASE_COMMAND = $(GATED_SHARE) --netlist tests/cases/gated_share_bypassed_region.v \
	--clocks core_clk,rd_clk
gated-share-region-cases: CASE_REPORT = $(SCRIPT_CASES)/gated_share_bypassed_region.txt
gated-share-region-cases: CASE_EXPECTED = gated share: the share of all flops is under the target
gated-share-region-cases: CASE_INPUT = a partition behind entry gates without its regional gate
gated-share-region-cases:
	$(expect_failure)

# Scan shift through every chain
#
# The netlists are written from the stitched layouts. The top's partitions take the partition's
# routed netlist, whose chains its abstract stands for.
SCAN_STATION_STAGE ?= 6_scan_stitch
SCAN_TOP_STAGE ?= 6_scan_stitch
SCAN_PARTITION_NETLIST ?= $(STATION)/final.v
SCAN_DESIGN ?= design.json
SCAN_SHIFT = python3 -B scripts/scan_shift.py --liberty $(CELL_LIB) --simulator '$(CHECK_SIMULATOR)'

scan-shift-station_queue: $(STATION)/$(SCAN_STATION_STAGE).odb
	NETLIST_DEF=$(STATION)/$(SCAN_STATION_STAGE).def NETLIST_OUT=$(SCRIPTS)/scan_shift/station_queue.v \
	NETLIST_LEFS='$(CELL_LEFS) $(call macro_lefs,$(STATION_MACROS))' $(CHECK_PNR) scripts/write_netlist.tcl
	$(SCAN_SHIFT) --netlist $(SCRIPTS)/scan_shift/station_queue.v \
		$(foreach lib,$(call macro_libs,$(STATION_MACROS)),--macro-liberty $(lib)) \
		--design designs/station_queue.json --work $(SCRIPTS)/scan_shift/station_queue 2>&1 \
		| tee $(SCRIPTS)/scan_shift_station_queue.txt

scan-shift-readout_router: $(TOP)/$(SCAN_TOP_STAGE).odb $(PARTITION_LEF) $(SCAN_PARTITION_NETLIST)
	NETLIST_DEF=$(TOP)/$(SCAN_TOP_STAGE).def NETLIST_OUT=$(SCRIPTS)/scan_shift/readout_router.v \
	NETLIST_LEFS='$(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_LEF)' $(CHECK_PNR) scripts/write_netlist.tcl
	$(SCAN_SHIFT) --netlist $(SCRIPTS)/scan_shift/readout_router.v --netlist $(SCAN_PARTITION_NETLIST) \
		$(foreach lib,$(call macro_libs,$(TOP_MACROS) $(STATION_MACROS)),--macro-liberty $(lib)) \
		--design $(SCAN_DESIGN) --work $(SCRIPTS)/scan_shift/readout_router 2>&1 \
		| tee $(SCRIPTS)/scan_shift_readout_router.txt

scan-shift-cases: CASE_COMMAND = $(SCAN_SHIFT) --netlist tests/cases/scan_shift_enable_tied.v --clocks clock \
	--resets reset_n --work $(SCRIPT_CASES)/scan_shift_enable_tied
scan-shift-cases: CASE_REPORT = $(SCRIPT_CASES)/scan_shift_enable_tied.txt
scan-shift-cases: CASE_EXPECTED = scan shift: the pattern did not appear
scan-shift-cases: CASE_INPUT = a chain with one scan enable tied low
scan-shift-cases:
	$(expect_failure)

scan-shift-chain-cases: CASE_COMMAND = $(SCAN_SHIFT) --netlist tests/cases/scan_shift_off_chain.v --clocks clock \
	--resets reset_n --work $(SCRIPT_CASES)/scan_shift_off_chain
scan-shift-chain-cases: CASE_REPORT = $(SCRIPT_CASES)/scan_shift_off_chain.txt
scan-shift-chain-cases: CASE_EXPECTED = scan shift: 1 scan flops are on no chain, such as u_reader.spare_word
scan-shift-chain-cases: CASE_INPUT = a design flop off the chain beside two spare flops
scan-shift-chain-cases:
	$(expect_failure)

# Control outputs after reset, four-state
#
# The RTL run takes the files of the design description. The netlist run takes the top's netlist
# with the partition's, and the kit's SRAM models in their functional form.
X_NETLISTS ?= $(TOP)/synth.v $(STATION)/synth.v
X_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(TOP_MACROS) $(STATION_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
X_DESIGN ?= design.json
X_PACKAGE ?= rtl/router_pkg.sv
X_CHECK = python3 -B scripts/x_check.py --design $(X_DESIGN) --package $(X_PACKAGE) \
	--bench tests/x_check/x_check_tb.sv --liberty $(CELL_LIB) \
	$(foreach model,$(X_SRAM_MODELS),--macro-model $(model)) --simulator '$(CHECK_SIMULATOR)'

x-check:
	@mkdir -p $(SCRIPTS)
	$(X_CHECK) --stimulus tests/x_check/x_check_resets.sv --work $(SCRIPTS)/x_check/rtl 2>&1 \
		| tee $(SCRIPTS)/x_check_rtl.txt

x-check-netlist: $(X_NETLISTS)
	@mkdir -p $(SCRIPTS)
	$(X_CHECK) --stimulus tests/x_check/x_check_resets.sv $(foreach netlist,$^,--netlist $(netlist)) \
		--work $(SCRIPTS)/x_check/netlist 2>&1 | tee $(SCRIPTS)/x_check_netlist.txt

x-check-cases: CASE_COMMAND = $(X_CHECK) --stimulus tests/cases/x_check_floating_reset.sv \
	$(foreach netlist,$(X_NETLISTS),--netlist $(netlist)) --work $(SCRIPT_CASES)/x_check_floating_reset
x-check-cases: CASE_REPORT = $(SCRIPT_CASES)/x_check_floating_reset.txt
x-check-cases: CASE_EXPECTED = x check: .* control outputs are unknown after reset
x-check-cases: CASE_INPUT = a reset sequence that leaves rd_rst_n floating
x-check-cases: $(X_NETLISTS)
	$(expect_failure)

# Utilization, channels and the middle of the spine
#
# The final database is held to its target. At placement the partition's figure is reported only,
# while the top's channels and middle are held at every stage.
UTILIZATION = $(CHECK_LAYOUT_READER) scripts/utilization.tcl
TOP_UTILIZATION_VIEWS := PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(STATION)/station_queue_slow.lib

utilization-station_queue: $(STATION)/final.odb
	@mkdir -p $(SCRIPTS)
	UTIL_DEF=$(STATION)/final.def UTIL_STAGE=final UTIL_SETTINGS=$(STATION_SETTINGS) $(UTILIZATION) \
		2>&1 | tee $(SCRIPTS)/utilization_station_queue.txt

utilization-station_queue-placed: $(STATION)/7_detail_place.odb
	@mkdir -p $(SCRIPTS)
	UTIL_DEF=$(STATION)/7_detail_place.def UTIL_STAGE=placed UTIL_SETTINGS=$(STATION_SETTINGS) $(UTILIZATION) \
		2>&1 | tee $(SCRIPTS)/utilization_station_queue_placed.txt

utilization-readout_router: $(TOP)/final.odb $(PARTITION_LEF)
	@mkdir -p $(SCRIPTS)
	UTIL_DEF=$(TOP)/final.def UTIL_STAGE=final UTIL_SETTINGS=$(TOP_SETTINGS) $(TOP_UTILIZATION_VIEWS) \
		$(UTILIZATION) 2>&1 | tee $(SCRIPTS)/utilization_readout_router.txt

utilization-readout_router-placed: $(TOP)/7_detail_place.odb $(PARTITION_LEF)
	@mkdir -p $(SCRIPTS)
	UTIL_DEF=$(TOP)/7_detail_place.def UTIL_STAGE=placed UTIL_SETTINGS=$(TOP_SETTINGS) $(TOP_UTILIZATION_VIEWS) \
		$(UTILIZATION) 2>&1 | tee $(SCRIPTS)/utilization_readout_router_placed.txt

utilization-cases: CASE_COMMAND = UTIL_DEF=tests/cases/utilization_wide_channels.def UTIL_STAGE=placed \
	UTIL_SETTINGS=$(TOP_SETTINGS) PARTITION_LEF=tests/cases/utilization_partition.lef PARTITION_LIB=none $(UTILIZATION)
utilization-cases: CASE_REPORT = $(SCRIPT_CASES)/utilization_wide_channels.txt
utilization-cases: CASE_EXPECTED = utilization: FAIL  channel between
utilization-cases: CASE_INPUT = a top placement with 500 um channels
utilization-cases:
	$(expect_failure)

# Placed cells of the whole block against the plan
#
# Each partition counts once for every instance at the top. Fill cells are left out, and buffers,
# delay cells and ties are also given apart.
CELL_ESTIMATE := 77000
SRAM_COUNT := 12
CELL_COUNT = python3 -B scripts/cell_count.py --estimate $(CELL_ESTIMATE) --srams $(SRAM_COUNT) \
	$(foreach macro,$(TOP_MACROS) $(STATION_MACROS),--macro $(macro))

cell-count: $(TOP)/final.def $(STATION)/final.def
	@mkdir -p $(SCRIPTS)
	$(CELL_COUNT) --top $(TOP)/final.def --partition station_queue=$(STATION)/final.def \
		$(if $(USED_SPARES),--used-spares $(USED_SPARES)) 2>&1 | tee $(SCRIPTS)/cell_count.txt

cell-count-cases: CASE_COMMAND = $(CELL_COUNT) --top tests/cases/utilization_wide_channels.def \
	--partition station_queue=tests/cases/cell_count_partition.def
cell-count-cases: CASE_REPORT = $(SCRIPT_CASES)/cell_count_lost_srams.txt
cell-count-cases: CASE_EXPECTED = cell count: FAIL  10 SRAMs placed, 12 planned
cell-count-cases: CASE_INPUT = a top with two map SRAMs
cell-count-cases:
	$(expect_failure)

# Chain clocks behind clock gates in the floorplan check
#
# The case is a hand-placed partition, so it needs no layout. The utilization, macro, pin and grid
# checks pass on it, and only chain 0 fails, for its flop behind a gate on rd_clk.
check-floorplan-gate-cases: CASE_COMMAND = CHECK_DEF=tests/cases/floorplan_gated_wrong_clock.def \
	CHECK_SETTINGS=tests/cases/floorplan_gated_wrong_clock.tcl CHECK_LIMITS=signoff/station_queue.limits.toml \
	$(CHECK_LAYOUT_READER) scripts/check_floorplan.tcl
check-floorplan-gate-cases: CASE_REPORT = $(SCRIPT_CASES)/floorplan_gated_wrong_clock.txt
check-floorplan-gate-cases: CASE_EXPECTED = check: FAIL  chain 0: 3 flops .* 1 not on core_clk
check-floorplan-gate-cases: CASE_INPUT = a core_clk chain flop behind a gate on rd_clk
check-floorplan-gate-cases:
	$(expect_failure)

# Pin order along each die edge against release 1.1
#
# The order files are generated from 1.1's final layouts (see their headers); the floorplans place
# the pins in that order. The case swaps the first two west pins of the partition's order file.
PIN_ORDER = python3 -B scripts/pin_order.py check

pin-order-station_queue: $(STATION)/final.odb
	$(PIN_ORDER) --def $(STATION)/final.def --order flow/station_queue/pin_order.tcl

pin-order-station_queue-placed: $(STATION)/7_detail_place.odb
	$(PIN_ORDER) --def $(STATION)/7_detail_place.def --order flow/station_queue/pin_order.tcl

pin-order-readout_router: $(TOP)/final.odb
	$(PIN_ORDER) --def $(TOP)/final.def --order flow/readout_router/pin_order.tcl

pin-order-cases: CASE_COMMAND = python3 -B -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
	first = lines.index("dict set pin_order west {") + 1; lines[first:first + 2] = lines[first + 1:first - 1:-1]; \
	open(sys.argv[2], "w").write("\n".join(lines))' flow/station_queue/pin_order.tcl $(SCRIPT_CASES)/pin_order_swapped.tcl \
	&& $(PIN_ORDER) --def $(STATION)/7_detail_place.def --order $(SCRIPT_CASES)/pin_order_swapped.tcl
pin-order-cases: CASE_REPORT = $(SCRIPT_CASES)/pin_order_swapped.txt
pin-order-cases: CASE_EXPECTED = pin order: FAIL west edge, place 0
pin-order-cases: CASE_INPUT = an order file with the first two west pins swapped
pin-order-cases: $(STATION)/7_detail_place.odb
	$(expect_failure)

# Pin places of the top against release 2.1
#
# The places file is generated from 2.1's final layout (see its header), and the floorplan puts
# every signal pin there. The case moves the first pin of that file by one track.
PIN_PLACES = python3 -B scripts/pin_places.py check

pin-places-readout_router: $(TOP)/final.odb
	$(PIN_PLACES) --def $(TOP)/final.def --places flow/readout_router/pin_places.tcl

pin-places-cases: CASE_COMMAND = mkdir -p $(SCRIPT_CASES) && sed '0,/^dict set pin_places \(\S*\) {\(\S*\) \([0-9]*\) \([0-9]*\) /s//dict set pin_places \1 {\2 \3 1\4 /' \
	flow/readout_router/pin_places.tcl > $(SCRIPT_CASES)/pin_places_moved.tcl \
	&& $(PIN_PLACES) --def $(TOP)/final.def --places $(SCRIPT_CASES)/pin_places_moved.tcl
pin-places-cases: CASE_REPORT = $(SCRIPT_CASES)/pin_places_moved.txt
pin-places-cases: CASE_EXPECTED = pin places: FAIL cfg_ack at
pin-places-cases: CASE_INPUT = a places file with one pin moved
pin-places-cases: $(TOP)/final.odb
	$(expect_failure)

# Layout pictures
#
# The flow platform's technology LEF spells one keyword in mixed case, which the picture tool's
# DEF reader refuses, so a corrected copy is made at run time in the build folder.
PICTURES := $(BUILD)/pictures
PICTURE_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PICTURE_TECH_LEF := $(PICTURES)/sg13g2_tech.lef
PICTURE_SRAM_LEFS := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
PICTURE_PARTITION_LEF := $(PICTURES)/station_queue.lef
PICTURE_STAGE ?= final
picture_command = QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_TECH_LEF) $(PICTURE_PLATFORM_LEF)/sg13g2_stdcell.lef $(PICTURE_SRAM_LEFS) $(2)' \
	PICTURE_DEF='$(1)' PICTURE_PNG='$(abspath $(3))' PICTURE_WIDTH=$(4) PICTURE_SIGNAL_WIRES=$(5) \
	$(LAYOUT_READER) scripts/layout_picture.tcl 2>&1 | tail -3

.PHONY: pictures
pictures: doc/images/station_queue.png doc/images/readout_router.png

$(PICTURE_TECH_LEF): $(PICTURE_PLATFORM_LEF)/sg13g2_tech.lef
	@mkdir -p $(PICTURES)
	sed 's/^ViaRULE /VIARULE /' $< > $@

# Take the partition's supply pins out of its view for the top's picture
$(PICTURE_PARTITION_LEF): $(PARTITION_LEF)
	@mkdir -p $(PICTURES)
	sed '/^  PIN VDD/,/^  END VDD/d; /^  PIN VSS/,/^  END VSS/d' $< > $@

# Draw both levels without their supply straps, small enough for the README
doc/images/station_queue.png: $(STATION)/$(PICTURE_STAGE).def $(PICTURE_TECH_LEF) scripts/layout_picture.tcl
	@mkdir -p $(dir $@)
	$(call picture_command,$<,,$@,400,on)

doc/images/readout_router.png: $(TOP)/$(PICTURE_STAGE).def $(PICTURE_TECH_LEF) $(PICTURE_PARTITION_LEF) scripts/layout_picture.tcl
	@mkdir -p $(dir $@)
	$(call picture_command,$<,$(PICTURE_PARTITION_LEF),$@,300,on)

# Idle standard-cell power as a share of full load
#
# The sign-off command measures power in the window that its configuration selects: the idle
# run after the history has expired, and the workload run while every queue is loaded. Each
# level is run in both windows; the script sums the top and four partitions.
POWER_RUNS ?= $(BUILD)/signoff/power

# Full-load standard-cell power of the whole block, 15% under revision 1.1's 141.3 mW
FULL_LOAD_LIMIT_MW := 120
POWER_TOP ?= readout_router
.PHONY: idle-power idle-power-cases
idle-power:
	@mkdir -p $(POWER_RUNS) $(SCRIPTS)
	@for level in station_queue $(POWER_TOP); do for window in idle load; do \
		echo "idle power: measuring $$level in the $$window window"; \
		$(SIGNOFF) run signoff/$$level.toml --only power -D window=$$window \
			--out $(POWER_RUNS)/$${level}_$$window > $(POWER_RUNS)_$${level}_$$window.log 2>&1 || \
			{ tail -5 $(POWER_RUNS)_$${level}_$$window.log; exit 1; }; \
	done; done
	python3 scripts/idle_power.py --load-limit-mw $(FULL_LOAD_LIMIT_MW) --top-idle $(POWER_RUNS)/$(POWER_TOP)_idle/report.json \
		--top-load $(POWER_RUNS)/$(POWER_TOP)_load/report.json \
		--partition-idle $(POWER_RUNS)/station_queue_idle/report.json \
		--partition-load $(POWER_RUNS)/station_queue_load/report.json | tee $(SCRIPTS)/idle_power.txt

idle-power-cases: idle-power-load-cases
idle-power-cases: CASE_COMMAND = python3 scripts/idle_power.py --load-limit-mw $(FULL_LOAD_LIMIT_MW) \
	--top-idle tests/cases/idle_power_busy/idle.json --top-load tests/cases/idle_power_busy/load.json \
	--partition-idle tests/cases/idle_power_busy/idle.json --partition-load tests/cases/idle_power_busy/load.json
idle-power-cases: CASE_REPORT = $(SCRIPT_CASES)/idle_power_busy.txt
idle-power-cases: CASE_EXPECTED = the idle share is over its limit
idle-power-cases: CASE_INPUT = an idle window with two thirds of the full-load power
idle-power-cases:
	$(expect_failure)

# Show that the full load fails its limit at 150 mW
.PHONY: idle-power-load-cases
idle-power-load-cases: CASE_COMMAND = python3 scripts/idle_power.py --load-limit-mw $(FULL_LOAD_LIMIT_MW) \
	--top-idle tests/cases/idle_power_heavy/idle.json --top-load tests/cases/idle_power_heavy/load.json \
	--partition-idle tests/cases/idle_power_heavy/idle.json --partition-load tests/cases/idle_power_heavy/load.json
idle-power-load-cases: CASE_REPORT = $(SCRIPT_CASES)/idle_power_heavy.txt
idle-power-load-cases: CASE_EXPECTED = the full-load power is over its limit
idle-power-load-cases: CASE_INPUT = a full load of 150 mW with a small idle share
idle-power-load-cases:
	$(expect_failure)
