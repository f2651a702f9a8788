Release notes
=============

Release 2.2
-----------

Release 2.2 repairs the reset handling of release 2.1 and keeps its function, registers and ports, ``ID`` (0x52520003) included. The top is laid out anew from the RTL, which now carries ``LANE_DISABLE``, and every signal pin stays at its 2.1 place, so the block replaces 2.1 in the chip. The partition is that of release 2.0, checksum for checksum. Its sign-off is given under Sign-off below.

What changed
~~~~~~~~~~~~

- Register port. Its access fields (write flag, address, write data) and its read result have no reset. A ``cfg_rst_n`` just before the core edge W could clear the fields while the core side still performed the write from them, so a write could land as a changed value or on another register, and a ``core_rst_n`` between W and the acknowledge could return 0 for a read (design review, N1, N2 and M4). A cut-off write now leaves the addressed register old or new and no other register changed, and an acknowledged read returns what was read at W.
- Map SRAMs. The lane input registers and the map index, data and command registers take a core reset that is asserted and released on ``core_clk`` edges, so the map SRAMs' address, data and enables change only at edges. A map write that ``core_rst_n`` cuts off writes its entry or leaves it, and every other entry is kept (N3).
- Queue SRAMs. Each partition's core-side reset and the crossbar's station output registers assert on ``core_clk`` edges too, so the queue SRAMs' write ports change only at edges (N4). This changes the partition's inputs, not its layout.
- Neighbor FIFOs. Each write pointer and the write side's read-pointer synchronizer reset on the neighbor clock's edges, so no slot gate can pulse for a slot that the core side may still read (N5).
- Constraints. ``scan_en`` and ``test_mode`` have an input delay on every chain clock, a fifth of its period, so their hold into the flops and gates on ``rd_clk``, ``nbrw_clk``, ``nbre_clk`` and ``cfg_clk`` is repaired in the layout and checked by ``make scan-hold-readout_router`` (N6).
- Layout. The top is laid out from the RTL with the flow of release 2.0. The floorplan puts every signal pin at its place in 2.1 (``flow/readout_router/pin_places.tcl``, generated from 2.1's rebuilt final DEF, checked by ``make pin-places-readout_router``), and the routed repair also runs for hold that routing wore below its margin. The abstract differs from 2.1's only in the pins' antenna figures.
- Testbench. The ``reset_core`` run reads ``ID`` with ``core_rst_n`` falling at nine phases between W and the acknowledge, and ``reset_cfg`` cuts a ``LANE_DISABLE`` write with ``cfg_rst_n`` 3 ns before W. The gate activity bench adds reset probes: the register port's fields held from the take to W, and the map SRAM pins, the queue SRAMs' write ports and the neighbor FIFO pointers changing only at their clock edges. Each of these checks fails on the RTL of 2.1. The three lane disable runs are a bench of their own in the top's configuration, and ``make lane-gatesim`` runs them on the netlists.
- Build. ``eco/`` and ``flow/readout_router/eco2.tcl`` hold the ECO of 2.1 and are no longer part of the build. They run at commit d3a183e, and ``make release-build-2.1`` rebuilds release 2.1 from that commit, whose final DEFs equal those of run r32 (``releases/2.1.sha256``).

Sign-off
~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 6c1648f, with an empty ``build/`` and an empty HOME, rebuilt both levels and gave SIGNOFF PASS for ``station_queue`` (29 passed) and ``readout_router`` (30 passed). Its own checks passed up to the power breakdown, which could not read the top's configuration, whose design description now holds a variable. Commit b49979f mended that script, and the power breakdown and the remaining own checks then passed on the same build. ``--release`` passed for both levels (30 and 31 passed, record included), and ``signoff/pending`` is empty (run r34).

.. list-table:: Release 2.2 against 2.1 (run r34, commit 6c1648f, and run r32, commit d3a183e)
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.1
   * - Sign-off setup / hold of the block
     - +0.306 / +0.069 ns
     - +0.306 / +0.100 ns
   * - Flat setup / hold, flow's and sign-off extraction
     - +0.238 / +0.047 and +0.306 / +0.059 ns
     - +0.263 / +0.086 and +0.294 / +0.084 ns
   * - Scan enable and test mode hold into every chain clock, flat, fast corner
     - every reachable endpoint timed, worst +0.390 ns (``test_mode`` into ``cfg_clk``)
     - not timed
   * - Signal pins at their 2.1 places
     - 473 of 473
     - 473 of 473
   * - Full-load power, idle share
     - 67.559 mW, 7.3%
     - 67.741 mW, 7.5%
   * - Workload run with SRAMs
     - 50.377 mW
     - 50.552 mW
   * - IR drop of the block, DRC, LVS
     - 0.098%, 0, clean
     - 0.078%, 0, clean
   * - ``core_clk`` / ``rd_clk`` skew, flat
     - 0.563 / 0.172 ns
     - 0.549 / 0.215 ns
   * - Mutants, sign-off bench, block / partition
     - 29 of 30 and 20 of 20 / 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20 / 29 of 30 and 19 of 20
   * - Coverage, lines / branches, block
     - 99.7% / 99.6%
     - 99.4% / 99.1%
   * - Placed cells, spares aside
     - 79,818 with 1,125 spares
     - 78,013 with 1,092 spares
   * - Synthesized cells of the top
     - 17,527
     - 17,339

The block's surviving mutant is the station arbiter's pointer update while its station is in reset (see Known limits). The general mutants of 2.1 and 2.2 are drawn from different RTL, so the two columns do not count the same mutants.

Known limits
~~~~~~~~~~~~

- The reset probes check in zero-delay simulation that the repaired registers change only at clock edges. The timing of the new synchronous assertion is signed off, but no timed simulation sweeps a reset across an SRAM edge.
- A regional gate that a reset opens can still start between clock edges, since its reset term clears asynchronously. Every gate in front of an SRAM is already open whenever that SRAM's enables are active, so the SRAM is not clocked with changing pins, but the other regions can see a short first pulse.
- The flops that take the new edge-aligned resets come up unknown in four-state simulation until their synchronizer has taken the pin, two edges after power-up.
- The sign-off command's mutant runs read the mutated level flattened, so the reset probes bind there only where a submodule survives. ``make gate-activity`` requires every probe.
- The block's sign-off bench does not catch the station arbiter's pointer update taken while its station is in reset (``grant[s] && !in_reset[s]`` stuck at 1 in ``u_xbar``), because no run checks the grant order right after a station's reset. It is within the bars and needs a better test.

Release 2.1
-----------

Release 2.1 adds ``LANE_DISABLE`` at 0x2C, one bit per lane, so that slow control can take a track-finder lane or a neighbor link that sends junk out of service without stopping the others, and ``ID`` reads 0x52520003. It is made in metal only on the spare cells of the routed 2.0 top, and its outline, pins, abstract and partition are those of 2.0. It is signed off at commit d3a183e (run r32). The clean runs before it stopped at the ECO's sign-off (r30, commit 29ef49a) or were cut off with their machine (r31, commit 2be0dd4).

What changed
~~~~~~~~~~~~

- RTL and testbench. ``eco/rtl.patch`` and ``eco/tb.patch`` change the 2.0 files in a copy under ``build/readout_router_eco2/src``, so the main line keeps the 2.0 RTL and locked testbench and rebuilds release 2.0 exactly, which ``make main-layouts-2.0`` checks. Each lane's ``run`` input becomes ``RUN`` and not the lane's bit. The testbench adds three runs (``lane_edge``, ``lane_reset``, ``lane_idle``) and predicts each lane's candidates from the write edge W (interface specification, "Lane disable").
- Layout. ``flow/readout_router/eco2.tcl`` connects 33 of the top's 297 spares as ``eco/lane_disable.tcl`` names them and routes only the changed nets, on the routed 2.0 database (specification, "Revision 2.1: lane disable", and runs r28 and r29). No cell is added, removed, moved or resized.
- Masks. Metal1 to Metal5 and Via1 to Via4 change. TopMetal1, TopMetal2, their vias and the power grid are those of 2.0. The aim was Metal1 to Metal3 alone (see Known limits).
- Views. The block's GDS, Liberty views, netlist and parasitics are renewed. Its abstract is the same file as that of 2.0, and the partition's views and GDS are those of 2.0.
- Checks. ``readout_router-eco2`` holds the ECO to the 2.0 layout as its frozen start, with no cell added, removed, moved or resized. Own checks added: ``eco2-layers``, ``eco2-endpoints``, ``main-layouts-2.0`` and, after the release run, ``eco2-lane-gatesim`` and the partition's views and GDS in ``main-layouts-2.0``. The gate activity bench now probes the 32 lane FIFO slot and neighbor FIFO entry gates (design review, L1).

Sign-off
~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit d3a183e, with an empty ``build/`` and an empty HOME, rebuilt release 2.0 at both levels to the final DEFs of run r27 and the ECO to that of run r29's trial 19, and gave SIGNOFF PASS for ``station_queue`` (29 passed), ``readout_router`` (30 passed) and ``readout_router-eco2`` (31 passed). Every own check passed, on the 2.0 layouts and on the ECO'd top. ``--release`` then passed for all three on the same build (30, 31 and 32 passed, record included), and ``signoff/pending`` is empty (run r32).

.. list-table:: Release 2.1 against 2.0 (run r32, commit d3a183e)
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.0
   * - Sign-off setup / hold of the block
     - +0.306 / +0.100 ns
     - +0.304 / +0.100 ns
   * - Flat setup / hold, flow's and sign-off extraction
     - +0.263 / +0.086 and +0.294 / +0.084 ns
     - +0.263 / +0.086 and +0.292 / +0.084 ns
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - not an ECO
   * - Nets rerouted (limit 300)
     - 292
     - not an ECO
   * - Spares used
     - 33 of 297 in 10 clusters
     - not an ECO
   * - Full-load power, idle share
     - 67.741 mW, 7.5%
     - 67.7 mW, 7.5%
   * - Workload run with SRAMs
     - 50.552 mW
     - 50.547 mW
   * - IR drop, DRC, LVS
     - 0.078%, 0, clean
     - 0.078%, 0, clean
   * - ``core_clk`` / ``rd_clk`` skew, flat
     - 0.549 / 0.215 ns
     - 0.549 / 0.215 ns
   * - Mutants, sign-off bench
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.4% / 99.1%
     - 99.7% / 99.5%
   * - Placed cells, spares aside
     - 78,013 with 1,092 spares
     - 77,980 with 1,125 spares
   * - Synthesized cells of the top
     - 17,339
     - 17,366

The 20 worst setup endpoints of mode func keep their 2.0 slack, and the register port's read paths in mode shift lose up to 0.24 ns but keep more than 0.8 ns (run r32, "What the reroute did to the top's worst paths").

Known limits
~~~~~~~~~~~~

- The ECO changes Metal4, Metal5, Via3 and Via4 as well as Metal1 to Metal3. The nets that it joins lose their 2.0 wires, some of which reached the upper metals, and the router moves some neighbours on those layers. Every attempt to hold the upper nets left violations at the spares' pins or made the router start afresh over the spine (run r29).
- A ``cfg_rst_n`` that cuts off a write in its last core cycles can leave a changed value, or write another register of the port (design review, M4). This is inherited from 2.0, and the interface now asks slow control to write the RW registers again after a ``cfg_rst_n``.
- The ECO leaves the 2.0 buffer ``rebuffer29295`` without load (M15), and its DEF lists the partition antenna diodes' supply pins only in the special nets (M19).
- The limits of release 2.0 still hold, but for the FIFO gates' activity test, which 2.1 adds.

Release 2.0
-----------

Release 2.0 is signed off at commit cf4dde9 (run r27). It keeps the function of release 1.1 exactly, ``ID`` (0x52520002) and the register map included, and cuts the block's standard-cell power at full load from 141.29 mW to 67.7 mW (limit 120 mW). It is a new hard macro with a smaller outline, so it is not a drop-in replacement for the 1.1 footprint.

What changed
~~~~~~~~~~~~

- RTL. Each staging entry of the partition, each lane FIFO slot and each neighbor FIFO entry is clocked through a clock gate of its own below its regional gate, which opens only in a cycle that may write it, in place of a recirculating multiplexer for every bit. The history of the last 16 requests keeps its enables (specification, section "Revision 2.0: entry clock gates"). The change followed run r23, whose breakdown of 1.1's full-load power by group gave 40.4% to the clock network, four fifths of it the partitions' own trees, and 37.0% to the staging entries, 77% between them. Each of a partition's 3,072 staging flops had a recirculating multiplexer and a clock pin that toggled on every edge while the station's gate was open.
- Staging read. At commit cf4dde9 the staging read takes 16 places, the four past the last entry tied to zero, so that the RTL holds no unknown value for read indexes that never occur. The partition's own equivalence check gave no answer while the RTL left x there (design review, item K13).
- Chamber masks. The masks of release 1.1 are part of the RTL, and the ECO configuration and its stage have left the main line.
- Power. The block's standard-cell power in the load window fell from 141.29 to 67.7 mW (runs r23 and r27, both measured by ``make power-breakdown``), and the idle share is 7.5% (limit 15%). In the workload run the block takes 50.5 mW with its SRAMs (1.1: 101.7 mW).
- Outline. The partition is 1,054.56 x 1,050.84 um (1.1: 1,084.8 x 1,081.08 um) and lands at 51.4%. The spine is 500 um wide (1.1: 540 um), set at global route, and the block is 1,615.20 x 4,286.52 um (1.1: 1,685.28 x 4,407.48 um). Pin names, their edges and their order along each edge are those of 1.1, and their positions follow the new outline.
- Spare cells. Both levels hold clusters of spare inverters, NAND2, NOR2, multiplexers, scan flops and clock gates for a later metal-only ECO, 1,125 cells in the whole block with their ties, in no scan chain.
- Views. Every view is new: GDS, abstract, Liberty at three corners, netlist, parasitics and the plain constraints of each mode. The partition's timing views now take the corner's scale on their extracted capacitance, as the top's do.
- Earlier releases. ``make release-build-1.0`` and ``make release-build-1.1`` extract commit 30f9ed2 or fe2e02f into ``build/releases/`` and build its layouts there with that commit's own Makefile. ``make release-layouts-1.1`` compares the final DEFs with those of run r21, and they are equal (run r24).

What stayed
~~~~~~~~~~~

The function, the registers (``ID`` 0x52520002 included), the ports, their edges and order, the SRAMs and their orientation, the power grid plan, the clock trunk plan and the regional gates with their enables are those of release 1.1. The locked testbench of release 1.1 passes unchanged on the 2.0 RTL and netlists at both levels.

Sign-off
~~~~~~~~

One ``make signoff`` from a clean checkout of commit cf4dde9, with an empty ``build/`` and an empty HOME, gave SIGNOFF PASS for ``station_queue`` (setup +0.380 ns, hold +0.073 ns) and ``readout_router`` (setup +0.304 ns, hold +0.100 ns), with DRC 0 on 862 rules and LVS clean at both levels, and every own check passed. ``--release`` passed at both levels on the same build (run r27), and ``signoff/pending`` is empty. An earlier clean run at commit 8d5a5cf (run r25) had failed the block on one fanout item, and the faults found after it are in run r26.

Figures
~~~~~~~

The table gives every target with the figures of releases 2.0 and 1.1, and those of release 1.0 where they differed. The 1.1 figures are from run r21 unless a cell names another run.

.. list-table:: Targets against release 2.0 (run r27, commit cf4dde9) and release 1.1 (run r21, commit fe2e02f)
   :header-rows: 1

   * - Target
     - Limit
     - 2.0
     - 1.1
   * - Track-finder pins to queued request, no contention
     - at most 10 core cycles
     - 9 (all eight chambers), testbench ``latency``
     - 9 (all eight chambers)
   * - Station port drain with every queue loaded
     - at least 99%
     - 100%, testbench ``workload``
     - 100%
   * - Full-load standard-cell power of the whole block, load window, typical corner
     - at most 120 mW
     - 67.7 mW (top 24.4 mW and 4 x 10.8 mW)
     - 141.29 mW (top 30.07 mW and 4 x 27.81 mW, run r23)
   * - Idle standard-cell power over full load
     - at most 15%
     - 7.5% (5.11 of 67.74 mW)
     - 3.5% (4.99 of 141.29 mW)
   * - Partition sign-off
     - SIGNOFF PASS
     - PASS: setup +0.380 ns, hold +0.073 ns, DRC 0, LVS clean
     - PASS (the 1.0 partition): setup +0.324 ns, hold +0.077 ns, DRC 0, LVS clean
   * - Block sign-off
     - SIGNOFF PASS
     - PASS: setup +0.304 ns, hold +0.100 ns, DRC 0, LVS clean
     - PASS (``readout_router-eco1``): setup +0.166 ns, hold +0.059 ns, DRC 0, LVS clean
   * - Release bars
     - SIGNOFF PASS with ``--release``
     - PASS at both levels
     - PASS for all three configurations, run r22
   * - Setup and hold flat with the four partitions, slow and fast, flow's extraction / sign-off extraction
     - at least 0
     - setup +0.263 / +0.292 ns, hold +0.086 / +0.084 ns
     - setup +0.203 / +0.164 ns, hold +0.052 / +0.059 ns
   * - Chamber mask paths, flat, setup slow / hold fast
     - at least 0
     - +0.855 / +0.176 ns
     - +0.203 / +0.183 ns (1.1 layouts rebuilt, run r24); 1.0 had no mask flops
   * - Outline, partition / block (locked die area goals as maxima)
     - at most 1,172,756 / 7,427,838 um²
     - 1,108,174 / 6,923,587 um² (1,054.56 x 1,050.84 / 1,615.20 x 4,286.52 um)
     - 1,172,756 / 7,427,838 um² (1,084.8 x 1,081.08 / 1,685.28 x 4,407.48 um)
   * - Partition utilization, final
     - 52% within 2 points
     - 51.4%
     - 52.0%
   * - Channels between partitions
     - at most 30 um
     - 20 um
     - 20 um
   * - Block pin to latest leaf, ``core_clk`` / ``rd_clk``, flat, slow
     - 5.1 / 4.6 ns
     - 3.10 / 1.95 ns
     - 3.20 / 2.53 ns
   * - Partition port to latest leaf, ``core_clk`` / ``rd_clk``, each of the four, slow
     - at most 2.7 ns
     - 1.05 to 1.06 / 0.56 to 0.57 ns
     - 0.85 to 0.87 / 0.43 to 0.45 ns
   * - Skew per domain, flat, ``core_clk`` / ``rd_clk``
     - at most 0.7 ns
     - 0.549 / 0.215 ns
     - 0.590 / 0.353 ns (1.0: 0.488 / 0.353 ns)
   * - Skew within each partition, ``core_clk`` / ``rd_clk``
     - at most 0.5 ns
     - 0.202 / 0.023 ns
     - 0.141 / 0.051 ns
   * - Regional gate clock pins from the block pin, slow
     - at most 1.5 ns (plan 1.2)
     - 1.04 to 1.32 ns (``core_clk``), 0.77 to 0.81 ns (``rd_clk``)
     - 1.06 to 1.23 ns (``core_clk``), 0.84 to 1.13 ns (``rd_clk``)
   * - Flops behind a regional gate
     - at least 90%
     - 97.2% (19,853 of 20,425), 384 staging and 32 top entry gates behind them
     - 97.2% (19,853 of 20,425)
   * - Static IR drop per level
     - 1.5% each
     - block 0.078%, partition 0.031%
     - block 0.100%, partition 0.048%
   * - Mutants caught, block, general / control
     - 26 of 30 / 14 of 20
     - 29 of 30 / 20 of 20 by the sign-off bench; the survivor is ``u_xbar.busy`` stuck at 0, as in 1.0
     - 29 of 30 / 20 of 20 with the gate activity bench (r21)
   * - Mutants caught, partition, general / control
     - 26 of 30 / 14 of 20
     - 30 of 30 / 20 of 20 with the gate activity bench; 29 of 30 / 19 of 20 by the sign-off bench alone
     - as 1.0 (the partition was unchanged): 28 of 30 / 20 of 20
   * - Coverage, lines / branches, block / partition
     - 90%
     - 99.7% / 99.5% and 98.6% / 98.2%, with no exclusion
     - 99.7% / 99.5% and 98.6% / 98.2%, with no exclusion
   * - Placed cells of the whole block, fill and spares aside
     - about 77,000 and 12 SRAMs
     - 77,980 (55,794 without buffers, delay cells and ties), 12 SRAMs; +1.3% on the plan
     - 97,501 (75,565 without buffers, delay cells and ties), 12 SRAMs
   * - Spare cells, whole block, with their ties
     - about 1% of the cells
     - 1,125 (825 spares and 300 tie cells): 405 at the top and 180 in each partition
     - none
   * - Partition cells at ``STAGE_DEPTH`` 12, synthesized
     - plan 15,500
     - 8,486
     - 12,981
   * - Block's own cells, synthesized
     - plan 15,000, bar 30,000
     - 17,366
     - 21,354 for the patched RTL

Known limits
~~~~~~~~~~~~

- Routing makes the block's latest paths late, so the top relies on its routed repair. In run r27 the block came out of routing at -0.191 ns, its worst endpoint in lane 1's word register behind the map SRAM's read, and one round of routed repair took it to +0.296 ns (flow's extraction). In run r25 the history's key compare came out at -0.654 ns and took three rounds. The history keeps its enables, because its writes are decided by that compare.
- The ``core_clk`` skew of 0.549 ns is under its limit of 0.7 ns but above release 1.0's 0.488 ns. Its earliest leaves are the queue SRAM clock pins of ``u_station3``, whose regional gate hangs one trunk level nearer the root.
- The gates of the lane FIFO slots and the neighbor FIFO entries at the top have no activity test of their own. The gate activity bench watches the regional gates and the partitions' 384 staging entry gates, and the unit testbench covers the staging FIFO, but a slot gate that opened on every edge would change no port and no register.
- The staging entries still take about a third of the block's power at full load (20.8 mW, 30.7% in run r27's power breakdown). With no multiplexer in front of them, every request bit reaches the data pins of all 96 entries of a partition, whose flops draw internal power on each data edge.
- Spare cells are an exception to the rule that every cell serves the function, kept for a later metal-only ECO, and their use is not exercised.
- Coverage counts the spare refill of the queue reader's output buffer as uncovered (two branch points and two lines at each level). No input can reach it, because a read issues only with room for its word, and an exclusion cannot name that branch alone.
- Cell counts are off the plan and are neither padded nor cut: the partition's 8,486 synthesized cells against 15,500 at the largest staging depth allowed, and the block's own 17,366 against 15,000 under its bar of 30,000.
- The limits of release 1.0 still hold: no metal fill and no density check, no test patterns (scan shift is simulated through every chain, but no ATPG was run), glitch power not simulated, the chip's IR drop on top of the block's own, and only the sign-off bench counting at a release, because the gate activity bench's probes reach inside the design.

