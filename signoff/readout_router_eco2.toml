# Readout request router, top level, revision 2.1: the lane disable ECO on the spare cells of the routed 2.0 top
include = ["signoff/readout_router.limits.toml", "signoff/power_$window.toml"]
design = "eco/design_eco2$bench.json"
name = "readout_router-eco2"
patience = 3

# The power window: "workload" for sign-off, "load" and "idle" for the idle share. The bench:
# empty for sign-off, "_lanes" for the three lane disable runs alone, which make eco2-lane-gatesim
# runs on the synthesized and final netlists, since a bench takes twelve runs at most.
[vars]
window = "workload"
bench = ""

[files]
synth = "build/readout_router_eco2/synth.v"
def = "build/readout_router_eco2/final.def"
gds = "build/readout_router_eco2/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "station_queue"
lef = "build/station_queue/station_queue.lef"
gds = "build/station_queue/final.gds"
lib = { slow = "build/station_queue/station_queue_slow.lib", typical = "build/station_queue/station_queue_typ.lib", fast = "build/station_queue/station_queue_fast.lib" }
report = "build/signoff/station_queue/report.json"

[[mode]]
name = "func"
sdc = ["constraints/readout_router.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/readout_router.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"

# Crossings
#
# Single-bit levels and Gray-coded pointers go through synchronizers: the register-port request
# and its done flag (four-phase), the neighbor FIFOs' pointers, the gate override bits, which
# are static while a gate's region works, and each partition's busy level for its read gate.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.done", "u_cfg_port.request", "u_link_east.read_gray", "u_link_east.write_gray", "u_link_west.read_gray", "u_link_west.write_gray", "u_reg_file.gate_override", "u_station*.busy"]
reason = "four-phase handshake levels, Gray-coded FIFO pointers, static override bits and the partitions' busy levels"

# Each raw reset clears its own domain's reset synchronizer and enters the others' through their
# foreign stages, so every side is released on its own clock.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rd_rst_n", "nbrw_rst_n", "nbre_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized per side on the side's free-running clock"

# Data held steady while a synchronized flag says it may be read
[[crossing]]
scheme = "qualified"
from = ["u_link_east.g_entry*.word", "u_link_west.g_entry*.word"]
to = ["u_lane3.input_cand", "u_lane2.input_cand"]
reason = "FIFO words, read only after the Gray write pointer has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.result", "u_cfg_port.access_address", "u_cfg_port.access_write", "u_cfg_port.access_write_data"]
reason = "register-port fields, held for the whole four-phase handshake and taken after the synchronized request or done flag"

# Coverage has no exclusion. The queue reader's spare refill (the branch that reloads the spare
# while a read lands) cannot be reached, because a read issues only with room for its word, so
# spare_valid and in_flight are never both 1. Its two branch points count as uncovered, since no
# exclusion text can name that branch alone: its line equals the first line of a covered branch.

# The gate activity bench: the testbench with a probe on every regional clock gate
#
# The sign-off bench may not reach inside the design, so the probes that check clock activity
# (each gate open whenever its region works, and closed 256 cycles after the last push while
# idle) live in this second bench. Its runs count for coverage and mutants, but not at a release.
[[extra_bench]]
top = "readout_router_tb"
files = ["build/readout_router_eco2/src/tb/router_model.sv", "build/readout_router_eco2/src/tb/readout_router_tb.sv", "build/readout_router_eco2/src/tb/gate_probes.sv"]
plusargs = ["+test=workload +gate_checks", "+test=latency +gate_checks", "+test=idle +gate_checks", "+test=reset_core +gate_checks", "+test=reset_rd +gate_checks", "+test=reset_neighbor +gate_checks", "+test=reset_cfg +gate_checks", "+test=full +gate_checks", "+test=flow +gate_checks", "+test=filter +gate_checks", "+test=map +gate_checks", "+test=override +gate_checks"]

# The lane disable runs of revision 2.1, in the gate activity bench
#
# A bench has twelve runs at most, and the twelve of 2.0 fill the sign-off bench. The three runs
# that 2.1 adds (each lane disabled and enabled at its exact edges, each reset with lanes disabled,
# every lane disabled while candidates arrive) therefore stand in a bench of their own, with the
# gate probes, and count for coverage and mutants. At a release the sign-off bench alone counts,
# and its map run reads and writes LANE_DISABLE and reads ID.
[[extra_bench]]
top = "readout_router_tb"
files = ["build/readout_router_eco2/src/tb/router_model.sv", "build/readout_router_eco2/src/tb/readout_router_tb.sv", "build/readout_router_eco2/src/tb/gate_probes.sv"]
plusargs = ["+test=lane_edge +gate_checks", "+test=lane_reset +gate_checks", "+test=lane_idle +gate_checks"]

# The ECO against the routed 2.0 top
#
# Ports, pins, their order, the outline, the cells and their places, and the clock tree of 2.0
# are kept. The four register flops are spare flops of 2.0 whose clock pins now take leaves of the
# register gate's tree. TopMetal1, TopMetal2 and their vias, which carry the power grid, are held.
# Metal1 to Metal5 and their vias change (the specification's section on revision 2.1).
[frozen]
start = "build/readout_router/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
except = ["spare_c18_sdfrbp0", "spare_c19_sdfrbp0", "spare_c20_sdfrbp0", "spare_c25_sdfrbp0"]
reason = "the four lane disable flops are spare flops of 2.0 whose clock pins now take leaves of the register gate's tree"

# No cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO's own 88 nets, those that it made (35) or whose pins it changed (53), and a margin of
# 212 for wired neighbours that the router moves aside: 1.25 times the 167 that it moved in the
# trial routes of this change (run r29), rounded up
[[goal]]
figure = "nets_rerouted"
max = 300
