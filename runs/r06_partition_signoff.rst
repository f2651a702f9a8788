r06: first full sign-off of the partition
=========================================

The routed partition (commit 8859901 with the back-end stages) went through one whole sign-off run in 22 minutes, 1,338 s of it in DRC and 456 s in LVS. The verdict was SIGNOFF FAIL. Twenty-one checks passed, among them drc (0 markers), lvs, routing, antenna, slack, clocks, electrical, equiv, rtl, grid, macros, placement and sdc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow / typical / fast
     - +0.333 / +0.853 / +0.975 ns
   * - Hold slack, slow / typical / fast
     - +0.323 / +0.173 / +0.086 ns
   * - Clock latency, ``core_clk`` slow
     - 0.963 ns (limit 2.7)
   * - Clock skew
     - 0.062 ns (limit 0.5)
   * - Utilization, final
     - 52.3%

The failures and their causes::

    bench, coverage, mutants, gatesim, power, ir:
        %Error-MODMISSING: rtl/map_ram.sv:20:3: Cannot find file containing module:
        'RM_IHPSG13_1P_512x64_c2_bm_bist'
    crossings: 128 crossings with no [[crossing]] entry:
        g_writer[1].u_writer.write_gray[31] (core_clk) to u_reader.g_write_sync[7]...
    record: runs/signoff.csv has no row for station_queue

The partition is tested where it stands, inside the top's testbench, so its configuration needs the map SRAM's entry too. The configuration now has it and a crossing entry for the Gray-coded queue pointers. Power and IR drop were not measured in this run, since they need the bench. The record is written once the whole run passes the function checks.

A first timing-only run had failed electrical on ``rd_rst_n``, where repair after the tree had put a flop's reset pin straight on the port net. The tree stage now keeps the port nets out of repair, and the rerun passed.
