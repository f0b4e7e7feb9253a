top-004: whole sign-off of the routed top, recorded
===================================================

We ran the whole sign-off of the top once more on the database of run top-003,
with the crossing entries for the lanes' reset and chain pins and the
lanes' constant output bits, and with ``--record``, which wrote the top's
figures to ``runs/signoff.csv``. This time the levels check found the lane's
own whole run, so each lane counted with that run's power (12.67 mW) rather
than its timing view's, and the power rose from 66.4 to 117.1 mW.

::

    PASS  crossings    7 of 7 items passed
    PASS  slack        (func SS +43.8 / +24.3 ps, func FF hold +8.4 ps, shift FF hold +6.3 ps)
    FAIL  ir           fail drop/VSS: 2.502 % (at most 2.5), 17.5 mV at u_lane2 (173.424, 52.65)
    OPEN  levels       the lane's own run is open on its mutant score
    SIGNOFF FAIL agung_tcr (not signed off): 27 passed; failed: ir, record; open: levels

The record item failed only on its now empty pending row, which is removed.
The IR drop on VSS is 0.002 points over the top's share of the limit with the
lanes at their full-load power; with the lane's own 0.22% the sum is 2.72%,
under the 3% of the specification. The grid itself was not changed. The miss
stands in ``signoff/pending`` as ``agung_tcr:ir:drop/VSS``; the next step is more
feed points on VSS (the plan's source points under each bump) or wider M8 and M9
straps over the lanes, judged with the sign-off command's ``ir`` check alone.
