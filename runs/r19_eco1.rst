r19: the chamber mask ECO on the routed 1.0 top
================================================

These runs made the ECO stage of revision 1.1 on the routed 1.0 top (``build/readout_router/13_fill.odb``, bit-identical to run r17), with the flow at 8 threads, on commits 79c2e52 to 80982a9 and their work trees. The first set chose where the patch cuts the 1.0 netlist and what it builds itself, the second how the changed nets are routed and repaired. The stage's own figures are timed as its repair sees them (setup in mode ``func`` and on the reset bypass, hold with the scan controls free). 1.0 had +0.359 ns of ``core_clk`` setup and +0.056 ns of hold in the same reports.

Where the patch cuts
--------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cut
     - Patch
     - After routing
     - Repair
     - Result
   * - A
     - every functional load of the map word bits 31:0, at the four lanes
     - 26 pins take new logic, 585 cells added (32 flops), 220 removed
     - setup -1.525 ns
     - new cells only, margin 0.3 ns
     - +0.022 ns, 1,185 new cells; the sign-off command missed setup by 0.0017 ns (``u_reg_file.chamber_mask[27]`` to ``u_filter.entry_key[60]``)
   * - B
     - the nets of each station mask bit only
     - 173 pins take new logic, because the filter's station test has no such nets; 982 cells added, 519 removed
     - setup -4.419 ns
     - new cells only
     - +0.030 ns with 890 repair buffers and 2,091 new cells, far larger than the change; given up
   * - C
     - as A
     - as A
     - setup -1.348 ns
     - start cells free, margin 0.3 ns, then 0.06 ns
     - +0.035 ns with 897 start cells resized and 406 moved, then -0.207 ns with 560 resized and 298 moved; given up
   * - D
     - the nets of each station mask bit and of each lane's eligibility, and the map word register for the 3 bits whose AND has no net
     - 19 pins take new logic (read multiplexer, two no-station drops, four crossbar valids, three slot masks, two read-back bits), 608 cells added (32 flops), 197 removed, 132 layout nets cut
     - setup -0.605 ns
     - late paths, start cells free, margin 0.06 ns
     - +0.068 ns; the sign-off command gave +0.110 ns; kept until E
   * - E
     - as D; the mask flops' write logic (a multiplexer each) and the read-back (the selected mask ORed into bits 7:0 of the access result, and the two changed ``ID`` bits) are built from nets of 1.0's decodes, and each lane's any-chamber OR from its four station ORs
     - 11 pins take new logic (two no-station drops, four crossbar valids, three slot masks, two read-back bits), 328 cells added (32 flops), 14 removed, 359 nets created
     - setup -0.674 ns with D's routing and repair
     - see the routing attempts
     - kept

A put the mask where the 1.0 logic reads the word bits, at the lanes, which lie up to 2.3 mm from the register file. The 32 mask nets then reach every lane, and the mask arrived about 1.4 ns after the word bit on the filter's station test, whose 1.0 slack was about 0.96 ns. D cuts beside the crossbar and the filter, 0.3 to 1.3 mm from the register file, and gates the eligibility net, from which the pushes, the drops, the history and the lane FIFO follow unchanged. E keeps D's cuts and ends the copying of the new netlist's read multiplexer and write logic, which had taken 232 and 83 cells and removed 197 cells of 1.0's read multiplexer. Its own logic is checked, input by input, against the new netlist, and ``make eco-patch-cases`` shows the check failing on mask flops whose write logic is swapped between bits. D's first version broke scan chain 0 at ``u_lane2.word[30]``, whose output reached the next flop's scan input through a hold buffer that the cut had taken into the mask logic (``scan shift: the chain from scan_in[0] breaks after 3547 flops``). The patch finder now leaves buffers that lead to scan pins on the plain net.

How the changed nets are routed
-------------------------------

