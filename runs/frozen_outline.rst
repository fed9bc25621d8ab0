Frozen outline
==============

The first full pass ran on the trial outline, which took the partition's cell
area from synthesis with scan flops plus 8%. The routed partition of that pass
used 361,418 um2 of standard cells (``make own-floorplan-figures``, fill cells
left out) and 52.51% of its core. The outline was then frozen on that routed
area at commit c77d3e9: (361,418 + 393,385) / 0.52 gives 1,451,544 um2, and
with W = H + 190 um, whole rows and whole sites, a core of 1,305.12 x
1,115.10 um. The cluster's outline follows from the partition's abstract.

Both levels were then rebuilt from synthesis to GDS (``make
views-partition-core_router``, then ``make final-pleione_er``), and each had a
whole ``signoff run ... --record`` on the new layouts, the partition first.
The RTL, constraints and flow settings are those of the first pass.

==========================  ======================  ======================
Figure                      Trial outline           Frozen outline
==========================  ======================  ======================
Partition core (um)         1,297.92 x 1,107.54     1,305.12 x 1,115.10
Cluster die (um)            2,685.04 x 2,680.20     2,699.44 x 2,695.32
Partition cell area (um2)   361,418                 359,238
Partition utilization       52.51%                  51.71%
Partition setup, slow (ns)  +2.114                  +2.296
Partition hold (ns)         +0.076                  +0.075
Top setup, slow (ns)        +1.534                  +1.565
Top hold (ns)               +0.088                  +0.093
Top cell area (um2)         275,303                 274,834
Static IR drop              0.033% and 0.108%       0.026% and 0.112%
Power, workload (mW)        4.83 and 24.2           4.64 and 23.4
==========================  ======================  ======================

The two-level figures are the partition's and the top's. Slack is sign-off's
worst over the slow, typical and fast corners in both modes, on the
extracted layout with 5% OCV. The top's power includes its 13 memories' share
(18.6 mW of the 23.4) and leaves out the partitions.

Sign-off verdicts
-----------------

The partition's run took 21 minutes (DRC 1,270 s, LVS 685 s) and ended in::

    SIGNOFF PASS core_router: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's run took 31 minutes (DRC 1,882 s) and ended in::

    OPEN  mutants      1 of 2 items passed, 876 s
    SIGNOFF OPEN pleione_er (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The open item is the top's mutant score, 23 of 30 (bar 26). The seven
survivors and the reason that they stay open are in signoff/pending. Every
other check passed, DRC and LVS included, with the partition's run as the
top's ``levels`` prerequisite.

From a clean checkout
---------------------

``make signoff`` was then run in a fresh clone of commit 50b7274, with an
empty build folder and an empty home folder. It rebuilt both levels from the
RTL to GDS, ran the sign-off command on each and then the own checks, in 73
minutes on 8 threads. The partition ended in ``SIGNOFF PASS`` and the top in
``SIGNOFF OPEN`` on its mutant score alone, as above. Both ``record`` checks
passed: the figures of the clean build equal those of the runs above (setup
+2.296 and +1.565 ns, hold +0.075 and +0.093 ns), so the flow repeats
exactly. In that clone ``lock`` printed N/A, because the locked limits are
not beside it. The own checks of that commit passed. The target then
reported success, since an open run also exits 0. It now succeeds only when
every level gives ``SIGNOFF PASS``.

What was not run
----------------

The frozen layouts were not run through the kit's density rules, and no metal
fill was inserted. Sign-off times the top with the partitions' timing models,
so flat timing across both levels comes from the project's own checks
(runs/own_checks.rst).
