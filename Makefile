# Readout request router build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk

BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL := rtl/router_pkg.sv $(filter-out rtl/router_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all synth-station_queue place-station_queue route-station_queue gds-station_queue views-station_queue \
	final-station_queue equiv-station_queue equiv-placed-station_queue equiv-routed-station_queue \
	check-floorplan-station_queue check-floorplan-cases synth-readout_router FORCE
all: place-station_queue synth-readout_router

# Content stamps
#
# A stamp holds the hashes of a step's inputs and its settings, and is rewritten only when they
# change. Steps depend on stamps, not on their inputs, so a step is redone when the content of an
# input changes and never for its date alone.
update_stamp = mkdir -p $(dir $@) && { echo '$(1)'; sha256sum $(2); } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Station queue partition
STATION := $(BUILD)/station_queue
STATION_SDC := constraints/station_queue.sdc
STATION_SETTINGS := flow/station_queue/settings.tcl
STATION_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist
STATION_RESETS := core_rst_n rd_rst_n
STATION_FLOW := tools/tools.mk flow/common/stage.tcl flow/common/spares.tcl $(STATION_SETTINGS) $(STATION_SDC)

synth-station_queue: $(STATION)/synth.v

$(STATION)/synth.inputs: FORCE
	@$(call update_stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(THREADS),$(RTL) $(STATION_SDC) $(SYNTH_SCRIPT) tools/tools.mk)

$(STATION)/synth.v: $(STATION)/synth.inputs
	$(call run_synthesis,station_queue,$@,$(STATION)/synth,$(RTL),$(STATION_SDC),$(STATION_MACROS),,$(STATION_RESETS))

# Layout stages of the partition
#
# Arguments: stage, script, the inputs beside the common flow files.
define station_stage
$(STATION)/$(1).inputs: $(3) FORCE
	@$$(call update_stamp,$$(PNR_VERSION) $$(THREADS),$$(STATION_FLOW) flow/station_queue/$(2).tcl $(3))

$(STATION)/$(1).odb: $(STATION)/$(1).inputs
	@echo "layout: $(1)"
	$$(call run_layout_stage,flow/station_queue/$(2).tcl,$$(STATION),$$(STATION_SETTINGS),$$(STATION)/synth.v,$$(STATION_SDC),$$(STATION)/logs/$(1).log)
endef

$(eval $(call station_stage,1_floorplan,floorplan,$(STATION)/synth.v flow/common/tracks.tcl flow/common/keep_pin_order.tcl flow/station_queue/pin_order.tcl))
$(eval $(call station_stage,2_taps,taps,$(STATION)/1_floorplan.odb))
$(eval $(call station_stage,3_scan_swap,scan_swap,$(STATION)/2_taps.odb))
$(eval $(call station_stage,4_grid,grid,$(STATION)/3_scan_swap.odb))
$(eval $(call station_stage,5_global_place,global_place,$(STATION)/4_grid.odb))
$(eval $(call station_stage,6_scan_stitch,scan_stitch,$(STATION)/5_global_place.odb))
$(eval $(call station_stage,7_detail_place,detail_place,$(STATION)/6_scan_stitch.odb))

# Routing stages of the partition
STATION_ROUTING := flow/station_queue/corners.tcl $(PNR_OPTIONS)

$(eval $(call station_stage,8_clock_tree,clock_tree,$(STATION)/7_detail_place.odb $(STATION_ROUTING)))
$(eval $(call station_stage,9_global_route,global_route,$(STATION)/8_clock_tree.odb $(STATION_ROUTING)))
$(eval $(call station_stage,10_detail_route,detail_route,$(STATION)/9_global_route.odb $(STATION_ROUTING)))
$(eval $(call station_stage,11_eco,eco,$(STATION)/10_detail_route.odb $(STATION_ROUTING)))
$(eval $(call station_stage,12_fill,fill,$(STATION)/11_eco.odb $(STATION_ROUTING)))
$(eval $(call station_stage,final,final,$(STATION)/12_fill.odb $(STATION_ROUTING)))

$(STATION)/placed_timing.inputs: $(STATION)/7_detail_place.odb FORCE
	@$(call update_stamp,$(PNR_VERSION) $(THREADS),$(STATION_FLOW) flow/station_queue/placed_timing.tcl $<)

$(STATION)/reports/placed_timing.txt: $(STATION)/placed_timing.inputs
	@echo "layout: placed timing"
	$(call run_layout_stage,flow/station_queue/placed_timing.tcl,$(STATION),$(STATION_SETTINGS),$(STATION)/synth.v,$(STATION_SDC),$(STATION)/logs/8_placed_timing.log)

place-station_queue: $(STATION)/reports/placed_timing.txt
	@cat $<

# Routed partition
STATION_CORNERS := slow typ fast

final-station_queue: $(STATION)/final.odb $(STATION)/final.gds $(STATION)/station_queue.lef \
	$(foreach corner,$(STATION_CORNERS),$(STATION)/station_queue_$(corner).lib)
	@cat $(STATION)/reports/final.txt

route-station_queue: $(STATION)/final.odb
	@cat $(STATION)/reports/final.txt

# GDS of the routed partition, with the cells' and the SRAMs' own layouts read from the kit
STATION_GDS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(STATION_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
STATION_GDS_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(STATION_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
STATION_GDS_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

gds-station_queue: $(STATION)/final.gds

$(STATION)/gds.inputs: $(STATION)/final.odb FORCE
	@$(call update_stamp,$(KLAYOUT_VERSION) $(STATION_GDS_LEFS) $(STATION_GDS_CELLS),flow/common/merge_gds.py $(STATION)/final.def)

$(STATION)/final.gds: $(STATION)/gds.inputs
	@echo "layout: GDS merge"
	klayout -zz -r flow/common/merge_gds.py -rd def_file=$(STATION)/final.def -rd gds_file=$@ \
		-rd lef_files="$(STATION_GDS_LEFS)" -rd cell_files="$(STATION_GDS_CELLS)" \
		-rd map_file=$(STATION_GDS_MAP) 2>&1 | tee $(STATION)/logs/gds.log

# Views of the routed partition for the top, timed without port drivers, one session a corner
STATION_VIEWS_SDC := constraints/station_queue_views.sdc

views-station_queue: $(STATION)/station_queue.lef $(foreach corner,$(STATION_CORNERS),$(STATION)/station_queue_$(corner).lib)

$(STATION)/views.inputs: $(STATION)/final.odb FORCE
	@$(call update_stamp,$(PNR_VERSION) $(THREADS),$(STATION_FLOW) $(STATION_VIEWS_SDC) flow/station_queue/views.tcl \
		flow/station_queue/abstract.tcl $< $(STATION)/final.spef)

$(STATION)/station_queue_%.lib: export VIEW_CORNER = $(patsubst station_queue_%.lib,%,$(notdir $@))
$(STATION)/station_queue_%.lib: $(STATION)/views.inputs
	@echo "layout: $* timing view"
	$(call run_layout_stage,flow/station_queue/views.tcl,$(STATION),$(STATION_SETTINGS),$(STATION)/synth.v,$(STATION_VIEWS_SDC),$(STATION)/logs/views_$*.log)

$(STATION)/station_queue.lef: $(STATION)/views.inputs
	@echo "layout: abstract"
	$(call run_layout_stage,flow/station_queue/abstract.tcl,$(STATION),$(STATION_SETTINGS),$(STATION)/synth.v,$(STATION_VIEWS_SDC),$(STATION)/logs/abstract.log)

# Equivalence of the scan-stitched placed netlist and of the routed netlist with the RTL
#
# Both are compared in functional mode, with scan enable held low and the scan outputs taken off.
STATION_EQUIV_HOLD := scan_en=0
STATION_EQUIV_REMOVE := scan_out
STATION_EQUIV_CLOCKS := core_clk rd_clk

equiv-station_queue: equiv-placed-station_queue equiv-routed-station_queue

equiv-placed-station_queue: $(STATION)/equiv/placed/passed

equiv-routed-station_queue: $(STATION)/equiv/routed/passed

$(STATION)/placed_netlist.inputs: $(STATION)/7_detail_place.odb FORCE
	@$(call update_stamp,$(PNR_VERSION) $(THREADS),$(STATION_FLOW) flow/station_queue/placed_netlist.tcl $<)

$(STATION)/7_detail_place.v: $(STATION)/placed_netlist.inputs
	$(call run_layout_stage,flow/station_queue/placed_netlist.tcl,$(STATION),$(STATION_SETTINGS),$(STATION)/synth.v,$(STATION_SDC),$(STATION)/logs/placed_netlist.log)

$(STATION)/equiv/%/passed: $(STATION)/equiv/%.inputs
	$(call run_equivalence,station_queue,$(if $(filter placed,$*),$(STATION)/7_detail_place.v,$(STATION)/final.v),$(STATION)/equiv/$*,$(RTL),$(STATION_MACROS),$(STATION_EQUIV_CLOCKS),$(STATION_EQUIV_HOLD),$(STATION_EQUIV_REMOVE),$(STATION)/synth/stages)
	@touch $@

$(STATION)/equiv/placed.inputs: $(STATION)/7_detail_place.v FORCE
	@$(call update_stamp,$(EQUIV_VERSION) $(SYNTH_VERSION),$(RTL) $(EQUIV_FILES) $<)

$(STATION)/equiv/routed.inputs: $(STATION)/final.odb FORCE
	@$(call update_stamp,$(EQUIV_VERSION) $(SYNTH_VERSION),$(RTL) $(EQUIV_FILES) $(STATION)/final.v)

# Floorplan and scan targets of the placed partition
check-floorplan-station_queue: $(STATION)/7_detail_place.odb
	CHECK_DEF=$(STATION)/7_detail_place.def CHECK_SETTINGS=$(STATION_SETTINGS) \
	CHECK_LIMITS=signoff/station_queue.limits.toml $(LAYOUT_READER) scripts/check_floorplan.tcl

# Show that the check fails on a settings file with a wrong layer, and for that reason
check-floorplan-cases: $(STATION)/7_detail_place.odb
	@mkdir -p $(STATION)/reports
	@if CHECK_DEF=$(STATION)/7_detail_place.def CHECK_SETTINGS=tests/cases/floorplan_wrong_layer.tcl \
		CHECK_LIMITS=signoff/station_queue.limits.toml $(LAYOUT_READER) scripts/check_floorplan.tcl \
		> $(STATION)/reports/check_wrong_layer.txt 2>&1; then \
		echo "check-floorplan-cases: the check passed a wrong routing layer"; exit 1; \
	elif grep -q "FAIL  signal layers" $(STATION)/reports/check_wrong_layer.txt; then \
		echo "check-floorplan-cases: the check failed on the wrong routing layer, as it must"; \
	else \
		echo "check-floorplan-cases: the check failed for another reason"; \
		tail -5 $(STATION)/reports/check_wrong_layer.txt; exit 1; \
	fi

# Top level synthesis, with the partition as a black box
TOP := $(BUILD)/readout_router
TOP_SDC := constraints/readout_router.sdc
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_RESETS := core_rst_n rd_rst_n nbrw_rst_n nbre_rst_n cfg_rst_n

synth-readout_router: $(TOP)/synth.v

$(TOP)/synth.inputs: FORCE
	@$(call update_stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(THREADS),$(RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk)

$(TOP)/synth.v: $(TOP)/synth.inputs
	$(call run_synthesis,readout_router,$@,$(TOP)/synth,$(RTL),$(TOP_SDC),$(TOP_MACROS),station_queue,$(TOP_RESETS))

# Top level layout
-include flow/readout_router/rules.mk

# Own measurements and tests
include scripts/scripts.mk
include scripts/power.mk
include scripts/flat.mk
include scripts/views.mk
include scripts/plain_sdc.mk
include tb/unit/unit.mk

# Earlier releases, rebuilt from their commits
include releases/releases.mk

# Release 2.0's partition, which this release keeps
#
# releases/2.0.sha256 holds the checksums of both levels' final DEFs and of the partition's
# abstract, timing views, netlist and parasitics, and releases/2.0.gds the digests of both GDS
# files without their dates of writing, all of run r27. The partition's lines must still match.
.PHONY: partition-layouts-2.0 gds-digest-cases
partition-layouts-2.0: $(STATION)/final.gds $(STATION)/station_queue.lef \
		$(foreach corner,$(STATION_CORNERS),$(STATION)/station_queue_$(corner).lib)
	@grep ' $(STATION)/' releases/2.0.sha256 | sha256sum --check \
		|| { echo "partition-layouts-2.0: FAIL, the partition's layout or a view differs from release 2.0"; exit 1; }
	@grep ' $(STATION)/' releases/2.0.gds > $(STATION)/gds_2.0.digest
	@python3 -B scripts/gds_digest.py --check $(STATION)/gds_2.0.digest \
		|| { echo "partition-layouts-2.0: FAIL, the partition's GDS differs from release 2.0"; exit 1; }
	@echo "partition-layouts-2.0: PASS, the partition's final DEF, GDS and views equal those of release 2.0"

# Show that the GDS digest fails on a copy with one byte of a shape changed
gds-digest-cases: $(STATION)/final.gds
	@mkdir -p $(STATION)/cases
	@python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[len(data) // 2] ^= 1; \
		open(sys.argv[2], 'wb').write(data)" $(STATION)/final.gds $(STATION)/cases/changed.gds
	@echo "$$(cut -d' ' -f1 releases/2.0.gds | head -1)  $(STATION)/cases/changed.gds" > $(STATION)/cases/changed.digest
	@if python3 -B scripts/gds_digest.py --check $(STATION)/cases/changed.digest > $(STATION)/cases/gds_digest.txt 2>&1; then \
		echo "gds-digest-cases: the digest passed a changed GDS"; exit 1; \
	elif grep -q "FAIL  $(STATION)/cases/changed.gds" $(STATION)/cases/gds_digest.txt; then \
		echo "gds-digest-cases: the digest failed on the changed GDS, as it must"; \
	else \
		echo "gds-digest-cases: the digest failed for another reason"; cat $(STATION)/cases/gds_digest.txt; exit 1; \
	fi

# The lane disable runs on the synthesized and the final netlist
#
# The sign-off bench holds twelve runs, so the gate-level runs of the three lane disable runs come
# from the same configuration with the bench that design_lanes.json names.
.PHONY: lane-gatesim
lane-gatesim:
	$(SIGNOFF) run signoff/readout_router.toml -D bench=_lanes --only bench,gatesim -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/readout_router_lanes

# Continuous integration
include ci.mk

# Hand-off views of both levels
.PHONY: handoff signoff release
handoff: final-station_queue final-readout_router $(TOP_VIEWS) plain-sdc
	@echo "handoff: views and plain constraints of both levels are in $(STATION) and $(TOP)"

# Rebuild every level and run the sign-off command and the project's own checks
#
# The sign-off command runs on the partition and then on the top, and every own check follows on
# the built layouts. Pass SIGNOFF_FLAGS=--record to write the figures to runs/signoff.csv.
SIGNOFF_JOBS := 12
SIGNOFF_FLAGS ?=

signoff: handoff
	$(SIGNOFF) run signoff/station_queue.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/station_queue
	$(SIGNOFF) run signoff/readout_router.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/readout_router
	$(MAKE) partition-layouts-2.0 gds-digest-cases flat-readout_router flat-timing-signoff-parasitics scan-hold-readout_router \
		scan-hold-cases utilization-station_queue utilization-readout_router scan-shift-station_queue scan-shift-readout_router \
		gated-share x-check x-check-netlist unit-clock-control unit-entry-gates gate-activity idle-power cell-count \
		compare-views plain-sdc-check power-breakdown pin-order-station_queue pin-order-readout_router pin-places-readout_router \
		pin-places-cases lane-gatesim gate-activity-cases-parallel bench-clear-case

# Apply the release bars to both levels on the build that make signoff left
release:
	$(SIGNOFF) run signoff/station_queue.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release/station_queue
	$(SIGNOFF) run signoff/readout_router.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release/readout_router
