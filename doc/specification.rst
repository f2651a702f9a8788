Specification of the readout request router
===========================================

The readout request router sits in the muon trigger sector logic between the track finder and the readout link transmitter. In every bunch crossing the track finder sends up to six candidate segments, two per core cycle, and each neighbor sector forwards the candidates of its overlap region. Four lookup lanes read each candidate's entry in a copy of the chamber-station map and turn the candidate into a request, which names up to eight chambers of each station together with a strip-group range, a wire-group range and the BC ID. An ownership filter drops requests that a neighbor owns and requests that were already made. A multicast crossbar then sends each request to every station it names, one request per core cycle into each of four station partitions. A partition stages the request per chamber, queues it in SRAM and hands it to the link one per ``rd_clk`` cycle, round-robin over the chambers, under the link's ``ready`` and per-chamber ``xoff``.

The block is built in IHP SG13G2 with the kit's standard cells and SRAMs. The core runs at 120.24 MHz, three times the 40.08 MHz bunch-crossing clock. What is seen at the ports and registers is given in *Interface of the readout request router*, which is the reference for verification. This document gives the structure, timing, clocking and physical plan behind it.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Cells from synthesis, 2.0
     - Macros
   * - Top (spine)
     - ``readout_router``
     - 1
     - 15,000
     - 17,374
     - 4 ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (map copies)
   * - Partition
     - ``station_queue``
     - ``u_station0`` to ``u_station3``
     - 15,500 each
     - 8,486 each
     - 2 ``RM_IHPSG13_2P_512x32_c2_bm_bist`` each

The planned counts were estimates. The partition is hardened once and placed four times, with no parameter override. Its size is set by the staging depth per chamber, ``STAGE_DEPTH`` in the package ``router_pkg``, which was planned at 8 and may be set from 5 to 12. It was set after the first synthesis to the value that brings the partition nearest 15,500 cells, which is 12, the largest allowed. Revision 1.1 synthesized to 21,148 cells at the top and 12,981 in the partition. In revision 2.0 the entry gates take out the multiplexers of the staging entries and the lane FIFO slots, and synthesis gives the counts in the table, which stand as the plan of revision 2.0. The partition stays under the planned 15,500 cells at ``STAGE_DEPTH`` 12, and is neither padded nor cut.

Each level is signed off with its own configuration, ``signoff/readout_router.toml`` and ``signoff/station_queue.toml``, and each includes the locked limits file of its name. The modes are ``func`` and ``shift``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Neighbor link (2)
     - ``neighbor_link``
     - ``nbrw_clk`` or ``nbre_clk`` into ``core_clk``
     - input register and an 8-entry FIFO with Gray-coded pointers into the core domain, each entry behind its own clock gate
   * - Lookup lane (4)
     - ``lookup_lane``
     - ``core_clk``
     - map read and request build. Lanes 0 and 1 take ``tf0`` and ``tf1``, and lanes 2 and 3 the west and east neighbor FIFOs.
   * - Map SRAM wrapper (4)
     - ``map_ram``
     - ``core_clk``
     - one 512x64 single-port SRAM with its BIST pins off and ``A_DLY`` tied to 1
   * - Ownership filter
     - ``ownership_filter``
     - ``core_clk``
     - owner and empty-mask checks, duplicate check against the last 16 pushed requests and against lower lanes in the same cycle
   * - Fanout crossbar
     - ``fanout_xbar``
     - ``core_clk``
     - a 4-entry FIFO per lane, each slot behind its own clock gate, and per station a round-robin arbiter and an output register, with multicast
   * - Clock control
     - ``clock_control``
     - all
     - the regional clock gates, their enables and hold-over registers
   * - Register file
     - ``reg_file``
     - ``core_clk``
     - control, map access and drop counters
   * - Register port
     - ``cfg_port``
     - ``cfg_clk`` into ``core_clk``
     - four-phase handshake and its crossing
   * - Station port slice (4)
     - ``port_slice``
     - ``rd_clk``
     - the top's own registers on a station port, with a 2-entry buffer for valid and ready and a registered ``xoff``
   * - Staging FIFO (8 per partition)
     - ``chamber_stage``
     - ``core_clk``
     - a flop FIFO of ``STAGE_DEPTH`` entries of 32 bits for one chamber, each entry behind its own clock gate
   * - Queue writer (2 per partition)
     - ``queue_writer``
     - ``core_clk``
     - round-robin over its four chambers, one SRAM write per cycle, write pointers
   * - Queue SRAM wrapper (2 per partition)
     - ``queue_ram``
     - port A ``core_clk``, port B ``rd_clk``
     - one 512x32 two-port SRAM holding 128 entries for each of four chambers
   * - Queue reader
     - ``queue_reader``
     - ``rd_clk``
     - round-robin over chambers with data and ``xoff`` clear, one read per cycle, a 2-entry output buffer with valid and ready
   * - Wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - any
     - ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en`` for the regional and the entry gates, a flop synchronizer, and a reset synchronizer with a test bypass

Every drop is counted by cause in a 16-bit saturating counter that stands beside the unit it counts. The filter rules, the arbitration order and the counters are given in the interface specification, sections "Lookup and filter", "Crossbar", "Station queues" and "Registers".

Pipeline and latency
--------------------

A candidate from the track finder passes the following core edges. For a neighbor candidate, edge 1 is the edge that reads it out of its FIFO.

