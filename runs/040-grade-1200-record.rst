.. ============================================================================
.. 040-grade-1200-record.rst : first whole sign-off of the 1.2 GHz grade
.. ============================================================================

======================================================
Runs 040 and 041: Sign-off Record of the 1.2 GHz Grade
======================================================

1 Runs
======

``make signoff-record GRADE=1200`` ran the slice's and then the top's
whole sign-off on layout 7 (run 039), in the working tree of commit
1363505 with the documents of the time uncommitted, at the pinned counts
(5 jobs for the slice, 8 for the top). The sign-off wrote the figures of
``dbu_slice-1200`` and ``dbu_top-1200`` to ``runs/signoff.csv``, which
commit dd64733 holds and the release run compares with. The two runs took
40 min 37 s together.

A first attempt on layout 6 was stopped during the top's run, because
layout 6's slice did not keep release 1.0.1's outline (run 039,
section 2). Its slice run had passed.

2 Result
========

Both levels pass::

    SIGNOFF PASS dbu_slice-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbu_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are listed below beside release 1.0.1's (runs 036 and
037). The slice's power is its own run's; the top's includes the four
slices at their own run's power. Leakage is at TT, the power corner.

========================== ================== ================== ==================
Figure                     Slice              Top                Release 1.0.1
========================== ================== ================== ==================
Period                     833.3 ps           833.3 ps           888.8 ps
Setup WNS, SS              +15.2 ps           +17.6 ps           +19.5, +37.9 ps
Hold WNS, FF               +9.1 ps            +9.5 ps            +9.9, +9.9 ps
Cells at synthesis         24,364             20,483 (spine)     23,767, 20,875
Die area                   16,718 um2         84,175 um2         the same
Power, workload, TT        34.94 mW           152.93 mW          33.42, 145.77 mW
Leakage, TT                0.594 mW           0.145 mW (spine)   0.572, 0.124 mW
IR drop, VDD / VSS         0.62% / 0.61%      1.31% / 1.46%      0.51/0.65, 1.12/1.33%
Mutants caught             30 of 30, 20 of 20 28 of 30, 20 of 20 30/30, 20/20; 28/30, 20/20
Gate-level runs            24 of 24           24 of 24           24 of 24
========================== ================== ================== ==================

Release 1.0.1's leakage figures come from ``--only power`` runs of its
databases made for this record (slice 0.572 mW, spine 0.124 mW). The
unit's leakage is 2.523 mW at the grade against 2.412 mW, 0.111 mW or 4.6%
more, which is what the grade's SLVT cells cost. The grade's power rises
by 7.2 mW (4.9%), mostly from the clock frequency, which is 6.7% higher.

The top's mutant survivors are the same two as in release 1.0.1 (2 and
20), answered by the own checks' proofs. The design rule deck ran on 36 of
the slice's 180 windows and 173 of the top's 864, as in release 1.0.1.

3 Not run
=========

These runs did not run the own checks, which the release run does, and
wrote the record rather than comparing with it.
