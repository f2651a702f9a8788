Integration notes
=================

The readout request router is delivered as one hardened block with four instances of the hardened station queue partition inside. This page tells you what the hand-off holds, how each view is built, and what the clock trunk measures at each regional gate.

Hand-off views
--------------

Every view is rebuilt from the repository with ``make``, into ``build/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``readout_router``)
     - Partition (``station_queue``)
     - Target
   * - GDS
     - ``build/readout_router/final.gds``
     - ``build/station_queue/final.gds``
     - ``gds-readout_router``, ``gds-station_queue``
   * - Abstract LEF
     - 
     - ``build/station_queue/station_queue.lef``
     - ``views-station_queue``
   * - Liberty, slow, typical and fast
     - 
     - ``build/station_queue/station_queue_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``views-station_queue``
   * - Netlist
     - ``build/readout_router/final.v``
     - ``build/station_queue/final.v``
     - ``final-readout_router``, ``final-station_queue``
   * - Parasitics
     - ``build/readout_router/final.spef``
     - ``build/station_queue/final.spef``
     - the same
   * - Constraints
     - ``constraints/readout_router.sdc``
     - ``constraints/station_queue.sdc``, ``constraints/station_queue_views.sdc``
     - committed

Each Liberty view of the partition is written in a session that loads only its own corner, from constraints without the port drivers, so that the fast view carries fast clock-to-output times. The constraints select their mode with the Tcl or environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``).

The block's supply pins are its TopMetal2 straps, which run across the whole block. The partition's supply pins are its TopMetal1 straps, joined from TopMetal2 at the top. Signals route on Metal1 to Metal5 at both levels. The clock and ``rd_rst_n`` pins sit at the middle of their edges, ``core_clk`` west and ``rd_clk`` east. The candidate, neighbor, register-port and reset pins are on the west edge, and the station ports with ``rd_clk`` and ``rd_rst_n`` on the east edge.

Clock trunk
-----------

The ``core_clk`` trunk runs from its pin at the middle of the west edge to a root buffer in the spine, then north and south, and splits once more to the ten ``core_clk`` gates. The ``rd_clk`` trunk runs from the middle of the east edge along the east channel to the four station read gates. The neighbor clocks and ``cfg_clk`` have short trees beside their pins. Below each gate the tree balances the spine's leaves with each partition's clock port, whose own tree adds about 0.86 ns at the slow corner, and with the SRAM clock pins.

The table gives each regional gate's clock-pin latency from its block pin on the routed top (commit 5f653b2), as the trunk script measures it with extracted parasitics. The limit is 1.5 ns, and the plan was 1.2 ns.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``u_gate_filter``
     - ``core_clk``
     - 1.227
     - 0.498
   * - ``u_gate_lane0``
     - ``core_clk``
     - 1.099
     - 0.435
   * - ``u_gate_lane1``
     - ``core_clk``
     - 1.122
     - 0.440
   * - ``u_gate_lane2``
     - ``core_clk``
     - 1.065
     - 0.424
   * - ``u_gate_lane3``
     - ``core_clk``
     - 1.083
     - 0.427
   * - ``u_gate_nbre``
     - ``nbre_clk``
     - 0.460
     - 0.188
   * - ``u_gate_nbrw``
     - ``nbrw_clk``
     - 0.354
     - 0.143
   * - ``u_gate_rd0``
     - ``rd_clk``
     - 0.844
     - 0.337
   * - ``u_gate_rd1``
     - ``rd_clk``
     - 1.132
     - 0.449
   * - ``u_gate_rd2``
     - ``rd_clk``
     - 1.062
     - 0.419
   * - ``u_gate_rd3``
     - ``rd_clk``
     - 1.059
     - 0.417
   * - ``u_gate_regs``
     - ``core_clk``
     - 1.225
     - 0.497
   * - ``u_gate_station0``
     - ``core_clk``
     - 1.064
     - 0.423
   * - ``u_gate_station1``
     - ``core_clk``
     - 1.099
     - 0.434
   * - ``u_gate_station2``
     - ``core_clk``
     - 1.123
     - 0.440
   * - ``u_gate_station3``
     - ``core_clk``
     - 1.084
     - 0.428

Flat across the hierarchy, with each partition instance's own parasitics, the slow corner gives these insertion delays and skews on the same layout (commit 5f653b2). The planned values were 4.7 ns and 4.0 ns from the pins. The tree builder put a balancing buffer ahead of ``u_gate_filter``, ``u_gate_regs``, ``u_gate_nbre`` and ``u_gate_rd1`` to ``u_gate_rd3``, which is why those gates are later than their trunk branches alone, and the latest ``rd_clk`` leaf is a reset synchronizer flop that the tree balanced with the partitions' read-side leaves.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin to latest leaf
     - Limit
     - Skew
     - Limit
   * - ``core_clk``
     - 3.10 ns
     - 5.1 ns
     - 0.488 ns
     - 0.7 ns
   * - ``rd_clk``
     - 2.53 ns
     - 4.6 ns
     - 0.353 ns
     - 0.7 ns
   * - ``core_clk`` within a partition
     - 0.85 to 0.87 ns from its port
     - 2.7 ns
     - 0.141 ns
     - 0.5 ns

The trunk came out faster than planned, so the gates lead the latest leaves by about 2 ns rather than 3.5 ns. The enables therefore have more room than the plan allowed for.

Open items
----------

The block is not signed off. The partition passes its sign-off run. The top's open items, with their figures, are listed in ``signoff/pending``, and the README's table gives the state of every target.
