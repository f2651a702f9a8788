# Tool calls of the project's own checks

# Pin the checks to four threads
CHECK_THREADS := 4

# Four-state simulation of a testbench
#
# The scripts put in the top module for @TOP@ and their file list for @FILES@. Specify blocks are
# off, because the checks look at function only.
CHECK_SIMULATOR = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
	--timescale 1ns/1ps --top @TOP@ -f @FILES@

# Netlist of a layout, written by the router
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# Layout reading
CHECK_LAYOUT_READER = openroad -threads $(CHECK_THREADS) -no_splash -exit
