r07: first mutation run of the top
==================================

The first mutation check of the top (commit a2930ed) caught 23 of 30 mutants in the general draw, against 26 needed, and 17 of 20 in control logic, against 14 needed. Coverage passed with the existing runs. Survivors::

    sync_2ff.sv:17     u_station1 writer read-pointer synchronizer bit inverted
    queue_writer.sv:49 u_station3 read_pointer_seen bit stuck at 0
    port_slice.sv:64   u_slice0.holding inverted
    queue_reader.sv:109 u_station3 reader last_chamber never reset
    ownership_filter.sv:99 history slot of several pushes in one edge
    reg_file.sv:161    counter address group compare inverted
    fanout_xbar.sv:54  lane 3 FIFO written while not pushing
    sync_2ff.sv:17     register-port request synchronizer never reset
    fanout_xbar.sv:166 crossbar busy stuck at 0 (gate enable)
    clock_control.sv:389 read gate 3 enable stuck at 1 (power only)

Each of the first eight points at a test that is missing: the queue-full boundary on every chamber of every station, a long stall of ``ready`` after the partition has drained into the slice, the exact round-robin order after a reset, the history with several pushes per edge, every counter address with distinct values, a full lane FIFO on every lane, and a register-port reset in the middle of an access. The last two change a clock-gate enable only. The testbench gets the tests, and the design is left as it is.
