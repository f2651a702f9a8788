# Readout request router, top level: implementation settings
include = "signoff/readout_router.limits.toml"
design = "design.json"
patience = 3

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
