# Tool calls

# Pin the thread count, so that runs compare
THREADS := 8

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT = high
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Place and route
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR_OPTIONS := tools/router_options.tcl

# Simulation
SIM = poppy sim

# Equivalence
EQUIV = eqcheck

# Layout reading for the project's own checks
LAYOUT_READER = openroad -threads $(THREADS) -no_splash -exit

# Run synthesis of one level
#
# Arguments: top, netlist, report folder, sources, constraints, macro names, black boxes, resets.
define run_synthesis
	mkdir -p $(dir $(2)) $(3)
	SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_REPORTS='$(3)' SYNTH_SOURCES='$(4)' \
	SYNTH_SDC='$(5)' SYNTH_MACRO_LEFS='$(foreach macro,$(6),$(KIT)/sg13g2_sram/lef/$(macro).lef)' \
	SYNTH_MACRO_LIBS='$(foreach macro,$(6),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)' \
	SYNTH_BLACKBOXES='$(7)' SYNTH_RESETS='$(8)' SYNTH_EFFORT='$(SYNTH_EFFORT)' THREADS='$(THREADS)' \
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(3)/synth.log
endef

# Run one layout stage
#
# Arguments: stage script, build folder, settings, netlist, constraints, log.
define run_layout_stage
	mkdir -p $(2)/logs
	BUILD_DIR='$(2)' FLOW_SETTINGS='$(3)' NETLIST='$(4)' SDC_FILE='$(5)' THREADS='$(THREADS)' \
	ROUTER_OPTIONS='$(PNR_OPTIONS)' $(PNR) $(1) 2>&1 | tee $(6)
endef