Release 1.1
-----------

Release 1.1 adds a per-station chamber disable mask (``CHAMBER_MASK`` at 0x28 + S, ``ID`` 0x52520002), so that slow control can keep the copies of a failing or noisy chamber out of its queue. It is made as an engineering change order on the routed 1.0 top, and was signed off at commit fe2e02f (runs r21 and r22). The station queue partition is that of release 1.0.

What changed
~~~~~~~~~~~~

- RTL and testbench (at commit fe2e02f; the patches were folded into the RTL in release 2.0). ``eco/rtl.patch`` and ``eco/tb.patch`` change the 1.0 files in a copy under ``build/readout_router_eco1/src``. The 1.0 files stay as they are, and the 1.0 targets rebuild release 1.0 exactly, which ``make release10-layouts`` checks against the final DEFs of run r17.
- Layout. ``scripts/eco_patch.py`` finds the patch from the 1.0 layout's netlist to the resynthesized netlist, with the cut points and the register logic that ``eco/chamber_mask_points.py`` gives, and ``flow/readout_router/eco1.tcl`` applies it to the routed 1.0 top: 434 cells added, among them the 32 mask flops, 14 removed, 35 resized and 12 moved of the 30,889 placed cells.
- Views. The block's GDS, Liberty views, netlist and parasitics are renewed. Its abstract is the same as in 1.0, and nothing changes at the pins.
- Constraints. ``make handoff`` now also writes plain SDC for each mode of the block, the 1.1 block and the partition, which a chip team's timer reads as it stands.
- Coverage. The exclusion of the queue reader's spare refill is dropped at every level, because no exclusion can name that branch alone.