.. list-table::
   :header-rows: 1

   * - Core edge
     - Stage
   * - 1
     - The lane input register samples the candidate at the pins.
   * - 2
     - The map SRAM samples the address.
   * - 3
     - The map word is registered, with no logic between ``A_DOUT`` and the register.
   * - 4
     - The request is built and the filter decides on owner, empty mask and duplicates. The history is updated and the request is pushed into its lane FIFO.
   * - 5
     - The station arbiters grant and load their output registers toward the partitions.
   * - 6
     - The partition writes the request into staging, the edge after the grant.
   * - 7
     - The queue writer writes the first copies into the queue SRAMs, and the request is queued.

Even chambers are queued in SRAM 0 and odd chambers in SRAM 1, so a request to two neighboring chambers is written to both SRAMs at the same edge. Without contention the last queue write of a request to one chamber or to two neighboring chambers is at edge 7, 6 core cycles after the sampling edge. A request to all eight chambers needs four writes in each SRAM, at edges 7 to 10, so it takes 9 cycles. Both are within the latency bound given under Targets.

At most one register may be added to this pipeline for timing, because a second one would take the eight-chamber case to 11 cycles, over the bound. That register must never go between the grant register and the staging write. The valid of the crossbar output register is the enable that opens the partition's ``core_clk`` gate for exactly the next edge, and that enable path already takes most of a cycle (see Gate enable timing). A register between them would need the gate opened one cycle earlier, from an enable computed before the grant, and the pipeline has no cycle for it.

The queue SRAM has no conflict handling, so its two ports must never touch one entry at once. The write pointer is therefore published in Gray code one core cycle after the SRAM write, and the read pointer one ``rd_clk`` cycle after the read data is registered. The read-side latency and the number of requests that still leave after ``xoff`` are given in the interface specification, sections "Station queues" and "Station ports".

Data formats
------------

A candidate is 40 bits. It carries the 12-bit BC ID, the 9-bit map index and 19 bits that select stations and shift or widen the strip and wire ranges. A map word is 64 bits and holds an 8-bit chamber mask for each of the four stations, the strip-group and wire-group ranges and a 2-bit owner field. A station request is 40 bits, made of the chamber mask and a 32-bit payload with the ranges and the BC ID. The queues store only the payload, because the queue implies the chamber. The duplicate key is the BC ID together with the map index.

The bit fields and the rule that builds a request from a candidate and its map word are given in the interface specification, section "Data formats".

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Pin
     - Logic
   * - ``core_clk``
     - 120.24 MHz
     - 8.3167 ns
     - chip pad
     - west edge, middle
     - lanes, filter, crossbar, registers, staging and queue writes
   * - ``rd_clk``
     - 80.16 MHz
     - 12.475 ns
     - link transmitter
     - east edge, middle
     - queue reads and the station ports
   * - ``nbrw_clk``
     - 80.16 MHz
     - 12.475 ns
     - forwarded by the west neighbor
     - west edge, north
     - write side of the west neighbor FIFO
   * - ``nbre_clk``
     - 80.16 MHz
     - 12.475 ns
     - forwarded by the east neighbor
     - west edge, south
     - write side of the east neighbor FIFO
   * - ``cfg_clk``
     - 20.04 MHz
     - 49.900 ns
     - slow control
     - west edge, middle
     - register port handshake

