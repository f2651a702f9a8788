# Readout router layout

TOP_SETTINGS := flow/readout_router/settings.tcl
TOP_FLOW := tools/tools.mk flow/common/stage.tcl flow/common/tracks.tcl flow/readout_router/stage.tcl $(TOP_SETTINGS) $(TOP_SDC)
TOP_NETLIST := $(TOP)/synth.v
PARTITION_LEF ?= $(STATION)/station_queue.lef
PARTITION_LIB ?= $(STATION)/station_queue_slow.lib

.PHONY: floorplan-readout_router place-readout_router

# The stages read the partition's views from the environment
$(TOP)/%.odb $(TOP)/reports/placed_timing.txt: export PARTITION_LEF := $(PARTITION_LEF)
$(TOP)/%.odb $(TOP)/reports/placed_timing.txt: export PARTITION_LIB := $(PARTITION_LIB)

# Layout stages of the top
#
# Arguments: stage, script, the inputs beside the common flow files.
define top_stage
$(TOP)/$(1).inputs: $(3) FORCE
	@$$(call update_stamp,$$(PNR_VERSION) $$(THREADS),$$(TOP_FLOW) flow/readout_router/$(2).tcl $(3))

$(TOP)/$(1).odb: $(TOP)/$(1).inputs
	@echo "layout: $(1)"
	$$(call run_layout_stage,flow/readout_router/$(2).tcl,$$(TOP),$$(TOP_SETTINGS),$$(TOP_NETLIST),$$(TOP_SDC),$$(TOP)/logs/$(1).log)
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST) $(PARTITION_LEF) $(PARTITION_LIB)))
$(eval $(call top_stage,2_clock_gates,clock_gates,$(TOP)/1_floorplan.odb))
$(eval $(call top_stage,3_scan_swap,scan_swap,$(TOP)/2_clock_gates.odb))
$(eval $(call top_stage,4_grid,grid,$(TOP)/3_scan_swap.odb))
$(eval $(call top_stage,5_global_place,global_place,$(TOP)/4_grid.odb))
$(eval $(call top_stage,6_scan_stitch,scan_stitch,$(TOP)/5_global_place.odb))
$(eval $(call top_stage,7_detail_place,detail_place,$(TOP)/6_scan_stitch.odb))

$(TOP)/placed_timing.inputs: $(TOP)/7_detail_place.odb FORCE
	@$(call update_stamp,$(PNR_VERSION) $(THREADS),$(TOP_FLOW) flow/readout_router/placed_timing.tcl $<)

$(TOP)/reports/placed_timing.txt: $(TOP)/placed_timing.inputs
	@echo "layout: placed timing"
	$(call run_layout_stage,flow/readout_router/placed_timing.tcl,$(TOP),$(TOP_SETTINGS),$(TOP_NETLIST),$(TOP_SDC),$(TOP)/logs/8_placed_timing.log)

floorplan-readout_router: $(TOP)/4_grid.odb

place-readout_router: $(TOP)/reports/placed_timing.txt
	@cat $< $(TOP)/reports/placed_utilization.txt $(TOP)/reports/placed_gates.txt
