Integration notes
=================

The readout request router is delivered as one hard macro, ``readout_router``, with four instances of the hardened station queue partition ``station_queue`` inside. You place it as a single block, feed it from the chip's TopMetal2 grid, and balance the chip's clock tree against the insertion delays given below. Revision 1.1 is release 1.0 with the chamber mask ECO on its routed top, and the section "Revision 1.1" says what that changes for you. Every other figure on this page comes from run r17 on commit 30f9ed2, at which release 1.0 was signed off, unless its table names another run.

Views
-----

You build every view from the repository with ``make handoff`` into ``build/``. None of them is committed, and the layout flow repeats exactly, so a rebuild at the same commit gives the same views.

.. list-table::
   :header-rows: 1

   * - View
     - Block (``readout_router``)
     - Partition (``station_queue``)
   * - GDS
     - ``build/readout_router/final.gds``
     - ``build/station_queue/final.gds``
   * - Abstract LEF
     - ``build/readout_router/readout_router.lef``
     - ``build/station_queue/station_queue.lef``
   * - Liberty, slow, typical and fast
     - ``build/readout_router/readout_router_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``build/station_queue/station_queue_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - Netlist
     - ``build/readout_router/final.v``
     - ``build/station_queue/final.v``
   * - Parasitics
     - ``build/readout_router/final.spef``
     - ``build/station_queue/final.spef``
   * - Constraints, modes ``func`` and ``shift``
     - ``build/readout_router/readout_router_func.sdc``, ``_shift.sdc``
     - ``build/station_queue/station_queue_func.sdc``, ``_shift.sdc``

The corners are slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V, −40 °C). The block's GDS holds the partitions' and the SRAMs' layouts, so you need no other GDS to stream out. The netlist instantiates ``station_queue`` four times and the SRAMs by their kit names.

Revision 1.1
~~~~~~~~~~~~

Release 1.1 was signed off at commit fe2e02f (runs r21 and r22), and the figures of this section come from run r21. ``make handoff`` builds the views of the revision 1.1 block into ``build/readout_router_eco1/`` under the same file names as those of 1.0 in ``build/readout_router/``: GDS, abstract, Liberty at three corners, netlist, parasitics and the plain constraints of both modes. The partition's views are those of 1.0, which the ECO did not touch.

What changes for you:

- Registers. ``CHAMBER_MASK`` at 0x28 + S (S = 0 to 3) is new, and ``ID`` reads 0x52520002. Slow control must write the masks again after every core-side reset. The interface specification, sections "Revisions" and "Lookup and filter", gives the rest.
- Timing views. Replace the block's Liberty views, netlist and parasitics with those of 1.1. Paths inside the block changed near the filter, the crossbar and the register file.
- Pins. Nothing changes at the pins. The 1.1 abstract equals the 1.0 abstract byte for byte, so outline, pins, obstructions and supply straps are those of 1.0.
- Clocks. The trunk and the regional gates are unchanged, and each gate's clock pin lies within 0.006 ns of its 1.0 latency at the slow corner and 0.002 ns at the fast one (run r21), so the insertion delays below hold for 1.1. Inside the block the latest ``core_clk`` leaf is 3.20 ns from the pin (1.0: 3.10 ns) and the domain's skew 0.590 ns (1.0: 0.488 ns), because the mask flops load the register region's leaves.
- Timing at the block's pins. The 1.1 views are written as in 1.0, one corner a session, from the ECO'd layout. Setup inside the block is +0.166 ns and hold +0.059 ns by the sign-off command (1.0: +0.395 and +0.059 ns).

Block abstract
~~~~~~~~~~~~~~

The abstract gives the outline, 473 signal pins on Metal3 with their antenna figures, and the supply pins ``VDD`` and ``VSS``, each 58 TopMetal2 straps. Metal1 to Metal5 and TopMetal1 are obstructed over the whole block. On TopMetal2 only the straps themselves are obstructed, so you can join them on that layer and route between them.

Block timing views
~~~~~~~~~~~~~~~~~~

