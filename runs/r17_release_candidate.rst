r17: release candidate signed off
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 30f9ed2 with an empty ``build/`` and an empty HOME, with the flow at 8 threads and the sign-off command on 12 cores. It rebuilt both levels from RTL to GDS and views, ran the sign-off command at both levels with ``--record``, and then every own check. It took 4,891 s. The clone stood beside the locked limits, so the lock check ran and passed at both levels.

::

    SIGNOFF PASS station_queue: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS readout_router: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 2168 s
    PASS  goals        3 of 3 items passed, 0 s

The final DEF of each level has the same checksum as in runs r14 and r15, so the layout is the one signed off there. The record check is not applicable in a ``--record`` run, which writes the figures instead. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Flat timing, flow's extraction, func and shift, slow and fast
     - PASS: setup +0.217 ns, hold +0.052 ns
   * - Flat timing on the sign-off command's extraction
     - PASS: setup +0.323 ns, hold +0.059 ns
   * - Clock insertion, flat, slow
     - PASS: ``core_clk`` 3.101 ns, skew 0.488 ns; ``rd_clk`` 2.529 ns, skew 0.353 ns; partitions 0.850 to 0.866 ns (``core_clk``) and 0.430 to 0.448 ns (``rd_clk``) from their ports, skew 0.141 and 0.051 ns; every SRAM clock pin within the skew limit with its domain's register leaves
   * - Trunk latency, slow
     - PASS: 16 gates within 1.5 ns, 1.064 to 1.227 ns on ``core_clk`` and 0.844 to 1.132 ns on ``rd_clk``
   * - Utilization and channels
     - PASS: partition 52.0%, channels 20 um, middle of the spine 43.8%
   * - Scan shift, both levels
     - PASS: 2 chains of the partition, 11 of the block, 256 bits through each
   * - Flops behind a regional gate
     - PASS: 97.2% (19,821 of 20,393)
   * - Four-state reset check, RTL and netlist
     - PASS
   * - Unit testbench of the clock control
     - PASS
   * - Gate activity bench, twelve runs
     - PASS
   * - Idle standard-cell power over full load
     - PASS: 3.5%, 4.978 of 141.186 mW
   * - Placed cells of the whole block
     - PASS: 97,081 placed standard cells (75,251 without buffers, delay cells and ties), 12 SRAMs; 26.1% over the estimate of 77,000, which is reported and not a bar
   * - Block timing views against flat timing
     - PASS: 18 arcs of 9 ports at three corners within 0.002 ns, tolerance 0.02 ns

Mutants and coverage
--------------------

The mutation check counts the runs of both benches here: the sign-off bench and the gate activity bench. The second catches the mutants that change only clock activity. At a release only the sign-off bench counts (run r18).

.. list-table::
   :header-rows: 1

   * - Level
     - General
     - Control
     - Sign-off bench alone
   * - top
     - 29 of 30
     - 19 of 20 (two proved equal and replaced)
     - 28 of 30, 19 of 20
   * - partition
     - 28 of 30
     - 20 of 20
     - 27 of 30, 19 of 20

Each survivor and its reason:

- top, ``u_xbar.busy`` stuck at 0 (``rtl/fanout_xbar.sv`` 166). The term cannot change the filter gate's enable: every push sets a live history key in the same edge and holds that gate open for 256 cycles, a lane FIFO entry leaves within 17, and the history is cleared early only when ``RUN`` rises, at least a register access after it fell (specification, Gate enables).
- top, the register port's request synchronizer not reset (``rtl/sync_2ff.sv`` 17, ``u_cfg_port.u_request_sync``). While the core side is in reset the synchronizer follows a request that is already 0, and the core side always leaves reset first.
- partition, ``read_pointer_landed`` not reset (``rtl/queue_reader.sv`` 165). The flop still loads the read pointer, which is 0 in reset, and the read gate runs through every read-side reset, which lasts at least one ``rd_clk`` edge. It is 0 after that edge, and nothing changes.
- partition, the last stage of chamber 3's write-pointer synchronizer not reset (``rtl/sync_2ff.sv`` 17). The two stages before it are reset and shift in 0 during the reset, so the first read after a reset still comes after edge 9, which the ``reset_rd`` run checks exactly.
- by the sign-off bench alone, also the enable of station 3's read gate held open (``rtl/clock_control.sv`` 405) and two mutants that hold the partition's ``busy`` at 1 (``rtl/station_queue.sv`` 126). These change only when a gate closes, never a port, and only the gate activity bench, whose probes reach inside the design, can see them.

Coverage is 100% of lines and branches at both levels (599 and 205 at the top, 139 and 51 in the partition), by the sign-off bench alone as well. The exclusion of the queue reader's spare refill, which no input can reach, leaves out 6 points at each level: its text also matches the covered ``if (in_flight)`` of the other arm.

Hold below 0.1 ns
-----------------

The flow repairs hold to 0.05 ns beyond the constraints' 0.05 ns hold uncertainty, and to 0.1 ns on paths into the SRAMs (``flow/readout_router/settings.tcl``, ``flow/station_queue/settings.tcl``). No run is negative, so nothing was changed.

The sign-off command's fast corner has five endpoints under +0.1 ns at the top, the same in func and shift, all on scan data pins (``SCD``) of the ``rd_clk`` port slices:

::

    0.059  u_slice3.port_req[12]/SCD  from u_clock_control.g_read_side[3].u_busy_sync.stage_q[1]/Q
    0.072  u_slice3.port_req[39]/SCD  from u_slice3.st_xoff[4]/Q
    0.087  u_slice1.st_xoff[4]/SCD    from u_slice1.port_valid/Q
    0.089  u_slice3.port_req[16]/SCD  from u_clock_control.g_read_side[3].u_busy_sync.stage_q[0]/Q
    0.095  u_slice1.port_req[1]/SCD   from u_clock_control.g_read_side[1].u_busy_sync.stage_q[1]/Q

In the partition one endpoint is under +0.1 ns: the scan data pin of ``g_stage[5].u_stage.entries[2][19]`` from ``scan_in[0]``, at +0.077 ns.

Flat timing with the flow's extraction gives 31 endpoints under +0.1 ns at the fast corner, listed by hand with ``find_timing_paths -path_delay min -slack_max 0.1`` in a session set up by ``scripts/flat_setup.tcl`` on this build. The worst is ``u_lane0.input_cand[30]`` from ``tf0_cand[30]`` at +0.052 ns. Twenty-five are lane input registers fed from the ``tf0_*`` and ``tf1_*`` pins (+0.052 to +0.099 ns), which the flat constraints time with a minimum input delay of 0. The rest are the five scan data pins above (+0.056 to +0.093 ns) and ``u_slice3.st_xoff[4]`` from ``st3_xoff[4]`` (+0.078 ns). This listing is not part of ``make``.
