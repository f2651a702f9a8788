r18: release 1.0
================

``make release`` ran the sign-off command with ``--release`` at both levels on the build that run r17 left in a clean clone of commit 30f9ed2, with ``runs/signoff.csv`` as r17 recorded it. The partition's run overlapped the end of r17's top run, and the top's run started once r17's top run had passed.

::

    SIGNOFF PASS station_queue: 30 passed; not applicable: frozen, rebuilt, levels, faults       (579 s)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS readout_router: 31 passed; not applicable: frozen, rebuilt, faults              (1,234 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

Nothing is open: ``signoff/pending`` is empty at this commit. The record check found every main figure within 2% of r17's.

The release bars differ from those of r17 in two ways:

- Only the sign-off bench counts for coverage and mutants. Coverage stays at 100% of lines and branches at both levels. The partition catches 27 of 30 and 19 of 20 mutants (bars 85% and 70%), because the two mutants that hold its ``busy`` at 1 are seen only by the gate activity bench. The top catches 29 of 30 and 19 of 20: its mutant that holds station 3's read gate open was set aside by the command's rule rather than drawn again. The survivors and their reasons are those of r17.
- The DRC ran the kit's 590 main rules without its extra rules, which the command leaves out of a release of over 10,000 cells. Run r17 ran all 862 rules with the extra sets at both levels, with no violation. Density was not checked in either run.

CI (``.ci/run``) passed on a clean clone of commit 04a1b98, which adds only these records and documents to 30f9ed2's files, with an empty HOME in 921 s.