Each timing view is written from the routed database with its extracted wires, in a session that loads only its own corner, so the fast view carries fast clock-to-output times. The slow and fast views read the wires at 1.12 and 0.88 times their extracted capacitance, and the four partitions come in by their own view of the same corner. The views model mode ``func``, with ``scan_en`` and ``test_mode`` held at 0, the block's clocks propagated through its built trees and no port drivers, and each library's comment says so.

Each view holds 955 timing groups:

- setup and hold of every data input against its own clock (``tf*`` on ``core_clk``, ``nbrw_*`` and ``nbre_*`` on their forwarded clocks, ``cfg_*`` on ``cfg_clk``, ``stN_ready`` and ``stN_xoff`` on ``rd_clk``, each scan input on its chain's clock)
- the latest and the earliest clock-to-output of every output against its own clock
- a recovery arc of each reset against the synchronizers of its own domain and of the domains that follow it, without a removal arc, because the constraints time no hold on the resets
- the minimum pulse width, minimum period and insertion delay of each clock pin

``scan_en`` and ``test_mode`` have no arcs. The arcs count from the block's clock pins and include its insertion delay, so at the slow corner the lane inputs must hold their data until about 2.15 ns after the ``core_clk`` edge at the pin (hold of ``tf1_valid``), and new data may arrive up to about 1.56 ns after the capturing edge (the negative setup of ``tf0_cand[0]``). Balance the chip's clock to the block against the insertion delays below, and these windows move with it.

Note that the setup and hold arcs already include the block's own 5% on-chip variation and no clock uncertainty, while the clock-to-output arcs include no on-chip variation. Time the block with your own derate on its cell delays and your own clock uncertainty. The capacitance that a view gives for an output is the block's wire to the pin, which your timer adds to the load outside.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views`` reads each view at 0.1 ns of slew on every input and 20 fF on every output, and times the same ports flat on the routed block with its four partitions and their parasitics. It applies 1.05 and 0.95 to the views' clock-to-output, as your derate would. It fails when a view lacks an arc or when a value differs by more than 0.02 ns, which is under half of the 0.05 ns hold margin that the layout repairs to. ``make compare-views-cases`` shows it failing on a slow view without the hold arc of ``tf0_valid``. Every compared arc agrees within 0.002 ns.

.. list-table:: Block views against flat timing, view / flat in ns (run r17)
   :header-rows: 1

   * - Port
     - Clock
     - Arc
     - Slow
     - Typical
     - Fast
   * - ``tf0_valid``
     - ``core_clk``
     - setup
     - 0.095 / 0.095
     - 0.012 / 0.012
     - -0.047 / -0.047
   * - ``tf0_valid``
     - ``core_clk``
     - hold
     - 1.980 / 1.980
     - 1.242 / 1.242
     - 0.843 / 0.843
   * - ``tf0_cand[0]``
     - ``core_clk``
     - setup
     - -1.558 / -1.558
     - -0.991 / -0.991
     - -0.674 / -0.674
   * - ``tf0_cand[0]``
     - ``core_clk``
     - hold
     - 2.101 / 2.101
     - 1.318 / 1.318
     - 0.893 / 0.893
   * - ``tf1_valid``
     - ``core_clk``
     - setup
     - -0.196 / -0.198
     - -0.128 / -0.129
     - -0.120 / -0.121
   * - ``tf1_valid``
     - ``core_clk``
     - hold
     - 2.153 / 2.153
     - 1.351 / 1.351
     - 0.918 / 0.918
   * - ``tf1_cand[39]``
     - ``core_clk``
     - setup
     - -1.539 / -1.538
     - -0.980 / -0.980
     - -0.668 / -0.668
   * - ``tf1_cand[39]``
     - ``core_clk``
     - hold
     - 2.094 / 2.094
     - 1.313 / 1.313
     - 0.889 / 0.889
   * - ``nbrw_valid``
     - ``nbrw_clk``
     - setup
     - 3.610 / 3.611
     - 2.196 / 2.197
     - 1.390 / 1.391
   * - ``nbrw_valid``
     - ``nbrw_clk``
     - hold
     - -1.013 / -1.013
     - -0.578 / -0.578
     - -0.367 / -0.366
   * - ``nbre_cand[0]``
     - ``nbre_clk``
     - setup
     - 1.795 / 1.796
     - 1.076 / 1.076
     - 0.685 / 0.686
   * - ``nbre_cand[0]``
     - ``nbre_clk``
     - hold
     - -1.199 / -1.199
     - -0.707 / -0.707
     - -0.453 / -0.453
   * - ``cfg_ack``
     - ``cfg_clk``
     - clock to output, latest
     - 1.481 / 1.481
     - 0.947 / 0.947
     - 0.635 / 0.634
   * - ``cfg_ack``
     - ``cfg_clk``
     - clock to output, earliest
     - 1.286 / 1.286
     - 0.815 / 0.815
     - 0.553 / 0.553
   * - ``st0_valid``
     - ``rd_clk``
     - clock to output, latest
     - 3.229 / 3.229
     - 2.046 / 2.046
     - 1.357 / 1.357
   * - ``st0_valid``
     - ``rd_clk``
     - clock to output, earliest
     - 2.856 / 2.856
     - 1.803 / 1.803
     - 1.206 / 1.206
   * - ``st3_req[39]``
     - ``rd_clk``
     - clock to output, latest
     - 3.140 / 3.139
     - 1.973 / 1.973
     - 1.302 / 1.302
   * - ``st3_req[39]``
     - ``rd_clk``
     - clock to output, earliest
     - 2.790 / 2.792
     - 1.748 / 1.748
     - 1.160 / 1.160

The comparison covers nine ports. None of their paths passes through a partition, because the station ports are registered in the top's port slices, so the partitions' views inside the block's views are not exercised by it. Both sides use the flow's extraction, not the sign-off command's.

Constraints
~~~~~~~~~~~

The constraint files in the table are plain SDC, one for each mode, which your timer reads as they stand. ``make handoff`` writes them from the source constraints, ``constraints/readout_router.sdc`` and ``constraints/station_queue.sdc``, read in each mode on the routed database with its parasitics. Every value is resolved to a number, and every exception keeps the comment that stands above it in the source. The first line of each file names its source, its mode and the scripts that wrote it. The source constraints remain the source. They take the mode from Tcl variables and the port budgets' reference from the sign-off command's own Tcl helper, which your timer does not have, so change them and run ``make handoff`` again rather than editing the plain files.

Each port delay counts from the clock's arrival at one register clock pin of the block (``-reference_pin``), the register nearest the mean arrival of its clock at both the slow and the fast corner, so time the block with its netlist and parasitics. A session that loads one corner alone, as the sign-off command's sessions do, picks the register nearest the mean at that corner instead. That register shares another part of the clock tree with each port's register, so the clock reconvergence credit changes as well. Timed that way, the worst slack of a clock differs from the plain files' by up to 0.026 ns (``rd_clk``), and the slack of a single port by up to 0.20 ns.

``make plain-sdc-check`` times each level in each mode at the slow and fast corners, once with the source and once with the plain constraints. It compares the worst setup and hold slack of every path group, input and output, and the count of unconstrained endpoints, and fails on a difference over 1 ps or on a constraint that the timer holds from only one of the two. ``make plain-sdc-check-cases`` shows it failing on a plain file with the output delay of ``busy`` 1 ns later and on one without the bound from ``rd_clk`` to ``core_clk``. On the release 1.0 layout every figure agrees exactly, and no endpoint is unconstrained.

Outline and pins
----------------

The block's die is 1,685.28 by 4,407.48 um (7,427,838 um²), with the origin at its south-west corner. The map SRAMs stand along the west edge, the spine fills the west 540 um, and the four partitions form a column east of it with ``u_station0`` at the north. The picture in the README shows this arrangement.

Every signal pin is a Metal3 pin on the west or the east edge. Signals inside the block use Metal1 to Metal5, so the abstract blocks those layers over the whole area. TopMetal1 carries the block's internal straps, and TopMetal2 its supply pins. You may route over the block on TopMetal1 only where the abstract leaves it free, and on TopMetal2 only along the block's own straps.

.. list-table:: Signal pins, Metal3 (positions are y in um from the south edge)
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``nbrw_cand``, ``nbrw_valid``, ``nbrw_clk``, ``nbrw_rst_n``
     - west
     - 3,852.7 to 3,887.9
   * - ``tf0_cand``, ``tf0_valid``
     - west
     - 2,394.4 to 2,760.7
   * - ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``
     - west
     - 2,156.7 to 2,393.6
   * - ``core_clk``
     - west
     - 2,202.9
   * - ``scan_en``, ``test_mode``, ``core_rst_n``
     - west
     - 2,012.2 to 2,111.3
   * - ``tf1_cand``, ``tf1_valid``
     - west
     - 1,630.0 to 2,011.4
   * - ``nbre_cand``, ``nbre_valid``, ``nbre_clk``, ``nbre_rst_n``
     - west
     - 517.9 to 553.1
   * - ``scan_in``, ``scan_out`` (7 chains each way)
     - west
     - 254.1 to 4,150.9
   * - ``st0_*``
     - east
     - 3,685.5 to 4,010.6
   * - ``st1_*``
     - east
     - 2,614.5 to 2,948.0
   * - ``rd_clk``, ``rd_rst_n``
     - east
     - 2,194.5 and 2,203.7
   * - ``st2_*``
     - east
     - 1,457.0 to 1,801.4
   * - ``st3_*``
     - east
     - 406.1 to 728.7
   * - ``scan_in``, ``scan_out`` (4 chains each way)
     - east
     - 264.2 to 3,567.1

The west edge carries 263 pins and the east edge 210. The abstract LEF gives each pin's exact shape.

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` at 1.2 V with ``VSS``. Its supply pins are horizontal TopMetal2 straps, 5 um wide at a pitch of 75.6 um in VDD and VSS pairs, running the whole width of the block. Join each of them to the chip's grid. The block's figures assume that every strap is held at the ideal supply.

.. list-table:: Static IR drop at the typical corner with the workload's switching
   :header-rows: 1

   * - Level
     - Worst drop
     - Limit
   * - Block, with its partitions
     - 0.100% (1.2 mV)
     - 1.5%
   * - Partition, fed at its TopMetal1 pins
     - 0.048% (0.58 mV)
     - 1.5%

Both figures assume ideal supplies at the level's own pins. The chip's drop down to the block's straps comes on top and is yours to budget.

Clocks
------

The five clocks are asynchronous to one another. Each enters at one pin and is buffered inside the block, so you deliver each to its pin only.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin
     - What it clocks
   * - ``core_clk``
     - 120.24 MHz
     - west, 2,202.9 um
     - lanes, filter, crossbar, registers, queue writes
   * - ``rd_clk``
     - 80.16 MHz
     - east, 2,203.7 um
     - queue reads and station ports
   * - ``nbrw_clk``
     - 80.16 MHz
     - west, 3,886.3 um
     - write side of the west neighbor FIFO
   * - ``nbre_clk``
     - 80.16 MHz
     - west, 519.5 um
     - write side of the east neighbor FIFO
   * - ``cfg_clk``
     - 20.04 MHz
     - west, 2,219.7 um
     - register port handshake

Insertion delay
~~~~~~~~~~~~~~~

The chip's clock tree must balance against these latencies, from the block pin to the earliest and the latest register or SRAM clock pin, with extracted parasitics of both levels (flat clock insertion of run r17). The limits are those of the specification, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, earliest to latest
     - Fast, earliest to latest
     - Limit, slow
   * - ``core_clk``
     - 2.613 to 3.101 ns
     - 1.083 to 1.312 ns
     - 5.1 ns, skew 0.7 ns
   * - ``rd_clk``
     - 2.176 to 2.529 ns
     - 0.918 to 1.088 ns
     - 4.6 ns, skew 0.7 ns
   * - ``nbrw_clk``
     - 1.111 to 1.143 ns
     - 0.470 to 0.512 ns
     -
   * - ``nbre_clk``
     - 1.344 to 1.429 ns
     - 0.562 to 0.622 ns
     -
   * - ``cfg_clk``
     - 0.798 to 0.805 ns
     - 0.346 to 0.351 ns
     -

Trunk
~~~~~

The ``core_clk`` trunk runs from its pin to a root buffer in the spine, then north and south, and splits once more to the ten ``core_clk`` gates. The ``rd_clk`` trunk runs from the middle of the east edge along the east channel to the four station read gates. The neighbor clocks and ``cfg_clk`` have short trees beside their pins. Below each gate, the tree balances the spine's leaves with each partition's clock port and with the SRAM clock pins. The tree builder put a balancing buffer ahead of ``u_gate_filter``, ``u_gate_regs``, ``u_gate_nbre`` and ``u_gate_rd1`` to ``u_gate_rd3``, which is why those gates are later than their trunk branches alone.

The tables give the measured latency at each regional gate beside the plan of the specification (section "Clock plan"), at each partition's clock ports, and at each of the twelve SRAMs' clock pins. They come from the trunk and flat clock insertion measurements of run r17, with extracted parasitics of both levels.

.. list-table:: Regional gate clock pins, latency from the block pin (limit 1.5 ns at the slow corner)
   :header-rows: 1

   * - Gate
     - Clock
     - Planned, slow (ns)
     - Slow (ns)
     - Fast (ns)
   * - ``u_gate_filter``
     - ``core_clk``
     - 1.200
     - 1.227
     - 0.498
   * - ``u_gate_lane0``
     - ``core_clk``
     - 1.200
     - 1.099
     - 0.435
   * - ``u_gate_lane1``
     - ``core_clk``
     - 1.200
     - 1.122
     - 0.440
   * - ``u_gate_lane2``
     - ``core_clk``
     - 1.200
     - 1.065
     - 0.424
   * - ``u_gate_lane3``
     - ``core_clk``
     - 1.200
     - 1.083
     - 0.427
   * - ``u_gate_nbre``
     - ``nbre_clk``
     - 1.200
     - 0.460
     - 0.188
   * - ``u_gate_nbrw``
     - ``nbrw_clk``
     - 1.200
     - 0.354
     - 0.143
   * - ``u_gate_rd0``
     - ``rd_clk``
     - 1.200
     - 0.844
     - 0.337
   * - ``u_gate_rd1``
     - ``rd_clk``
     - 1.200
     - 1.132
     - 0.449
   * - ``u_gate_rd2``
     - ``rd_clk``
     - 1.200
     - 1.062
     - 0.419
   * - ``u_gate_rd3``
     - ``rd_clk``
     - 1.200
     - 1.059
     - 0.417
   * - ``u_gate_regs``
     - ``core_clk``
     - 1.200
     - 1.225
     - 0.497
   * - ``u_gate_station0``
     - ``core_clk``
     - 1.200
     - 1.064
     - 0.423
   * - ``u_gate_station1``
     - ``core_clk``
     - 1.200
     - 1.099
     - 0.434
   * - ``u_gate_station2``
     - ``core_clk``
     - 1.200
     - 1.123
     - 0.440
   * - ``u_gate_station3``
     - ``core_clk``
     - 1.200
     - 1.084
     - 0.428

.. list-table:: Partition clock ports: arrival at the port, then port to latest leaf and skew among the partition's leaves (limits 2.7 and 0.5 ns)
   :header-rows: 1

   * - Instance
     - Clock
     - Slow: port, to leaf, skew (ns)
     - Fast: port, to leaf, skew (ns)
   * - ``u_station0``
     - ``core_clk``
     - 1.966, 0.850, 0.141
     - 0.805, 0.354, 0.070
   * - ``u_station1``
     - ``core_clk``
     - 2.010, 0.866, 0.141
     - 0.812, 0.359, 0.070
   * - ``u_station2``
     - ``core_clk``
     - 2.048, 0.850, 0.141
     - 0.829, 0.355, 0.070
   * - ``u_station3``
     - ``core_clk``
     - 1.904, 0.850, 0.141
     - 0.798, 0.355, 0.070
   * - ``u_station0``
     - ``rd_clk``
     - 1.796, 0.430, 0.051
     - 0.763, 0.181, 0.026
   * - ``u_station1``
     - ``rd_clk``
     - 1.990, 0.431, 0.051
     - 0.813, 0.179, 0.026
   * - ``u_station2``
     - ``rd_clk``
     - 1.912, 0.431, 0.051
     - 0.781, 0.179, 0.026
   * - ``u_station3``
     - ``rd_clk``
     - 2.009, 0.448, 0.051
     - 0.818, 0.183, 0.026

.. list-table:: SRAM clock pins: arrival from the block pin, and offset from the median register leaf of the domain
   :header-rows: 1

   * - SRAM clock pin
     - Clock
     - Slow (ns)
     - Fast (ns)
   * - ``u_lane0.u_map_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.833 (-0.009)
     - 1.183 (+0.023)
   * - ``u_lane1.u_map_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.987 (+0.145)
     - 1.233 (+0.073)
   * - ``u_lane2.u_map_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.685 (-0.157)
     - 1.137 (-0.022)
   * - ``u_lane3.u_map_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.788 (-0.054)
     - 1.152 (-0.008)
   * - ``u_station0/g_writer[0].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.674 (-0.168)
     - 1.089 (-0.070)
   * - ``u_station0/g_writer[0].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 2.176 (-0.227)
     - 0.918 (-0.067)
   * - ``u_station0/g_writer[1].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.690 (-0.152)
     - 1.094 (-0.065)
   * - ``u_station0/g_writer[1].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 2.199 (-0.204)
     - 0.929 (-0.056)
   * - ``u_station1/g_writer[0].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.734 (-0.108)
     - 1.100 (-0.059)
   * - ``u_station1/g_writer[0].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 2.371 (-0.033)
     - 0.966 (-0.019)
   * - ``u_station1/g_writer[1].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.750 (-0.092)
     - 1.106 (-0.054)
   * - ``u_station1/g_writer[1].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 2.394 (-0.010)
     - 0.977 (-0.007)
   * - ``u_station2/g_writer[0].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.757 (-0.085)
     - 1.113 (-0.047)
   * - ``u_station2/g_writer[0].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 2.293 (-0.111)
     - 0.933 (-0.052)
   * - ``u_station2/g_writer[1].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.772 (-0.070)
     - 1.118 (-0.041)
   * - ``u_station2/g_writer[1].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 2.315 (-0.088)
     - 0.945 (-0.040)
   * - ``u_station3/g_writer[0].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.613 (-0.229)
     - 1.083 (-0.077)
   * - ``u_station3/g_writer[0].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 2.406 (+0.003)
     - 0.974 (-0.011)
   * - ``u_station3/g_writer[1].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.629 (-0.213)
     - 1.088 (-0.071)
   * - ``u_station3/g_writer[1].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 2.429 (+0.025)
     - 0.986 (+0.001)

The trunk came out faster than planned, so the ``core_clk`` gates lead the latest leaves by about 1.9 ns at the slow corner rather than the planned 3.5 ns, which leaves the gate enables more time than the plan allowed for. No SRAM clock pin is more than 0.23 ns ahead of the median register leaf of its domain, or more than 0.15 ns behind it, at the slow corner.

Port timing
-----------

Every input and output is registered by the block's own flops right behind the pin, so each port needs only its budget at the pin. The budgets below are those that the block was closed against, with each input driven by ``sg13g2_buf_4`` and each pin loaded with 20 fF. The Liberty views give the exact setup, hold and clock-to-output at each corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - What the block needs in ``func``
   * - ``tf0_*``, ``tf1_*``
     - ``core_clk``
     - arrival at most 3.7 ns after the clock at its pin, and not before it
   * - ``nbrw_*``, ``nbre_*``
     - the neighbor's forwarded clock, at the pin
     - arrival 1.0 to 6.2 ns after that clock's edge at the block pin
   * - ``cfg_*``
     - ``cfg_clk``
     - input and output 20 ns each
   * - ``stN_req``, ``stN_valid``
     - ``rd_clk``
     - valid at the pin within 7.475 ns of the clock (output budget 5.0 ns)
   * - ``stN_ready``, ``stN_xoff``
     - ``rd_clk``
     - arrival at most 6.0 ns after the clock
   * - ``scan_*``, ``test_mode``
     - shift clocks
     - a fifth of the period, in any mode
   * - resets
     - their own clock
     - asynchronous; each is synchronized inside the block

The neighbor inputs are timed against their own forwarded clocks at the pin, because each neighbor sends its clock with its data. Keep the forwarded clock and its data matched to within the budget in the chip's routing.

Resets
------

Each of the five domains has its own active-low reset (``core_rst_n``, ``rd_rst_n``, ``nbrw_rst_n``, ``nbre_rst_n``, ``cfg_rst_n``), asynchronous at the pin. At power-up, run every clock, hold every reset low for at least 200 ns, and release them in any order. A domain leaves reset on the second rising edge of its clock after its pin rises, and a port accepts from the third edge of its clock after the last reset pin that holds it, or one edge later in silicon.

A domain can be reset alone while the others run. The interface, section "Clocks and resets", gives each reset's effect at the ports. In short:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - every register, lane, filter and crossbar state; every queue and FIFO is emptied; the map SRAM contents are kept
   * - ``rd_rst_n``
     - every station queue and staging FIFO is emptied, ``stN_valid`` falls at once; lanes and lane FIFOs keep their requests
   * - ``nbrw_rst_n``, ``nbre_rst_n``
     - that neighbor FIFO is emptied; the rest keeps running
   * - ``cfg_rst_n``
     - the register port handshake is cleared; the registers keep their values

With ``test_mode`` at 1 the reset synchronizers are bypassed, and the reset pins control every flop directly.

Scan
----

The block has 11 scan chains. Each chain holds the flops of one clock, and the four ``core_clk`` and four ``rd_clk`` chains each pass through one partition.

.. list-table:: Chain lengths of run r17
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Pins
   * - 0 to 3
     - ``core_clk``
     - 4,304 or 4,305 each (3,501 inside the partition)
     - ``scan_in[0:3]``, ``scan_out[0:3]``
   * - 4 to 7
     - ``rd_clk``
     - 579 each (479 inside the partition)
     - ``scan_in[4:7]``, ``scan_out[4:7]``
   * - 8
     - ``nbrw_clk``
     - 389
     - ``scan_in[8]``, ``scan_out[8]``
   * - 9
     - ``nbre_clk``
     - 389
     - ``scan_in[9]``, ``scan_out[9]``
   * - 10
     - ``cfg_clk``
     - 81
     - ``scan_in[10]``, ``scan_out[10]``

To shift, set ``test_mode`` and ``scan_en`` to 1 and run every clock at up to 20 MHz. ``scan_en`` holds every regional clock gate open, and ``test_mode`` passes the reset pins straight to the flops, so hold the resets high while you shift. A chain's first bit appears at its ``scan_out`` after as many shift clocks as the chain is long. The project's scan shift simulation (``make scan-shift-readout_router``) shifts 256 pattern bits through every chain of the routed netlist and found every bit in place at run r17. No test patterns are delivered with the block.

Power
-----

.. list-table:: Power at the typical corner, standard cells and SRAMs of the block with its four partitions
   :header-rows: 1

   * - Window
     - Power
   * - Workload run, every queue loaded
     - 101.6 mW
   * - Standard cells at full load
     - 141.19 mW (block 29.96 mW, each partition 27.81 mW)
   * - Standard cells while idle, every gate closed
     - 4.98 mW (3.5% of full load, limit 15%)

The idle share is the idle standard-cell power over the full-load standard-cell power (limit 15%). The figures come from zero-delay simulation, so glitch power is not included.

What the chip must add
----------------------

The block is delivered without metal fill, and its DRC run did not check metal density. Fill the block's area with the chip's fill, to the kit's density rules, and check density on the whole chip. The block's IR drop assumes ideal supplies at its TopMetal2 straps, so the chip's grid and its own drop are yours. The block has no pads, no seal ring and no ESD structures. Antenna rules were checked on the block's GDS, but wires that you route to its pins must meet them on the chip.
