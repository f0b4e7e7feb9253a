signoff-003: a rehearsal of the clean rebuild of three releases
================================================================

Before release 1.2's clean rebuild, ``make -k signoff THREADS=5
SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``033d919`` from an empty build folder, to see that every step runs from
nothing and how long the three releases take side by side. It is not the
release. The release bars of the three lanes ran beside it, with the
commands of ``make release``, once the lanes' whole runs had passed.

Results
-------

The layouts of all three releases took 27 minutes, one after the other.
Every final DEF came out byte for byte as in the development build of run
grade-002 and, for releases 1.0 and 1.1, as in run signoff-002:

==================================== ================
database                             SHA-1, first 12
==================================== ================
release 1.0 lane                     8b5ee56cd35a
release 1.0 and 1.1 top              07961f05ca6a
release 1.1 lane (ECO)               c405fdad5ad7
grade lane                           7f3910e1161b
grade top                            15c798b53644
==================================== ================

=================== ======================================= ===================================
configuration       whole sign-off                          release bars
=================== ======================================= ===================================
tcr_lane            SIGNOFF PASS, 27 passed                 SIGNOFF PASS, 28 passed
tcr_lane_eco        SIGNOFF PASS, 28 passed                 SIGNOFF PASS, 29 passed
tcr_lane_1100       SIGNOFF PASS, 28 passed                 SIGNOFF PASS, 29 passed
agung_tcr           SIGNOFF PASS, 29 passed                 not run
agung_tcr_eco       SIGNOFF PASS, 29 passed                 not run
agung_tcr_1100      killed (out of memory), see below       not run
=================== ======================================= ===================================

The three lanes' whole runs took 20 minutes side by side, and the three tops'
about an hour, slowed by the lanes' release bars beside them.

Out of memory
-------------

The three top runs and the three lanes' release bars together took the
machine's 48 GB, and the kernel killed the grade top's run (one process of
6.4 GB) 13 minutes in. Three top runs alone had used about 22 GB as they
started. ``make signoff`` itself runs no more than SIGNOFF_JOBS sign-off runs
at a time, so the release bars must follow it, not run beside it, and
``make -j 3 release`` keeps to three at a time.

Not finished
------------

The project's scripts of the three releases were still running when this
record was written, and the grade's ``measure-ir`` failed for want of the
killed run's report, as it should. Release 1.2's clean rebuild is still to
run from one commit, with nothing beside it, followed by ``make -j 3
release``.
