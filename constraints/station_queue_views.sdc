# Station queue constraints for timing views

# Leave out the port drivers, which the view writer would count into every arc.
set port_drivers 0
source [file join [file dirname [info script]] station_queue.sdc]
