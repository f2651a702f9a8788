Interface of the readout request router
=======================================

The readout request router takes candidate segments from the sector's track finder and from the two neighbor sectors, looks each one up in the chamber-station map, drops those that a neighbor owns and those already requested, and queues the rest per chamber for four station readout ports. This page gives what is seen at the ports and registers, fully enough to verify the block from. Sizes that the parameters in ``router_pkg`` set are named by parameter.

Revisions
---------

This page describes revisions 1.1, 2.0 and 2.1. Revisions 1.1 and 2.0 have the same function, registers and ports. Revision 2.1 adds the ``LANE_DISABLE`` register and is made on the spare cells of 2.0, in metal only. ``ID`` names the function, so slow control tells 1.0, 2.1 and the pair 1.1 and 2.0 apart by it, but not 1.1 from 2.0.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Change
   * - 1.0
     - 0x52520001
     - first release
   * - 1.1
     - 0x52520002
     - per-station chamber masks (``CHAMBER_MASK``), applied at the filter decision
   * - 2.0
     - 0x52520002
     - no change of function: clock gates below the regional gates for lower power, a smaller outline and spare cells
   * - 2.1
     - 0x52520003
     - a disable bit per lane (``LANE_DISABLE``), made in metal on the spare cells of 2.0

With every ``CHAMBER_MASK`` at 0, which is their reset value, revision 1.1 behaves exactly as revision 1.0 apart from ``ID``. With ``LANE_DISABLE`` at 0, its reset value, revision 2.1 behaves exactly as 2.0 apart from ``ID``. The ports are the same in all four revisions. Revision 2.0 has a new outline, so its pin positions and its timing views differ (see the integration notes). Revision 2.1 keeps the outline, pins and pin positions of 2.0, and its timing views are renewed.

Clocks and resets
-----------------

All five clocks are asynchronous to one another.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset
     - Logic on the clock
   * - ``core_clk``
     - 120.24 MHz
     - ``core_rst_n``
     - lanes, filter, crossbar, register file, staging and queue writes
   * - ``rd_clk``
     - 80.16 MHz
     - ``rd_rst_n``
     - queue reads and the station ports
   * - ``nbrw_clk``
     - 80.16 MHz
     - ``nbrw_rst_n``
     - write side of the west neighbor FIFO
   * - ``nbre_clk``
     - 80.16 MHz
     - ``nbre_rst_n``
     - write side of the east neighbor FIFO
   * - ``cfg_clk``
     - 20.04 MHz
     - ``cfg_rst_n``
     - register port handshake

Every reset is active low and asynchronous at the pin. A reset must be held low for at least 200 ns, which is four ``cfg_clk`` periods and covers every clock. Its own domain enters reset as soon as the pin falls and leaves it on the second rising edge of the domain's clock after the pin rises. Logic that an SRAM or another side keeps sampling enters reset on the second rising edge of its clock after the pin falls instead: the map SRAM drivers and each station queue's core side after ``core_rst_n``, and each neighbor FIFO's write pointer after ``nbrw_rst_n`` or ``nbre_rst_n`` (the specification, section "Resets", lists them). No port sees this.

Some logic is one side of a crossing between two domains. Such a side is held in reset while either domain is. The other domain's reset reaches it through a two-flop synchronizer on the local clock, so it is asserted and released on local clock edges, two edges after the pin changes. The sides are:

.. list-table::
   :header-rows: 1

   * - Side
     - Clock
     - Held in reset by
   * - lanes, filter, crossbar, register file
     - ``core_clk``
     - ``core_rst_n``
   * - core side of the west (east) neighbor FIFO
     - ``core_clk``
     - ``core_rst_n``, ``nbrw_rst_n`` (``nbre_rst_n``)
   * - write side of the west (east) neighbor FIFO, port ``nbrw_*`` (``nbre_*``)
     - ``nbrw_clk`` (``nbre_clk``)
     - ``nbrw_rst_n`` (``nbre_rst_n``), ``core_rst_n``
   * - core side of the register port
     - ``core_clk``
     - ``core_rst_n``, ``cfg_rst_n``
   * - register port pins ``cfg_*``
     - ``cfg_clk``
     - ``cfg_rst_n``, ``core_rst_n``
   * - core side of each station queue
     - ``core_clk``
     - ``core_rst_n``, ``rd_rst_n``
   * - read side of each station queue and its station port ``stN_*``
     - ``rd_clk``
     - ``rd_rst_n``, ``core_rst_n``

