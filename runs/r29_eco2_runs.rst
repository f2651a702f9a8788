r29: ECO runs of revision 2.1
=============================

The ECO stage (``make eco2``, ``flow/readout_router/eco2.tcl``) was run 19 times on the routed 2.0 top of run r27, each on the work tree that led to commit fa7e6a9, in a folder of its own under ``build/`` (``ECO=build/eco2_tryN``) and at 8 threads. The routes repeat exactly at that count: trial 17 gave the same DEF as trial 4. Trials 1 to 4 found a first mapping, trials 5 to 18 tried to keep the ECO's wiring off Metal4 and Metal5, and trial 19 is the final mapping, which ``make final-eco2`` then rebuilt in ``build/readout_router_eco2``. Slack is that of the stage's own timing: setup at the slow corner in mode func and on the reset bypass, hold at the fast corner with the scan controls free. The nets counted are those whose pins or wiring differ from 2.0 in the final DEF (``scripts/eco_layers.py``).

Finding the mapping
-------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - first mapping, each gate in the cluster with the least total wire
     - stopped: the search for the register gate's leaves followed buffers only, and the tree is built of inverters and balancing delay cells
   * - 2
     - leaves followed through every single-input cell
     - routed clean, setup -1.256 ns: result bit 3's multiplexer sat 500 um away at cluster 24, so the old D input drove 1 mm of wire, and lane 3's NOR2 drove 1.1 mm; one fanout fault, the scan enable net taken without looking at its load
   * - 3
     - read-back next to the result flops (a multiplexer for bits 0 to 2, an OR for bit 3), lane 3 through a NAND2 and three repeaters, scan enable and reset each from the nearest tree net with room
     - setup -0.633 ns: three lane gates took ``RUN`` straight from its flop, whose output then took 1.44 ns
   * - 4
     - lanes 1 and 2 take ``RUN`` from the two buffers that fed lanes 0 and 3 in 2.0
     - routed clean in one call, setup +0.001 ns, hold +0.080 ns; 222 nets changed, 43 of them on Metal4 and 19 on Metal5
   * - 19
     - the decodes take buffered copies of the address terms and the address flops' second outputs, and both gates on the capture net sit beside its driver
     - routed clean in one call, setup +0.296 ns and hold +0.080 ns as in 2.0; 258 nets changed, 59 on Metal4 and 28 on Metal5

In trial 4 the block's worst setup path, the register port's read of ``result[11]``, had lost 0.9 ns. Its path runs through ``_18927_`` (a NOR4 whose output also fed the new decode of 0x00, 125 um away) and ``_19162_`` (the NOR2 that drives the capture net, which now also fed two NAND2 gates, one 150 um away). Trial 19 takes those decodes from ``net29282``, ``net29285`` and ``net33949``, the buffered copies, and from the address flops' second outputs, and puts both NAND2 gates on the capture net within 20 um of its driver.

Keeping the wiring off the upper metals
---------------------------------------

The aim was to change only Metal1 to Metal3 and their vias. The changed nets are routed on Metal1 to Metal3, but three causes put shapes on Metal4 and Metal5 all the same. The nets that the ECO joins lose their old wires, and 15 of them reached Metal4 in 2.0. The router moves wired neighbours aside, on any layer. And it restarts widely once violations are left.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 5
     - every other wired net held fixed while routing
     - 12 violations left at the pins of the spares in clusters 20, 22 and 23, where fixed wires left no way in; extraction refused the layout
   * - 6
     - nets reaching Metal4 held fixed, and nets that only gained a pin keep their wires
     - 20 violations: the kept nets were held too and stayed open at their new pins
   * - 7
     - started beside trial 8 in the same tree
     - lost: the two runs wrote the same content stamp at once
   * - 8
     - nothing held, nets that only gained a pin keep their wires
     - 5,900 violations after 8 iterations, stopped
   * - 9
     - nets reaching Metal4 held fixed, except within 5 um of a used spare
     - 5 to 7 violations left near lane 3's repeaters in the filter's area, stopped after 10 minutes
   * - 10
     - nets reaching Metal4 held fixed, except along the changed nets' global routes (3,058 freed)
     - up to 17,000 violations, stopped
   * - 11
     - trial 9, then one call with every net free
     - clean, but the free call restarted over the spine: 1,517 nets changed, 193 on Metal4, setup -0.006 ns and two capacitance faults
   * - 12, 13
     - trial 9, then rounds that free the held nets near each violation
     - stopped: an iteration limit does not bound a call that restarts
   * - 14
     - the same rounds with a time limit per call
     - clean after one round, but 1,616 nets changed, 201 on Metal4, setup -0.014 ns
   * - 15
     - trial 9 with lane 3's repeaters in the east column
     - clean with the upper nets held, but 571 nets changed, 101 on Metal4
   * - 16
     - trial 15's mapping with every net free, as in trial 4
     - 310 nets changed, 68 on Metal4, and an antenna violation on a clock net that the router had moved
   * - 17
     - trial 4 again
     - the same DEF as trial 4
   * - 18
     - clock leaves, reset and scan enable nets without wiring above Metal3 preferred, 300 um of weight
     - 52 nets on Metal4 and 15 on Metal5, but one flop's clock pin 423 um from its leaf's centre; not taken

Holding the upper nets and letting the router mend the rest made things worse in every variant, because a call that starts with violations restarts over a wide area. The router's own ordering, with every wired net routed first and giving way last, gave the fewest changes. Metal4, Metal5, Via3 and Via4 therefore change on 59 and 28 nets in the final layout. TopMetal1, TopMetal2, their vias and the grid do not change. The aim of Metal1 to Metal3 alone is not met, and it is listed as open in the README.

Final ECO
---------

``make final-eco2`` rebuilt trial 19 in ``build/readout_router_eco2`` (the stage's log is ``logs/13_eco2.log``), and the 2.0 final stage, GDS merge and views ran on it. The stage found 31 leaves below the register gate and hung the flops on ``clknet_leaf_0``, ``18``, ``29`` and ``19``, 77 to 169 um from each leaf's centre, each leaf with seven sinks before. The flops were stitched into the ``core_clk`` chain after ``u_reg_file.map_write_data[60]`` and before ``u_reg_file.map_write_data[56]``.

.. list-table:: Through the used spares, mode func (``reports/eco2_plan.txt`` and ``eco2_routed.txt``)
   :header-rows: 1

   * - Path
     - Planned setup / hold (ns)
     - Routed setup / hold (ns)
   * - Register bit 3 to its lane gate and read-back
     - 1.51 / 0.197
     - 0.681 / 0.198
   * - Lane 3 gate and repeaters
     - 1.42 / 0.785
     - 0.462 / 0.827
   * - Result bit 2 read-back
     - 1.91 / 0.389
     - 0.855 / 0.391
   * - Result bit 3 read-back
     - 2.10 / 0.380
     - 1.117 / 0.366
   * - Lane 2 gate
     - 1.56 / 0.388
     - 0.968 / 0.358
   * - Worst of all the others
     - 2.78 / 0.287
     - 1.743 / 0.288

Routing took one call with no violation and no antenna violation, and the stage's timing gave setup +0.296 ns and hold +0.080 ns with no slew, capacitance or fanout fault, the same worst figures as 2.0.

Before and after
----------------

``make eco2-endpoints`` times 2.0 and the ECO at both corners in both modes and lists the 20 worst setup and hold endpoints side by side (``reports/endpoints.txt``). On trial 4's layout it showed the register port's result flops at the top of the setup list, at +0.001 to +0.29 ns against 2.0's +0.91 ns, which led to trial 19. The comparison for the released layout is in r30.