The phases of the five clocks are unknown, so all of them are asynchronous to one another and every crossing is synchronized. In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` every clock runs at 20 MHz (50 ns), ``scan_en`` and ``test_mode`` are 1, and every clock gate is transparent.

Port timing
~~~~~~~~~~~

Every block input and output is registered by the top's own flops (lane input registers, neighbor link input registers, register port and station port slices), so the port budgets count from registers of the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``
   * - ``tf0_*``, ``tf1_*``
     - ``core_clk``
     - input 3.7 ns max, 0 ns min
   * - ``nbrw_*``, ``nbre_*``
     - own forwarded clock, timed at the pin
     - input 6.2 ns max, 1.0 ns min
   * - ``cfg_*``
     - ``cfg_clk``
     - input and output 20 ns
   * - ``stN_req``, ``stN_valid``
     - ``rd_clk``
     - output 5.0 ns
   * - ``stN_ready``, ``stN_xoff``
     - ``rd_clk``
     - input 6.0 ns
   * - ``scan_*``, ``test_mode``
     - shift clocks
     - a fifth of the period, in any mode

In ``shift`` every port has 10 ns each way. Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. The partition's port budgets are derived from flat timing of the top and kept in the partition's own configuration.

Resets
~~~~~~

Each domain has its own active-low reset pin (``core_rst_n``, ``rd_rst_n``, ``nbrw_rst_n``, ``nbre_rst_n``, ``cfg_rst_n``). Every reset synchronizer sits at the top on the free-running clock of its domain, and the partitions receive ``core_rst_n`` and ``rd_rst_n`` already synchronized. A domain's own reset is asserted asynchronously and released synchronously. A reset of another domain reaches the local side of a crossing through a synchronizer on the local clock, so it is asserted and released on local edges, and logic that keeps running never sees an asynchronous change. Each side of a crossing FIFO or queue is held in reset while either of its domains is, and no port accepts a transfer while the logic behind it is in reset.

Logic that an SRAM or another side keeps sampling through a reset may change only at clock edges, so two kinds of register are treated apart from the rule above:

- Registers that drive SRAM pins, or that a partition samples, take their own domain's reset through the synchronizer too, so it is asserted as well as released on the second edge of their clock after the pin changes. They are the lane input registers and the map index, data and command registers (the map SRAMs' address, data and enables), each partition's core side with the crossbar's station output registers (the queue SRAMs' write ports), and each neighbor FIFO's write pointer and its read-pointer synchronizer, which the FIFO entries' clock gates decode.
- Data registers that a handshake holds still while the other side samples them have no reset: the register port's access fields (write flag, address and write data), which the core side uses, and its read result, which the register clock side samples. A reset of one side therefore cannot change what the other side takes.

A reset of the core domain alone (``core_rst_n``) resets the registers, lanes, filter and crossbar, and through the rule above it empties every neighbor FIFO, staging FIFO and station queue. The map SRAM contents are kept. A map write that the reset cuts off is performed at its edge with its own index and data, or not at all, so at most the entry that it writes is left old, and every other entry is kept.

A reset of the read domain alone (``rd_rst_n``) empties every station queue and staging FIFO and drops the station ports' valid at once. The lanes and lane FIFOs keep their requests. While a station's core side is held in reset, the crossbar takes that station's request copies, drops them and counts them. It uses the same synchronized reset that the partition receives, so that no copy can reach a partition that is still in reset.

A reset of one neighbor domain alone (``nbrw_rst_n`` or ``nbre_rst_n``) empties that neighbor's FIFO while the lanes, the filter and the stations keep running. The FIFO storage itself has no reset, so the reset never changes a slot that the core side may be reading. On the core side the write pointer passes a three-stage synchronizer while the foreign reset passes two stages, so the core side is always in reset before it can see the cleared pointer and never reads a stale or cleared slot.

A reset of the register port domain alone (``cfg_rst_n``) clears the handshake state on both sides of the register port. The registers keep their values. A write that the reset cuts off is performed with the address and data taken at the ``cfg_clk`` edge, or not at all, so the addressed register holds its old or its new value and no other register changes.

With ``test_mode`` at 1 the reset synchronizers are bypassed and the reset pins control every flop directly during scan. The exact edges at which each side leaves reset and accepts again, and the effect of each reset at the ports, are given in the interface specification, section "Clocks and resets".

Clock plan
----------

Trunk and gates
~~~~~~~~~~~~~~~

The ``core_clk`` pin sits at the middle of the west edge. A balanced trunk in the spine runs north and south, splits once more, and ends at the regional clock gates. Every gate is a ``clock_gate`` cell, and every gate's clock pin is placed close enough to the trunk to meet the pin-to-gate budget below. There are ten gates on ``core_clk``:

- one for each partition, in the spine beside that partition's ``core_clk`` port (4)
- one for each lookup lane together with its map SRAM clock pin (4)
- one for the filter, the lane FIFOs and the station arbiters with their output registers, and the drop counters of the lanes and of the station resets
- one for the register file

The ``rd_clk`` pin sits at the middle of the east edge. Its trunk runs in the east channel to four station gates, each of which serves its station's port slice and the partition's ``rd_clk`` port. Behind the partition port the tree reaches the eight ``B_CLK`` pins of the partition's queue SRAMs. Each neighbor clock has one gate that serves its FIFO storage. The neighbor clocks and ``cfg_clk`` have short local trees beside their pins.

Only the lane input registers, the neighbor link input registers, the station port slices, the synchronizers, the enable and hold-over registers and the register port run on ungated clocks. By the flop estimate under Main sizes about 94% of all flops in the block are behind a regional gate. The share is counted over all flops of the block.

Each station's staging-full drop counter runs on that station's core gate, beside the partition. A counter always runs on the gated clock of the region whose drops it counts, so that no drop pulse has to open another gate. Spine leaves are balanced to the partitions' leaves, and the four map SRAM clock pins and the eight queue SRAM ``A_CLK`` pins are balanced with them. The two trees share each partition.

Trunk plan
~~~~~~~~~~

Each gate stands where its region's leaves begin, so that its own tree is short and the trunk alone sets its latency. The ``core_clk`` trunk is a line of ``sg13g2_buf_8`` cells on the spine's trunk column (x = 372 um): a port buffer at the pin, the root at the pin's height, one repeater and a branch buffer each way, and a final split north and south of each branch. A stage of about 600 um of Metal4 or Metal5 with one ``sg13g2_buf_8`` takes about 0.22 ns at the slow corner, so the farthest gates (lanes 2 and 3, about 1,800 um from the root) are five cells and about 1.1 ns from the pin, which the 1.2 ns of the budget covers. The ``rd_clk`` trunk is the same line in the east channel (x = 1,653 um), with its port buffer at the east pin.

.. list-table::
   :header-rows: 1

   * - Gate
     - Position (x, y in um)
     - Beside
   * - ``u_gate_station0`` to ``u_gate_station3``
     - 525.6, at 3,859, 2,759, 1,659 and 556
     - each partition's ``core_clk`` port
   * - ``u_gate_lane0`` to ``u_gate_lane3``
     - 217.0, at 3,171, 1,221, 3,995 and 397
     - each map SRAM's clock pin, east of the SRAM
   * - ``u_gate_filter``, ``u_gate_regs``
     - 279.8, at 2,208 and 2,192
     - the trunk root, in the middle of the spine
   * - ``u_gate_rd0`` to ``u_gate_rd3``
     - 1,650.7, at 3,935, 2,831, 1,731 and 631
     - each port slice and partition ``rd_clk`` port, in the east channel
   * - ``u_gate_nbrw``, ``u_gate_nbre``
     - 217.0, at 3,886 and 518
     - each neighbor clock pin

The gates are placed by the flow at these positions, so the plan and the built block agree on them. The early gates leave the enables the time that the section below derives from the planned latencies. Once the tree is built, the measured gate latencies and leaf arrivals take their place, and the integration notes list them.

Gate enables
~~~~~~~~~~~~

A gate's enable is the OR of every source of work in its region: traffic, queued data, a pending register access or map write, a reset in progress, and the gate's bit in ``GATE_OVERRIDE``. A hold-over register per gate samples the OR of the sources, not the enable, and keeps the gate open for one more cycle, so that registered pulses and pointer updates complete and the gate still closes after the last source falls.

Each source reaches the gate as one flop, whose input is the OR of the next state that it stands for (lane busy, decision valid, crossbar busy, history live). The reset term comes from a flop of its own beside each gate rather than from the reset net. An enable is then a short OR of a few flops, which it must be, because the gates are clocked about 3.5 ns ahead of the leaves that launch their enables.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable sources besides override and hold-over
   * - Station core gate
     - the crossbar output register's valid for that station, the partition's ``busy`` (staging, write pipeline or any chamber queue not empty, as the core side sees it), and the clear of the station's staging-full counter
   * - Lane gate
     - a valid candidate in the lane's input register or pipeline, and a pending map write or read-back
   * - Filter gate
     - a valid request at the decision stage, any lane FIFO not empty, any station output register valid, the history clear when ``RUN`` rises, any history entry still live, and the clear of one of its counters
   * - Register gate
     - a pending register access from the register port, and a pending map command
   * - Station read gate
     - the partition's ``busy`` synchronized at the top on the free-running ``rd_clk``, the partition's ``rd_busy`` (a chamber with data, a read in flight or a full output buffer, as the read side sees it), and data held in the port slice
   * - Neighbor gate
     - a valid candidate at the neighbor link's input register

The core gate of a partition stays open while any of its queues holds data, so the partition's core-side pointer synchronizers always see the reads. The filter gate stays open while any history entry is live, so that entries age and expire on time after the traffic stops. The crossbar's term (a lane FIFO not empty or a station output register loaded) never opens the filter gate alone in operation. Every push leaves a live key that holds the gate open for 256 cycles, and a lane FIFO entry leaves within 17 cycles, since no station holds back the crossbar. The history is cleared early only when ``RUN`` rises, which comes at least a whole register access (about 30 core cycles) after ``RUN`` fell, and no push is made later than 3 cycles after that fall. The term is kept so that the filter gate does not rest on the history lifetime or on the register port's timing. Override bits reach the ``rd_clk`` and neighbor gates through synchronizers on those free-running clocks.

Latency budgets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Planned
     - Target
   * - ``core_clk`` pin to gate clock pin
     - 1.2 ns
     - at most 1.5 ns
   * - Gate, ``CLK`` to ``GCLK``
     - 0.3 ns
     -
   * - Gate output to partition port
     - 0.8 ns
     -
   * - Partition port to leaf
     - 2.4 ns
     - at most 2.7 ns
   * - ``core_clk`` pin to any leaf
     - 4.7 ns
     - at most 5.1 ns
   * - ``rd_clk`` pin to any leaf
     - 4.0 ns
     - at most 4.6 ns
   * - Skew per domain, flat
     -
     - at most 0.7 ns
   * - Skew within a partition
     -
     - at most 0.5 ns

The gate's own delay is taken from the ``sg13g2_slgcp_1`` slow Liberty (``GCLK`` rising from ``CLK``: 0.29 ns at a 0.17 ns clock slew and 23 fF, 0.36 ns at 39 fF). With it the planned figures add up to 4.7 ns at a partition leaf, and a partition that uses its full 2.7 ns still arrives at 5.0 ns. All of these are slow-corner figures, counted from the block pin or, for the partition, from its port.

Gate enable timing
~~~~~~~~~~~~~~~~~~

The gates near the root are clocked well ahead of the leaf flops that launch their enables. The enable of a ``core_clk`` gate is launched by a leaf flop at about 4.7 ns and is captured at the gate at 1.2 ns one period later. The budget at the slow corner, with the 5% early and late derates of sign-off, is:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - Capture at the gate clock pin, 8.3167 + 1.2 x 0.95
     - 9.457
   * - Launch at the leaf clock pin, 4.7 x 1.05
     - −4.935
   * - Setup uncertainty
     - −0.250
   * - Gate setup, ``GATE`` to ``CLK``
     - −0.251
   * - Common trunk, 1.2 ns at the 10% spread between derates
     - +0.120
   * - Launching flop, ``CLK`` to ``Q`` x 1.05
     - −0.487
   * - Left for the OR and the wire back to the spine
     - 3.654

The gate setup is the ``setup_rising`` constraint of ``GATE`` in the ``sg13g2_slgcp_1`` slow Liberty at 0.52 ns on both pins (0.251 ns rising, 0.225 ns falling). The clock-to-output is that of ``sg13g2_sdfrbp_1`` in the same Liberty at a 0.17 ns clock slew and 23 fF (0.464 ns). About 3.7 ns of derated delay therefore remain for the OR and the wire, or 3.5 ns of delay as the Liberty gives it. The common trunk credit holds for an enable launched behind the same gate, such as a partition's ``busy``. An enable launched elsewhere shares less of the trunk and gets less of the credit. These figures rest on the planned latencies and are estimates until the first tree is built. The ``rd_clk`` gates have a period 1.5 times as long and are not critical.

Map SRAM read path
~~~~~~~~~~~~~~~~~~

The map word is registered one cycle after the SRAM samples the address, so its clock-to-output sets the margin of the lane. The ``RM_IHPSG13_1P_512x64_c2_bm_bist`` slow Liberty (1.08 V, 125 °C) gives ``A_DOUT`` from ``A_CLK`` between 6.31 ns and 6.73 ns over its table. At a 0.19 ns clock slew and 10 fF the rising output takes 6.50 ns.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - Period
     - 8.317
   * - ``A_CLK`` to ``A_DOUT``
     - −6.496
   * - Left in the period
     - 1.821
   * - Setup of the data register, ``sg13g2_sdfrbp_1`` ``D`` at the fastest slews
     - −0.352
   * - Setup uncertainty
     - −0.250
   * - 5% late derate on the SRAM arc
     - −0.325
   * - Left for the wire and for a later SRAM clock
     - 0.894

Because less than 0.9 ns remains, the path has no logic, the data register is placed at the SRAM's pin edge, and the SRAM's clock pin must not arrive later than the clocks of its capture flops. The queue SRAM's read port on ``rd_clk`` is not critical. The ``RM_IHPSG13_2P_512x32_c2_bm_bist`` slow Liberty gives ``B_DOUT`` from ``B_CLK`` as 6.63 ns under the same conditions, which leaves 5.84 ns of the 12.475 ns period.

Floorplan
---------

The spine runs along the whole west edge and is 500 um wide in revision 2.0, set at global route as the section "Revision 2.0: entry clock gates" gives. It was planned at about 400 um. At that width a trial global route of the 1.0 top (before run r09, not kept as a record) overflowed in the band between the map SRAMs and the partitions, which is the only way north and south for the spine's wires beside the SRAMs, so revisions 1.0 and 1.1 had a spine of 540 um. The four partitions form a column east of it, ``u_station0`` at the north. The four map SRAMs stand in a column against the west core edge, turned a quarter turn so that their pin edges face east (each 191.34 um wide and 784.48 um tall once turned), from north to south for lanes 2, 0, 1 and 3. The filter, lane FIFOs, register port and trunk root fill the middle of the spine between the lane 0 and lane 1 SRAMs, at no more than 60% utilization. The register file and counters lie in the band east of the lane SRAMs, with each station's drop counters beside its partition. Each station's arbiter and output register sit beside its partition and are fed by the lane FIFO heads, which run along the spine.

The channels between partitions are planned at 20 um and may be at most 30 um. An east channel of about 40 um holds the ``rd_clk`` trunk, the four station read gates and the four port slices, each slice beside its partition and its block pins.

Each partition was planned at about 1,000 by 1,000 um, and is 1,055 by 1,051 um in revision 2.0. Its two SRAMs lie flush with its north and south core edges, the north one unturned and the south one mirrored, so that both pin edges face the middle band. The ``core_clk`` port and the request inputs are on the west edge, and staging and the queue writers sit in the west half. The ``rd_clk`` port and the station port pins are on the east edge facing their slice, and the reader sits in the east half. Signals route on Metal1 to Metal5 at both levels.

The west edge of the block carries 247 functional pins and the east edge 202, plus 24 scan and test pins. Along an edge of more than 4,000 um that is at most one pin per 15 um, so the pins do not limit the floorplan.

Main sizes
----------

Mean cell area
~~~~~~~~~~~~~~

This section and the next give the derivation of revision 1.0. Revision 2.0 re-derives the partition's outline from its own synthesis in the section "Revision 2.0: entry clock gates". The core areas follow from the planned cell counts and a mean cell area estimated from the kit's Liberty. The mix below counts the flops of each unit at ``STAGE_DEPTH`` 8 (in the partition 2,048 staging bits and about 850 pointer, synchronizer and buffer flops), with every flop already swapped to the scan flop. The rest is estimated from the staging, read and crossbar multiplexers and a typical mix of simple gates and buffers.

.. list-table::
   :header-rows: 1

   * - Cells
     - Area each
     - Partition
     - Top
   * - ``sg13g2_sdfrbp_1``
     - 68.9 um²
     - 2,900
     - 4,000
   * - ``sg13g2_mux2_1``
     - 18.1 um²
     - 2,300
     - 1,300
   * - ``sg13g2_mux4_1``
     - 38.1 um²
     - 600
     - 600
   * - Simple gates and buffers
     - 8.8 um² (mean)
     - 9,700
     - 9,100
   * - Mean cell area
     -
     - 22.6 um²
     - 26.8 um²

The mean of the simple gates is taken over inverters, two-input NAND and NOR, AND-OR-invert cells, XOR and buffers of drive 1 to 8 in typical synthesis proportions. All mean areas are estimates.

Partition and spine
~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area, fill and decap aside, over the core area less the macros and their halos, measured on the final database. The flow and the utilization script take the partition's halos as 20 um, and the top's as 10 um. The clock tree, timing repair and hold buffers were planned to add 15 to 20% to the synthesized area, which would size the first placement near 44%. The first routed partition grew by 11% from its floorplan estimate, so the first placement is sized at 47%, and the routed partition lands at 52.3%. The outline is frozen after the first routed partition. The halos are taken as 10 um for this estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Spine
   * - Cell area after synthesis and scan swap
     - 0.350 mm²
     - 0.402 mm²
   * - Cell area on the final database, +17.5%
     - 0.411 mm²
     - 0.472 mm²
   * - Core less macros and halos, at 52%
     - 0.791 mm²
     - 0.908 mm²
   * - Macros, from the LEF sizes
     - 0.301 mm² (2 x 685.49 x 219.77 um)
     - 0.600 mm² (4 x 784.48 x 191.34 um)
   * - Halos
     - 0.023 mm²
     - 0.047 mm²
   * - Core area needed
     - 1.115 mm²
     - 1.555 mm²

A partition therefore needs about 1,060 by 1,060 um, 12% more area than the planned outline. The real outline is set from the synthesized area so that the first placement is near 47%, which gives 1,084.8 by 1,081.1 um at a staging depth of 12. A column of four such partitions with 20 um channels is about 4,300 um tall. A spine of 400 by 4,300 um has 1.72 mm², more than the 1.56 mm² needed, and its own final utilization comes to about 44%. The middle of the spine holds about 1,300 flops and 4,300 other cells (0.138 mm², 0.163 mm² at the end), which is 48% of an 840 by 400 um region and under its limit. Each port slice, about 0.010 mm² at the end, fills about a quarter of its 40 um wide strip of the east channel. All of these figures are estimates until the first synthesis. The built spine is 540 um wide (see Floorplan), which gives it 2.37 mm² of core (540 by 4,387 um) and a lower utilization than this estimate.

Outlines
~~~~~~~~

Revisions 1.0 and 1.1 froze the outline at the sizes that the first routed partition gave (runs r08 and r10). Revision 2.0 re-derives both outlines. The block's die follows from the partition column, 20 um channels between partitions, a 40.32 um east channel and the spine.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Die
     - Die area
     - Final utilization
   * - ``station_queue``
     - 1.0, 1.1
     - 1,084.8 x 1,081.08 um
     - 1,172,756 um²
     - 52.0% (target 52% within 2 points)
   * - ``station_queue``
     - 2.0
     - 1,054.56 x 1,050.84 um
     - 1,108,174 um²
     - 51.4% (target 52% within 2 points)
   * - ``readout_router``
     - 1.0, 1.1
     - 1,685.28 x 4,407.48 um
     - 7,427,838 um²
     - set by the partition column; the spine is not held to a target
   * - ``readout_router``
     - 2.0
     - 1,615.20 x 4,286.52 um
     - 6,923,587 um²
     - as above, with a spine of 500 um

Power grid
----------

The partition's grid has Metal1 rails along the rows, Metal5 straps over its SRAMs that cross their Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and TopMetal1 straps that carry its supply pins. The top adds TopMetal2 straps across the whole block and joins them to the partitions' TopMetal1 pins. The map SRAMs' Metal4 supply pins run east and west once the SRAMs are turned, and Metal5 straps over them join the spine's grid through stacked vias.

The static drops of the two levels add, so the 3% allowed per rail is shared out as 1.5% for the top and 1.5% for each partition, which is 18 mV for each level at 1.2 V.

Scan
----

Flops are swapped to ``sg13g2_sdfrbp_1`` after the floorplan, and the chains are stitched by location after global placement. Each chain stays in one clock domain, and no chain ends on the first stage of a synchronizer, so that no port is driven from a flop that can go metastable. The top has 11 chains and the partition has 2. The chain list is given in the interface specification, section "Scan and test". Each ``core_clk`` chain of the top runs through one partition's ``core_clk`` chain and is the longest, at about 3,200 flops (an estimate) or 160 us per load.

The chains shift at 20 MHz with ``scan_en`` at 1, which holds every clock gate transparent. The scan ports stand in the RTL at both levels with the outputs tied low, and a shift simulation flushes every chain.

Chamber masks
-------------

Revision 1.1 added a per-station chamber disable mask, so that slow control can keep a failing or noisy chamber's copies out of its queue. Revision 1.1 was made as an engineering change order on the routed database of revision 1.0 (runs r19 to r22). From revision 2.0 the masks are part of the RTL and are built with the rest of the block. The registers and the outcomes are given in the interface specification, sections "Lookup and filter" and "Registers".

Logic. The masking is combinational and sits at edge 4, between the lanes' request outputs and the inputs of the filter and the crossbar. Each lane's eight-bit station mask is ANDed with the inverse of that station's ``CHAMBER_MASK``, the filter's empty-mask test reads the OR of the 32 kept bits, and the crossbar stores the kept masks. No register is added to the pipeline, so every latency of revision 1.0 holds.

Registers. The 32 mask flops are in the register file, reset by the core-side reset and clocked by the register region's gated clock, like ``CTRL`` and ``GATE_OVERRIDE``. That gate already opens for every register access, so no enable changes.

Revision 2.0: entry clock gates
-------------------------------

Revision 2.0 cuts the block's standard-cell power at full load and keeps the function of revision 1.1 exactly, ``ID`` and the register map included. At full load the partitions took 111 of the block's 141.3 mW in revision 1.1 (run r23). The clock network was the largest group at 40.4%, four fifths of it the partitions' own trees, and the staging entries came next at 37.0%. Every staging bit had a recirculating multiplexer, and its clock pin toggled on every ``core_clk`` edge while the station's gate was open, although a chamber's entry is written at most once in twelve pushes to that chamber. Both shares come from the same flops, so the change puts a clock gate in front of each entry.

Entry gates
~~~~~~~~~~~

Each staging entry (one chamber's FIFO word of 32 bits) is clocked through its own ``clock_gate``, the wrapper of the regional gates, which is open only in the cycle that writes that entry. Its enable is the chamber's accept (a push while the count before the edge is below ``STAGE_DEPTH``) and the write index equal to the entry. The entry's flops load the request at every gated edge, so they need no multiplexer. The pointers, the count and the drop flag are those of revision 1.1. The read multiplexer takes 16 places for the 4-bit read index, the four past the last entry tied to zero, so that the RTL holds no unknown value for the index values that never occur (design review K13). A partition has 96 entry gates.

The top has two more banks behind entry gates. Each lane FIFO slot (64 bits, 16 slots) opens while its lane offers a request at the decision and the slot is the lane's next free one with the FIFO not full. The push itself comes from the history compare, the latest path of the block, and would reach a gate clocked ahead of the leaves too late, so a request that is offered but not pushed writes the free slot and is not counted. Each neighbor FIFO entry (40 bits, 8 per link) opens only for the write of that entry, on its neighbor clock. The history of the last 16 requests keeps its enables: its writes are decided by the push, and an earlier enable would overwrite keys that are still live. At full load it took 2.6 mW, 1.8% of the block.

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates
     - Flops each
     - Enable
     - Below
   * - Staging entries
     - 96 per partition
     - 32
     - accept and write index
     - the station's core gate
   * - Lane FIFO slots
     - 16
     - 64
     - lane offers, FIFO not full, slot is the next free one
     - the filter gate
   * - Neighbor FIFO entries
     - 8 per link
     - 40
     - write and write pointer
     - the neighbor gate

The entry gates sit below the regional gates, whose places, enables and trunk are those of revision 1.0. A flop behind an entry gate is also behind its regional gate, so the share of flops behind a regional gate does not change. ``scan_en`` drives every gate's ``SCE``, so in scan shift every gate is transparent, and in capture an entry gate follows its enable like a regional gate. The gate latches its enable while the clock is low and passes the clock only while the latched enable is high. A change of the enable while the clock is high therefore cannot make a pulse, and an asynchronous core-side reset, which clears the pointers and the count, cannot make one either unless it falls inside the latch's setup and hold window at the falling clock edge. Such a pulse writes an entry that the count does not hold.

Entry gate timing
~~~~~~~~~~~~~~~~~

An entry gate's clock pin comes a gate delay and a buffer level ahead of the flops that it feeds, so its enable has less of the period than a flop's data. The staging enables start at the ports ``in_valid`` and ``in_req`` (at most 4.0 ns after the partition's mean leaf arrival, at least 0.2 ns) and at the write index and count flops. The lane FIFO and neighbor FIFO enables start at flops only. At the slow corner with the 0.25 ns setup uncertainty, a port input leaves about 8.317 − 4.0 − 0.25 − 0.37 (the gate's setup on ``GATE``) − 0.6 (the gate pin's lead over the mean leaf) = 3.1 ns for the compare and the AND. In the routed partition the worst staging enable, from ``in_valid`` through the compare to an entry gate, takes 1.98 ns and meets setup with 1.081 ns to spare. At the fast corner the gate's hold on ``GATE`` is −0.04 ns, and the earliest enable, from a write index flop through one gate, meets hold with 0.341 ns to spare. The flow writes both paths to ``reports/entry_gates.txt`` of the partition.

Two gate levels in the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's leaves behind an entry gate pass a regional gate at the top and an entry gate inside. The partition's tree builder balances the gated leaves against the free ones and the queue SRAMs' clock pins. The limits are unchanged: skew within a partition at most 0.5 ns, partition port to any leaf at most 2.7 ns, and per domain at most 0.7 ns skew and 5.1 ns from the pin, flat across the hierarchy. At the top the tree below each regional gate treats its entry gates' clock pins as sinks, each entry gate gets a tree of its own, and the top's balancing reads the leaves behind the entry gates as leaves of their regional gate.

Outline
~~~~~~~

Without a multiplexer for each staging bit the partition synthesizes to 8,486 cells (revision 1.1: 12,981), and its cell area after the scan swap is 322,702 um² (363,332 um²). The floorplan sizes the core from that area as in revision 1.0, with the two queue SRAMs flush with the north and south core edges. From the floorplan estimate to the final database the cell area grew by 13.7% in the first 2.0 partition (the port buffers, the tie cells that repair splits off, the buffers of the 96-load request nets, the trees below the entry gates and the hold buffers), and the spare clusters add 0.3 points. The first placement is therefore sized at 45.5% so that the final database lands at 52%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
   * - Cell area after synthesis and scan swap
     - 322,702 um²
   * - Macros with their 20 um halos
     - 347,901 um²
   * - Core at 45.5% for the first placement
     - 1,031.52 x 1,028.16 um
   * - Die, with 11.52 and 11.34 um margins
     - 1,054.56 x 1,050.84 um (revision 1.1: 1,084.80 x 1,081.08 um)
   * - Final utilization
     - 51.4% (run r27)

The block's outline follows from the partition column: four partitions with 20 um channels, a 40.32 um east channel and the spine. The spine's width was set at global route, where its band between the map SRAMs and the partitions carries the spine's wires north and south. At 440 um that band overflowed by 2,350 tracks, and at 480, 500 and 540 um by 8, 10 and 5 tracks, with 8 edges short of tracks at 480 um and none at 500 or 540 um. Setup after repair at global route was +0.311, +0.368 and +0.406 ns. The spine is 500 um wide, which gives a core of 1,595.04 x 4,263.84 um and a die of 1,615.20 x 4,286.52 um (run r27). The locked die areas stay as maxima.

Pin names, their order and edges, the SRAM orientations, the power grid plan and the clock plan are those of revision 1.0. Pin positions follow the new outline.

Spare cells
~~~~~~~~~~~

Both levels hold spare cells for a later metal-only ECO, about 1% of their cells. A cluster has two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one ``sg13g2_mux2_1`` and one scan flop ``sg13g2_sdfrbp_1``, and every fourth cluster also a clock gate ``sg13g2_slgcp_1``. The partition has 16 clusters on a 4 x 4 grid over its core (132 spares), and the top 36 on a 3 x 12 grid over the spine (297 spares). Each cluster stands on one row at the free stretch nearest its grid point, placed and locked before global placement.

Every spare input is tied low by the cluster's own ``sg13g2_tielo`` cells, eight inputs at most on each. That holds a spare flop in reset with its clock at 0 and a spare gate closed. Outputs are left open, and no spare is in a scan chain. Spare names start with ``spare_``, and the cell count, the gated-flop share and the scan checks count them apart. Their power is leakage only and stays inside the measured figures. The requirements ask that every cell serve the function, and the spares are the one exception, kept for the ECO that may be needed.

``ID`` is a constant in the register file, so synthesis absorbs it into the read logic, and a metal-only revision must rebuild each bit that it changes from spare cells. The next base-layer revision can make ``ID`` changeable in one metal layer instead. Each ``ID`` bit would then be driven by a tie cell of its own (``sg13g2_tiehi`` for a 1, ``sg13g2_tielo`` for a 0), placed beside the read multiplexer and marked ``dont_touch`` so that optimization keeps it and does not fold the constant back into the logic. A later revision then flips a bit by reconnecting it from its tie cell to one of the other value in a single metal layer (Metal1 or Metal2), with no gate changed. Neither revision 2.1 nor release 2.2 makes that change.

Revision 2.1: lane disable
--------------------------

Revision 2.1 adds ``LANE_DISABLE`` (0x2C), one bit per lane, so that slow control can take a track-finder lane or a neighbor link that sends junk out of service without stopping the others, and makes ``ID`` read 0x52520003. The register and its edges are given in the interface specification, sections "Lookup and filter" and "Registers". From release 2.2 the register is part of the RTL and the top is laid out from it. The partition is that of release 2.0.

Each lane's ``run`` input is ``RUN`` and not the lane's bit. A lane uses ``run`` only where it samples a candidate at edge 1 (``cand_valid && run``), so a disabled lane behaves as every lane does while ``RUN`` is 0: it takes no candidate, counts none, and its busy flag and with it its own clock gate stay closed for its candidates. A neighbor link reads its FIFO whatever ``run`` is, so its entries are still read out and discarded. The four register flops are written like ``CTRL`` in the register file, on the register region's gated clock, reset by the core-side reset, and read back at 0x2C in bits 3:0.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Setup and hold in ``func`` and ``shift``
     - slow corner (1.08 V, 125 °C) with 5% OCV, and the fast corner for hold. Setup uncertainty 3% of each period, hold uncertainty 50 ps.
     - sign-off
   * - Clock latency, skew and gate clock pins
     - as the targets in Latency budgets
     - project script, flat
   * - Flops behind a regional gate
     - at least 90% of all flops
     - gated-flop share script on the final netlist
   * - Partition utilization
     - 52% within 2 points, on the final database
     - utilization script
   * - Channels between partitions
     - at most 30 um
     - project script
   * - Full-load standard-cell power of the whole block, from revision 2.0
     - at most 120 mW (15% under revision 1.1's 141.3 mW), the top plus four partitions in the load window of the workload run, as the idle share measures it
     - project script with the sign-off command's power check
   * - Idle standard-cell power
     - at most 15% of the full-load power of the workload run, idle as the interface specification defines it in "Clock gates"
     - project script
   * - Static IR drop
     - per rail, shared between the levels as under Power grid
     - sign-off
   * - Latency from the candidate pins to the queued request, without contention
     - at most 10 core cycles
     - testbench, latency run
   * - Drain with every queue loaded
     - at least 99% of ``rd_clk`` cycles at the worst station port
     - testbench, workload run
   * - Synthesized size
     - at most twice the planned cells (30,000 top, 31,000 partition)
     - sign-off
   * - Routing layers
     - signals Metal1 to Metal5, supply up to TopMetal1 in the partition and TopMetal2 at the top
     - sign-off

A project script also checks flat timing across the hierarchy. Any figure above that rests on an SRAM model with typical data only, or on an abstract of the partition, is reported as an estimate.
