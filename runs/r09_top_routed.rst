r09: top routed with the planned trunk
======================================

The top was taken from placement through the clock trunk, the tree below the gates, global and detailed routing, fill and the GDS merge with the four partitions (commit 829536c). The core_clk trunk reaches the ten core gates 1.05 to 1.22 ns after the block pin at the slow corner, against 1.5 ns, and the rd_clk trunk the four read gates at 0.79 to 0.80 ns. Global routing ended with 16 gcell edges over their adjusted capacity by 16 tracks, all with free tracks left, and 75 antenna diodes inserted; detailed routing left 0 violations and 0 antenna violations.

A run of the sign-off command's layout and timing checks on that layout (commit f4987bb) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, placement, antenna, grid, routing, macros
     - pass
   * - parasitics, corners, slack, clocks, electrical, constrained, exceptions
     - pass (setup +0.167 ns, hold +0.058 ns, clock skew 0.281 ns)
   * - crossings
     - fail: 2,323 crossings with no entry
   * - sdc
     - fail: in shift, the neighbor inputs were timed at the pin, ``[-1.181, 8.819] ns against the mean clock arrival``
   * - equiv, rtl
     - fail: ``8 of 1368 macro inputs differ``, the partitions' ``scan_in`` pins

The crossings were then listed by scheme, and the shift-mode neighbor delays set against the mean arrival; both checks pass on reruns (commit f07791f). The partitions' scan inputs remain: the stitching feeds them from the top's chains, which the RTL ties to the scan input ports. They stay in the pending list.

Flat timing of the routed top with its four routed partitions first failed, setup by 0.254 ns and hold by 0.865 ns, on the Gray read pointers crossing from rd_clk to core_clk inside each partition::

    Startpoint: u_station3/u_reader.read_gray[34]
    Endpoint: u_station3/g_writer[0].u_writer.g_read_sync[2].u_read_sync.stage_q[2]
              -0.254   slack (VIOLATED)

The partition's own constraints bound that crossing, which the top's constraints cannot see. With the bound read after the top's constraints, flat timing passes in both modes at both corners (setup +0.177 ns, hold +0.058 ns, commit d06da86).

DRC, LVS, power, IR drop and the gate-level runs of the top were not completed on this layout: a whole run started on an earlier GDS of the top spent over 50 minutes in the kit's extra DRC rules without finishing.