D's first whole sign-off run (commit 39ae18d) passed every check but one goal: ``fail nets_rerouted: 3806 (at most 1636)``. The limit is 5% of the 32,725 signal nets of the 1.0 top. The count takes every net whose wiring differs from the start, the new and removed ones included. D's patch alone adds 829 nets, removes 197 and changes the pins of 724, 1,750 in all, so the limit cannot be met with this patch whatever the router does. The attempts therefore aimed at the untouched neighbours that the detailed router moves to make way.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routing
     - Nets rerouted
     - Sign-off setup, hold
   * - R1
     - incremental global routing, then detailed routing as in the flow; the repair round reroutes every new cell's nets
     - 3,806 (2,800 kept nets with changed wiring, 718 of them with changed pins)
     - +0.110, +0.059 ns
   * - R2
     - as R1, with global routing at unlimited capacity, so that it reroutes no neighbours around overflow
     - 3,422 kept nets with changed wiring alone: the detailed router started from 5,821 violations and moved more neighbours
     - not run
   * - R3
     - every wired net routed first (``-first_nets``), so that it gives way last; setup repaired on the placed new cells before routing (margin 0.3 ns); after the second repair, only the nets of cells that it added, resized or moved are rerouted; the mask flops take the stronger scan flop
     - 2,436 on the work tree; 2,414 in the clean run of commit 80982a9 (r20), with 778 cells added, 197 removed and 7 resized
     - +0.011, +0.059 ns (r20)

R3 missed the target with D's patch, whose floor was 1,750 nets. The next attempts start from E's patch (359 nets created, 14 cells removed). Their counts, up to R9, come from comparing the nets of the 1.0 DEF and the ECO's DEF on the work tree, by pins and by wiring, which gave 2,442 where the sign-off command gave 2,414 for R3's layout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routing and repair
     - Nets rerouted
     - Setup, the stage's view / sign-off
   * - R4
     - E's patch; the changed nets routed in a copy of the layout in which every other wired net is special wiring, so that it cannot move, and their wires copied back
     - not finished: with every wired net held, the copy's router left 504 violations after four iterations, 686 of its 1,337 at the end Metal1 shorts where new cells stand under 1.0 wires; also freeing the 91 nets whose Metal1 or Via1 shapes cross a new cell left 375 after six (219 Metal2 shorts); also freeing the nets whose Metal2 crosses a new cell's pins freed 772 nets, more than the detailed router moves on its own. Given up, and not committed
     - not measured
   * - R5
     - E's patch with R3's routing and repair
     - 1,664 (570 new, 14 removed, 366 kept with changed pins, 714 kept with changed wiring alone)
     - -0.033 ns / not run
   * - R6
     - R5 with up to three repair rounds after routing
     - 1,738: 96 of the new cells were hold buffers that the repair put on 1.0 paths meeting hold by a narrow margin (RSZ-9495: 155 and then 73 such endpoints), none of which failed
     - +0.092 ns / not run
   * - R7
     - hold repaired only where the ECO made it fail; the setup repair before routing changes only cells of failing paths (``-few_cells``), where it had resized 215 new cells, 154 of them down
     - 1,479 (465 new, 14 removed, 292 kept with changed pins, 708 kept with changed wiring alone)
     - +0.054 ns / -0.028 ns, from ``u_lane3.word[25]`` to ``u_filter.entry_key[245]``, whose 1.0 wires have slews of 1.0 to 1.3 ns
   * - R8
     - R7 with a repair margin of 0.15 ns
     - 1,491
     - +0.085 ns / +0.002 ns
   * - R9
     - R7 with a repair margin of 0.2 ns, repeated while setup has less than 0.12 ns (two rounds)
     - 1,542 (465 new, 14 removed, 292 kept with changed pins, 771 kept with changed wiring alone)
     - +0.203 ns / +0.166 ns, hold +0.059 ns

R9 is kept, at the commit of run r21, whose clean run gives the sign-off command's figures. The target of at most 1,636 rerouted nets is met there with the margin that the table in the result gives.

Result
------

The ECO stage of R9, its figures before and after routing and repair, the worst paths through the new logic and the sign-off figures are in the record of the clean run r21, which made the same layout.
