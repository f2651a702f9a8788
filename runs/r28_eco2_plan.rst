r28: ECO plan of revision 2.1
=============================

Revision 2.1 adds ``LANE_DISABLE`` at 0x2C and changes ``ID`` to 0x52520003 on the routed 2.0 top (run r27, commit cf4dde9), in metal only on the spares that 2.0 placed. This record gives the plan: which 2.0 nets the change joins, which spares carry it, and the estimated timing of each new path before any wire is drawn. The mapping is ``eco/lane_disable.tcl`` and the RTL change ``eco/rtl.patch`` (commit e872c68). The final mapping was reached in the trial runs of r29, which also record the first mappings that failed.

The 2.0 nets that the change joins
----------------------------------

The routed 2.0 netlist (``build/readout_router/final.v`` of r27) was read with the cell functions of the kit's Liberty, and every net whose cone reaches only the access address, the access write flag, the access pending flag and the four map command flops was evaluated over those inputs. The nets that the change uses are these.

.. list-table::
   :header-rows: 1

   * - Net
     - Function in 2.0
     - Use in 2.1
   * - ``_05260_``
     - write fire of an access (pending, a write, no map command busy)
     - write strobe of 0x2C
   * - ``_05276_``
     - capture of a read result (access done, not a write)
     - read strobes of 0x2C and 0x00
   * - ``net29285`` (buffered ``_05154_``)
     - ``!a7 & !a6 & a5 & !a4``
     - decode of 0x2C
   * - ``net29282`` (buffered ``_05014_``)
     - ``!a7 & !a6 & !a5 & !a4``
     - decode of 0x00
   * - ``net33949`` (buffered ``_05202_``)
     - ``!a1 & !a0``
     - both decodes
   * - ``_05015_``, ``_04959_``
     - second outputs of the address flops of bits 2 and 3
     - both decodes
   * - ``_05343_``, ``_05406_``, ``_05491_``, ``_05543_``
     - D inputs of result flops 0 to 3, which read 0 at 0x2C and bit 0 reads 0 at 0x00
     - read-back and ``ID`` bit 0
   * - ``u_reg_file.run``, ``_05143_``, ``net26837``, ``net26838``
     - ``RUN``, its complement, and the two buffers that fed lanes 0 and 3
     - lane gates
   * - A inputs of ``_19332_``, ``_19041_`` (A_N), ``_19402_``, ``_19584_``
     - where each lane's candidate valid meets ``RUN`` (or its complement)
     - moved to the lane gate's output

Each lane takes ``RUN`` at one gate only, so a lane is gated by moving one pin. The candidate pins' own nets are not touched. Those paths are timed at the pin against their clocks and have the least slack at the lanes, while ``RUN`` is a register on ``core_clk``.

Spares
------

The top has 297 spares in 36 clusters on a 3 x 12 grid over the spine (two INV, two NAND2, two NOR2, one MUX2 and one scan flop each, and a clock gate in every fourth). The register port's result flops, the address flops and the register file sit at about y = 2,500 to 2,750 um, between the cluster rows at y = 2,317 (clusters 18 to 20) and y = 2,650 to 2,672 (21 to 23). Each function takes the cluster nearest the 2.0 cells that it joins. The read-back cells go into clusters 21 to 23 beside the result flops, because the result flops' read path from the access address has the least slack of the register port (about 0.9 ns in 2.0). The four flops go to clusters 18, 19, 20 and 25, whose rows lie within the register gate's leaves (y = 2,253 to 2,960 um), so that their clock pins join existing leaves. The change takes 33 spares in 10 clusters and no clock gate.

