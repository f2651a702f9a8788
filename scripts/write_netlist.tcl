# Netlist of a layout

proc stop {message} {
    puts "write netlist: $message"
    puts "WRITE NETLIST FAIL"
    exit 1
}

foreach name {NETLIST_DEF NETLIST_LEFS NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}

# Read the views and the layout
foreach lef $::env(NETLIST_LEFS) {
    if {![file isfile $lef]} {
        stop "missing LEF $lef"
    }
    read_lef $lef
}
if {![file isfile $::env(NETLIST_DEF)]} {
    stop "missing layout $::env(NETLIST_DEF)"
}
if {[catch {read_def $::env(NETLIST_DEF)} message]} {
    stop "cannot read $::env(NETLIST_DEF): $message"
}

# Write the netlist
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
puts "write netlist: [llength [[ord::get_db_block] getInsts]] instances of $::env(NETLIST_DEF) in $::env(NETLIST_OUT)"
exit 0