A port accepts no transfer while the logic behind it is in reset. Counted from the rising edge of the last reset pin that holds it, a port on clock C ignores its inputs at the first and second rising edges of C and accepts from the third. In silicon a synchronizer can take one edge more. While a side is in reset its outputs are low.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Every register is set to its reset value (``RUN`` falls, counters clear, the chamber masks and lane disables clear, the history empties). Candidates in the lanes and requests in the lane FIFOs are lost and not counted. Every station queue, staging FIFO and neighbor FIFO is emptied, and the station ports' ``stN_valid`` and ``cfg_ack`` fall within three edges of their own clocks. The map SRAM contents are kept. A map write that the reset cuts off either writes its entry or leaves it unchanged, and every other entry is kept, so write that entry again after the reset. An access that the register port acknowledges after ``core_rst_n`` falls returns the register's value from before the reset. It is acknowledged as usual, or not at all and then taken again when the port leaves reset if ``cfg_req`` is still 1.
   * - ``rd_rst_n``
     - Every station queue and staging FIFO is emptied and ``stN_valid`` falls at once. Copies already in a station's output register, staging FIFOs or queues when its core side enters reset are lost without a count. Copies that the crossbar offers to a station while its core side is held in reset are dropped and counted in ``DROP_STATION_RESET``. Requests in the lanes and lane FIFOs are kept.
   * - ``nbrw_rst_n``, ``nbre_rst_n``
     - That neighbor FIFO is emptied, and candidates in it are lost and not counted. The lanes, the filter and the stations keep running. No request is made from a FIFO entry that was not written after the reset.
   * - ``cfg_rst_n``
     - The handshake state on both sides is cleared and ``cfg_ack`` falls at once. Registers keep their values. A write that the reset cuts off may or may not have taken effect: the addressed register holds its old or its new value, and no other register changes. A read has no side effect.

Data formats
------------

A candidate is 40 bits. The same format is used on ``tf0_cand``, ``tf1_cand``, ``nbrw_cand`` and ``nbre_cand``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 39:28
     - ``bc_id``
     - bunch-crossing ID, copied into the request and part of the duplicate key
   * - 27:19
     - ``map_index``
     - address of the map word, part of the duplicate key
   * - 18:15
     - ``station_select``
     - bit s enables station s; a cleared bit clears that station's chamber mask
   * - 14:9
     - ``strip_shift``
     - signed, added to both strip-group bounds
   * - 8:6
     - ``strip_widen``
     - unsigned, subtracted from the first and added to the last strip group
   * - 5:2
     - ``wire_shift``
     - signed, added to both wire-group bounds
   * - 1:0
     - ``wire_widen``
     - unsigned, subtracted from the first and added to the last wire group

A map word is 64 bits. Bits 63:54 are stored and read back but do not affect a lookup.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0, 15:8, 23:16, 31:24
     - chamber mask of station 0, 1, 2, 3
   * - 37:32
     - first strip group
   * - 43:38
     - last strip group
   * - 47:44
     - first wire group
   * - 51:48
     - last wire group
   * - 53:52
     - owner: 0 this sector, 1 west neighbor, 2 east neighbor, 3 no owner
   * - 63:54
     - spare

A station request is 40 bits. The queues hold bits 31:0, and the chamber is implied by the queue.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:32
     - chamber mask (at the station ports exactly one bit is set, the chamber of the queue)
   * - 31:26
     - first strip group
   * - 25:20
     - last strip group
   * - 19:16
     - first wire group
   * - 15:12
     - last wire group
   * - 11:0
     - ``bc_id``

The request of a candidate ``c`` with map word ``m`` is built as follows, where ``sat(x, hi)`` limits ``x`` to the range 0 to ``hi``:

- station s mask = ``m.mask[s]`` if ``c.station_select[s]`` is 1, else 0
- first strip = ``sat(m.first_strip + c.strip_shift - c.strip_widen, 63)``
- last strip = ``sat(m.last_strip + c.strip_shift + c.strip_widen, 63)``
- first wire = ``sat(m.first_wire + c.wire_shift - c.wire_widen, 15)``
- last wire = ``sat(m.last_wire + c.wire_shift + c.wire_widen, 15)``
- ``bc_id`` = ``c.bc_id``