What stayed
~~~~~~~~~~~

The ports, the pins, the outline, the partitions, the map SRAMs, the power grid, the clock trunk, the regional clock gates and every clock net above the tree's leaves are those of release 1.0.

Sign-off
~~~~~~~~

One ``make signoff`` from a clean checkout of commit fe2e02f rebuilt release 1.0 at both levels with the final DEFs of run r17, made the ECO, and gave SIGNOFF PASS for ``station_queue``, ``readout_router`` and ``readout_router-eco1``, with every own check passing on the 1.0 and the ECO'd layout (run r21). The sign-off command with ``--release`` then passed for all three (run r22). The ECO'd block has +0.166 ns of setup and +0.059 ns of hold by the sign-off command, 12 placed cells moved (at most 617) and 1,494 signal nets rerouted (at most 1,636), and each regional gate's clock pin lies within 0.006 ns of its 1.0 latency. The figures table of release 2.0 above gives every figure of 1.1 beside that of 2.0, with 1.0's where it differed.

Known limits
~~~~~~~~~~~~

- The ``core_clk`` skew inside the block rose from 0.488 to 0.590 ns (limit 0.7 ns), because the mask flops load the register region's leaves.
- The ECO repaired hold only where it failed, so the 1.0 paths that meet hold narrowly keep their 1.0 margins: +0.059 ns at the fast corner.
- A mask write applies from a fixed decision edge after its acknowledgement (interface specification, section "Revisions"); slow control must write the masks again after every core-side reset.
- The limits of release 1.0 below still hold: no metal fill, no test patterns, glitch power not simulated, and the chip's IR drop on top of the block's own.

