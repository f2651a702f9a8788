# Plain constraints of the routed levels

.PHONY: plain-sdc plain-sdc-check plain-sdc-check-cases plain-sdc-port-delay-cases plain-sdc-exception-cases

PLAIN_SDC_MODES := func shift
PLAIN_SDC_WORK := $(BUILD)/plain_sdc
PLAIN_SDC_CASES := $(PLAIN_SDC_WORK)/cases
PLAIN_SDC_HELPER := /opt/signoff/sdc.tcl
PLAIN_SDC_SCRIPTS := scripts/plain_sdc_setup.tcl scripts/plain_sdc.tcl scripts/plain_sdc.py

# Largest difference of a slack between the source and the plain constraints, 1 ps
PLAIN_SDC_TOLERANCE := 0.001

# Both corners' files of a name that holds @CORNER@
plain_sdc_corners = $(sort $(foreach corner,slow fast,$(subst @CORNER@,$(corner),$(1))))

# Time one mode with the source constraints and with plain ones, and compare
#
# Arguments: design folder's name, mode, plain constraints, report folder.
plain_sdc_compare = { { \
	$(PLAIN_SDC_SESSION_$(1)) PLAIN_SDC=$(PLAIN_SDC_SOURCE_$(1)) PLAIN_MODE=$(2) PLAIN_REPORT=$(4)/source_$(2).txt \
		PLAIN_WRITTEN=$(4)/source_$(2)_written.sdc $(CHECK_PNR) scripts/plain_sdc_timing.tcl > $(4)/source_$(2).log 2>&1 \
		|| { grep -h "FAIL" $(4)/source_$(2).log || tail -5 $(4)/source_$(2).log; false; }; } && { \
	$(PLAIN_SDC_SESSION_$(1)) PLAIN_SDC=$(3) PLAIN_MODE= PLAIN_REPORT=$(4)/plain_$(2).txt \
		PLAIN_WRITTEN=$(4)/plain_$(2)_written.sdc $(CHECK_PNR) scripts/plain_sdc_timing.tcl > $(4)/plain_$(2).log 2>&1 \
		|| { grep -h "FAIL" $(4)/plain_$(2).log || tail -5 $(4)/plain_$(2).log; false; }; } && \
	python3 -B scripts/plain_sdc_check.py --name '$(1) mode $(2)' --tolerance $(PLAIN_SDC_TOLERANCE) \
		--source $(4)/source_$(2).txt --plain $(4)/plain_$(2).txt --source-written $(4)/source_$(2)_written.sdc \
		--plain-written $(4)/plain_$(2)_written.sdc --report $(4)/check_$(2).txt; }

# Plain constraints of one routed design, and their check
#
# Arguments: design folder, database, parasitics, source constraints, output name, SRAM masters,
# views of its partitions. Parasitics or views whose name holds @CORNER@ are read for each corner
# (slow, fast), and parasitics without it at both. The files are written into the design folder as
# NAME_MODE.sdc, and the sessions' files go to a folder of the same name under build/plain_sdc.
define plain_sdc_rules
PLAIN_SDC_SESSION_$(notdir $(1)) := PLAIN_DATABASE='$(2)' PLAIN_PARASITICS='$(3)' PLAIN_MACROS='$(6)' PLAIN_VIEWS='$(7)'
PLAIN_SDC_SOURCE_$(notdir $(1)) := $(4)
PLAIN_SDC_FILES_$(notdir $(1)) := $(foreach mode,$(PLAIN_SDC_MODES),$(1)/$(5)_$(mode).sdc)

.PHONY: plain-sdc-$(notdir $(1)) plain-sdc-check-$(notdir $(1))
plain-sdc-$(notdir $(1)): $$(PLAIN_SDC_FILES_$(notdir $(1)))

$(PLAIN_SDC_WORK)/$(notdir $(1))/plain.inputs: $(2) $(call plain_sdc_corners,$(7)) FORCE
	@$$(call update_stamp,$$(PNR_VERSION) $(PLAIN_SDC_MODES) $(3) $(6) $(7),$$(PLAIN_SDC_SCRIPTS) $$(PLAIN_SDC_HELPER) \
		$(4) $(2) $(call plain_sdc_corners,$(3) $(7)))

$$(PLAIN_SDC_FILES_$(notdir $(1))): $(1)/$(5)_%.sdc: $(PLAIN_SDC_WORK)/$(notdir $(1))/plain.inputs
	@echo "plain sdc: $(5), mode $$*"
	@$$(PLAIN_SDC_SESSION_$(notdir $(1))) PLAIN_SDC=$(4) PLAIN_MODE=$$* \
		PLAIN_CALLS=$(PLAIN_SDC_WORK)/$(notdir $(1))/$(5)_$$*.calls $$(CHECK_PNR) scripts/plain_sdc.tcl \
		> $(PLAIN_SDC_WORK)/$(notdir $(1))/$(5)_$$*.log 2>&1 \
		|| { grep -h "FAIL" $(PLAIN_SDC_WORK)/$(notdir $(1))/$(5)_$$*.log || tail -5 $(PLAIN_SDC_WORK)/$(notdir $(1))/$(5)_$$*.log; \
		exit 1; }
	python3 -B scripts/plain_sdc.py --calls $(PLAIN_SDC_WORK)/$(notdir $(1))/$(5)_$$*.calls --source $(4) \
		--mode $$* --output $$@