No check is made that first is at most last.

Candidate ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``tf0_cand``, ``tf1_cand``
     - in
     - 40
     - ``core_clk``
     - track-finder candidates for lanes 0 and 1
   * - ``tf0_valid``, ``tf1_valid``
     - in
     - 1
     - ``core_clk``
     - the candidate is sampled at each rising edge where valid is 1
   * - ``nbrw_cand``, ``nbre_cand``
     - in
     - 40
     - ``nbrw_clk``, ``nbre_clk``
     - neighbor candidates for lanes 2 (west) and 3 (east)
   * - ``nbrw_valid``, ``nbre_valid``
     - in
     - 1
     - ``nbrw_clk``, ``nbre_clk``
     - sampled at each rising edge of the neighbor's own clock

There is no backpressure on any candidate port. A candidate can be sent in every cycle of its clock. While ``RUN`` is 0, candidates are ignored and not counted, and neighbor FIFO entries are read out and discarded. In revision 2.1 the same holds for the candidates of one lane while its ``LANE_DISABLE`` bit is 1 (see Lane disable below).

A neighbor candidate is written into an 8-entry FIFO on its own clock and read into its lane on ``core_clk``. It is written into the FIFO at the neighbor clock edge after the one that samples it, and its lane's edge 1 is the fourth ``core_clk`` edge after that write, unless older entries are still waiting. The core side reads one entry in every core cycle, faster than the neighbor can write. The write side sees a read only after the pointer has crossed both ways through three-flop synchronizers, about six ``nbrw_clk`` cycles, so it sees at most 7 entries, and the FIFO cannot fill. If it ever did, the new candidate would be dropped without a count, and the testbench asserts that this never happens.

Lookup and filter
-----------------

Each lane handles one candidate per core cycle with a fixed pipeline. For a track-finder lane, edge 1 is the core edge that samples the candidate at the pin. For a neighbor lane, edge 1 is the core edge that reads the entry out of the FIFO.

.. list-table::
   :header-rows: 1

   * - Core edge
     - Step
   * - 1
     - lane input register loaded
   * - 2
     - map SRAM reads the word at ``map_index``
   * - 3
     - map word registered
   * - 4
     - request built, filter decision, history update, push into the lane FIFO
   * - 5
     - station arbiters grant, the station output registers are loaded
   * - 6
     - the station writes its copies into the chamber staging FIFOs
   * - 7
     - the first copies are written into the queue SRAMs, and the request is queued

At edge 4 the chambers that the ``CHAMBER_MASK`` registers disable are first removed from the request's station masks (revision 1.1, see below). Each lane's request then gets exactly one outcome, checked in this order:

1. Owner drop: the map word's owner is 1, 2 or 3. Counted in ``DROP_OWNER`` of the lane.
2. No-station drop: all four station masks of the request are zero once the disabled chambers are removed. Counted in ``DROP_NO_STATION``.
3. Duplicate drop: the key (``bc_id``, ``map_index``) equals the key of a live history entry, or of a request of a lower-numbered lane that is pushed at the same edge. Counted in ``DROP_DUPLICATE``.
4. Full drop: the lane FIFO holds ``LANE_FIFO_DEPTH`` (4) requests before this edge. A pop at the same edge makes no room. Counted in ``DROP_LANE_FULL``.
5. Otherwise the request is pushed into the lane FIFO.

Only pushed requests enter the history. The history holds the keys of the last ``HISTORY_DEPTH`` (16) pushed requests, over all lanes. Requests pushed at one edge enter in lane order, the oldest entries being replaced. A key pushed at edge t matches a request decided at edges t+1 to t+255 and never later, however long the block is idle. The history is emptied when ``RUN`` rises and by ``core_rst_n``.

