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

The table gives each regional gate's clock-pin latency from its block pin on the routed top (commit d06da86), as the trunk script measures it with extracted parasitics. The limit is 1.5 ns, and the plan was 1.2 ns.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``u_gate_filter``
     - ``core_clk``
     - 1.219
     - 0.495
   * - ``u_gate_lane0``
     - ``core_clk``
     - 1.081
     - 0.427
   * - ``u_gate_lane1``
     - ``core_clk``
     - 1.085
     - 0.429
   * - ``u_gate_lane2``
     - ``core_clk``
     - 1.051
     - 0.417
   * - ``u_gate_lane3``
     - ``core_clk``
     - 1.055
     - 0.419
   * - ``u_gate_nbre``
     - ``nbre_clk``
     - 0.343
     - 0.139
   * - ``u_gate_nbrw``
     - ``nbrw_clk``
     - 0.367
     - 0.148
   * - ``u_gate_rd0``
     - ``rd_clk``
     - 0.790
     - 0.318
   * - ``u_gate_rd1``
     - ``rd_clk``
     - 0.790
     - 0.317
   * - ``u_gate_rd2``
     - ``rd_clk``
     - 0.799
     - 0.319
   * - ``u_gate_rd3``
     - ``rd_clk``
     - 0.799
     - 0.319
   * - ``u_gate_regs``
     - ``core_clk``
     - 1.222
     - 0.496
   * - ``u_gate_station0``
     - ``core_clk``
     - 1.052
     - 0.418
   * - ``u_gate_station1``
     - ``core_clk``
     - 1.082
     - 0.428
   * - ``u_gate_station2``
     - ``core_clk``
     - 1.084
     - 0.428
   * - ``u_gate_station3``
     - ``core_clk``
     - 1.055
     - 0.419

Flat across the hierarchy, with each partition instance's own parasitics, the slow corner gives these insertion delays and skews. The planned values were 4.7 ns and 4.0 ns from the pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin to latest leaf
     - Limit
     - Skew
     - Limit
   * - ``core_clk``
     - 2.96 ns
     - 5.1 ns
     - 0.396 ns
     - 0.7 ns
   * - ``rd_clk``
     - 1.87 ns
     - 4.6 ns
     - 0.321 ns
     - 0.7 ns
   * - ``core_clk`` within a partition
     - 0.86 ns from its port
     - 2.7 ns
     - 0.141 ns
     - 0.5 ns

The trunk came out faster than planned, so the gates lead the leaves by about 1.9 ns rather than 3.5 ns. The enables therefore have more room than the plan allowed for.

Open items
----------

The block is not signed off. The partition passes its sign-off run. The top's open items, with their figures, are listed in ``signoff/pending``, and the README's table gives the state of every target.
