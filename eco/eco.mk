# Revision 1.1: the chamber mask ECO on the routed 1.0 top

ECO := $(BUILD)/readout_router_eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(ECO_SRC)/rtl/router_pkg.sv $(filter-out $(ECO_SRC)/rtl/router_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-src

# Copy the 1.0 sources and apply the patches
eco-src: $(ECO_SRC)/patched

$(ECO_SRC).inputs: FORCE
	@$(call update_stamp,eco sources,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.sh tb/cells/*.v)) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_SRC).inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@echo "eco: patched sources in $(ECO_SRC)"
	@touch $@

$(ECO_RTL): $(ECO_SRC)/patched

# Synthesize the patched RTL with the settings of 1.0
ECO_SYNTH := $(ECO)/synth.v

.PHONY: synth-eco1 patch-eco1 eco1 final-eco1 handoff-eco1

synth-eco1: $(ECO_SYNTH)

$(ECO)/synth.inputs: $(ECO_SRC)/patched FORCE
	@$(call update_stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(THREADS),$(ECO_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk)

$(ECO_SYNTH): $(ECO)/synth.inputs
	$(call run_synthesis,readout_router,$@,$(ECO)/synth,$(ECO_RTL),$(TOP_SDC),$(TOP_MACROS),station_queue,$(TOP_RESETS))

# Find the patch from the 1.0 layout's netlist to the new netlist
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(TOP_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) $(STATION)/station_queue_slow.lib
ECO_POINTS := eco/chamber_mask_points.py
ECO_PATCH := $(ECO)/patch.tcl

# Registers whose inputs may still differ after the cuts and the points file's own logic: the map
# read-back of the bits cut at the word register, the no-station drops and the crossbar inputs
# beside them. These take the new netlist's logic; any other difference fails.
ECO_EXPECT := u_reg_file.map_read_data* u_filter.drop_no_station* u_xbar.out_valid* \
	u_xbar.slot_masks*
ECO_PATCH_COMMAND = python3 -B scripts/eco_patch.py --top readout_router $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	--scan-master sg13g2_dfrbp_1=sg13g2_sdfrbp_2 --ignore-port 'scan_out*' --and-not sg13g2_nor2b_2 \
	--or-gate sg13g2_or2_2

patch-eco1: $(ECO_PATCH)

$(ECO)/patch.inputs: $(ECO_SYNTH) $(TOP)/final.odb $(STATION)/station_queue_slow.lib FORCE
	@$(call update_stamp,$(ECO_PATCH_COMMAND) $(ECO_EXPECT),scripts/eco_patch.py scripts/netlist.py scripts/liberty.py $(ECO_POINTS) \
		$(ECO_SYNTH) $(TOP)/final.v $(ECO_LIBERTY))

$(ECO_PATCH): $(ECO)/patch.inputs
	$(ECO_PATCH_COMMAND) --layout $(TOP)/final.v --synth $(ECO_SYNTH) --points $(ECO_POINTS) \
		$(foreach pattern,$(ECO_EXPECT),--expect '$(pattern)') --tcl $@ --json $(ECO)/patch.json 2>&1 | tee $(ECO)/patch.log

# Show that the patch is empty for the 1.0 netlist against its own layout, that it fails without
# the cut points, where the pushes and everything behind them would change, and that it fails
# when the points file gives a mask register the wrong write logic
.PHONY: eco-patch-cases
eco-patch-cases: $(ECO_SYNTH) $(TOP)/final.odb
	@mkdir -p $(ECO)/cases
	@$(ECO_PATCH_COMMAND) --layout $(TOP)/final.v --synth $(TOP)/synth.v --expect none \
		--tcl $(ECO)/cases/same.tcl --json $(ECO)/cases/same.json > $(ECO)/cases/same.log 2>&1 \
		&& grep -q "compared, 0 changed" $(ECO)/cases/same.log \
		|| { echo "eco-patch-cases: the 1.0 netlist against its own layout gave a patch"; tail -3 $(ECO)/cases/same.log; exit 1; }
	@echo "eco-patch-cases: the 1.0 netlist against its own layout gives an empty patch, as it must"
	@if $(ECO_PATCH_COMMAND) --layout $(TOP)/final.v --synth $(ECO_SYNTH) $(foreach pattern,$(ECO_EXPECT),--expect '$(pattern)') \
		--tcl $(ECO)/cases/uncut.tcl --json $(ECO)/cases/uncut.json > $(ECO)/cases/uncut.log 2>&1; then \
		echo "eco-patch-cases: the patch without cut points passed"; exit 1; \
	elif grep -q "outside the expected set" $(ECO)/cases/uncut.log; then \
		echo "eco-patch-cases: the patch without cut points fails on pins outside the expected set, as it must"; \
	else \
		echo "eco-patch-cases: the patch without cut points failed for another reason"; tail -3 $(ECO)/cases/uncut.log; exit 1; \
	fi
	@if $(ECO_PATCH_COMMAND) --layout $(TOP)/final.v --synth $(ECO_SYNTH) --points eco/cases/swapped_write_points.py \
		$(foreach pattern,$(ECO_EXPECT),--expect '$(pattern)') \
		--tcl $(ECO)/cases/swapped.tcl --json $(ECO)/cases/swapped.json > $(ECO)/cases/swapped.log 2>&1; then \
		echo "eco-patch-cases: the patch with swapped mask write logic passed"; exit 1; \
	elif grep -q "differs from the new netlist's" $(ECO)/cases/swapped.log; then \
		echo "eco-patch-cases: the patch with swapped mask write logic fails on the first mask register, as it must"; \
	else \
		echo "eco-patch-cases: the patch with swapped mask write logic failed for another reason"; tail -3 $(ECO)/cases/swapped.log; exit 1; \
	fi

# Apply the patch to the routed 1.0 database
ECO_CLOCK_GATE := u_clock_control.u_gate_regs.u_cell

$(ECO)/12_eco.inputs: $(ECO_PATCH) $(TOP)/13_fill.odb FORCE
	@$(call update_stamp,$(PNR_VERSION) $(THREADS) $(ECO_CLOCK_GATE),$(TOP_FLOW) flow/readout_router/eco1.tcl \
		$(TOP_ROUTING) $(ECO_PATCH) $(TOP)/13_fill.odb)

$(ECO)/12_eco.odb: private export PARTITION_LEF := $(PARTITION_LEF)
$(ECO)/12_eco.odb: private export PARTITION_LIB := $(PARTITION_LIB)
$(ECO)/12_eco.odb: private export PARTITION_FAST_LIB := $(PARTITION_FAST_LIB)
$(ECO)/12_eco.odb: private export ECO_START := $(TOP)/13_fill.odb
$(ECO)/12_eco.odb: private export ECO_PATCH := $(ECO_PATCH)
$(ECO)/12_eco.odb: private export ECO_CLOCK_GATE := $(ECO_CLOCK_GATE)
$(ECO)/12_eco.odb: $(ECO)/12_eco.inputs
	@echo "layout: chamber mask ECO"
	$(call run_layout_stage,flow/readout_router/eco1.tcl,$(ECO),$(TOP_SETTINGS),$(ECO_SYNTH),$(TOP_SDC),$(ECO)/logs/12_eco.log)

eco1: $(ECO)/12_eco.odb

# Fill, final database, GDS and views of the ECO'd top
#
# These are the 1.0 rules run on the ECO's folder, with the ECO stage standing in for the routed
# repair, so the same scripts give every view.
ECO_MAKE = $(MAKE) --no-print-directory TOP=$(ECO) -o $(ECO)/12_eco.odb

final-eco1: $(ECO)/12_eco.odb
	$(ECO_MAKE) $(ECO)/final.odb $(ECO)/final.gds $(ECO)/readout_router.lef \
		$(foreach corner,$(TOP_CORNERS),$(ECO)/readout_router_$(corner).lib)
	@cat $(ECO)/reports/final.txt

handoff-eco1: final-eco1 plain-sdc-readout_router_eco1
	@echo "handoff: views and plain constraints of the ECO'd top are in $(ECO)"

# Every own check of 1.0 on the ECO'd top
#
# The 1.0 targets run on the ECO's folder with the patched sources and the ECO's sign-off run.
# The scan chains are read from the final database, since the ECO stitched its flops after
# routing, and the four-state and gated-share checks read the final netlists.
ECO_CHECKS := flat-readout_router flat-timing-signoff-parasitics utilization-readout_router \
	scan-shift-readout_router gated-share x-check-netlist idle-power cell-count compare-views
ECO_CHECK_SETTINGS := RTL='$(ECO_RTL)' SCRIPTS=$(ECO)/scripts SCAN_TOP_STAGE=final SCAN_DESIGN=eco/design_eco1.json \
	X_DESIGN=eco/design_eco1.json X_PACKAGE=$(ECO_SRC)/rtl/router_pkg.sv \
	X_NETLISTS='$(ECO)/final.v $(STATION)/final.v' GATED_NETLISTS='$(ECO)/final.v $(STATION)/final.v' \
	FLAT_SIGNOFF_RUN=$(BUILD)/signoff/readout_router_eco1 POWER_TOP=readout_router_eco1 \
	POWER_RUNS=$(BUILD)/signoff/power_eco1

.PHONY: eco1-checks gate-latency-eco1 gate-latency-eco1-cases gate-activity-eco1

eco1-checks: final-eco1
	$(ECO_MAKE) $(ECO_CHECK_SETTINGS) $(ECO_CHECKS)
	$(MAKE) --no-print-directory gate-latency-eco1 gate-activity-eco1

# Each regional gate's clock pin within 0.05 ns of its 1.0 latency
GATE_LATENCY_TOLERANCE := 0.05
gate_latency_command = python3 -B scripts/gate_latency.py --tolerance $(GATE_LATENCY_TOLERANCE) \
	$(foreach corner,$(FLAT_CORNERS),--reference $(corner)=$(TOP)/reports/trunk_$(corner).txt --measured $(corner)=$(1)/trunk_$(corner).txt)

gate-latency-eco1:
	@test -f $(TOP)/reports/trunk_slow.txt || $(MAKE) --no-print-directory trunk-latency-readout_router
	@test -f $(ECO)/reports/trunk_slow.txt || $(ECO_MAKE) trunk-latency-readout_router
	$(call gate_latency_command,$(ECO)/reports) 2>&1 | tee $(ECO)/reports/gate_latency.txt

# Show that the comparison fails on a gate 0.1 ns later than in 1.0
gate-latency-eco1-cases:
	@test -f $(TOP)/reports/trunk_slow.txt || $(MAKE) --no-print-directory trunk-latency-readout_router
	@mkdir -p $(ECO)/cases/gate_latency
	@for corner in $(FLAT_CORNERS); do \
		awk '/^u_clock_control.u_gate_regs.u_cell / && !done { $$6 = sprintf("%.3f", $$6 + 0.1); done = 1 } { print }' \
			$(TOP)/reports/trunk_$$corner.txt > $(ECO)/cases/gate_latency/trunk_$$corner.txt; \
	done
	@if $(call gate_latency_command,$(ECO)/cases/gate_latency) > $(ECO)/cases/gate_latency.txt 2>&1; then \
		echo "gate-latency-eco1-cases: the comparison passed a gate 0.1 ns late"; exit 1; \
	elif grep -q "u_gate_regs.u_cell .* FAIL" $(ECO)/cases/gate_latency.txt; then \
		echo "gate-latency-eco1-cases: the comparison failed on the register gate 0.1 ns late, as it must"; \
	else \
		echo "gate-latency-eco1-cases: the comparison failed for another reason"; tail -3 $(ECO)/cases/gate_latency.txt; exit 1; \
	fi

# The gate activity bench on the patched sources
gate-activity-eco1: $(ECO_SRC)/patched
	@cd $(ECO_SRC) && GATE_PROBES=1 TB_BUILD=$(abspath $(ECO))/gate_bench tb/run.sh

# The 1.0 targets must still give the release 1.0 layouts
#
# eco/release_1.0.sha256 holds the checksums of both levels' final DEF of run r17.
.PHONY: release10-layouts release10-layouts-cases
release10-layouts: $(TOP)/final.odb $(STATION)/final.odb
	@sha256sum --check eco/release_1.0.sha256 || { echo "release10-layouts: FAIL, a 1.0 layout differs from release 1.0"; exit 1; }
	@echo "release10-layouts: PASS, both final DEFs equal those of release 1.0"

# Show that the comparison fails on a DEF with one placement changed
release10-layouts-cases: $(TOP)/final.odb
	@mkdir -p $(ECO)/cases/release10/build/readout_router
	@sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' $(TOP)/final.def > $(ECO)/cases/release10/build/readout_router/final.def
	@if (cd $(ECO)/cases/release10 && grep readout_router $(CURDIR)/eco/release_1.0.sha256 | sha256sum --check) \
		> $(ECO)/cases/release10.txt 2>&1; then \
		echo "release10-layouts-cases: the comparison passed a moved cell"; exit 1; \
	elif grep -q "FAILED" $(ECO)/cases/release10.txt; then \
		echo "release10-layouts-cases: the comparison failed on a moved cell, as it must"; \
	else \
		echo "release10-layouts-cases: the comparison failed for another reason"; cat $(ECO)/cases/release10.txt; exit 1; \
	fi

# Plain constraints of the ECO'd top
$(eval $(call plain_sdc_rules,$(ECO),$(ECO)/final.odb,$(ECO)/final_@CORNER@.spef,$(TOP_SDC),readout_router,$(TOP_MACROS),$(STATION)/station_queue_@CORNER@.lib))

# Picture of the ECO'd region with its new cells
#
# Only the new cells are drawn among the standard cells, over the map SRAMs and the partitions,
# in the part of the spine that holds the filter, the crossbar and the register file.
ECO_PICTURE_AREA := 0 1300 700 3300

.PHONY: eco-picture
eco-picture: doc/images/readout_router_eco1.png

doc/images/readout_router_eco1.png: $(ECO)/final.odb $(PICTURE_TECH_LEF) $(PICTURE_PARTITION_LEF) scripts/eco_picture.tcl
	python3 -B scripts/eco_cells.py --start $(TOP)/final.def --final $(ECO)/final.def --new-cells $(ECO)/new_cells.txt \
		| tee $(ECO)/reports/eco_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_TECH_LEF) $(PICTURE_PLATFORM_LEF)/sg13g2_stdcell.lef $(PICTURE_SRAM_LEFS) $(PICTURE_PARTITION_LEF)' \
		PICTURE_DEF=$(ECO)/final.def PICTURE_CELLS=$(ECO)/new_cells.txt PICTURE_AREA='$(ECO_PICTURE_AREA)' \
		PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=420 $(LAYOUT_READER) scripts/eco_picture.tcl 2>&1 | tail -2
