Cluster top sign-off
====================

The whole run ``signoff run signoff/pleione_er.toml -j 8 --record`` was made
on layout C of the top's first routed pass (commit 60c5946, netlist of 11,602
cells after synthesis), with the partition's passing run as its ``levels``
prerequisite. The first whole run of layout C failed ``crossings``, because
the configuration listed none of the 87 crossings, and ``record``. The
crossings were then listed (synchronizers for the register port's levels,
qualified held data, reset synchronizers in func and their bypass in shift),
and this run ended in::

    SIGNOFF OPEN pleione_er (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The open item is the mutant score, which stands in signoff/pending::

    OPEN  mutants      1 of 2 items passed, 1180 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

====================  ==========  ==========================================
Figure                Value       Note
====================  ==========  ==========================================
Setup slack           1.534 ns    slow corner, extracted, 5% OCV, partitions
                                  by their timing models
Hold slack            0.088 ns    worst of slow and fast
Cell area             275,300     the top's own cells
                      um2
Die area              7.196 mm2   2,685.0 x 2,680.2 um
Power                 24.2 mW     bench workload, the top's own cells
Tag rate              100 M/s     bench workload
Bench cycles          16,309      bench workload
====================  ==========  ==========================================

The run took about 35 minutes, of which DRC took 2,048 s. Sign-off times the
top with the partitions' timing models, so paths inside a partition are left
out here. The project's flat timing and insertion-delay checks cover them
(runs/own_checks.rst).
