Design review
=============

Before design work the specification was checked against the requirements by working concrete cases through it, and each fault below was shown with its failing case. R1 and R2 were found by a later reading of the specification, R3 by the unit testbench of the clock control, and R4 to R10 by a reading of the landed design, its tests and its documents. E1 to E9 were found by the design review of the revision 1.1 change, which worked concrete cases through the requirements, the specification and the ECO plan before the patch was final, and H1 to H3 by a reading of release 1.0. K1 to K12 were found by the design review of the revision 2.0 change, which worked concrete cases through the requirements, the specification and the change plan before the layouts were final, K13 by the partition's own equivalence check on the first 2.0 netlists, J1 and J2 by a reading of release 1.1, and L1 to L4 by a reading of release 2.0. M1 to M19 were found by the design review of the revision 2.1 change, which worked concrete cases through the requirements, the specification and the change plan, and the netlists of its trial runs. N1 to N6 were found by a reading of release 2.1 and its reset handling, N1 to N3 and N6 with a failing case each, and N4 and N5 by reasoning. The specification carries every fix, and each row names the testbench run or project script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The core-side reset of a station was synchronized inside the partition on its gated ``core_clk``. After a reset the gate stayed closed, so the release waited for the first grant, and the copy staged at that edge met logic that was still in reset and was lost without a count.
     - serious
     - Every reset synchronizer is at the top on the free-running clock of its domain. The partitions receive synchronized resets, and the crossbar drops and counts a station's copies by that same reset.
     - The ``reset_core``, ``reset_rd``, ``reset_neighbor`` and ``reset_cfg`` runs release each reset alone at stepped phases and then send one candidate per station in the first cycle allowed. Every copy is queued or counted.
   * - D2
     - A reset of one domain cleared the other side of a crossing asynchronously while that side kept running. ``st0_valid`` could change between ``rd_clk`` edges, lane 2 could take a stale neighbor entry, and a counter could sample a drop bit while it changed.
     - serious
     - A reset of another domain reaches each side through a synchronizer on the local clock and is asserted and released on local edges. Only a domain's own reset is asserted asynchronously.
     - The same four runs assert each reset in mid-traffic at stepped phases, on the RTL and on the netlist. Outputs change only on their own clock edges, no neighbor request repeats, and the counters match the model.
   * - D3
     - The history was compared at edge 2 and written at edge 4. A second copy arriving one or two cycles after the first was compared before the first was entered, and both were queued.
     - serious
     - The history is compared and written in the same decision stage, so the compare of the next cycle sees every key pushed.
     - The ``filter`` run sends one key at offsets of 0 to 4 cycles on every pair of lanes. One copy per chamber is queued and the others count as duplicates.
   * - D4
     - A map word with all four station masks at zero made a request that no station took. It was never popped and blocked its lane until the next reset.
     - serious
     - The filter drops a request that names no station and counts it.
     - The ``filter`` run loads such a map word, sends its index on ``tf0`` and then ten ordinary candidates. Ten requests are queued, and an assertion bounds how long a lane head waits while its stations are free.
   * - D5
     - The partition's core-side read-pointer synchronizers are behind its gate. When the link drained a full chamber with the gate closed, the writer still saw the queue full and delayed or dropped the next request. The enable had no term for queued data.
     - serious
     - ``busy`` includes any chamber queue that the core side sees as not empty, so the core gate stays open while a queue holds data.
     - The ``full`` run fills chamber 0 under ``xoff``, idles, drains it and sends one request. It is queued at the nominal latency and nothing is dropped.
   * - D6
     - With only ``core_clk`` gated, about 82% of all flops were behind a regional gate at a staging depth of 8 (78% at 5, 86% at 12), short of the 90% target.
     - serious
     - The share is counted over all flops of the block. A gate per station on ``rd_clk`` and a gate on each neighbor FIFO's storage bring the share above the target.
     - The gated-flop share script on the final netlist, which sorts every sequential cell by clock and by whether a regional gate lies on its clock path.
   * - D7
     - The middle of the spine, about 840 by 400 um between the lane 0 and lane 1 SRAMs, was to hold the filter, lane FIFOs, register file, counters and register port. It would have been 90 to 115% full once the clock tree was in.
     - serious
     - The register file and counters move to the band east of the lane SRAMs, each station's drop counters beside its partition, and the middle is held to 60%.
     - The middle-of-spine utilization report at the first top placement.
   * - D8
     - The top had no ``rd_clk`` register at the station ports. The station inputs were timed from the pins into flops about 4 ns down the partition's tree and failed hold by about 3.9 ns at the slow corner and 1.6 ns at the fast corner.
     - minor
     - A port slice of the top's own registers in the east channel registers each station port, so every block port is registered by the top.
     - ``signoff run --only timing`` on the top with the partition views, checking hold on ``st*_ready`` and ``st*_xoff`` at both corners.
   * - D9
     - A request entered the history and was then dropped at a full lane FIFO. Its copy from the neighbor lane was taken for a duplicate, so the segment was never requested.
     - minor
     - Only pushed requests enter the history or count for the rule between lanes of one cycle.
     - The ``filter`` run congests lane 0 and sends a key on ``tf0`` and its copy on the west lane 0 to 3 cycles later. The request is delivered once.
   * - D10
     - Under sparse traffic a key stayed in the history for many orbits. A segment sent once per orbit at the same BC was dropped from the second orbit on, and keys survived a rewrite of the map.
     - minor
     - A history entry stops matching 256 core cycles after it is written, and the history is cleared when ``RUN`` rises.
     - The ``filter`` run sends one segment per orbit for several orbits, and again across a ``RUN`` toggle with a map rewrite. Each is queued.
   * - D11
     - A request to four chambers of one queue SRAM is written at edges 7 to 10, 9 cycles after sampling, so the spare cycles under the bound could not all be used for timing registers.
     - minor
     - Chambers are interleaved over the two queue SRAMs, 9 cycles is stated as the worst case, and at most one register may be added.
     - The ``latency`` run with single, neighboring, ``0x0F`` and ``0xFF`` masks.
   * - D12
     - A hold-over register that sampled the final enable, which contains the hold-over, kept its gate open for good after the first burst.
     - minor
     - The hold-over samples the OR of the work sources, not the enable.
     - The unit testbench of the clock control (``make unit-clock-control``) runs a burst of one cycle and of tens of cycles into every gate and checks that each gate pulses for the burst and exactly one more cycle, then stays quiet. It fails, as it must, on a copy of the clock control whose hold-over registers sample the enable (``make unit-clock-control-cases``). The idle power is measured after a burst as well.
   * - D13
     - A partition sized for 52% at its first placement ends near 61% once the clock tree, repair and hold buffers are in.
     - minor
     - Utilization is defined on the final database, 52% within 2 points. The first placement is sized from the growth measured on the first routed partition (47%, not the 44% that the planned 15 to 20% gave), and the outline is frozen after that partition.
     - The utilization script on the placed and on the final database.
   * - D14
     - The drain figure counted cycles with ``ready`` low, with every queued chamber in ``xoff``, or in the synchronizer delay after an idle gap, so a correct design read far below 99%.
     - minor
     - The workload run keeps every chamber queue loaded with ``ready`` high and ``xoff`` low, and the figure is taken over that window.
     - The ``workload`` run at saturation.
   * - D15
     - The locked limits set ``cells`` at twice the planned size, and the size check allows 1.5 times ``cells``, so a netlist of three times the planned size passed.
     - minor
     - The limits set ``size_ratio = 1.0``, so the bar is twice the planned size.
     - ``signoff run --only size`` on the first netlists.
   * - R1
     - The history stops ageing while the filter's clock gate is closed. A key pushed once and then idle for an orbit (3564 x 3 = 10,692 core cycles) still matches, and the new segment is dropped as a duplicate.
     - serious
     - Any history entry still live is a source of the filter gate's enable, so ageing runs until every entry has expired.
     - The ``filter`` run repeats a key after 300 idle cycles and after one orbit. Both are queued.
   * - R2
     - A neighbor reset alone clears the FIFO's write pointer asynchronously. The core side can see the cleared pointer one cycle before the synchronized reset and read a stale or cleared slot into lane 2, a request that was never sent.
     - serious
     - The FIFO storage has no reset, and the core side's pointer synchronizer has three stages against two for the foreign reset, so the reset always arrives first.
     - The ``reset_neighbor`` run at stepped phases. No request appears that was not sent after the reset.
   * - R3
     - The four station read gates and the two neighbor gates took their reset term straight from the synchronized reset net, without the hold-over that every other source gets. They closed at the edge that released the reset, one cycle before the other gates, unlike the rule that a hold-over register keeps a gate open one cycle after its last source falls.
     - minor
     - Each read and neighbor gate takes its reset term from a release flop of its own on its free-running clock, as the core gates do, so it stays open for the edge after the release.
     - The unit testbench of the clock control counts each gate's pulses around the power-up reset and each domain's reset alone. It failed 18 of 1,686 checks, all on these six gates, before the fix.
   * - R4
     - No test looked at clock activity, although the specification rules it. A read gate's enable stuck at 1, a partition's ``busy`` stuck at 1 and its ``rd_busy`` inverted all kept gates open through every idle window and passed every run. No bound was given for the first read after a read-side reset, so synchronizer faults that moved it passed too.
     - moderate
     - The gate activity bench, which is the testbench with a probe on every regional gate (``tb/gate_probes.sv``), watches each gate's clock. In every run each gate must pulse on every edge on which its region takes, holds or moves data, and in the ``idle`` run no gate may pulse from 257 core edges after the last push to the end of the window. The sign-off bench may not reach inside the design, so it carries no probes, and the gate activity bench is a second bench of the sign-off configuration whose runs count for coverage and mutants except at a release. The interface gives the first read after a read-side reset (section "Station queues"), and the specification says why the crossbar's term stays in the filter gate's enable although it never opens that gate alone.
     - ``make gate-activity`` and ``gate-activity-cases``, which fails on a partition whose ``busy`` is stuck at 1. ``reset_rd`` checks the first read at exactly edge 9 with ``rd_clk`` slowed. The mutation check of ``make signoff`` at both levels.
   * - R5
     - Coverage missed the spare refill of the queue reader's output buffer and the test-mode branch of the reset synchronizer.
     - minor
     - The ``reset_cfg`` run holds a register read through a register-port reset with ``test_mode`` at 0 and then at 1, and the acknowledge must come two ``cfg_clk`` edges earlier in test mode. No input can reach the spare refill, because a read is issued only when its word has room, so the spare and a read in flight are never both present. Coverage has no exclusion for it, so its two branch points count as uncovered at both levels.
     - ``reset_cfg``, and the coverage check of the release run at both levels.
   * - R6
     - The hand-off gave the insertion delay and skew inside a partition only for ``core_clk`` and gave no SRAM clock-pin latency, although the trunk must match the twelve SRAMs with the registers around them.
     - minor
     - The flat clock insertion measurement judges every SRAM clock pin against its domain's register leaves, and the integration notes list both clocks of each partition instance and all twenty SRAM clock pins, slow and fast.
     - ``make clock-insertion-readout_router`` at both corners, and ``clock-insertion-sram-cases``, which fails on an SRAM clocked 2 ns after a register.
   * - R7
     - The integration notes still said that the block was not signed off while the README said that both levels passed.
     - minor
     - The integration notes are written as the guide for chip integration, and every figure in them, in the README and in the run records names one run and commit.
     - The release run records in ``runs/``.
   * - R8
     - The top's layout picture was mostly TopMetal2 supply straps, so the spine, the map SRAMs and the partition column could not be seen.
     - minor
     - The picture leaves out the supply wires and pins of both levels and, at the top, the signal wires.
     - ``make pictures``.
   * - R9
     - The README gave synthesized cell counts of each level but not the whole block's placed count against the planned 77,000 placed cells and 12 SRAMs.
     - minor
     - A script counts the placed cells of the top and of each partition instance, with and without buffers, delay cells and ties, and the SRAMs.
     - ``make cell-count``, and ``cell-count-cases``, which fails on a top with two map SRAMs missing.
   * - R10
     - Fast-corner hold is +0.059 ns at the top and +0.052 ns flat, and the records did not say which paths are that close or what margin the flow repairs to.
     - minor
     - No change, because no run is negative. The run record names every endpoint under +0.1 ns and the repair margins (0.05 ns, 0.1 ns into the SRAMs).
     - The release run record.
   * - E1
     - The RTL ties ``scan_out`` to 0, while in the layout each ``scan_out`` port is driven by the last flop of its chain. Compared port by port, all 11 scan ports counted as changed, and the patch would have tied each to a new tie cell, opening every chain. A later version of the patch finder refused to rewire a port and stopped.
     - serious
     - The patch finder leaves the scan ports and the scan pins (``SCD``, ``SCE``) out of the comparison, and the ECO stage stitches the new flops in a step of its own. A cut keeps every buffer that leads only to scan pins on the plain net.
     - ``make eco-patch-cases``: the 1.0 netlist against its own layout gives an empty patch. The scan shift check flushes all 11 chains of the ECO's final netlist.
   * - E2
     - The push decision changes function, so a patch that rebuilds every changed register input from the new netlist rebuilt the whole filter and lane FIFO cone: 800 changed pins and about 3,000 new cells and nets, over the limit of 5% of the nets, and the tail of the worst 1.0 path rebuilt with fresh gates.
     - serious
     - The patch cuts the 1.0 netlist where the mask acts, at the nets of each station mask bit and of each lane's eligibility, so that the logic behind them keeps its 1.0 gates. The mask flops' write logic and the read-back are built beside 1.0's decodes, and the patch finder checks each such input against the new netlist. Only the no-station drops, a few crossbar inputs and two map read-back bits take the new netlist's logic, and the patch finder fails on a changed pin outside that expected set.
     - ``make eco-patch-cases``: without the cut points the patch finder fails on pins outside the expected set, and with the mask flops' write logic swapped between bits it fails on the first mask flop. The patch log of the ECO run lists 11 changed pins.
   * - E3
     - The plan gave 0.68 ns as the 1.0 filter slack, a figure of no report, and a wider OR tree. The worst 1.0 ``core_clk`` path has +0.359 ns, the mask bits' paths about +0.96 ns, and a cut at the lanes makes the 32 mask nets run up to 2.3 mm from the register file. A first ECO cut at the map word registers missed setup by 1.5 ns after routing and by 1.7 ps at sign-off after repair.
     - minor
     - The specification gives the 1.0 figures and puts the cuts beside the crossbar and the filter, 0.3 to 1.3 mm from the register file. The ECO stage repairs the late paths after routing.
     - The ECO's sign-off slack check and its final timing report, compared with 1.0 in the run record.
   * - E4
     - The register gate's tree has 39 leaves under 6 parents with 6 or 7 loads each. New leaf drivers for 32 flops on one parent would take it to 11 loads, over the kit's fanout limit of 8, which holds on clock nets too.
     - serious
     - The new flops hang on existing leaves that have room under the limit, nearest first, so no net above the leaves changes. Their reset and scan enable join the nearest nets of those buffer trees, and the repair buffers the rest.
     - The ECO's sign-off electrical and clocks checks, the frozen clock tree check, and ``make gate-latency-eco1``.
   * - E5
     - The first RTL patch left ``lookup_lane.stations`` unconnected, so its logic served nothing and its mutants could not be caught.
     - minor
     - The patch removes the ``stations`` output from ``lookup_lane``.
     - The mutation check of the ECO configuration.
   * - E6
     - The RTL patch alone fails the 1.0 testbench: ``ID`` reads 0x52520002, and the unlisted-address test writes 0x28, which now disables every chamber of station 0, so station 0 then stalls.
     - minor
     - Both patches apply together, and every check of the ECO configuration runs the patched testbench. The unlisted-address test uses 0x2C.
     - The bench check of the ECO configuration, in CI and in ``make signoff``.
   * - E7
     - The interface text said that a request with only disabled chambers is a no-station drop whatever else it is, although the owner rule comes first, and that every outcome of a request that keeps a chamber is unchanged, although a masked-out request no longer enters the history, so a later copy of its key is pushed.
     - minor
     - The text puts the owner rule first and states the history effect both ways.
     - The ``idle`` run (owner words with every chamber disabled are owner drops) and the ``filter`` run (a disabled key leaves the history alone, and a key pushed before its chamber is enabled again keeps its lifetime).
   * - E8
     - The register port enters reset up to two ``cfg_clk`` edges after ``core_rst_n`` falls. A write whose mask the reset has already cleared can still be acknowledged, and a master that then lowers ``cfg_req`` never writes it again.
     - minor
     - The interface specification states it, and that slow control must write the masks again after any core-side reset.
     - The ``reset_core`` run cuts taken writes two core edges before and after their write edge, with ``cfg_req`` held and dropped.
   * - E9
     - The plan had no sign-off configuration for the ECO, no statement that the 1.0 database has no spare cells, and did not protect the clock trunk. The router's own netlist update refused the resynthesized netlist because it would change a trunk buffer.
     - minor
     - ``signoff/readout_router_eco1.toml`` with a ``[frozen]`` start and the ECO's goals. The plan states an all-layer ECO, and the patch is applied with database commands that leave the trunk, the gates and every net above the tree's leaves alone.
     - The ECO's sign-off run: frozen (ports, pins, pin order, outline, clock tree) and goals.
   * - H1
     - The hand-off constraints source the sign-off command's own Tcl helper and read Tcl variables for the mode, so a chip team's timer cannot read them as they stand.
     - minor
     - ``make handoff`` writes plain SDC for each mode of the block, the partition and the ECO'd block, with every value resolved and every exception under its comment.
     - ``make plain-sdc-check``, which times each level in both modes with the source and the plain constraints, and ``plain-sdc-check-cases``.
   * - H2
     - The coverage exclusion of the queue reader's spare refill also matched covered branches, so six points were left out rather than two.
     - minor
     - No exclusion can name the refill alone, because the sign-off command matches the first line of each branch and the refill's line equals that of a covered branch. The exclusion is dropped, and the refill's two points count as uncovered.
     - The coverage check of every configuration: 99.7% of lines and 99.5% of branches at the top, 98.6% and 98.2% in the partition.
   * - H3
     - ``make signoff`` must stay one command from a clean checkout once the ECO is added.
     - minor
     - ``make signoff`` rebuilds 1.0 at both levels, checks the 1.0 final DEFs against release 1.0, rebuilds the ECO and signs off all three configurations with every own check. The README says what it runs and how long the clean run and the release runs took.
     - Run r21 (clean ``make signoff`` of commit fe2e02f, SIGNOFF PASS for all three, 9,633 s) and run r22 (``--release``, PASS for all three).
   * - J1
     - The chamber mask ECO hung the mask flops on leaves already filled to the fanout limit of 8, and ``core_clk`` skew rose from 0.488 to 0.590 ns.
     - minor
     - In revision 2.0 the mask flops are in the RTL, so the tree is built with them in it. The flat timing reports the mask paths' slack on their own, and the clock insertion measurement gives the skew of every domain.
     - Flat clock insertion and flat timing of the signed-off 2.0 layout (run r27): ``core_clk`` skew 0.549 ns and ``rd_clk`` 0.215 ns (1.0: 0.488 and 0.353 ns, 1.1: 0.590 and 0.353 ns); mask paths +0.855 ns setup at the slow corner and +0.176 ns hold at the fast one, against +0.203 and +0.183 ns on the 1.1 layouts rebuilt from fe2e02f. The first 2.0 layouts (run r24) gave 0.443 and 0.258 ns, and +0.478 and +0.171 ns.
   * - J2
     - The block's timing views were compared with flat timing on nine ports, none of whose paths passes through a partition.
     - minor
     - The comparison covers 40 ports at slow, typical and fast: the track finder, both neighbor links, the register port, every station port, the resets and the scan chains. The station ports are registered by the top's port slices, so no station-port path reaches a partition. The scan inputs of chains 0 to 7 end inside the four partitions, and the comparison fails unless a compared path passes through each partition.
     - ``make compare-views`` and ``compare-views-cases``, which fails on a view with the hold arc of ``tf0_valid`` removed, on a view whose ``scan_in[4]`` setup is 0.1 ns late, and on the old nine ports for want of a path through each partition.
   * - K1
     - Spare cells placed before scan stitching, with a spare scan flop whose clock is tied, stopped the partition's stitch ("clocked from a tie cell, which no chain takes") and failed the floorplan, scan shift, gated-share and trunk checks. A spare gate would have been read as a regional gate.
     - serious
     - Spares are named ``spare_``, and the stitch, the top's clock tree, the floorplan check, the scan shift check, the gated share, the trunk latency and the cell count leave them out by name and report how many. A non-spare flop off every chain still fails. The requirement that every cell serve the function has the spares as its one exception, kept for a later metal-only ECO.
     - Both levels' flows through routing, ``check-floorplan-gate-cases``, ``scan-shift-chain-cases``, ``gated-share-region-cases``, ``cell-count``, and the sign-off structure and equivalence checks of both levels with the spares in the netlists.
   * - K2
     - The floorplan and scan check of CI traced a flop's clock only through buffers and inverters, so the 3,072 staging flops behind entry gates were reported as not on ``core_clk``.
     - moderate
     - The check traces through clock gates from the gated clock to the gate's clock pin.
     - ``check-floorplan-station_queue`` in CI, and ``check-floorplan-gate-cases``, which fails on a flop of the wrong clock behind a gate.
   * - K3
     - The trunk latency check took every ``sg13g2_slgcp_1`` for a regional gate, so the 384 entry gates, at about 2.5 ns from the pin, would have failed the 1.5 ns limit.
     - moderate
     - The check names the 16 regional gates of the clock control and fails unless it finds exactly those.
     - ``trunk-latency-readout_router``, ``trunk-latency-count-cases`` (15 names) and ``trunk-latency-name-cases`` (a name that is no gate).
   * - K4
     - The gated share took the regional gates from every instance of the gate wrapper, entry gates included. With a station's regional gate bypassed, the true share of 80.1% would have been reported as 95.1% and passed.
     - moderate
     - Only the clock control's gates are regional. Entry gates are reported apart with the flops behind them, and a gate behind no regional gate leaves its flops ungated.
     - ``gated-share`` on the 2.0 netlists, and ``gated-share-region-cases``, which fails at 57.1% on a netlist with a partition behind entry gates and no regional gate.
   * - K5
     - No test looked at the entry gates. An enable without the full test, or stuck at 1, writes entries that the count does not hold, which no port shows, so such a power fault passed every run.
     - moderate
     - The unit testbench of the staging FIFO checks every entry clock at every edge, in shift and around resets at nine phases. The gate activity bench adds a probe that models each chamber's occupancy from the partition's ports and checks that each entry gate pulses exactly for the copies accepted into it.
     - ``make unit-entry-gates`` and ``unit-entry-gates-cases`` (an enable that takes the push in place of the accept), ``make gate-activity`` and its second case.
   * - K6
     - The history's and the lane FIFOs' writes are decided by the push, which ends the block's latest path (+0.359 ns in 1.0). A gate clocked about 0.57 ns ahead of its leaves would have left that enable about 0.1 ns late. The top's clock tree script took every gate cell for a regional gate.
     - moderate
     - A lane FIFO slot's gate opens while its lane offers a request and the slot is the next free one with room, all from flops, and an offered request that is not pushed writes the free slot without being counted. The history keeps its enables. The top's tree script names the regional gates, builds a tree below each entry gate and balances the leaves behind entry gates with their regional gate.
     - The top's final timing (``core_clk`` setup +0.185 ns at the first 2.0 layout) and the flat timing of the release run.
   * - K7
     - The new outline changes the hand-off: every pin moves, and the insertion delays and timing views change. The plan said only that the function is that of 1.1.
     - moderate
     - The specification gives both outlines and their derivation, and the integration notes give the 2.0 outline, pin positions, insertion delays and views in a section of their own. The 1.1 footprint is not kept, because the partition would land at 47% in it.
     - ``make handoff``, ``compare-views``, flat clock insertion and trunk latency of the release run.
   * - K8
     - ``ID`` stays 0x52520002, while the interface said that slow control tells the revisions apart by ``ID``.
     - minor
     - The interface says that ``ID`` names the function, so it tells 1.0 from the later revisions but not 1.1 from 2.0, and lists 2.0 with 0x52520002.
     - The testbench's register run, which reads ``ID``.
   * - K9
     - Sized at 47% for its first placement, as in 1.0, the 2.0 partition ended at 53.4%, and the specification's sizing table took 10 um halos where the flow takes 20 um.
     - minor
     - The first placement is sized at 45.5% from the growth measured on the first 2.0 partition, with the spares counted, and the specification states the halos that the flow uses.
     - ``utilization-station_queue`` on the final partition: 51.8%.
   * - K10
     - The plan said that a core-side reset cannot make an entry gate pulse. A reset that falls inside the latch's window at the falling clock edge can make a short pulse.
     - minor
     - The specification says so, and that such a pulse writes an entry that the count does not hold, so it is never read.
     - ``unit-entry-gates`` (resets at nine phases, no pulse away from a clock edge and no word read after a reset) and the ``reset_core`` and ``reset_rd`` runs.
   * - K11
     - The plan tied a spare flop's reset high, which takes it out of reset with its clock tied, so its output would be unknown.
     - minor
     - Every spare input is tied low, reset and clock included.
     - The sign-off structure check (no undriven pin) and the four-state check of the netlists.
   * - K12
     - Spares were to be counted apart, but the cell count sorted cells by master alone.
     - minor
     - The cell count has a column for spares and their tie cells at each level. Their power is leakage and stays inside the sign-off figures.
     - ``make cell-count``.
   * - K13
     - A staging FIFO's head was read as ``entries[read_index]`` from 12 entries with a 4-bit index. An index of 12 to 15 never occurs, but the read left x there, which synthesis filled as it liked. The partition's own equivalence check then found no relation between the registers, because in states that no run reaches the netlist and the RTL part, and it gave no answer (exit 2) on every 2.0 netlist, placed and synthesized alike. With 16 entries the same check passed at once.
     - moderate
     - The read reaches 16 places, the four past the last entry tied to zero, so the RTL holds no x there. The function in every reachable state is unchanged. Synthesis no longer warns of a read past the end.
     - ``equiv-placed-station_queue`` and ``equiv-routed-station_queue`` in CI, which gave no answer on commit 780b2bc and now prove both netlists with the reference's x taken strictly, and ``equiv-cases``, which fails on a netlist with one NAND2 turned into a NOR2.
   * - L1
     - The gates of the top's 32 lane FIFO slots and neighbor FIFO entries had no activity test. A slot gate whose enable were stuck at 1 would pass every bench run and every check, and only cost power.
     - moderate
     - A probe of its own checks that each of the 32 gates pulses exactly once for each word written into its slot or entry, and never in reset.
     - ``gate-activity`` (all twelve runs, with a clean FIFO gate summary required of each) and ``gate-activity-slot-case``, which fails on a slot gate whose enable is held at 1.
   * - L2
     - The README had grown to about 16,400 characters with the history of three releases, and the current state was hard to find in it.
     - minor
     - The README gives the design, the picture, the targets, what stays open and how to use it. The history is in the release notes.
     - None needed; a document change.
   * - L3
     - The 2.0 top came out of routing at -0.191 ns and was closed by routed repair. A metal-only change cannot add the repair's buffers, so a reroute that slows the latest paths could not be mended.
     - moderate
     - The ECO routes only its own nets, lets the router move few neighbours, keeps the lane gates off the candidate pins' paths, and keeps the new load off the register port's read path. The 20 worst setup and hold endpoints of 2.0 and of the ECO are compared in both modes at both corners.
     - ``eco2-endpoints`` and the sign-off slack check of ``readout_router-eco2``, runs r29 and r32.
   * - L4
     - ``ID`` is a constant absorbed into the read logic, so every metal revision rebuilds its changed bits from spares (in 2.1, six cells for bit 0).
     - minor
     - The specification says how the next base-layer revision would drive each bit from a tie cell of its own, so that a bit changes in one metal layer. No change in 2.1.
     - None needed; a specification change.
   * - M1
     - A write to ``LANE_DISABLE`` at the core edge where a candidate is sampled: a track-finder candidate at edge 1 = W, and a neighbor entry read out at W or W + 1.
     - none
     - None needed. Exactly one 2.0 pin moves per lane, with the right polarity, and the cones of each lane's ``input_valid``, ``busy`` and 40 candidate flops equal 2.0's with ``RUN`` taken as ``RUN`` and not the lane's bit. Hold through the lane gates is met (at least 0.29 ns at the fast corner), so edge W sees the old value.
     - ``lane_edge`` (every kind of candidate at W and at W + 1, in both directions, on all four lanes).
   * - M2
     - A disable while the lane FIFO and the neighbor FIFO hold entries.
     - none
     - None needed. The neighbor FIFOs' read pointers, the filter and the crossbar do not depend on the new bits, so queued requests are sent and the FIFO drains.
     - ``lane_edge`` (full lane FIFO and queued copies at W).
   * - M3
     - ``core_rst_n`` in the middle of a write to ``LANE_DISABLE``.
     - none
     - None needed. The four flops take the register file's reset tree, behind the test mode bypass, so the core-side reset alone clears them.
     - ``lane_reset`` (writes raised in, just after and across ``core_rst_n``).
   * - M4
     - ``cfg_rst_n`` clears the register port's latched access fields asynchronously while the core side can still perform the write for up to two core edges. A reset in the last few nanoseconds before W can write zeros or part of the value, or, as the address bits clear, a write meant for 0x2C can land on 0x28, 0x24, 0x20 or 0x04. 2.0 has the same hazard for its own registers.
     - moderate
     - Fixed as N2: the access fields have no reset.
     - See N2.
   * - M5
     - Scan shift and capture with the four new flops.
     - none
     - None needed. They join ``core_clk`` chain 1 between two register flops on the same gate's leaves, with hold of 0.20 to 0.49 ns on each hop, active-high scan enable from ``scan_en`` and the test mode reset bypass.
     - ``scan-shift-readout_router`` on the ECO's final database.
   * - M6
     - The scan enable of ``spare_c25_sdfrbp0`` came from a net 766 um away, since all nearer ones had eight loads, and that net grew from 109 to 912 um.
     - minor
     - None in 2.1. Shift runs at 20 MHz, and the sign-off electrical check finds no slew or load fault in either mode.
     - The electrical check of ``readout_router-eco2``.
   * - M7
     - Hold of each new path at the fast corner and setup at the slow corner.
     - none
     - None needed. Through the spares the least setup is 0.462 ns (lane 3) and the least hold 0.198 ns, and the block's worst figures equal 2.0's.
     - The ECO stage's ``eco2_routed.txt`` and the sign-off slack check.
   * - M8
     - A first mapping loaded the 2.0 decode nets and took the register port's read of ``result[11]`` from 0.910 to 0.001 ns, which the stage's report through the spares did not show.
     - major
     - The decodes take buffered copies and the address flops' second outputs, and the capture net's two gates sit beside its driver, so the block's setup is that of 2.0 again.
     - ``eco2-endpoints``, which compares the 20 worst endpoints of 2.0 and of the ECO in both modes, and the sign-off slack check.
   * - M9
     - The new flops' clock pins on the register gate's leaves, and the skew that they add.
     - none
     - None needed. The leaves' extra wire delays their 25 flops by about 7 to 20 ps, the new flops sit within about 20 ps of their leaf-mates, no leaf exceeds eight sinks, and the domain's skew and insertion delay are those of 2.0.
     - ``flat-readout_router`` (clock insertion and skew) on the ECO.
   * - M10
     - The ``ID`` bit: a read of 0x00 must give 0x52520003 and nothing else may change.
     - none
     - None needed. Over all 256 addresses the result flops' inputs equal 2.0's but at 0x2C and at bit 0 of 0x00.
     - The ``map`` run and the sign-off equivalence check against the patched RTL.
   * - M11
     - The decode of 0x2C against "unlisted addresses read 0".
     - none
     - None needed. The decode takes all eight address bits, and 0x2D to 0x2F still read 0.
     - The ``map`` run.
   * - M12
     - Besides its own nets, the routing moved neighbours, on Metal4 and Metal5 too.
     - minor
     - The changed layers are counted and the aim of Metal1 to Metal3 alone is listed as missed, with the attempts to keep it (run r29).
     - ``eco2-layers`` and ``eco2-layers-cases``.
   * - M13
     - Lane 3's repeater chain has the least setup slack of the ECO's paths.
     - minor
     - None needed at 0.46 ns. Were margin needed there, lane 3 could take ``RUN`` from a buffered copy.
     - The sign-off slack check.
   * - M14
     - Whether gating ``RUN`` rather than the candidate valid is the right choice.
     - none
     - None needed. The valid inputs are timed at the pins and merged into the FIFO read logic, while ``RUN`` is a register.
     - M1's tests.
   * - M15
     - ``rebuffer29295``, which fed lane 1's old ``RUN`` complement, now drives nothing while its input still loads ``net26094``.
     - minor
     - A metal-only change cannot remove it. It is listed as a 2.0 cell that 2.1 leaves without load, and a later metal change can tie its input low.
     - The cell count, which counts it among the buffers.
   * - M16
     - The specification's list of spares and its slack figures followed an earlier mapping.
     - minor
     - The specification gives the final mapping and figures.
     - None needed; a document change.
   * - M17
     - The sign-off bench holds the twelve runs of 2.0, so the ECO's netlist was never simulated with a lane disabled.
     - moderate
     - The three lane runs run on the synthesized and the final netlist through the same configuration with a bench of their own.
     - ``eco2-lane-gatesim`` on the release build.
   * - M18
     - Reports of the trial runs came from earlier databases than the one to be released.
     - moderate
     - Every check is taken from the clean run of the release.
     - Run r32.
   * - M19
     - The ECO stage's ``global_connect`` drops the supply pins of the 662 partition antenna diodes from the regular ``VDD`` and ``VSS`` nets of the DEF. The special nets, the GDS and LVS are unaffected.
     - minor
     - Listed in 2.1. The ECO adds no cell, so the call can go at the next change of the stage.
     - LVS of ``readout_router-eco2`` passes. No check counts supply pins in the regular nets.
   * - N1
     - A read acknowledged after ``core_rst_n`` falls returned 0. The core side's read result was cleared by the core-side reset while the register clock side, which sees that reset only two ``cfg_clk`` edges later, still took it into ``cfg_rdata``. A read of ``ID`` with the reset falling between W and the acknowledge returned 0x00000000, and in silicon a mix of cleared and kept bits.
     - serious
     - The read result has no reset. The acknowledge carries the value read at W, or no acknowledge comes and the access is taken again when the port leaves reset.
     - The ``reset_core`` run reads ``ID`` nine times with ``core_rst_n`` falling at steps from W + 1 ns to 1 ns before the acknowledging edge, and every acknowledge must carry 0x52520003.
   * - N2
     - ``cfg_rst_n`` just before W cleared the access fields on the register clock side while the core side, reset two core edges later, performed the access from them (M4). In zero-delay simulation a write to ``LANE_DISABLE`` became a read of ``ID``. With real delays it could write part of the value or another register.
     - serious
     - The access fields (write flag, address, write data) have no reset, so the core side performs the access with the values taken at the ``cfg_clk`` edge, or not at all.
     - The reset probes of the gate activity bench hold the three fields from the take to W and compare what W performs. The ``reset_cfg`` run cuts a write of 0x0000000F to ``LANE_DISABLE`` with ``cfg_rst_n`` 3 ns before W, and ``lane_reset`` cuts writes at 2 core edges before and after W.
   * - N3
     - ``core_rst_n`` cleared the map index, data and command registers and the lane input registers asynchronously while the map SRAMs were still clocked and had to keep their contents. A reset inside an SRAM's setup window changed its address, data and enables there, so a write could land at a mixed address.
     - serious
     - These registers take the core reset through a synchronizer that asserts on ``core_clk`` edges too, so the SRAM pins change only at edges. A map write that the reset cuts off is performed at its edge or not at all, and every other entry is kept.
     - The reset probes check that every map SRAM's ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR`` and ``A_DIN`` change only at ``core_clk`` edges, in every run of the gate activity bench, ``reset_core`` and ``lane_reset`` included.
   * - N4
     - The same cause in the partitions: ``core_rst_n`` cleared the queue writers' pointers and the staging flags that drive the queue SRAMs' write ports asynchronously, while the read side, which is reset two ``rd_clk`` edges later, could still read the queues.
     - moderate
     - Each partition's core-side reset and the crossbar's station output registers, which the partition samples, assert on ``core_clk`` edges. The partition's layout does not change.
     - The reset probes check that the eight queue SRAMs' write ports change only at edges of their clock.
   * - N5
     - The same cause in the neighbor FIFOs: the write side's reset cleared the write pointer asynchronously, and the slot gates decode it, so a slot that the core side was about to read could get a clock pulse in the two core edges before the core side enters reset.
     - moderate
     - The write pointer and the write side's read-pointer synchronizer take a reset that asserts on the neighbor clock's edges. Only the input registers clear at once, which can affect only the slot being written, not yet published.
     - The reset probes check that each write pointer and read-pointer synchronizer changes only at edges of its clock. A gate pulse itself needs real delays and is not simulated.
   * - N6
     - The top's constraints gave ``scan_en`` and ``test_mode`` an input delay on ``core_clk`` only and drop hold from ``core_clk`` to the other clocks, so their hold into the flops and gates on ``rd_clk``, ``nbrw_clk``, ``nbre_clk`` and ``cfg_clk`` was never timed or repaired. No violation was shown.
     - moderate
     - Each chain clock gives both pins an input delay of its own with ``-add_delay``, and each reference's paths into the other clocks are cut, as in the partition.
     - ``scan-hold-readout_router`` lists the worst hold and removal from each pin into each clock, flat at the fast corner in both modes, and fails where a clock's reachable endpoints are not all timed. ``scan-hold-cases`` shows it failing on the old constraints.
