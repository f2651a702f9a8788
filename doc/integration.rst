Integration notes
=================

The readout request router is delivered as one hard macro, ``readout_router``, with four instances of the hardened station queue partition ``station_queue`` inside. You place it as a single block, feed it from the chip's TopMetal2 grid, and balance the chip's clock tree against the insertion delays given below. This page describes release 2.2, built and signed off by run r34 at commit 6c1648f, with the figures of release 2.0 (run r27, commit cf4dde9) where 2.2 keeps its design. The section "Release 2.2" says what changes for you against 2.1 and gives the figures of 2.2 that differ, the section "Revision 2.1" what 2.1 changed against 2.0, and the section "Revision 2.0" what 2.0 changed against release 1.1. Every other figure on this page was measured on the layouts of run r27 unless its table or sentence names another run.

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

Release 2.2
~~~~~~~~~~~

Release 2.2 repairs the reset handling of 2.1 (release notes, "Release 2.2", and design review, N1 to N6). Its function, registers and ports are those of 2.1, ``ID`` (0x52520003) included, and the top is laid out anew from the RTL. Its views are built into ``build/readout_router/`` under the names of the table above, and the partition's views are those of 2.0, unchanged.

What changes for you:

- Resets. A write that ``cfg_rst_n`` cuts off leaves the addressed register old or new and no other register changed, so slow control no longer has to write every RW register again after a ``cfg_rst_n``. A read acknowledged after ``core_rst_n`` falls returns the register's value. A map write that ``core_rst_n`` cuts off leaves only its own entry in doubt (interface specification, "Clocks and resets").
- Timing views, netlist, parasitics and GDS. Replace every view of the block with those of 2.2. Time the ports again against them, and balance the chip's clock tree again against the insertion delays of run r34 (``core_clk`` reaches its latest leaf at 3.43 ns and ``rd_clk`` at 1.90 ns at the slow corner, with flat skews of 0.563 and 0.172 ns, and the partitions' clock ports at 2.02 to 2.18 ns and 1.19 to 1.27 ns).
- Scan. ``scan_en`` and ``test_mode`` are now timed against every chain clock, a fifth of its period each, and the block's hold from them into every clock's flops is repaired (``make scan-hold-readout_router``).

What stays as in 2.1:

- The outline, every signal pin's place, layer and size, and the supply straps. The abstract differs from 2.1's only in the pins' antenna figures.
- The partition, its GDS and its views, compared by checksum with those of 2.0.

Revision 2.1
~~~~~~~~~~~~

Revision 2.1 is release 2.0 with one register added in metal on the spare cells that 2.0 placed (specification, section "Revision 2.1: lane disable"). Its views are built into ``build/readout_router_eco2/`` under the same names as those of the table above, and the partition's views are those of 2.0, unchanged.

What changes for you:

- Register map. ``LANE_DISABLE`` at 0x2C takes a lane out of service, and ``ID`` reads 0x52520003. With ``LANE_DISABLE`` at 0, its reset value, the block behaves as 2.0. Slow control must write it again after every core-side reset, with the chamber masks (interface specification, sections "Registers" and "Lookup and filter").
- Timing views. Replace the block's Liberty views, netlist and parasitics with those of 2.1. The ports' arcs differ from 2.0's by up to 0.064 ns at the slow corner and 0.021 ns at the fast corner: most at ``cfg_addr[2]``, whose flop drives two of the ECO's gates, then ``tf1_cand[36]`` and ``tf0_cand[15]`` (0.042 and 0.037 ns), whose wires the router moved, and a few picoseconds elsewhere. Time the ports again against the 2.1 views. The insertion delays are those of 2.0 (run r32).

What stays as in 2.0:

- The outline, the pins, their positions and layers, and the supply straps. The abstract LEF of 2.1 is the same file as that of 2.0, byte for byte.
- The cells and their places, the base layers, TopMetal1, TopMetal2 and the power grid. The ECO changed wires and vias on Metal1 to Metal5 only.
- The partition, its GDS and its views, compared by checksum with those of 2.0.