Chamber masks (revision 1.1). Bit c of ``CHAMBER_MASK`` register S disables chamber c of station S. At the decision each station mask of the request loses the chambers that its register disables, and the request goes on with what is left, its kept masks. A station left with no chamber takes no copy. A request left with no chamber at any station is a no-station drop: it is counted in its lane's ``DROP_NO_STATION``, is not pushed and does not enter the history. The owner rule still comes first, so a request that a neighbor owns is an owner drop whatever its masks. A request that this sector owns and whose only chambers are disabled is a no-station drop also when its key is live in the history, and also when its lane FIFO is full. A request that keeps at least one chamber is treated exactly as in revision 1.0, by its kept masks: duplicate and full rules, history, order and latency. Because a no-station drop never enters the history, a later copy of its key that keeps a chamber is pushed where revision 1.0 would have dropped it as a duplicate. A key that was pushed before a chamber is enabled again still drops its later copies for the usual 255 edges. Requests decided before a mask changes keep the masks with which they were decided, and copies already in the lane FIFOs, the staging FIFOs or the queues are sent as before.

The masks can be written at any time, with ``RUN`` at 1 or 0. The register port performs the write at one core edge, W. Counting the rising edges of ``core_clk`` after the rising edge of ``cfg_clk`` that takes the access (the first at which ``cfg_req`` is sampled 1 with ``cfg_ack`` at 0), W is the fourth, unless a map command is still running. A ``core_clk`` edge at the same instant as that ``cfg_clk`` edge is not counted. ``cfg_ack`` rises at the third rising edge of ``cfg_clk`` after W. A request decided at edge W or earlier uses the old masks, and a request decided at edge W + 1 or later the new ones. A request whose lane samples it at the pin at core edge W - 3 or earlier is therefore decided with the old masks, and one sampled at W - 2 or later with the new ones. Every request decided after ``cfg_ack`` rises has the new masks. In silicon each of the two synchronizers on the way can take one edge more, so W can come one ``core_clk`` edge later and ``cfg_ack`` one ``cfg_clk`` edge later. While a map command is still running, which happens only after a ``cfg_rst_n`` cut one off, the write waits for it and W comes later.

A core-side reset (``core_rst_n``) clears every mask. The register port is held in reset with the core side, so a write issued during the reset is not taken. If ``cfg_req`` is still 1 when the port leaves reset, the access is taken then as a new one and the mask is written after the reset. A write that the reset cuts off after it was taken is lost with the other register values, and is taken again only if ``cfg_req`` is still 1 when the port leaves reset. The register port enters reset up to two ``cfg_clk`` edges after ``core_rst_n`` falls, so ``cfg_ack`` can still rise for a write whose mask the reset has already cleared. After any core-side reset, which ``RUN`` at 0 shows, slow control must therefore write the masks again.

Lane disable (revision 2.1). Bit L of ``LANE_DISABLE`` takes lane L out of service: 0 and 1 are the track-finder lanes (``tf0``, ``tf1``), 2 the west and 3 the east neighbor lane. While the bit is 1 the lane ignores its candidates exactly as every lane does while ``RUN`` is 0. A candidate on a track-finder lane is not sampled. A neighbor lane still reads one FIFO entry per core cycle and discards it, so its FIFO drains as usual. A disabled lane's candidates make no request and are counted in no register, and they open neither the lane's clock gate nor any gate behind it. The other lanes, the filter, the history, the counters, the crossbar and the stations run as before. A lane takes candidates only while ``RUN`` is 1 and its bit is 0.

The register can be written at any time, with ``RUN`` at 1 or 0. The write takes effect at core edge W, the same edge as for a ``CHAMBER_MASK`` write (see Chamber masks above). A candidate is judged at its lane's edge 1: for a track-finder lane the core edge that samples it at the pin, for a neighbor lane the core edge that reads its entry out of the FIFO. A candidate whose edge 1 is W or earlier is judged with the old value, and one whose edge 1 is W + 1 or later with the new value. For a neighbor candidate the edge at which it is read out follows its sampling at the ``nbrw`` or ``nbre`` pin by the FIFO's crossing, so the rule for it counts from the read-out edge, not from the pin. Every candidate sampled at the pin after ``cfg_ack`` rises for the write is judged with the new value.

Disabling a lane stops only the candidates that it has not yet taken. Candidates that the lane took at edge W or earlier finish the lookup and the filter decision, and their requests are pushed, sent and queued as before. Requests already in the lane FIFO, the staging FIFOs or the queues are sent as before. Entries in a neighbor FIFO that are read out at edge W + 1 or later are discarded. Enabling a lane again takes candidates from edge W + 1 of that write, and nothing discarded before is replayed. The history keeps the keys pushed before the disable, so a copy of such a key taken after the lane is enabled again is a duplicate within the usual 255 edges.

