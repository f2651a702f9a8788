r33: reset repair, layouts and trial sign-off
=============================================

The reset repair of release 2.2 was built in the working build at 8 threads, each layout from synthesis to views in about two minutes. The partition's RTL did not change, and its rebuilt final DEF, GDS and views equal those of release 2.0 (``make partition-layouts-2.0``). Slack is the flow's final timing (slow corner setup in mode func, fast corner hold), and the sign-off figures come from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Change
     - Setup / hold
     - Result
   * - 1
     - 615aff9
     - repaired RTL and constraints, the top's flow of 2.0
     - +0.252 / +0.059 ns
     - ``--only slack,electrical`` passed (+0.274 / +0.073 ns), but 253 of the 473 signal pins had left their 2.1 places, since the pin placer follows the netlist
   * - 2
     - 006f979
     - every signal pin at its 2.1 place (``flow/readout_router/pin_places.tcl``)
     - +0.339 / +0.066 ns
     - all 473 pins at their 2.1 places, and the abstract differs from 2.1's only in antenna figures; the trial ``make signoff`` below ran on it
   * - 3
     - 5710fb6
     - the scan controls' cross-clock false paths only where the controls are free
     - +0.326 / +0.005 ns
     - the routed repair started no round, since its hold trigger was a negative slack
   * - 4
     - a97736c
     - the routed repair also starts for hold below its margin
     - +0.238 / +0.064 ns
     - one round; sign-off ``--only slack,exceptions,mutants,bench,coverage`` passed (+0.306 / +0.069 ns)

Trial sign-off
--------------

``make signoff`` on layout 2 stopped at the partition: its mutant check runs the gate activity bench on the RTL as the sign-off command reads it, with the partition flattened, so the reset probes found no queue SRAM to bind to and failed their own count (``expected eight queue SRAM write ports ... seen 4``). Every other partition check passed (29). The top's run, started by hand beside it, failed the same way (no register port left to bind to), on the exceptions check (a false path that matches no path while sign-off holds the scan controls constant) and on ``levels`` and ``record``, which read the failed partition report and the figures of 2.1. Commit de54875 binds each probe group in full or not at all and lets ``make gate-activity`` require every group; commit 5710fb6 limits the false paths to the sessions with free scan controls.

The clock control's unit bench then failed at power-up: the station gates miss one pulse while the new edge-aligned station reset is still unknown, and the bench had counted an unknown reset as in reset. It now counts such a cycle as neither. Its failing case, a wrong copy of the module, was made again from the repaired one.

What the repaired tests show
----------------------------

On the RTL of 2.1 (with the new bench, built from commit aed25a5):

- ``reset_core`` fails 7 of its 9 ``ID`` reads with ``cfg_rdata`` 0x00000000, for ``core_rst_n`` falling 30 ns or more after W.
- The access field probe fires in ``reset_cfg`` (``access_address changed to 0x0 ... before the core side performed the access taken ... with 0x2c``). It does not fire in ``lane_reset``, whose cuts reset the core side before W.
- The map SRAM pin probe and the queue write port probe fire in ``reset_core`` and ``lane_reset`` (``A_ADDR changed ... between core_clk edges``), and the FIFO pointer probe in ``reset_neighbor``. ``reset_rd`` passes, since a read-side reset reached the partition's core side through a synchronizer already.

On the repaired RTL every run passes, 15 of 15, with and without the probes. The scan hold check passes on every layout from 1 on, and fails on the old constraints (``scan-hold-cases``: ``func scan_en rd_clk: 2320 endpoints reachable, none timed``).

Not run here: timed gate-level simulation of a reset across an SRAM edge.