Release 1.0
-----------

Release 1.0 of the readout request router is the block at commit 30f9ed2: the RTL, the testbench, the constraints, the layout flow of both levels and the project's own checks, from which ``make`` rebuilds every view. It is handed to chip integration as one hard macro, ``readout_router``, with four instances of the hardened ``station_queue`` partition inside.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, with ``STAGE_DEPTH`` 12
     - ``rtl/``
   * - Testbench, twelve runs, and the unit testbench of the clock control
     - ``tb/``
   * - Constraints of both levels and of their timing views
     - ``constraints/``
   * - Layout flow of both levels
     - ``flow/``, with the tool calls in ``tools/``
   * - Sign-off configurations and locked limits
     - ``signoff/``
   * - Own checks and measurements
     - ``scripts/``, with their failing cases in ``tests/cases``
   * - Specification, interface, design review, integration notes
     - ``doc/``
   * - Run records
     - ``runs/``

``make handoff`` builds the views that chip integration needs: the block's GDS, netlist, parasitics, abstract LEF and Liberty views at the slow, typical and fast corners, and the same for the partition. The integration notes describe them.

RTL freeze
~~~~~~~~~~

The RTL was ready to freeze at commit a2930ed. From then on an RTL change needs a reason from a report, a review or a failing test. Before release 1.0, commit 5f653b2 gave the station read gates and the neighbor gates a release flop each, because the unit testbench of the clock control failed on their reset term (design review, item R3). The later changes are the chamber masks of release 1.1 and, in release 2.0, the entry gates and the 16-place staging read, each given under its release.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it was
     - Verdict
   * - r17
     - ``make signoff`` from a clean checkout of 30f9ed2 with an empty ``build/``: both levels rebuilt from RTL, the sign-off command at both levels with ``--record``, and every own check
     - SIGNOFF PASS at both levels, every own check PASS
   * - r18
     - the sign-off command with ``--release`` at both levels, on the build of r17
     - SIGNOFF PASS at both levels

