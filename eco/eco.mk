# Revision 2.1: the lane disable ECO, in metal only on the spare cells of the routed 2.0 top

ECO := $(BUILD)/readout_router_eco2
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(ECO_SRC)/rtl/router_pkg.sv $(filter-out $(ECO_SRC)/rtl/router_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-src synth-eco2 eco2 final-eco2 handoff-eco2

# Copy the 2.0 sources and apply the patches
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

# Synthesize the patched RTL with the settings of 2.0, for the equivalence check
synth-eco2: $(ECO)/synth.v

$(ECO)/synth.inputs: $(ECO_SRC)/patched FORCE
	@$(call update_stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(THREADS),$(ECO_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk)

$(ECO)/synth.v: $(ECO)/synth.inputs
	$(call run_synthesis,readout_router,$@,$(ECO)/synth,$(ECO_RTL),$(TOP_SDC),$(TOP_MACROS),station_queue,$(TOP_RESETS))

# Connect the spares on the routed 2.0 database and route their nets
#
# The stage writes the ECO's 13_fill database, so that the 2.0 final stage, GDS merge and views
# run on the ECO's folder unchanged.
ECO_CHANGES := eco/lane_disable.tcl
ECO_CLOCK_GATE := u_clock_control.u_gate_regs.u_cell
ECO_RESET_FLOP := u_reg_file.run$$_DFFE_PP0P_

$(ECO)/13_fill.inputs: $(TOP)/final.odb FORCE
	@$(call update_stamp,$(PNR_VERSION) $(THREADS) $(ECO_CLOCK_GATE) $(ECO_RESET_FLOP),$(TOP_FLOW) \
		flow/readout_router/eco2.tcl $(ECO_CHANGES) $(TOP_ROUTING) $(TOP)/final.odb)

$(ECO)/13_fill.odb: private export PARTITION_LEF := $(PARTITION_LEF)
$(ECO)/13_fill.odb: private export PARTITION_LIB := $(PARTITION_LIB)
$(ECO)/13_fill.odb: private export PARTITION_FAST_LIB := $(PARTITION_FAST_LIB)
$(ECO)/13_fill.odb: private export ECO_START := $(TOP)/final.odb
$(ECO)/13_fill.odb: private export ECO_CHANGES := $(ECO_CHANGES)
$(ECO)/13_fill.odb: private export ECO_CLOCK_GATE := $(ECO_CLOCK_GATE)
$(ECO)/13_fill.odb: private export ECO_RESET_FLOP := $(ECO_RESET_FLOP)
$(ECO)/13_fill.odb: $(ECO)/13_fill.inputs
	@echo "layout: lane disable ECO"
	$(call run_layout_stage,flow/readout_router/eco2.tcl,$(ECO),$(TOP_SETTINGS),$(TOP)/final.v,$(TOP_SDC),$(ECO)/logs/13_eco2.log)

eco2: $(ECO)/13_fill.odb

# Final database, GDS and views of the ECO'd top
#
# These are the 2.0 rules run on the ECO's folder, with the ECO stage standing in for routing,
# repair and fill.
ECO_MAKE = $(MAKE) --no-print-directory TOP=$(ECO) -o $(ECO)/13_fill.odb

final-eco2: $(ECO)/13_fill.odb
	$(ECO_MAKE) $(ECO)/final.odb $(ECO)/final.gds $(ECO)/readout_router.lef \
		$(foreach corner,$(TOP_CORNERS),$(ECO)/readout_router_$(corner).lib)
	@cat $(ECO)/reports/final.txt

handoff-eco2: final-eco2 plain-sdc-readout_router_eco2 synth-eco2
	@echo "handoff: views and plain constraints of the 2.1 top are in $(ECO), of the 2.0 partition in $(STATION)"

# Plain constraints of the ECO'd top
$(eval $(call plain_sdc_rules,$(ECO),$(ECO)/final.odb,$(ECO)/final_@CORNER@.spef,$(TOP_SDC),readout_router,$(TOP_MACROS),$(STATION)/station_queue_@CORNER@.lib))

# Every own check of 2.0 on the ECO'd top
#
# The 2.0 targets run on the ECO's folder with the patched design files and the ECO's sign-off
# run. The scan chains are read from the final database, since the ECO stitched its flops after
# routing, and the four-state and gated-share checks read the final netlists. RTL keeps the 2.0
# sources, since the partition, which the ECO shares, is synthesized from them.
ECO_CHECKS := flat-readout_router flat-timing-signoff-parasitics utilization-readout_router \
	scan-shift-readout_router gated-share x-check-netlist idle-power cell-count compare-views \
	pin-order-readout_router
ECO_CHECK_SETTINGS := SCRIPTS=$(ECO)/scripts SCAN_TOP_STAGE=final SCAN_DESIGN=eco/design_eco2.json \
	X_DESIGN=eco/design_eco2.json X_PACKAGE=$(ECO_SRC)/rtl/router_pkg.sv \
	X_NETLISTS='$(ECO)/final.v $(STATION)/final.v' GATED_NETLISTS='$(ECO)/final.v $(STATION)/final.v' \
	FLAT_SIGNOFF_RUN=$(BUILD)/signoff/readout_router_eco2 POWER_TOP=readout_router_eco2 \
	POWER_RUNS=$(BUILD)/signoff/power_eco2 USED_SPARES=$(ECO)/used_spares.txt

.PHONY: eco2-checks gate-activity-eco2

eco2-checks: final-eco2
	$(ECO_MAKE) $(ECO_CHECK_SETTINGS) $(ECO_CHECKS)
	$(MAKE) --no-print-directory gate-activity-eco2 eco2-layers eco2-endpoints main-layouts-2.0 eco2-lane-gatesim

# The gate activity bench on the patched sources
gate-activity-eco2: $(ECO_SRC)/patched
	@cd $(ECO_SRC) && GATE_PROBES=1 TB_OPT=-O0 TB_BUILD=$(abspath $(ECO))/gate_bench tb/run.sh

# The three lane disable runs on the synthesized and the ECO's final netlist
#
# The sign-off bench holds the twelve runs of 2.0, so the gate-level runs of 2.1's own three come
# from the same configuration with the bench that eco/design_eco2_lanes.json names.
.PHONY: eco2-lane-gatesim
eco2-lane-gatesim: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/readout_router_eco2.toml -D bench=_lanes --only bench,gatesim -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/readout_router_eco2_lanes

# Layers whose wires or vias the ECO changed
#
# Every net's wiring in the final DEFs of 2.0 and of the ECO is compared layer by layer, and the
# grid, the cells and the pins as text. The ECO may change Metal1 to Metal5 and their vias, and
# never TopMetal1, TopMetal2 or their vias. The aim of Metal1 to Metal3 alone is not met (run r29).
ECO_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
ECO_LAYERS_COMMAND = python3 -B scripts/eco_layers.py --allowed '$(ECO_LAYERS)'

.PHONY: eco2-layers eco2-layers-cases
eco2-layers: $(ECO)/final.odb
	$(ECO_LAYERS_COMMAND) --start $(TOP)/final.def --final $(ECO)/final.def 2>&1 | tee $(ECO)/reports/eco_layers.txt

# Show that the comparison fails on a grid stripe moved on TopMetal1 and on a signal wire moved on
# Metal5 in a copy that allows only Metal1 to Metal3
eco2-layers-cases: $(ECO)/final.odb
	@mkdir -p $(ECO)/cases
	@python3 -B scripts/eco_layers.py --move-layer TopMetal1 --section SPECIALNETS --start $(TOP)/final.def \
		--write $(ECO)/cases/top_metal1.def
	@if $(ECO_LAYERS_COMMAND) --start $(TOP)/final.def --final $(ECO)/cases/top_metal1.def > $(ECO)/cases/grid.txt 2>&1; then \
		echo "eco2-layers-cases: the comparison passed a moved TopMetal1 stripe"; exit 1; \
	elif grep -q "FAIL  SPECIALNETS changed" $(ECO)/cases/grid.txt; then \
		echo "eco2-layers-cases: the comparison failed on the moved TopMetal1 stripe, as it must"; \
	else \
		echo "eco2-layers-cases: the comparison failed for another reason"; tail -3 $(ECO)/cases/grid.txt; exit 1; \
	fi
	@python3 -B scripts/eco_layers.py --move-layer Metal5 --start $(TOP)/final.def --write $(ECO)/cases/metal5.def
	@if python3 -B scripts/eco_layers.py --allowed 'Metal1 Via1 Metal2 Via2 Metal3' --start $(TOP)/final.def \
		--final $(ECO)/cases/metal5.def > $(ECO)/cases/metal5.txt 2>&1; then \
		echo "eco2-layers-cases: the comparison passed a Metal5 change"; exit 1; \
	elif grep -q "FAIL  Metal5 changed on 1 nets" $(ECO)/cases/metal5.txt; then \
		echo "eco2-layers-cases: the comparison failed on the Metal5 change, as it must"; \
	else \
		echo "eco2-layers-cases: the comparison failed for another reason"; tail -3 $(ECO)/cases/metal5.txt; exit 1; \
	fi

# The 20 worst setup and hold endpoints of 2.0 and of the ECO, in both modes
#
# Arguments: level folder, mode.
define eco_endpoint_rule
$(ECO)/reports/endpoints_$(notdir $(1))_$(2).txt: $(1)/final.odb scripts/eco_endpoints.tcl
	@mkdir -p $(ECO)/reports $(ECO)/endpoints
	SIGNOFF_MODE=$(2) ENDPOINTS_DB=$(1)/final.odb ENDPOINTS_SPEF=$(1)/final.spef ENDPOINTS_REPORT=$$@ \
		PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) \
		BUILD_DIR=$(ECO)/endpoints FLOW_SETTINGS=$(TOP_SETTINGS) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
		$(PNR) scripts/eco_endpoints.tcl > $(ECO)/logs/endpoints_$(notdir $(1))_$(2).log 2>&1
endef
ECO_ENDPOINT_REPORTS := $(foreach level,$(TOP) $(ECO),$(foreach mode,func shift,$(ECO)/reports/endpoints_$(notdir $(level))_$(mode).txt))
$(foreach level,$(TOP) $(ECO),$(foreach mode,func shift,$(eval $(call eco_endpoint_rule,$(level),$(mode)))))

.PHONY: eco2-endpoints
eco2-endpoints: $(ECO_ENDPOINT_REPORTS)
	python3 -B scripts/eco_endpoints.py --reports $(ECO)/reports --start $(notdir $(TOP)) --final $(notdir $(ECO)) \
		| tee $(ECO)/reports/endpoints.txt

# The main line must still give release 2.0's layouts and the partition's views
#
# releases/2.0.sha256 holds the checksums of both levels' final DEFs and of the partition's
# abstract, timing views, netlist and parasitics, and releases/2.0.gds the digests of both GDS
# files without their dates of writing, all of run r27. The ECO'd block hands off the partition of
# 2.0, so these views are the 2.1 partition's too.
.PHONY: main-layouts-2.0 gds-digest-cases
main-layouts-2.0: $(TOP)/final.gds $(STATION)/final.gds $(STATION)/station_queue.lef \
		$(foreach corner,$(STATION_CORNERS),$(STATION)/station_queue_$(corner).lib)
	@sha256sum --check releases/2.0.sha256 || { echo "main-layouts-2.0: FAIL, a layout or view differs from release 2.0"; exit 1; }
	@python3 -B scripts/gds_digest.py --check releases/2.0.gds || { echo "main-layouts-2.0: FAIL, a GDS differs from release 2.0"; exit 1; }
	@echo "main-layouts-2.0: PASS, both final DEFs and GDS and the partition's views equal those of release 2.0"

# Show that the GDS digest fails on a copy with one byte of a shape changed
gds-digest-cases: $(STATION)/final.gds
	@mkdir -p $(ECO)/cases
	@python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[len(data) // 2] ^= 1; \
		open(sys.argv[2], 'wb').write(data)" $(STATION)/final.gds $(ECO)/cases/changed.gds
	@echo "$$(cut -d' ' -f1 releases/2.0.gds | head -1)  $(ECO)/cases/changed.gds" > $(ECO)/cases/changed.digest
	@if python3 -B scripts/gds_digest.py --check $(ECO)/cases/changed.digest > $(ECO)/cases/gds_digest.txt 2>&1; then \
		echo "gds-digest-cases: the digest passed a changed GDS"; exit 1; \
	elif grep -q "FAIL  $(ECO)/cases/changed.gds" $(ECO)/cases/gds_digest.txt; then \
		echo "gds-digest-cases: the digest failed on the changed GDS, as it must"; \
	else \
		echo "gds-digest-cases: the digest failed for another reason"; cat $(ECO)/cases/gds_digest.txt; exit 1; \
	fi

# Picture of the ECO: its used spares and their nets over the spine, with the map SRAMs and the
# partitions for orientation
ECO_PICTURE_AREA := 0 1150 560 3150

.PHONY: eco-picture
pictures: doc/images/readout_router_eco2.png
eco-picture: doc/images/readout_router_eco2.png

doc/images/readout_router_eco2.png: $(ECO)/final.def $(ECO)/used_spares.txt $(PICTURE_TECH_LEF) $(PICTURE_PARTITION_LEF) \
		scripts/eco_picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_TECH_LEF) $(PICTURE_PLATFORM_LEF)/sg13g2_stdcell.lef $(PICTURE_SRAM_LEFS) $(PICTURE_PARTITION_LEF)' \
		PICTURE_DEF=$(ECO)/final.def PICTURE_CELLS=$(ECO)/used_spares.txt PICTURE_AREA='$(ECO_PICTURE_AREA)' \
		PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=260 $(LAYOUT_READER) scripts/eco_picture.tcl 2>&1 | tail -3