Revision 2.0
~~~~~~~~~~~~

Revision 2.0 has the function of release 1.1. The pin names, their edges and the register map, ``ID`` (0x52520002) included, are unchanged, so neither slow control nor the chip's netlist changes. Inside the block, each staging entry, lane FIFO slot and neighbor FIFO entry is now clocked through a clock gate of its own below its regional gate, which cuts the block's power at full load. These gates are not visible at the pins, and ``scan_en`` holds them open as it holds the regional gates. Revision 2.0 is a new hard macro, though, and it is not a drop-in replacement for the 1.1 footprint.

What changes for you:

- Outline. The die is 1,615.20 by 4,286.52 um (1.1: 1,685.28 by 4,407.48 um), because each partition shrank to 1,054.56 by 1,050.84 um (1.1: 1,084.8 by 1,081.08 um) and the spine to 500 um (1.1: 540 um). The arrangement of SRAMs, spine and partitions is that of 1.1.
- Pins. Every pin keeps its name, its edge and its layer, and the pins keep release 1.1's order along each edge (on the west edge from the south ``nbre_*``, ``tf1_*``, the control, clock and register port pins, ``tf0_*`` and ``nbrw_*``, on the east edge ``st3_*`` to ``st0_*``; within each interface pin by pin as in 1.1). Only the ``nbre_*`` pins, ``scan_in[7]`` and ``scan_in[9]``, near the south edge, keep their 1.1 positions, and every other position has moved with the new outline. Route to the 2.0 abstract, whose positions the section "Outline and pins" gives.
- Supply straps. The block has 57 ``VDD`` and 57 ``VSS`` straps (1.1: 58 of each), at the same width, pitch and offset from the south edge as in 1.1.
- Timing views. Replace every view of the table above. Port timing has moved. At the slow corner the setup of ``tf0_valid`` is now +0.242 ns (1.1: +0.094 ns) and that of ``tf1_valid`` 0.000 ns (1.1: -0.197 ns), so time the ports again against the budgets under "Port timing".
- Insertion delays. Balance the chip's clock tree again against the table under "Insertion delay". At the slow corner ``rd_clk`` now reaches its leaves about 0.5 ns earlier than in 1.1, ``nbrw_clk`` about 0.4 ns later and ``nbre_clk`` about 0.2 ns later. ``core_clk`` reaches its earliest leaf about 0.06 ns and its latest about 0.10 ns earlier.
- Power. In the workload run the block with its partitions and SRAMs takes 50.5 mW at the typical corner (1.1: 101.7 mW, run r21), and its standard-cell power at full load is lower, as the section "Power" gives.

Flat timing of the routed block with its four partitions (``make flat-timing-readout_router``), on the flow's extraction, meets setup by +0.263 ns at the slow corner and hold by +0.086 ns at the fast corner in mode ``func``.

Release 1.1 was signed off at commit fe2e02f (runs r21 and r22). It was release 1.0 with the chamber mask ECO on the routed top, and its abstract equalled that of 1.0 byte for byte, so its outline, pins, straps and insertion delays were those of 1.0. It added the chamber mask registers (``CHAMBER_MASK`` at 0x28 + S, S = 0 to 3) and changed ``ID`` to 0x52520002, both of which release 2.0 keeps. If you come from release 1.0, slow control must therefore also write the masks again after every core-side reset, as the interface specification gives in sections "Revisions" and "Lookup and filter". ``make release-build-1.1`` rebuilds its layouts and views from that commit into ``build/releases/1.1/build/readout_router_eco1/`` if you need them again.

Block abstract
~~~~~~~~~~~~~~

The abstract of run r27 gives the outline, 473 signal pins on Metal3 with their antenna figures, and the supply pins ``VDD`` and ``VSS``, each 57 TopMetal2 straps. Metal1 to Metal5 and TopMetal1 are obstructed over the whole block. On TopMetal2 only the straps themselves are obstructed, so you can join them on that layer and route between them.

Block timing views
~~~~~~~~~~~~~~~~~~

