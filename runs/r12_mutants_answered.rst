r12: surviving mutants answered
===============================

After the tests that r07 called for (commit 537bfa8), the mutation check caught 28 of 30 in the general draw and 19 of 20 in control logic at the top, and 27 of 30 and 18 of 20 in the partition, against bars of 26 and 14. The partition's check had not completed before.

.. list-table::
   :header-rows: 1

   * - Survivor
     - New test
   * - read-pointer synchronizer bit and ``read_pointer_seen`` bit in stations 1 and 3
     - ``full``: every chamber of every station filled to 128 plus ``STAGE_DEPTH`` under xoff, exact drop counts, drain and refill
   * - ``u_slice0.holding`` inverted
     - ``flow``: ready held low for 400 ``rd_clk`` cycles with data in the slices and the partitions idle
   * - reader ``last_chamber`` not reset
     - ``reset_rd``, ``reset_core``: exact round-robin order from chamber 0 after each reset
   * - history slot of several pushes in one edge
     - ``filter``: 16 keys pushed up to four per edge, all resent, then the 17th-oldest
   * - counter address group compare
     - ``full``: distinct values in all 24 counters, each compared with the model
   * - lane 3 FIFO written while not pushing
     - ``full``: a full lane FIFO on every lane, neighbor lanes included
   * - register-port request synchronizer not reset
     - ``reset_cfg``: resets in mid-access, and an assertion that ``cfg_ack`` never rises without ``cfg_req``; still survives

These survive, none of them visible at the ports:

- ``u_xbar.busy`` stuck at 0: a lane FIFO entry lives about 20 edges, while the history keeps the filter gate open for 256 after the push that made it.
- the enable of station 3's read gate stuck at 1: the same as its override bit, which changes no function.
- the register-port request synchronizer not reset: while the core side is in reset the synchronizer follows a request that is already 0, and the core side leaves reset first.
- in the partition, ``busy`` stuck at 1 (two mutants) and ``rd_busy`` inverted act as override bits; ``read_pointer_landed`` not reset delays at most one write after a read-side reset; a write-pointer synchronizer not reset moves the first read after a reset by up to three ``rd_clk`` edges, which the specification does not bound.

The bench's clocks and random state also take their values at declaration now, since with a non-zero start the stimulus of a run had depended on the order of the initial blocks.
