Core router sign-off
====================

Two whole runs of ``signoff run signoff/core_router.toml -j 8`` were made on
layout B of the first routed pass (netlist of 16,584 cells, RTL at or after
commit 22697b2, which the ``rtl`` check found equal to the RTL of the tree),
after the bench passed and the partition's configuration was given the
ingress table's model and the cluster's bench runs.

The first ended in ``SIGNOFF FAIL`` with 28 checks passed and one error::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for core_router: run once with --record, and commit it

The second, with ``--record``, wrote runs/signoff.csv and ended in::

    SIGNOFF PASS core_router: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

===========  ===========  =================================
Figure       Value        Note
===========  ===========  =================================
Setup slack  2.114 ns     slow corner, extracted, 5% OCV
Hold slack   0.076 ns     worst of slow and fast
Cell area    361,420 um2
Core area    1,437,500    utilization 52.5% with the macros
             um2
Power        4.83 mW      bench workload, partition u_core0
Mutants      90% (all),   bar 85% and 70%
             80% control
Tag rate     100 M/s      bench workload
Tag latency  7 cycles     bench latency
===========  ===========  =================================

Both runs took about 25 minutes, most of it in DRC (1,495 s of the first).
The gate-level simulations, power and static IR drop ran for the first time
here, on the bench's workload. The outline is the trial outline. It is not
frozen yet, so this pass is the partition's state before RTL freeze.
