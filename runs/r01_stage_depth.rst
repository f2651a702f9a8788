r01, r02: staging depth
=======================

The partition was synthesized and placed first at the planned staging depth of 8. It came to 9,266 cells and 2,940 flops, against a plan of 15,500 cells, and placed at 45.8% with +0.422 ns on ``core_clk`` and +0.637 ns on ``rd_clk``.

The staging depth is the only sizing parameter, allowed from 5 to 12. At 12, the deepest allowed, synthesis gives 13,020 cells and 3,980 flops, still 16% under the plan but the nearest the range reaches, so ``STAGE_DEPTH`` is 12. The cell count stays off its estimate and is reported as such. The staging FIFOs are flops with no reset, which synthesis maps to reset flops with the reset tied high, so the count is of real storage.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Placed utilization
     - ``core_clk`` WNS
     - ``rd_clk`` WNS
   * - 8
     - 9,266
     - 2,940
     - 45.8%
     - +0.422
     - +0.637
   * - 12
     - 13,020
     - 3,980
     - 46.1%
     - +0.276
     - +0.669

The worst ``core_clk`` path at depth 12 runs from ``in_req`` into a staging entry, six cells deep. Nothing was left unchecked at this stage beyond what placement leaves out (tree, routing, hold).
