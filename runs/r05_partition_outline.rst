r05, r06: partition outline
===========================

The partition's outline is set from its synthesized area. With the first placement sized at 44%, as planned for 15 to 20% of growth, the routed partition landed at 48.9%, outside 52% within 2 points. Cell area grew 11% from the floorplan's estimate to the final database: 605 tree buffers, 57 input diodes, 112 hold buffers and the repair.

The first placement is now sized at 47%. The die shrank from 1108.3 by 1107.5 um to 1084.8 by 1081.1 um, and the routed partition lands at 52.3%. The outline is frozen at this size, and the top reads it from the partition's abstract.

.. list-table::
   :header-rows: 1

   * - First placement
     - Die
     - Final utilization
   * - 44%
     - 1108.3 x 1107.5 um
     - 48.9%
   * - 47%
     - 1084.8 x 1081.1 um
     - 52.3%
