# Readout router layout

TOP_SETTINGS := flow/readout_router/settings.tcl
PARTITION_LEF ?= $(STATION)/station_queue.lef
PARTITION_LIB ?= $(STATION)/station_queue_slow.lib
PARTITION_FAST_LIB ?= $(STATION)/station_queue_fast.lib

# Every stage reads the partition's abstract and views, so a new partition redoes every stage
TOP_FLOW := tools/tools.mk flow/common/stage.tcl flow/common/spares.tcl flow/common/tracks.tcl flow/readout_router/stage.tcl \
	$(TOP_SETTINGS) $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_FAST_LIB)
TOP_NETLIST := $(TOP)/synth.v

.PHONY: floorplan-readout_router place-readout_router cts-readout_router route-readout_router \
	final-readout_router gds-readout_router

# The stages read the partition's views from the environment
$(TOP)/%.odb $(TOP)/reports/placed_timing.txt: export PARTITION_LEF := $(PARTITION_LEF)
$(TOP)/%.odb $(TOP)/reports/placed_timing.txt: export PARTITION_LIB := $(PARTITION_LIB)
$(TOP)/%.odb: export PARTITION_FAST_LIB := $(PARTITION_FAST_LIB)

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

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST) flow/common/keep_pin_order.tcl flow/readout_router/pin_order.tcl flow/common/keep_pin_places.tcl flow/readout_router/pin_places.tcl $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_FAST_LIB)))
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

# Clock trunks and trees, routing and the final database
#
# The trunks are built on the placed database. From the trees on, the stages time the partitions
# by their slow and fast views.
TOP_ROUTING := flow/readout_router/corners.tcl $(PNR_OPTIONS) $(PARTITION_FAST_LIB)

$(eval $(call top_stage,8_clock_trunk,clock_trunk,$(TOP)/7_detail_place.odb))
$(eval $(call top_stage,9_clock_tree,clock_tree,$(TOP)/8_clock_trunk.odb $(TOP_ROUTING)))
$(eval $(call top_stage,10_global_route,global_route,$(TOP)/9_clock_tree.odb $(TOP_ROUTING)))
$(eval $(call top_stage,11_detail_route,detail_route,$(TOP)/10_global_route.odb $(TOP_ROUTING)))
$(eval $(call top_stage,12_eco,eco,$(TOP)/11_detail_route.odb $(TOP_ROUTING)))
$(eval $(call top_stage,13_fill,fill,$(TOP)/12_eco.odb))
$(eval $(call top_stage,final,final,$(TOP)/13_fill.odb $(TOP_ROUTING)))

cts-readout_router: $(TOP)/9_clock_tree.odb
	@cat $(TOP)/reports/clock_tree_balance.txt

route-readout_router: $(TOP)/12_eco.odb
	@grep -h "WNS\|nothing" $(TOP)/logs/12_eco.log

final-readout_router: $(TOP)/final.odb $(TOP)/final.gds
	@cat $(TOP)/reports/final.txt

# GDS of the routed top
#
# The cells and map SRAMs come from the kit's GDS and the partitions from the partition's own, all
# read at run time. The merge reads a relative path from the DEF's folder, so the partition's
# files are given by full path.
TOP_GDS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(TOP_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) $(abspath $(PARTITION_LEF))
TOP_GDS_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(TOP_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
TOP_GDS_BLOCKS := $(abspath $(STATION)/final.gds)

gds-readout_router: $(TOP)/final.gds

$(TOP)/gds.inputs: $(TOP)/final.odb FORCE
	@$(call update_stamp,$(KLAYOUT_VERSION) $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) $(TOP_GDS_BLOCKS),flow/readout_router/merge_gds.py \
		$(TOP)/final.def $(PARTITION_LEF) $(STATION)/final.gds)

$(TOP)/final.gds: $(TOP)/gds.inputs
	@echo "layout: GDS merge"
	klayout -zz -r flow/readout_router/merge_gds.py -rd def_file=$(TOP)/final.def -rd gds_file=$@ \
		-rd lef_files="$(TOP_GDS_LEFS)" -rd cell_files="$(TOP_GDS_CELLS)" -rd block_files="$(TOP_GDS_BLOCKS)" \
		-rd map_file=$(STATION_GDS_MAP) 2>&1 | tee $(TOP)/logs/gds.log

# Views of the routed top for the chip
#
# Each timing view is written in a session of its own corner, with the partitions' views of that
# corner and from the constraints without port drivers.
TOP_VIEWS_SDC := constraints/readout_router_views.sdc
TOP_CORNERS := slow typ fast
TOP_VIEWS := $(TOP)/readout_router.lef $(foreach corner,$(TOP_CORNERS),$(TOP)/readout_router_$(corner).lib)

.PHONY: views-readout_router
views-readout_router: $(TOP_VIEWS)

$(TOP)/abstract.inputs: $(TOP)/final.odb FORCE
	@$(call update_stamp,$(PNR_VERSION) $(THREADS),$(TOP_FLOW) flow/readout_router/abstract.tcl $<)

$(TOP)/readout_router.lef: private export PARTITION_LEF := $(PARTITION_LEF)
$(TOP)/readout_router.lef: private export PARTITION_LIB := $(PARTITION_LIB)
$(TOP)/readout_router.lef: $(TOP)/abstract.inputs
	@echo "layout: abstract"
	$(call run_layout_stage,flow/readout_router/abstract.tcl,$(TOP),$(TOP_SETTINGS),$(TOP_NETLIST),$(TOP_SDC),$(TOP)/logs/abstract.log)

$(TOP)/views.inputs: $(TOP)/final.odb $(foreach corner,$(TOP_CORNERS),$(STATION)/station_queue_$(corner).lib) FORCE
	@$(call update_stamp,$(PNR_VERSION) $(THREADS),$(TOP_FLOW) $(TOP_VIEWS_SDC) flow/readout_router/views.tcl $< \
		$(TOP)/final.spef $(TOP)/final_slow.spef $(TOP)/final_fast.spef \
		$(foreach corner,$(TOP_CORNERS),$(STATION)/station_queue_$(corner).lib))

# Environment of each corner's session
#
# Arguments: corner.
define top_view_corner
$(TOP)/readout_router_$(1).lib: private export VIEW_CORNER := $(1)
$(TOP)/readout_router_$(1).lib: private export PARTITION_LEF := $(PARTITION_LEF)
$(TOP)/readout_router_$(1).lib: private export PARTITION_LIB := $(STATION)/station_queue_$(1).lib
endef

$(foreach corner,$(TOP_CORNERS),$(eval $(call top_view_corner,$(corner))))

$(TOP)/readout_router_%.lib: $(TOP)/views.inputs
	@echo "layout: $* timing view"
	$(call run_layout_stage,flow/readout_router/views.tcl,$(TOP),$(TOP_SETTINGS),$(TOP_NETLIST),$(TOP_VIEWS_SDC),$(TOP)/logs/views_$*.log)
