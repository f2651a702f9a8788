# Station queue partition: implementation settings
include = ["signoff/station_queue.limits.toml", "signoff/power_$window.toml"]
design = "designs/station_queue.json"

# The power window: "workload" for sign-off, "load" and "idle" for the idle share
[vars]
window = "workload"

[files]
synth = "build/station_queue/synth.v"
def = "build/station_queue/final.def"
gds = "build/station_queue/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The map SRAMs of the top, for the top's testbench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/station_queue.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/station_queue.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"

# Port budgets of the partition, from the top's interface plan (see constraints/station_queue.sdc)
[[timing.port]]
name = ["in_req*", "in_valid", "core_rst_n", "st_ready", "st_xoff*", "rd_rst_n"]
input_ns = [0.2, 4.0]

[[timing.port]]
name = ["busy", "drop*"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["rd_busy"]
output_ns = [0.0, 10.9]

[[timing.port]]
name = ["st_req*", "st_valid"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets arrive synchronized from the top, whose reset synchronizers take the scan bypass"

# Queue pointers cross between the write and read sides in Gray code, through three-flop
# synchronizers; the queue data itself crosses inside the two-port SRAMs.
[[crossing]]
scheme = "synchroniser"
from = ["g_writer[*].u_writer.write_gray", "u_reader.read_gray"]
stages = 3
reason = "Gray-coded queue pointers, one bit changing per update"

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
files = ["rtl/drop_counter.sv", "rtl/map_ram.sv", "rtl/lookup_lane.sv", "rtl/neighbor_link.sv", "rtl/ownership_filter.sv", "rtl/fanout_xbar.sv", "rtl/clock_control.sv", "rtl/reg_file.sv", "rtl/cfg_port.sv", "rtl/port_slice.sv", "rtl/readout_router.sv", "tb/router_model.sv", "tb/readout_router_tb.sv", "tb/gate_probes.sv", "tb/reset_probes.sv"]
plusargs = ["+test=workload +gate_checks", "+test=latency +gate_checks", "+test=idle +gate_checks", "+test=reset_core +gate_checks", "+test=reset_rd +gate_checks", "+test=reset_neighbor +gate_checks", "+test=reset_cfg +gate_checks", "+test=full +gate_checks", "+test=flow +gate_checks", "+test=filter +gate_checks", "+test=map +gate_checks", "+test=override +gate_checks"]