A disabled lane's candidates still open these gates: on a neighbor lane, the write side's storage gate (``nbrw`` or ``nbre``) and the clock gate of the FIFO entry that each candidate is written to, because the FIFO is still written. A track-finder lane opens no gate. In both cases the lane's own gate, the filter, crossbar and station gates stay closed for its candidates.

Only ``core_rst_n`` clears ``LANE_DISABLE``, together with every other register. ``rd_rst_n``, ``nbrw_rst_n``, ``nbre_rst_n`` and ``cfg_rst_n`` alone leave it unchanged. A ``cfg_rst_n`` that cuts off a write to it may or may not let the write take effect, so the register holds its old or its new value, and no other register changes (see Clocks and resets). The register port accepts no access while the logic behind it is in reset (see Clocks and resets): a write issued then is not taken, and one still requested when the port leaves reset is taken then as a new access. After any core-side reset, which ``RUN`` at 0 shows, slow control must write ``LANE_DISABLE`` again with the chamber masks.

Where two copies of one key reach the filter at different edges, the earlier one is kept. Where they are decided at the same edge, the lower-numbered lane's copy is kept. For copies on a neighbor lane and a track-finder lane the order in which they reach the filter depends on the neighbor clock's phase and is free.

Crossbar
--------

Each lane FIFO holds up to four requests. The crossbar sends the head request of a lane to every station whose chamber mask in it is not zero, and pops it at the edge at which the last of those stations takes it. Each station takes one request per core cycle, chosen round-robin among the lanes whose head request still needs that station: after a grant to lane L, lanes L+1, L+2, L+3 and L have priority in that order. A station whose core side is in reset takes every copy offered to it at once, drops it and counts it in its ``DROP_STATION_RESET``. There is no backpressure from a station.

After reset every round-robin choice, of the station arbiters, the queue writers and the readers, starts with the lowest-numbered lane or chamber. Only ``core_rst_n`` resets the station arbiters. Requests from one lane reach each station in the order in which they were pushed.

Station queues
--------------

A station writes each copy of a request into the staging FIFO of its chamber, ``STAGE_DEPTH`` entries deep, at the edge after the grant. A copy that finds the staging FIFO full (``STAGE_DEPTH`` entries before the edge, a same-edge pop making no room) is dropped and counted in the station's ``DROP_STAGE_FULL``.

Even chambers are queued in SRAM 0 and odd chambers in SRAM 1, 128 entries per chamber. Each SRAM's writer takes one staged copy per core cycle, round-robin over its four chambers among those with a staged copy and a queue that is not full: after a write from chamber c, the next chambers of that SRAM in rising order have priority, wrapping round, and c last. The first copies are written at the edge after the staging write. A request to one chamber or to two neighboring chambers (an even and an odd one) is queued 6 core edges after edge 1; a request to all eight chambers is queued 9 edges after edge 1, without contention.

A chamber therefore holds 128 queued plus ``STAGE_DEPTH`` staged copies before it drops. The queue counts as full while the core side has not yet seen a read, which only delays the writes.

Each station reads one request per ``rd_clk`` cycle, round-robin over the chambers that have queued data and ``xoff`` low: after a read from chamber c, chambers c+1 to c+7 and c have priority in that order.

Read-side latency. A copy queued at core edge E is published to the read side at core edge E+1. Counting the first ``rd_clk`` edge after that publication as read edge 1, the request can be read at read edge 4 and is offered at the station port (``stN_valid`` 1) after read edge 6. This holds when the station's read clock gate is already open, its queues are otherwise empty, its port is idle and ``xoff`` is low. With the read gate closed, the request can be offered one ``rd_clk`` edge later. The read gate opens within four ``rd_clk`` edges after the staging write. The testbench uses this latency, with a fast ``rd_clk``, to find the queue write edge from the port.

First read after a read-side reset. Counting the rising edges of ``rd_clk`` after ``rd_rst_n`` rises, a request written after the reset is offered at the station port (``stN_valid`` 1) after edge 9 at the earliest. The nine edges are those of the reset synchronizer (2), the one edge that the read gate skips after its release while the synchronized ``busy`` catches up (1), the write-pointer synchronizer (3), and the read, the output buffer and the port slice (1 each). A request queued before edge 3 is offered exactly after edge 9, and one queued later follows the read-side latency above. The testbench checks the bound with ``rd_clk`` slowed to 200 ns, so that the core side queues its copies before the read side leaves reset.

