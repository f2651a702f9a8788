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

# Registers whose inputs may still differ after the cuts: the read multiplexer, the map read-back
# of the bits cut at the word register, the no-station drops and the crossbar inputs beside them
ECO_EXPECT := u_cfg_port.result* u_reg_file.map_read_data* u_filter.drop_no_station* u_xbar.out_valid* \
	u_xbar.slot_masks*
ECO_PATCH_COMMAND = python3 -B scripts/eco_patch.py --top readout_router $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	--scan-master sg13g2_dfrbp_1=sg13g2_sdfrbp_1 --ignore-port 'scan_out*' --and-not sg13g2_nor2b_2 \
	--or-gate sg13g2_or2_2

patch-eco1: $(ECO_PATCH)

$(ECO)/patch.inputs: $(ECO_SYNTH) $(TOP)/final.odb FORCE
	@$(call update_stamp,eco patch $(ECO_EXPECT),scripts/eco_patch.py scripts/netlist.py scripts/liberty.py $(ECO_POINTS) \
		$(ECO_SYNTH) $(TOP)/final.v $(ECO_LIBERTY))

$(ECO_PATCH): $(ECO)/patch.inputs
	$(ECO_PATCH_COMMAND) --layout $(TOP)/final.v --synth $(ECO_SYNTH) --points $(ECO_POINTS) \
		$(foreach pattern,$(ECO_EXPECT),--expect '$(pattern)') --tcl $@ --json $(ECO)/patch.json 2>&1 | tee $(ECO)/patch.log

# Show that the patch is empty for the 1.0 netlist against its own layout, and that it fails
# without the cut points, where the pushes and everything behind them would change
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

handoff-eco1: final-eco1
	@echo "handoff: views of the ECO'd top are in $(ECO)"