Each timing view is written from the routed database with its extracted wires, in a session that loads only its own corner, so the fast view carries fast clock-to-output times. The slow and fast views read the wires at 1.12 and 0.88 times their extracted capacitance, and the four partitions come in by their own view of the same corner. The views model mode ``func``, with ``scan_en`` and ``test_mode`` held at 0, the block's clocks propagated through its built trees and no port drivers, and each library's comment says so.

Each view of run r27 holds 955 timing groups:

- setup and hold of every data input against its own clock (``tf*`` on ``core_clk``, ``nbrw_*`` and ``nbre_*`` on their forwarded clocks, ``cfg_*`` on ``cfg_clk``, ``stN_ready`` and ``stN_xoff`` on ``rd_clk``, each scan input on its chain's clock)
- the latest and the earliest clock-to-output of every output against its own clock
- a recovery arc of each reset against the synchronizers of its own domain and of the domains that follow it, without a removal arc, because the constraints time no hold on the resets
- the minimum pulse width, minimum period and insertion delay of each clock pin

``scan_en`` and ``test_mode`` have no arcs. The arcs count from the block's clock pins and include its insertion delay. Read at 0.1 ns of slew, the slow view asks the lane inputs to hold their data until about 2.16 ns after the ``core_clk`` edge at the pin (the hold of ``tf0_cand[25]``) and to be stable 0.24 ns before it (the setup of ``tf0_valid``), while a candidate bit may arrive up to about 1.66 ns after the capturing edge (the negative setup of ``tf0_cand[25]``). Balance the chip's clock to the block against the insertion delays below, and these windows move with it.

Note that the setup and hold arcs already include the block's own 5% on-chip variation and no clock uncertainty, while the clock-to-output arcs include no on-chip variation. Time the block with your own derate on its cell delays and your own clock uncertainty. The capacitance that a view gives for an output is the block's wire to the pin, which your timer adds to the load outside.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views`` reads each view at 0.1 ns of slew on every input and 20 fF on every output, and times the same ports flat on the routed block with its four partitions and their parasitics. It applies 1.05 and 0.95 to the views' clock-to-output, as your derate would. It fails when a view lacks an arc or when a value differs by more than 0.02 ns, which is under half of the 0.05 ns hold margin that the layout repairs to, and when no compared path passes through one of the four partitions. ``make compare-views-cases`` shows it failing on a slow view without the hold arc of ``tf0_valid``, on one whose setup of ``scan_in[4]`` is 0.1 ns late, and on a set of ports none of whose paths reaches a partition.

The comparison covers 40 ports at the three corners, at least two of each interface. On the layouts of run r27 every compared arc agrees within 0.007 ns, against the tolerance of 0.02 ns. The table gives the largest difference of each interface. The full table, with the view's and the flat value of every arc, is ``build/readout_router/reports/compare_views/compare_views.txt``.

.. list-table:: Block views against flat timing, largest difference view less flat in ns for each interface (run r27)
   :header-rows: 1

   * - Interface
     - Ports
     - Slow
     - Typical
     - Fast
     - Worst arc
   * - ``track_finder``
     - ``tf0_valid``, ``tf0_cand[0]``, ``tf1_valid``, ``tf1_cand[39]``
     - +0.001
     - +0.002
     - +0.001
     - ``tf1_valid`` setup
   * - ``neighbor_west``
     - ``nbrw_valid``, ``nbrw_cand[39]``
     - -0.002
     - -0.002
     - -0.001
     - ``nbrw_cand[39]`` setup
   * - ``neighbor_east``
     - ``nbre_valid``, ``nbre_cand[0]``
     - -0.002
     - -0.001
     - -0.001
     - ``nbre_valid`` setup
   * - ``register_port``
     - ``cfg_req``, ``cfg_wdata[31]``, ``cfg_ack``, ``cfg_rdata[0]``
     - +0.001
     - +0.001
     - +0.002
     - ``cfg_req`` setup
   * - ``station0``
     - ``st0_ready``, ``st0_xoff[0]``, ``st0_valid``
     - +0.001
     - 0.000
     - 0.000
     - ``st0_valid`` clock to output, latest
   * - ``station1``
     - ``st1_ready``, ``st1_xoff[7]``, ``st1_req[0]``
     - 0.000
     - 0.000
     - 0.000
     - ``st1_ready`` setup
   * - ``station2``
     - ``st2_ready``, ``st2_xoff[3]``, ``st2_valid``
     - 0.000
     - 0.000
     - 0.000
     - ``st2_ready`` setup
   * - ``station3``
     - ``st3_ready``, ``st3_xoff[4]``, ``st3_req[39]``
     - 0.000
     - 0.000
     - 0.000
     - ``st3_req[39]`` clock to output, latest
   * - ``resets``
     - ``core_rst_n``, ``rd_rst_n``, ``nbrw_rst_n``, ``nbre_rst_n``, ``cfg_rst_n``
     - -0.002
     - -0.002
     - -0.002
     - ``nbre_rst_n`` setup
   * - ``scan``
     - ``scan_in[0:7]``, ``scan_in[10]``, ``scan_out[4]``, ``scan_out[10]``
     - +0.007
     - +0.007
     - +0.005
     - ``scan_in[0]`` hold

The station ports are registered in the top's port slices, so none of the functional ports' paths passes through a partition. The scan inputs of chains 0 to 7 enter a partition at the first flop of its chain, so their arcs in the block's views come through the partitions' own views, in each of the four instances. They differ most, by up to 0.007 ns. Both sides use the flow's extraction, not the sign-off command's.

Constraints
~~~~~~~~~~~

The constraint files in the table are plain SDC, one for each mode, which your timer reads as they stand. ``make handoff`` writes them from the source constraints, ``constraints/readout_router.sdc`` and ``constraints/station_queue.sdc``, read in each mode on the routed database with its parasitics. Every value is resolved to a number, and every exception keeps the comment that stands above it in the source. The first line of each file names its source, its mode and the scripts that wrote it. The source constraints remain the source. They take the mode from Tcl variables and the port budgets' reference from the sign-off command's own Tcl helper, which your timer does not have, so change them and run ``make handoff`` again rather than editing the plain files.

Each port delay counts from the clock's arrival at one register clock pin of the block (``-reference_pin``), the register nearest the mean arrival of its clock at both the slow and the fast corner, so time the block with its netlist and parasitics. A session that loads one corner alone, as the sign-off command's sessions do, picks the register nearest the mean at that corner instead. That register shares another part of the clock tree with each port's register, so the clock reconvergence credit changes as well. Timed that way on the release 1.0 layout, the worst slack of a clock differed from the plain files' by up to 0.026 ns (``rd_clk``), and the slack of a single port by up to 0.20 ns. This difference was not measured again on the 2.0 layout.

``make plain-sdc-check`` times each level in each mode at the slow and fast corners, once with the source and once with the plain constraints. It compares the worst setup and hold slack of every path group, input and output, and the count of unconstrained endpoints, and fails on a difference over 1 ps or on a constraint that the timer holds from only one of the two. ``make plain-sdc-check-cases`` shows it failing on a plain file with the output delay of ``busy`` 1 ns later and on one without the bound from ``rd_clk`` to ``core_clk``. On the layouts of run r27 every figure agrees exactly at both levels, and no endpoint is unconstrained.

Outline and pins
----------------

The block's die is 1,615.20 by 4,286.52 um (6,923,587 um²), with the origin at its south-west corner. The map SRAMs stand along the west edge, the spine fills the west 500 um, and the four partitions form a column east of it with ``u_station0`` at the north. The picture in the README shows this arrangement.

Every signal pin is a Metal3 pin on the west or the east edge. Signals inside the block use Metal1 to Metal5, so the abstract blocks those layers over the whole area. TopMetal1 carries the block's internal straps, and TopMetal2 its supply pins. You may route over the block on TopMetal1 only where the abstract leaves it free, and on TopMetal2 only along the block's own straps.

.. list-table:: Signal pins, Metal3, positions in y in um from the south edge (run r27)
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``nbrw_cand``, ``nbrw_valid``, ``nbrw_clk``, ``nbrw_rst_n``
     - west
     - 3,731.7 to 3,767.0
   * - ``tf0_cand``, ``tf0_valid``
     - west
     - 2,313.8 to 2,648.1
   * - ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``
     - west
     - 2,246.6 to 2,312.9
   * - ``core_clk``
     - west
     - 2,259.2
   * - ``scan_en``, ``test_mode``, ``core_rst_n``
     - west
     - 1,971.9 to 2,245.7
   * - ``tf1_cand``, ``tf1_valid``
     - west
     - 1,640.9 to 1,971.1
   * - ``nbre_cand``, ``nbre_valid``, ``nbre_clk``, ``nbre_rst_n``
     - west
     - 517.9 to 553.1
   * - ``scan_in``, ``scan_out`` (7 chains each way)
     - west
     - 254.1 to 4,029.9
   * - ``st0_*``
     - east
     - 3,577.1 to 3,902.2
   * - ``st1_*``
     - east
     - 2,525.5 to 2,867.3
   * - ``rd_clk`` and ``rd_rst_n``
     - east
     - 2,152.5 and 2,143.3
   * - ``st2_*``
     - east
     - 1,418.3 to 1,755.2
   * - ``st3_*``
     - east
     - 360.8 to 690.9
   * - ``scan_in``, ``scan_out`` (4 chains each way)
     - east
     - 264.2 to 3,476.3

The west edge carries 263 pins and the east edge 210. The control pins in the middle of the west edge are spread among the scan pins there (``core_rst_n`` at 1,971.9 um, ``test_mode`` at 2,000.5 um and ``scan_en`` at 2,245.7 um), and ``core_clk`` stands among the register port pins at 2,259.2 um. The abstract LEF gives each pin's exact shape.

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` at 1.2 V with ``VSS``. Its supply pins are horizontal TopMetal2 straps, 5 um wide at a pitch of 75.6 um in VDD and VSS pairs, 57 of each, running the whole width of the block. Join each of them to the chip's grid. The block's figures assume that every strap is held at the ideal supply.

.. list-table:: Static IR drop at the typical corner with the workload's switching
   :header-rows: 1

   * - Level
     - Worst drop
     - Limit
     - Measured on
   * - Block, with its partitions
     - 0.078% (0.94 mV)
     - 1.5%
     - revision 2.0, run r27
   * - Partition, fed at its TopMetal1 pins
     - 0.031% (0.37 mV)
     - 1.5%
     - revision 2.0, run r27

Both drops come from the sign-off command's runs of both levels on the layouts of run r27.

Both figures assume ideal supplies at the level's own pins. The chip's drop down to the block's straps comes on top and is yours to budget.

Clocks
------

The five clocks are asynchronous to one another. Each enters at one pin and is buffered inside the block, so you deliver each to its pin only.

.. list-table:: Clocks and their pins (run r27)
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin
     - What it clocks
   * - ``core_clk``
     - 120.24 MHz
     - west, 2,259.2 um
     - lanes, filter, crossbar, registers, queue writes
   * - ``rd_clk``
     - 80.16 MHz
     - east, 2,152.5 um
     - queue reads and station ports
   * - ``nbrw_clk``
     - 80.16 MHz
     - west, 3,765.3 um
     - write side of the west neighbor FIFO
   * - ``nbre_clk``
     - 80.16 MHz
     - west, 519.5 um
     - write side of the east neighbor FIFO
   * - ``cfg_clk``
     - 20.04 MHz
     - west, 2,260.9 um
     - register port handshake

Insertion delay
~~~~~~~~~~~~~~~

The chip's clock tree must balance against these latencies, from the block pin to the earliest and the latest register or SRAM clock pin, with extracted parasitics of both levels (``make clock-insertion-readout_router`` on the layouts of run r27). The limits are those of the specification, at the slow corner. In release 1.0 the slow figures were 2.613 to 3.101 ns for ``core_clk``, 2.176 to 2.529 ns for ``rd_clk``, 1.111 to 1.143 ns for ``nbrw_clk``, 1.344 to 1.429 ns for ``nbre_clk`` and 0.798 to 0.805 ns for ``cfg_clk`` (run r17), and release 1.1 kept them but for a latest ``core_clk`` leaf of 3.20 ns (run r21).

.. list-table:: Insertion delay from the block pin (run r27)
   :header-rows: 1

   * - Clock
     - Slow, earliest to latest
     - Fast, earliest to latest
     - Limit, slow
   * - ``core_clk``
     - 2.550 to 3.099 ns
     - 1.057 to 1.285 ns
     - 5.1 ns, skew 0.7 ns
   * - ``rd_clk``
     - 1.735 to 1.950 ns
     - 0.705 to 0.803 ns
     - 4.6 ns, skew 0.7 ns
   * - ``nbrw_clk``
     - 1.542 to 1.585 ns
     - 0.646 to 0.693 ns
     -
   * - ``nbre_clk``
     - 1.569 to 1.661 ns
     - 0.662 to 0.710 ns
     -
   * - ``cfg_clk``
     - 0.771 to 0.780 ns
     - 0.326 to 0.335 ns
     -

Trunk
~~~~~

The ``core_clk`` trunk runs from its pin to a root buffer in the spine, then north and south, and splits two or three times more on its way to the ten ``core_clk`` gates. The ``rd_clk`` trunk runs from the middle of the east edge along the east channel, north and south, to the four station read gates. The neighbor clocks and ``cfg_clk`` have short trees beside their pins. Below each regional gate, the tree balances the spine's leaves with each partition's clock port and with the SRAM clock pins. The trees below the entry gates of the lane FIFO slots and the neighbor FIFO entries are built first, and the regional gates' trees are balanced against the time behind them. The neighbor clocks' leaves therefore come later than in 1.1, because the leaves behind the neighbor FIFO entry gates pass a second gate and its tree, and the other leaves of those clocks are balanced to them. The tree builder put one balancing buffer ahead of ``u_gate_filter`` and one ahead of ``u_gate_station1``. ``u_gate_lane3`` and ``u_gate_station3`` hang one trunk level nearer the root than the other ``core_clk`` gates, so they are the earliest gates. Where no delay cell fits in front of a gate's clock pin, as at ``u_gate_lane3``, the tree builder puts the delay behind the gate's output instead. ``u_gate_nbre`` and ``u_gate_rd1`` to ``u_gate_rd3``, which had a balancing buffer in 1.0 and 1.1, have none.

The tables give the measured latency at each regional gate beside the plan of the specification (section "Clock plan"), at each partition's clock ports, and at each of the twelve SRAMs' clock pins. They come from ``make trunk-latency-readout_router`` and ``make clock-insertion-readout_router`` on the layouts of run r27, with extracted parasitics of both levels.

.. list-table:: Regional gate clock pins, latency from the block pin (limit 1.5 ns at the slow corner, run r27)
   :header-rows: 1

   * - Gate
     - Clock
     - Planned, slow (ns)
     - Slow (ns)
     - Fast (ns)
   * - ``u_gate_filter``
     - ``core_clk``
     - 1.200
     - 1.179
     - 0.455
   * - ``u_gate_lane0``
     - ``core_clk``
     - 1.200
     - 1.167
     - 0.450
   * - ``u_gate_lane1``
     - ``core_clk``
     - 1.200
     - 1.258
     - 0.497
   * - ``u_gate_lane2``
     - ``core_clk``
     - 1.200
     - 1.182
     - 0.454
   * - ``u_gate_lane3``
     - ``core_clk``
     - 1.200
     - 1.040
     - 0.417
   * - ``u_gate_nbre``
     - ``nbre_clk``
     - 1.200
     - 0.367
     - 0.148
   * - ``u_gate_nbrw``
     - ``nbrw_clk``
     - 1.200
     - 0.351
     - 0.142
   * - ``u_gate_rd0``
     - ``rd_clk``
     - 1.200
     - 0.809
     - 0.326
   * - ``u_gate_rd1``
     - ``rd_clk``
     - 1.200
     - 0.808
     - 0.325
   * - ``u_gate_rd2``
     - ``rd_clk``
     - 1.200
     - 0.767
     - 0.307
   * - ``u_gate_rd3``
     - ``rd_clk``
     - 1.200
     - 0.766
     - 0.307
   * - ``u_gate_regs``
     - ``core_clk``
     - 1.200
     - 1.313
     - 0.511
   * - ``u_gate_station0``
     - ``core_clk``
     - 1.200
     - 1.182
     - 0.455
   * - ``u_gate_station1``
     - ``core_clk``
     - 1.200
     - 1.182
     - 0.457
   * - ``u_gate_station2``
     - ``core_clk``
     - 1.200
     - 1.322
     - 0.517
   * - ``u_gate_station3``
     - ``core_clk``
     - 1.200
     - 1.039
     - 0.416

.. list-table:: Partition clock ports: arrival at the port, then port to latest leaf and skew among the partition's leaves (limits 2.7 and 0.5 ns, run r27)
   :header-rows: 1

   * - Instance
     - Clock
     - Slow: port, to leaf, skew (ns)
     - Fast: port, to leaf, skew (ns)
   * - ``u_station0``
     - ``core_clk``
     - 1.845, 1.059, 0.202
     - 0.730, 0.434, 0.084
   * - ``u_station1``
     - ``core_clk``
     - 1.926, 1.058, 0.202
     - 0.770, 0.435, 0.084
   * - ``u_station2``
     - ``core_clk``
     - 1.936, 1.049, 0.202
     - 0.774, 0.435, 0.084
   * - ``u_station3``
     - ``core_clk``
     - 1.707, 1.046, 0.202
     - 0.709, 0.432, 0.084
   * - ``u_station0``
     - ``rd_clk``
     - 1.298, 0.556, 0.023
     - 0.527, 0.236, 0.010
   * - ``u_station1``
     - ``rd_clk``
     - 1.291, 0.555, 0.023
     - 0.524, 0.235, 0.010
   * - ``u_station2``
     - ``rd_clk``
     - 1.197, 0.561, 0.023
     - 0.478, 0.237, 0.010
   * - ``u_station3``
     - ``rd_clk``
     - 1.273, 0.568, 0.023
     - 0.514, 0.239, 0.010

.. list-table:: SRAM clock pins: arrival from the block pin, and offset from the median register leaf of the domain (run r27)
   :header-rows: 1

   * - SRAM clock pin
     - Clock
     - Slow (ns)
     - Fast (ns)
   * - ``u_lane0.u_map_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.892 (-0.018)
     - 1.201 (+0.013)
   * - ``u_lane1.u_map_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.982 (+0.073)
     - 1.228 (+0.039)
   * - ``u_lane2.u_map_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.798 (-0.111)
     - 1.163 (-0.025)
   * - ``u_lane3.u_map_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.813 (-0.096)
     - 1.182 (-0.006)
   * - ``u_station0/g_writer[0].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.703 (-0.207)
     - 1.081 (-0.107)
   * - ``u_station0/g_writer[0].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 1.838 (+0.012)
     - 0.753 (+0.002)
   * - ``u_station0/g_writer[1].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.701 (-0.208)
     - 1.080 (-0.108)
   * - ``u_station0/g_writer[1].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 1.831 (+0.005)
     - 0.752 (+0.001)
   * - ``u_station1/g_writer[0].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.783 (-0.127)
     - 1.122 (-0.066)
   * - ``u_station1/g_writer[0].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 1.830 (+0.003)
     - 0.750 (-0.001)
   * - ``u_station1/g_writer[1].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.781 (-0.128)
     - 1.121 (-0.067)
   * - ``u_station1/g_writer[1].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 1.822 (-0.004)
     - 0.749 (-0.002)
   * - ``u_station2/g_writer[0].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.784 (-0.126)
     - 1.126 (-0.062)
   * - ``u_station2/g_writer[0].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 1.742 (-0.084)
     - 0.706 (-0.045)
   * - ``u_station2/g_writer[1].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.782 (-0.127)
     - 1.125 (-0.063)
   * - ``u_station2/g_writer[1].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 1.735 (-0.092)
     - 0.706 (-0.046)
   * - ``u_station3/g_writer[0].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.551 (-0.358)
     - 1.058 (-0.130)
   * - ``u_station3/g_writer[0].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 1.825 (-0.002)
     - 0.744 (-0.007)
   * - ``u_station3/g_writer[1].u_ram.u_sram/A_CLK``
     - ``core_clk``
     - 2.550 (-0.359)
     - 1.057 (-0.131)
   * - ``u_station3/g_writer[1].u_ram.u_sram/B_CLK``
     - ``rd_clk``
     - 1.817 (-0.009)
     - 0.743 (-0.008)

The ``core_clk`` gates lead the latest leaves by 1.8 to 2.1 ns at the slow corner rather than the planned 3.5 ns, which leaves the gate enables more time than the plan allowed for. No SRAM clock pin is more than 0.36 ns ahead of the median register leaf of its domain, or more than 0.07 ns behind it, at the slow corner.

Port timing
-----------

Every input and output is registered by the block's own flops right behind the pin, so each port needs only its budget at the pin. The budgets below are those that the block was closed against, with each input driven by ``sg13g2_buf_4`` and each pin loaded with 20 fF. They are the budgets of release 1.1. The Liberty views give the exact setup, hold and clock-to-output at each corner.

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

The block has 11 scan chains. Each chain holds the flops of one clock, and the four ``core_clk`` and four ``rd_clk`` chains each pass through one partition. The spare cells (named ``spare_*``) are in no chain.

.. list-table:: Chain lengths of run r27
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Pins
   * - 0 to 3
     - ``core_clk``
     - 4,312 or 4,313 each (3,501 inside the partition)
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

To shift, set ``test_mode`` and ``scan_en`` to 1 and run every clock at up to 20 MHz. ``scan_en`` holds every clock gate open, the entry gates below the regional gates included, and ``test_mode`` passes the reset pins straight to the flops, so hold the resets high while you shift. A chain's first bit appears at its ``scan_out`` after as many shift clocks as the chain is long. The project's scan shift simulation (``make scan-shift-readout_router``) shifts 256 pattern bits through every chain, with the block's netlist written after scan stitching and the partition's routed netlist. It found every bit in place on the layouts of run r27, as on the release 1.0 layout (run r17). No test patterns are delivered with the block.

Power
-----

.. list-table:: Power at the typical corner, standard cells and SRAMs of the block with its four partitions
   :header-rows: 1

   * - Window
     - Release 2.0
     - Release 1.1
   * - Workload run, every queue loaded
     - 50.5 mW (run r27)
     - 101.7 mW (run r21)
   * - Standard cells at full load
     - 67.7 mW (block 24.4 mW, each partition 10.8 mW, run r27)
     - 141.29 mW (block 30.07 mW, each partition 27.81 mW, run r21)
   * - Standard cells while idle, every gate closed
     - 5.11 mW (7.5% of full load, run r27)
     - 4.99 mW (3.5% of full load, run r21)

The idle share is the idle standard-cell power over the full-load standard-cell power (limit 15%). From revision 2.0 the full-load standard-cell power of the whole block is also held to 120 mW, 15% under that of release 1.1 (141.29 mW). The figures come from zero-delay simulation, so glitch power is not included. The idle power of revision 2.0 is about that of 1.1 and lies almost all in the top's own cells (5.09 mW), so the idle share is higher than in 1.1 because the full load is lower. The workload figure of revision 2.0 comes from the sign-off command's power check, the full-load figure from the project's power breakdown (``make power-breakdown``) and the idle figure from its idle power measurement (``make idle-power``).

What the chip must add
----------------------

The block is delivered without metal fill, and its DRC run did not check metal density. Fill the block's area with the chip's fill, to the kit's density rules, and check density on the whole chip. The block's IR drop assumes ideal supplies at its TopMetal2 straps, so the chip's grid and its own drop are yours. The block has no pads, no seal ring and no ESD structures. Antenna rules were checked on the block's GDS, but wires that you route to its pins must meet them on the chip.