plain-sdc-check-$(notdir $(1)): $(foreach mode,$(PLAIN_SDC_MODES),plain-sdc-check-$(notdir $(1))-$(mode))
	@echo "plain-sdc-check-$(notdir $(1)): PASS"

$(foreach mode,$(PLAIN_SDC_MODES),$(eval $(call plain_sdc_check_mode,$(notdir $(1)),$(mode),$(1)/$(5)_$(mode).sdc)))
endef

# Arguments: design folder's name, mode, plain constraints.
define plain_sdc_check_mode
.PHONY: plain-sdc-check-$(1)-$(2)
plain-sdc-check-$(1)-$(2): $(3)
	@mkdir -p $(PLAIN_SDC_WORK)/$(1)/check
	@echo "plain sdc check: $(1), mode $(2)"
	@$$(call plain_sdc_compare,$(1),$(2),$(3),$(PLAIN_SDC_WORK)/$(1)/check)
endef

$(eval $(call plain_sdc_rules,$(TOP),$(TOP)/final.odb,$(TOP)/final_@CORNER@.spef,$(TOP_SDC),readout_router,$(TOP_MACROS),$(STATION)/station_queue_@CORNER@.lib))
$(eval $(call plain_sdc_rules,$(STATION),$(STATION)/final.odb,$(STATION)/final.spef,$(STATION_SDC),station_queue,$(STATION_MACROS),))

plain-sdc: plain-sdc-readout_router plain-sdc-station_queue

plain-sdc-check: plain-sdc-check-readout_router plain-sdc-check-station_queue
	@echo "plain-sdc-check: PASS"

# Show that the check fails on plain constraints with one wrong port delay or one bound left out
#
# Both edit a copy of the partition's constraints of mode func: the output delay of busy and drop
# grows from 6.8 to 7.8 ns, or the bound from rd_clk to core_clk is dropped.
plain-sdc-check-cases: plain-sdc-port-delay-cases plain-sdc-exception-cases
	@echo "plain-sdc-check-cases: PASS"

# Copy the partition's plain constraints with one edit, which must change exactly one line
#
# Arguments: sed script, case folder.
plain_sdc_case = mkdir -p $(2) && sed '$(1)' $(STATION)/station_queue_func.sdc > $(2)/station_queue_func.sdc && \
	if [ "$$(diff $(STATION)/station_queue_func.sdc $(2)/station_queue_func.sdc | grep -c '^<')" != 1 ]; then \
		echo "$@: the edit '$(1)' does not change exactly one line"; exit 1; fi

plain-sdc-port-delay-cases: CASE_FOLDER = $(PLAIN_SDC_CASES)/port_delay
plain-sdc-port-delay-cases: CASE_COMMAND = $(call plain_sdc_compare,station_queue,func,$(CASE_FOLDER)/station_queue_func.sdc,$(CASE_FOLDER))
plain-sdc-port-delay-cases: CASE_REPORT = $(CASE_FOLDER)/check.txt
plain-sdc-port-delay-cases: CASE_EXPECTED = plain sdc check: FAIL  station_queue mode func: slow corner, setup of output busy
plain-sdc-port-delay-cases: CASE_INPUT = an output delay of busy 1 ns later than the source
plain-sdc-port-delay-cases: $(STATION)/station_queue_func.sdc
	@$(call plain_sdc_case,s/-max 6\.8 /-max 7.8 /,$(CASE_FOLDER))
	$(expect_failure)

plain-sdc-exception-cases: CASE_FOLDER = $(PLAIN_SDC_CASES)/no_bound
plain-sdc-exception-cases: CASE_COMMAND = $(call plain_sdc_compare,station_queue,func,$(CASE_FOLDER)/station_queue_func.sdc,$(CASE_FOLDER))
plain-sdc-exception-cases: CASE_REPORT = $(CASE_FOLDER)/check.txt
plain-sdc-exception-cases: CASE_EXPECTED = plain sdc check: FAIL  station_queue mode func: slow corner, setup of path group core_clk
plain-sdc-exception-cases: CASE_INPUT = no bound from rd_clk to core_clk
plain-sdc-exception-cases: $(STATION)/station_queue_func.sdc
	@$(call plain_sdc_case,/^set_max_delay .* -from \[get_clocks rd_clk\] -to \[get_clocks core_clk\]$$/d,$(CASE_FOLDER))
	$(expect_failure)
