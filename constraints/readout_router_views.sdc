# Readout router constraints for timing views

# Read the block's constraints without the port drivers
#
# The view writer would count the driver into every arc. The block's constraints set a driving cell
# on every input unconditionally, so set_driving_cell is made a no-op while they are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] readout_router.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
