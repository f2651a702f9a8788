# Block views against flat timing

.PHONY: compare-views compare-views-cases

COMPARE_REPORTS := $(TOP)/reports/compare_views
COMPARE_CASES := $(TOP)/cases

# Ports compared, each with its own clock
COMPARE_PORTS := tf0_valid core_clk tf0_cand[0] core_clk tf1_valid core_clk tf1_cand[39] core_clk \
	nbrw_valid nbrw_clk nbre_cand[0] nbre_clk cfg_ack cfg_clk st0_valid rd_clk st3_req[39] rd_clk

# Conditions and tolerance
#
# Every input, clocks included, takes a slew of 0.1 ns and every output the port load of 20 fF. The
# views' clock-to-output has no on-chip variation, so it is read through the block's own 5% derate,
# as the chip's derate on the block's arcs would take it. A view may differ from flat timing by
# 0.02 ns either way, under half of the 0.05 ns hold margin to which the layout repairs, so the
# chip keeps most of that margin when it times the ports by the views.
COMPARE_SLEW := 0.1
COMPARE_LOAD := 0.020
COMPARE_TOLERANCE := 0.02
COMPARE_DERATES := --late-derate 1.05 --early-derate 0.95

# Time the compared ports flat at one corner
#
# Arguments: corner, table.
compare_flat = COMPARE_CORNER=$(1) COMPARE_TOP=$(TOP) COMPARE_BLOCK=$(STATION) \
	COMPARE_MACROS='$(TOP_MACROS) $(STATION_MACROS)' COMPARE_SDC='$(TOP_VIEWS_SDC) $(FLAT_EXTRA_SDC)' \
	COMPARE_PORTS='$(COMPARE_PORTS)' COMPARE_SLEW=$(COMPARE_SLEW) COMPARE_LOAD=$(COMPARE_LOAD) \
	COMPARE_REPORT=$(2) $(CHECK_PNR) scripts/compare_views.tcl

# Compare views and flat tables
#
# Arguments: corner=view pairs, corner=table pairs.
compare_command = python3 -B scripts/compare_views.py $(foreach pair,$(1),--view $(pair)) \
	$(foreach pair,$(2),--flat $(pair)) --ports '$(COMPARE_PORTS)' --slew $(COMPARE_SLEW) \
	--load $(COMPARE_LOAD) --tolerance $(COMPARE_TOLERANCE) $(COMPARE_DERATES)

compare-views: $(TOP_VIEWS) $(FLAT_INPUTS)
	@mkdir -p $(COMPARE_REPORTS)
	@for corner in $(TOP_CORNERS); do \
		echo "compare views: timing the $$corner corner flat"; \
		$(call compare_flat,$$corner,$(COMPARE_REPORTS)/flat_$$corner.txt) > $(COMPARE_REPORTS)/flat_$$corner.log 2>&1 \
			|| { tail -5 $(COMPARE_REPORTS)/flat_$$corner.log; echo "compare-views: FAIL"; exit 1; }; \
	done
	$(call compare_command,$(foreach corner,$(TOP_CORNERS),$(corner)=$(TOP)/readout_router_$(corner).lib),$(foreach \
		corner,$(TOP_CORNERS),$(corner)=$(COMPARE_REPORTS)/flat_$(corner).txt)) 2>&1 | tee $(COMPARE_REPORTS)/compare_views.txt

# Show that the comparison fails on a slow view without the hold arc of tf0_valid
#
# The hold check is the first timing group of the pin, which the copy leaves out.
compare-views-cases: CASE_COMMAND = $(call compare_command,slow=$(COMPARE_CASES)/readout_router_slow_no_hold.lib,slow=$(COMPARE_CASES)/flat_slow.txt)
compare-views-cases: CASE_REPORT = $(COMPARE_CASES)/compare_views_no_hold.txt
compare-views-cases: CASE_EXPECTED = compare views: FAIL  tf0_valid hold against core_clk is missing from the slow view
compare-views-cases: CASE_INPUT = a slow view without the hold arc of tf0_valid
compare-views-cases: $(TOP)/readout_router_slow.lib $(FLAT_INPUTS)
	@mkdir -p $(COMPARE_CASES)
	@$(call compare_flat,slow,$(COMPARE_CASES)/flat_slow.txt) > $(COMPARE_CASES)/flat_slow.log 2>&1 \
		|| { tail -5 $(COMPARE_CASES)/flat_slow.log; exit 1; }
	sed '/pin("tf0_valid") {/,/^      }/{/^      timing() {/,/^      }/d}' $< > $(COMPARE_CASES)/readout_router_slow_no_hold.lib
	$(expect_failure)