Known limits
~~~~~~~~~~~~

- Metal fill and density. The block is delivered without metal fill, and the sign-off DRC run does not check density. Both are left to the chip.
- Glitch power. Power comes from a simulation without cell delays, so glitches are left out.
- IR drop of the chip. Each level's static drop is computed with ideal supplies at its own pins. The chip's drop down to the block's TopMetal2 straps comes on top.
- Two mutants of the block survive the mutation check. ``u_xbar.busy`` stuck at 0 cannot change the filter gate's enable, because every push keeps that gate open for 256 cycles while a lane FIFO entry leaves within 17 (specification, Gate enables). The register port's request synchronizer without its reset follows a request that is already 0 while the core side is in reset, and the core side always leaves reset first.
- Two mutants of the partition survive. ``read_pointer_landed`` without its reset still loads the read pointer, which is 0 in reset, and every legal read-side reset spans at least one ``rd_clk`` edge of the running read gate. The last stage of one write-pointer synchronizer without its reset shifts in the 0 of the two reset stages before it, so the first read after a reset stays at edge 9.
- The gate activity bench, which catches the mutants that only change clock activity, cannot be the sign-off bench, because its probes reach inside the design. Its runs count for the mutation check of ``make signoff`` but not at a release. At the release two mutants that hold the partition's ``busy`` at 1 therefore survive as well, and the block's mutant that holds station 3's read gate open was set aside by the sign-off command's own rule. Each changes only when a gate closes, never a port.
- Coverage leaves out the spare refill of the queue reader's output buffer, which no input can reach. The exclusion's text also matches two covered lines of the same module, so six points are left out rather than two.
- The gate activity bench watches all 16 regional gates on the RTL. On the gate-level netlists, where the clock gate cells are flattened, it can watch only the 12 in front of the partitions and map SRAMs, at their clock pins.
- Fast-corner hold is thin: +0.059 ns by the sign-off command and +0.052 ns flat. The five endpoints under +0.1 ns are scan data pins of the ``rd_clk`` port slices (run r17 record).
- The block's timing views were compared with flat timing on nine ports, none of whose paths passes through a partition.
- Cell counts are off the plan and are neither padded nor cut: 97,081 placed cells for the whole block against about 77,000, the partition's 12,981 synthesized cells against 15,500 at the largest staging depth allowed, and the block's own 21,076 against 15,000 under its bar of 30,000.
- The spine is 540 um wide, not the planned 400 um, because global routing overflowed beside the map SRAMs at 400 um (specification, Floorplan).
- No test patterns are delivered. Scan shift is simulated through every chain, but no ATPG was run.

Rebuilding
~~~~~~~~~~

You need the IHP SG13G2 kit in ``$PDK_ROOT``, OpenROAD-flow-scripts in ``$FLOW_HOME``, the team's synthesis, layout, simulation and equivalence tools (``tools/README.rst``), Verilator, KLayout and the sign-off command ``signoff``. From a clean checkout of 30f9ed2, make ``build/`` a link to an empty folder of your choice and run::

    make signoff SIGNOFF_FLAGS=--record

The run takes about 82 minutes on 15 cores. Then apply the release bars at both levels on the same build with ``make release``, which runs the sign-off command with ``--release`` into ``build/release/``.

The layout flow repeats exactly at the pinned thread count, so the rebuilt views equal those of the release.