The table is the ECO stage's own estimate from the placement, before routing (``reports/eco2_plan.txt``), for the final mapping. Slack is the worst through the cell in mode func, setup at the slow corner and hold at the fast corner. "none" means that no path through the cell has a hold check: the address decodes start on ``cfg_clk`` and end on ``core_clk`` under the register port's 8.3 ns bound, which has no hold side.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Place (um)
     - Output half-perimeter (um)
     - Setup / hold (ns)
   * - ``spare_c23_nor21``
     - a3 and a2, from the flops' second outputs
     - 415, 2,672
     - 12
     - 5.012 / none
   * - ``spare_c23_inv0``
     - its complement
     - 402, 2,672
     - 154
     - 5.012 / none
   * - ``spare_c21_nand20``
     - group of 0x2C with a1 and a0 at 0
     - 80, 2,650
     - 192
     - 4.313 / none
   * - ``spare_c22_nor20``
     - select 0x2C
     - 249, 2,672
     - 361
     - 4.313 / none
   * - ``spare_c19_nand21``
     - write strobe of 0x2C
     - 246, 2,317
     - 1037
     - 4.313 / 0.725
   * - ``spare_c22_nand20``
     - read strobe of 0x2C, beside the capture net's driver
     - 243, 2,672
     - 349
     - 3.872 / 0.711
   * - ``spare_c21_nand21``
     - a7 to a4, a1 and a0 at 0
     - 83, 2,650
     - 192
     - 5.679 / none
   * - ``spare_c23_nand20``
     - a3 or a2
     - 406, 2,672
     - 155
     - 6.216 / none
   * - ``spare_c22_nor21``
     - select 0x00
     - 252, 2,672
     - 6
     - 5.679 / none
   * - ``spare_c22_nand21``
     - read strobe of 0x00, beside the capture net's driver
     - 246, 2,672
     - 163
     - 4.15 / 0.731
   * - ``spare_c18_mux20``
     - write multiplexer, bit 0
     - 91, 2,317
     - 5
     - 4.415 / 0.451
   * - ``spare_c18_sdfrbp0``
     - register bit 0
     - 96, 2,317
     - 529
     - 4.001 / 0.372
   * - ``spare_c20_mux20``
     - write multiplexer, bit 1
     - 414, 2,317
     - 5
     - 4.412 / 0.454
   * - ``spare_c20_sdfrbp0``
     - register bit 1
     - 419, 2,317
     - 874 / 339
     - 3.94 / 0.454
   * - ``spare_c25_mux20``
     - write multiplexer, bit 2
     - 254, 3,032
     - 5
     - 4.313 / 0.434
   * - ``spare_c25_sdfrbp0``
     - register bit 2
     - 259, 3,032
     - 742 / 16
     - 3.396 / 0.388
   * - ``spare_c19_mux20``
     - write multiplexer, bit 3
     - 254, 2,317
     - 5
     - 4.419 / 0.287
   * - ``spare_c19_sdfrbp0``
     - register bit 3
     - 259, 2,317
     - 164 / 524
     - 1.51 / 0.197
   * - ``spare_c22_inv1``
     - result bit 0, old input inverted
     - 241, 2,672
     - 168
     - 3.265 / 0.471
   * - ``spare_c23_nand21``
     - result bit 0, old input or read of 0x00
     - 409, 2,672
     - 155
     - 3.265 / 0.471
   * - ``spare_c22_mux20``
     - result bit 0, register bit at a read of 0x2C
     - 254, 2,672
     - 36
     - 3.265 / 0.404
   * - ``spare_c23_mux20``
     - result bit 1
     - 418, 2,672
     - 180
     - 2.783 / 0.456
   * - ``spare_c21_mux20``
     - result bit 2
     - 91, 2,650
     - 63
     - 1.914 / 0.389
   * - ``spare_c23_nor20``
     - result bit 3, register bit at a read of 0x2C
     - 412, 2,672
     - 346
     - 3.872 / 0.502
   * - ``spare_c21_nor21``
     - result bit 3, OR with the old input
     - 88, 2,650
     - 12
     - 2.099 / 0.38
   * - ``spare_c21_inv0``
     - result bit 3, output
     - 76, 2,650
     - 105
     - 2.099 / 0.38
   * - ``spare_c21_nor20``
     - lane 0 gate
     - 85, 2,650
     - 76
     - 4.001 / 0.351
   * - ``spare_c18_nand20``
     - lane 1 gate, RUN from net26837
     - 80, 2,317
     - 521
     - 2.965 / 0.669
   * - ``spare_c25_nand20``
     - lane 2 gate, RUN from net26838
     - 243, 3,032
     - 267
     - 1.563 / 0.388
   * - ``spare_c19_nand20``
     - lane 3 gate
     - 243, 2,317
     - 363
     - 1.417 / 0.785
   * - ``spare_c16_inv0``
     - lane 3 repeater
     - 235, 1,962
     - 360
     - 1.417 / 0.785
   * - ``spare_c13_inv0``
     - lane 3 repeater
     - 239, 1,606
     - 352
     - 1.417 / 0.785
   * - ``spare_c10_inv0``
     - lane 3 repeater, to the lane
     - 239, 1,255
     - 112
     - 1.417 / 0.785

The mapping reached this form in three steps (r29): the read-back cells moved next to the result flops, lane 3's gate got repeaters and ``RUN`` for lanes 1 and 2 came from existing buffers, and the decodes moved to buffered nets with the capture net's two gates beside its driver. The routed figures are in r29.

Flops, clock, reset and scan
----------------------------

The four flops hang on leaves of the register gate's clock tree that have fewer than eight sinks, nearest first, so that the tree above the leaves and its balance stay as they are. Each takes the nearest net of the RUN flop's reset buffer tree, and of the scan enable tree of the chain it joins, with room under the fanout limit. They are stitched into the ``core_clk`` scan chain after the register flop on the register gate's leaves nearest the first of them, in order of their place, so the chain's length grows by four. Scan shift and capture need no change of the test flow beyond the longer chain.

Routing margin
--------------

The ECO's own nets are those that it makes (36) and those whose pins it changes (52), 88 in all. The router may move a wired neighbour aside, and the sign-off goal allows for that: see r29 for the count that the trial routes measured and the margin derived from it.
