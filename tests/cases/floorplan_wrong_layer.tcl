# Partition settings with signals up to TopMetal1

source flow/station_queue/settings.tcl
set routing_layers Metal1-TopMetal1
