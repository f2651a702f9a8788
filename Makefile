# Readout request router build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL := rtl/router_pkg.sv $(filter-out rtl/router_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all synth-station_queue place-station_queue views-station_queue check-floorplan-station_queue \
	check-floorplan-cases synth-readout_router FORCE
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
STATION_FLOW := tools/tools.mk flow/common/stage.tcl $(STATION_SETTINGS) $(STATION_SDC)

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

$(eval $(call station_stage,1_floorplan,floorplan,$(STATION)/synth.v flow/common/tracks.tcl))
$(eval $(call station_stage,2_taps,taps,$(STATION)/1_floorplan.odb))
$(eval $(call station_stage,3_scan_swap,scan_swap,$(STATION)/2_taps.odb))
$(eval $(call station_stage,4_grid,grid,$(STATION)/3_scan_swap.odb))
$(eval $(call station_stage,5_global_place,global_place,$(STATION)/4_grid.odb))
$(eval $(call station_stage,6_scan_stitch,scan_stitch,$(STATION)/5_global_place.odb))
$(eval $(call station_stage,7_detail_place,detail_place,$(STATION)/6_scan_stitch.odb))

$(STATION)/placed_timing.inputs: $(STATION)/7_detail_place.odb FORCE
	@$(call update_stamp,$(PNR_VERSION) $(THREADS),$(STATION_FLOW) flow/station_queue/placed_timing.tcl $<)

$(STATION)/reports/placed_timing.txt: $(STATION)/placed_timing.inputs
	@echo "layout: placed timing"
	$(call run_layout_stage,flow/station_queue/placed_timing.tcl,$(STATION),$(STATION_SETTINGS),$(STATION)/synth.v,$(STATION_SDC),$(STATION)/logs/8_placed_timing.log)

place-station_queue: $(STATION)/reports/placed_timing.txt
	@cat $<

# Views of the placed partition for the top, timed without port drivers
STATION_VIEWS_SDC := constraints/station_queue_views.sdc

views-station_queue: $(STATION)/station_queue.lef

$(STATION)/views.inputs: $(STATION)/7_detail_place.odb FORCE
	@$(call update_stamp,$(PNR_VERSION) $(THREADS),$(STATION_FLOW) $(STATION_VIEWS_SDC) flow/station_queue/views.tcl $<)

$(STATION)/station_queue.lef $(STATION)/station_queue_slow.lib &: $(STATION)/views.inputs
	@echo "layout: views"
	$(call run_layout_stage,flow/station_queue/views.tcl,$(STATION),$(STATION_SETTINGS),$(STATION)/synth.v,$(STATION_VIEWS_SDC),$(STATION)/logs/9_views.log)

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
