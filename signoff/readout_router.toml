# Readout request router, top level: implementation settings
include = ["signoff/readout_router.limits.toml", "signoff/power_$window.toml"]
design = "design$bench.json"
patience = 3

# The power window: "workload" for sign-off, "load" and "idle" for the idle share. The bench:
# empty for sign-off, "_lanes" for the three lane disable runs alone, which make lane-gatesim runs
# on the synthesized and final netlists, since a bench takes twelve runs at most.
[vars]
window = "workload"
bench = ""

[files]
synth = "build/readout_router/synth.v"
def = "build/readout_router/final.def"
gds = "build/readout_router/final.gds"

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
# idle) live in this second bench, with the reset probes (the register port's access fields held
# from the take to the access edge, and the map SRAM pins, the queue SRAMs' write ports and the
# neighbor FIFO write pointers changing only at their clock edges). Its runs count for coverage and
# mutants, but not at a release.
[[extra_bench]]
top = "readout_router_tb"
files = ["tb/router_model.sv", "tb/readout_router_tb.sv", "tb/gate_probes.sv", "tb/reset_probes.sv"]
plusargs = ["+test=workload +gate_checks", "+test=latency +gate_checks", "+test=idle +gate_checks", "+test=reset_core +gate_checks", "+test=reset_rd +gate_checks", "+test=reset_neighbor +gate_checks", "+test=reset_cfg +gate_checks", "+test=full +gate_checks", "+test=flow +gate_checks", "+test=filter +gate_checks", "+test=map +gate_checks", "+test=override +gate_checks"]

# The lane disable runs
#
# A bench has twelve runs at most, and the twelve sign-off runs fill it. The three lane disable
# runs (each lane disabled and enabled at its exact edges, each reset with lanes disabled, every
# lane disabled while candidates arrive) therefore stand in a bench of their own, with the gate
# probes, and count for coverage and mutants. At a release the sign-off bench alone counts, and its
# map run reads and writes LANE_DISABLE and reads ID.
[[extra_bench]]
top = "readout_router_tb"
files = ["tb/router_model.sv", "tb/readout_router_tb.sv", "tb/gate_probes.sv", "tb/reset_probes.sv"]
plusargs = ["+test=lane_edge +gate_checks", "+test=lane_reset +gate_checks", "+test=lane_idle +gate_checks"]