Station ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``stN_req``
     - out
     - 40
     - ``rd_clk``
     - the request, with one chamber bit set
   * - ``stN_valid``
     - out
     - 1
     - ``rd_clk``
     - a request is offered
   * - ``stN_ready``
     - in
     - 1
     - ``rd_clk``
     - the link takes the offered request
   * - ``stN_xoff``
     - in
     - 8
     - ``rd_clk``
     - bit c stops reads from chamber c

A request is transferred at each rising edge of ``rd_clk`` at which ``stN_valid`` and ``stN_ready`` are both 1. Once ``stN_valid`` is 1 it stays 1 and ``stN_req`` stays unchanged until the transfer, except in reset. ``stN_valid`` and ``stN_req`` change only at ``rd_clk`` edges, or asynchronously low when ``rd_rst_n`` falls.

``xoff`` acts per chamber. After the edge at which the pin ``stN_xoff[c]`` is sampled 1, at most 4 more requests of chamber c are transferred, those already read from its queue. The port slice and the partition hold two requests each, and the partition's ``st_ready`` is the slice's registered not-full flag, so no more than four can be in flight. Reads from chamber c may resume at the second edge after the pin ``stN_xoff[c]`` is sampled 0. Requests of one chamber leave in queue order. Between chambers the order is round-robin as above.

With at least one chamber queue loaded whose ``xoff`` bit is 0, and ``stN_ready`` 1, a station port transfers a request in at least 99% of ``rd_clk`` cycles.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``cfg_req``
     - in
     - 1
     - request, four-phase
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge, four-phase
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is 1 after a read

All are on ``cfg_clk``. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until ``cfg_ack`` is 1. The block performs the access on ``core_clk``, then raises ``cfg_ack``. The master lowers ``cfg_req``, and the block lowers ``cfg_ack``. A new request may start once ``cfg_ack`` is 0. An access is acknowledged within 8 ``cfg_clk`` cycles after ``cfg_req`` is sampled 1, and ``cfg_ack`` falls within 8 cycles after ``cfg_req`` is sampled 0. After a write ``cfg_rdata`` is 0. A request that is high when the port leaves reset is taken as a new access. Every access, a read as well as a write, is performed at core edge W (see Chamber masks under Lookup and filter), and a read returns the values from just before W.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - R
     - 0x52520003
     - 31:0 constant, 0x52520001 in revision 1.0 and 0x52520002 in revisions 1.1 and 2.0
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - 0 ``RUN``
   * - 0x02
     - ``GATE_OVERRIDE``
     - RW
     - 0
     - 3:0 station core gates, 7:4 lane gates, 8 filter gate, 9 register gate, 13:10 station read gates, 14 west neighbor gate, 15 east neighbor gate; 1 holds the gate open
   * - 0x03
     - ``STATUS``
     - R
     - 
     - 3:0 station core side in reset, as the crossbar sees it at edge W; 4 the history holds a key that a request decided at edge W would match; 5 ``RUN``
   * - 0x04
     - ``MAP_INDEX``
     - RW
     - 0
     - 8:0 map index, 13:12 copy read back
   * - 0x05
     - ``MAP_WDATA_LO``
     - RW
     - 0
     - map word bits 31:0 to write
   * - 0x06
     - ``MAP_WDATA_HI``
     - RW
     - 0
     - map word bits 63:32 to write
   * - 0x07
     - ``MAP_CMD``
     - W
     - 
     - 0 write, 1 read back; reads 0
   * - 0x08
     - ``MAP_RDATA_LO``
     - R
     - 0
     - bits 31:0 of the last word read back
   * - 0x09
     - ``MAP_RDATA_HI``
     - R
     - 0
     - bits 63:32 of the last word read back
   * - 0x10 + L
     - ``DROP_LANE_FULL``
     - R, W clears
     - 0
     - 15:0 count of lane L
   * - 0x14 + L
     - ``DROP_OWNER``
     - R, W clears
     - 0
     - 15:0 count of lane L
   * - 0x18 + L
     - ``DROP_DUPLICATE``
     - R, W clears
     - 0
     - 15:0 count of lane L
   * - 0x1C + L
     - ``DROP_NO_STATION``
     - R, W clears
     - 0
     - 15:0 count of lane L
   * - 0x20 + S
     - ``DROP_STATION_RESET``
     - R, W clears
     - 0
     - 15:0 copies dropped for station S while its core side was in reset
   * - 0x24 + S
     - ``DROP_STAGE_FULL``
     - R, W clears
     - 0
     - 15:0 copies dropped at station S's full staging FIFOs, all chambers
   * - 0x28 + S
     - ``CHAMBER_MASK``
     - RW
     - 0
     - 7:0 chamber c of station S disabled where bit c is 1 (revision 1.1)
   * - 0x2C
     - ``LANE_DISABLE``
     - RW
     - 0
     - 3:0 lane L ignores its candidates where bit L is 1 (revision 2.1)

