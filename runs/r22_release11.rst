r22: release 1.1
================

The sign-off command ran with ``--release`` for ``station_queue``, ``readout_router`` and ``readout_router-eco1`` on the build that run r21 left in a clean clone of commit fe2e02f, with ``runs/signoff.csv`` as r21 recorded it. Each run started as r21's sign-off run of the same configuration ended, so each overlapped the rest of r21.

::

    SIGNOFF PASS station_queue: 30 passed; not applicable: frozen, rebuilt, levels, faults           (608 s)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS readout_router: 31 passed; not applicable: frozen, rebuilt, faults                  (1,504 s)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS readout_router-eco1: 32 passed; not applicable: rebuilt, faults                     (1,266 s)
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

Nothing is open: ``signoff/pending`` is empty at this commit.

The release bars differ from those of r21 as in release 1.0 (run r18):

- Only the sign-off bench counts for coverage and mutants. Coverage is 99.7% of lines and 99.5% of branches at the block and the ECO'd block and 98.6% and 98.2% at the partition, since release 1.1 has no exclusion for the queue reader's unreachable spare refill. The partition catches 27 of 30 and 19 of 20 mutants (bars 85% and 70%); the mutants that hold its ``busy`` at 1 are seen only by the gate activity bench. The 1.0 block catches 29 of 30 and 19 of 20, with one mutant set aside by the command's rule and redrawn; its survivors are ``u_xbar.busy`` stuck at 0 and the register port's request synchronizer without its reset, both argued in the README. The ECO'd block catches 29 of 30 and 20 of 20, with one set aside and redrawn; its survivor is ``u_xbar.busy`` stuck at 0.
- The DRC ran the kit's 590 main rules without its extra rules, which the command leaves out of a release of over 10,000 cells. Run r21 ran all 862 rules with the extra sets at all three, with no violation. Density was not checked in either run.

The ECO configuration's goals passed again at the release: 12 cells moved and 1,494 nets rerouted.

CI (``.ci/run``) passed on a clean clone of commit 1ab4497, which adds only these records and documents to fe2e02f's files, with an empty HOME in 962 s.