Counters saturate at 0xFFFF. A counter counts every drop of its cause, and several copies dropped in one cycle add up. A drop is counted at the core edge after the one that decides it (the filter decision, the crossbar's take of a copy for a station in reset, or the staging write). A write to a counter takes effect at edge W + 1 and sets it to the drops counted at that edge.

Map access. A write of bit 0 of ``MAP_CMD`` writes ``{MAP_WDATA_HI, MAP_WDATA_LO}`` at ``MAP_INDEX`` into all four map copies. A write of bit 1 reads the copy that ``MAP_INDEX[13:12]`` selects into ``MAP_RDATA_LO`` and ``MAP_RDATA_HI``. If both bits are 1 the write is done and the read is not. A map command is done only while ``RUN`` is 0. While ``RUN`` is 1 it is ignored, and its write is still acknowledged. The access to ``MAP_CMD`` is acknowledged once the map access is complete, so a following read of ``MAP_RDATA_LO`` returns the new word. Lookups that were in flight when ``RUN`` fell complete before the map access.

Clock gates
-----------

Every regional clock gate opens by itself when its region has work and closes when it is idle, so gating is not visible at the ports. ``GATE_OVERRIDE`` holds gates open and changes no function. Idle means all clocks running, no candidates, every queue empty, ``ready`` high and ``xoff`` low. After the last duplicate key expires, 256 core cycles after the last push, every gate is closed while the block is idle. A request that the filter drops opens no station gate, so requests whose chambers are all disabled keep every station's gates closed.

From revision 2.0, each staging entry, each lane FIFO slot and each neighbor FIFO entry also has a clock gate of its own below its regional gate, which opens only in a cycle that may write it. These gates are not visible at the ports or registers either, and ``scan_en`` holds them open like the regional gates.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - shift; also holds every clock gate open
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers, so the reset pins control every flop directly
   * - ``scan_in``
     - in
     - 11
     - chains 0 to 3 ``core_clk`` (through station 0 to 3), 4 to 7 ``rd_clk`` (through station 0 to 3), 8 ``nbrw_clk``, 9 ``nbre_clk``, 10 ``cfg_clk``
   * - ``scan_out``
     - out
     - 11
     - chain outputs

In the functional mode ``scan_en`` and ``test_mode`` are 0.

Partition ports
---------------

The station queue partition ``station_queue`` is placed four times. Its ports are internal to the block and listed for integration.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - gated ``core_clk`` from its station gate
   * - ``rd_clk``
     - in
     - 1
     - 
     - gated ``rd_clk`` from its station read gate
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core-side reset, synchronized at the top
   * - ``rd_rst_n``
     - in
     - 1
     - ``rd_clk``
     - read-side reset, synchronized at the top
   * - ``in_req``, ``in_valid``
     - in
     - 40, 1
     - ``core_clk``
     - request from the station output register
   * - ``busy``
     - out
     - 1
     - ``core_clk``
     - registered: staging, write pipeline or a queue not empty as the core side sees it
   * - ``drop``
     - out
     - 8
     - ``core_clk``
     - registered one-cycle pulse per chamber whose copy was dropped
   * - ``rd_busy``
     - out
     - 1
     - ``rd_clk``
     - registered: a chamber with data, a read in flight or output data held, as the read side sees it
   * - ``st_req``, ``st_valid``
     - out
     - 40, 1
     - ``rd_clk``
     - request to the port slice
   * - ``st_ready``, ``st_xoff``
     - in
     - 1, 8
     - ``rd_clk``
     - from the port slice's registers
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - 
     - chain 0 ``core_clk``, chain 1 ``rd_clk``
