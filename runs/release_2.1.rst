Release 2.1, the core fence ECO
===============================

Release 2.1 adds the core fence to the top by a functional ECO on the release
2.0 databases, and lays spare cells into both levels (specification, Core
fence and Spare cells). The outline, every pin of release 1.1 and every start
cell stay where they were. This record gives the change, the patch, the
``frozen`` figures, the spares and the sign-off of both levels at both grades.
Unless a line names another run, the figures come from the clean ``make
signoff SIGNOFF_FLAGS=--record`` of commit fc06b1e (1 h 44 min 53 s, empty home
and build folders) and the release runs and ``make handoff`` on that build.

The change
----------

``CORE_ENABLE`` (0x4805) masks a core out of every delivery and makes the top
take, credit and discard its events. ``FENCE_DROPS`` (0x4806) counts both
kinds of drop, one cycle late like the other top counters. A core access that
waits 4,096 cycles completes at the top with ``TOP_STATUS`` bit 1 set, and the
next access to that core waits for its owed acknowledge. A fenced core's table
words complete at the top. The partition's RTL is unchanged. The RTL diff is
eco/fence.patch (477 lines against release 2.0, in rtl/top and one parameter in
rtl/common/er_pkg.sv), 60 new registers in five units.

The bench gained the reference model's fence (tb/ref/er_ref_model.sv, 119
lines changed), three runs in tb/pleione_er_tb.sv (``fence``, ``fence_change``,
``fence_return``, about 790 lines) and one more check in ``fence`` that kills a
mutant of the fence logic. The dispatcher now takes a list of runs in one
``+test=`` entry, because sign-off takes twelve entries at most: ``wrap`` and
``regreset_stall`` share one, and the three fence runs another. No check of an
existing run was changed. ``git diff d01cb5d -- tb/ design.json designs/``
gives 896 lines added and 38 removed, all in the model, the dispatcher, the
new runs and the bench lists.

Release 2.0 rebuilt
-------------------

rtl/ holds release 2.1. The 2.0 builds of both levels read the sources that
``patch -R`` gives from a copy of rtl/ and eco/fence.patch, held to the sums of
release 2.0's files (eco/release_2.0/sources.sha256). They synthesize to the
same netlists as release 2.0, byte for byte (a trial synthesis of both levels
on the working build). The ECO stage of the top starts from its routed 2.0
database and stops if it holds a fence register or differs from the 2.0
record (``eco/release_2.0/*.json``, written from the clean build of release 2.0)
in cell count, register list or placement. The clean run's log::

    release 2.0: sources rebuilt from rtl/ and eco/fence.patch, equal to the release's sums
    eco start: 78775 cells, 2638 registers in build/pleione_er/flow/results/ihp-sg13g2/pleione_er/base/6_final.def
    eco start: PASS cell count, register list and placement equal the record

The partition's ECO stage took the same check after this run's commit
(120cd44). The script passed on the clean build's partition start by hand
(76,280 cells, 3,251 registers, placement equal to the record). ``make
eco-start-check-bad`` shows the check failing on the patched top (60 fence
registers, and cell count, registers and placement off the record). The
sources' check was seen to fail on a stale patch: after the held-access fix
moved three hunks of reg_port.sv, ``patch -R`` failed and the 2.0 sources were
not touched.

The patch
---------

flow/eco/patch.py reads the netlist of the 2.1 RTL synthesized at 8 ns and
the DEF of the top's 2.0 database, and writes the edits as router commands.
It compares every sequential input, clock-gate enables and macro and
partition inputs included, between the two by simulation of both netlists on
16,384 biased random samples, with equal leaves (register outputs, ports and
macro outputs of the same name) on equal samples. Every net that a new
register reaches is built anew from the 2.1 netlist, and other nets of a
changed cone reuse the start net of the same function. New registers are scan
flops on the shortest top ``clk`` chain, and each group of up to eight hangs
on a new leaf buffer of its gate's tree, fed from the tree net above the
leaves with the fewest loads. Start cells left without loads are swept.

From the log::

    patch: 86 cells read, 60 output functions
    patch: 6171 endpoints compared, 757 changed
    patch: 60 new flops appended to the chain scan_in[19] to scan_out[19], now 697
    patch: 2666 cells added (60 registers), 2402 removed, 10298 connections made
    frozen list: signoff/pleione_er.frozen.toml matches the patch (2402 cells removed)

The four root gates whose enables change are the mesh, inject, register and
status gates. The chain ``scan_in[19]`` to ``scan_out[19]`` grows from 637 to
697 flops. flow/eco/patch.tcl applies the edits, places each new cell at the
middle of its neighbors, legalizes it around the start cells and repairs the
new logic with every start cell untouched. The router's repair legalizes its
own buffers and can shift a start neighbor by a site, so every such cell is
put back and the new cells are legalized around it; a start cell that cannot
be put back stops the stage. After the spares, flow/eco/route.tcl routes every
net whose pins changed, and flow/eco/repair.tcl repairs the routed patch twice
as sign-off times it (extraction scaled by 1.12 and 0.88, 5% OCV), each
round followed by a new incremental route.

The partition's ECO, then the top's route, the two repairs and their routes, from the log::

    eco route: rerouting 136 nets, 136 new, 0 with their wires destroyed, 476 cells new or moved
    eco route: global route, slow corner, setup 0.637 ns, hold 0.216 ns
    eco route: rerouting 136 nets, 136 new, 0 with their wires destroyed, 476 cells new or moved
    eco route: global route, slow corner, setup 0.637 ns, hold 0.216 ns
    eco route: rerouting 5629 nets, 3772 new, 1335 with their wires destroyed, 4402 cells new or moved
    eco route: global route, slow corner, setup -0.478 ns, hold 0.279 ns
    eco repair: routed, slow corner, setup -1.835 ns, hold 0.275 ns
    eco repair: repaired, slow corner, setup 0.157 ns, hold 0.397 ns
    eco route: rerouting 6077 nets, 4052 new, 5322 with their wires destroyed, 4684 cells new or moved
    eco route: global route, slow corner, setup 0.496 ns, hold 0.380 ns
    eco repair: routed, slow corner, setup -0.163 ns, hold 0.392 ns
    eco repair: repaired, slow corner, setup 0.229 ns, hold 0.404 ns
    eco route: rerouting 6107 nets, 4076 new, 5798 with their wires destroyed, 4708 cells new or moved
    eco route: global route, slow corner, setup 0.525 ns, hold 0.384 ns

How the patch converged
-----------------------

The patch was judged on the working build by ``signoff run
signoff/pleione_er_125.toml --only`` with the checks below, each run with its
own --out folder, after each of these changes. The first run used the 100 MHz
configuration.

=======================  ==========================================================  =================================================
Run (--out)              Result                                                      Cause and the change that followed
=======================  ==========================================================  =================================================
trial_top_frozen         ``equiv`` and ``frozen`` stopped: a spare tie cell and its  The tie nets take a ``_net`` suffix. Setup at
(100 MHz)                net had one name. Setup +0.760 ns at 10 ns.                 10 ns met, 8 ns was the work.
try21_top125             Setup -0.287 ns (3 ends). ``equiv`` and ``rtl``: 196        The inject gate's enable was found unchanged:
                         registers differ. ``frozen``: 2,323 removed cells and 60    its wide OR read 1 in every uniform sample.
                         new registers not excepted. ``clocks``: 88 pins over        Samples became biased. New clock buffers had
                         150 ps at typical. ``electrical``: 2 slew pins.             been placed without their sinks.
try22_top125             Setup -1.162 ns. ``equiv``: 189 registers differ (mesh      Every net that a new register reaches is now built
                         input FIFO behind the mesh gate). ``clocks``: 81 pins       anew, and the four changed gate enables are found.
                         over. ``frozen``: two antenna diodes listed as removed      New registers hang on leaf buffers of their own.
                         came back.                                                  Antenna diodes stay, disconnected.
try23_top125             ``equiv``, ``rtl``, ``frozen``, ``clocks``,                 The routed patch is repaired as sign-off times it,
                         ``electrical``, ``routing`` pass. Setup -0.182 ns (2        twice, each time routed again.
                         ends).
try24_top125             Setup -0.252 ns, 2 slew pins over.                          Legalizing after repair moved new cells up to
                                                                                     hundreds of um, so each repair runs a second pass
                                                                                     on the legal placement.
try25_top125             ``slack`` and ``electrical`` pass: setup +0.346 ns, hold    This is the committed flow, which the clean run
                         +0.133 ns.                                                  repeats.
=======================  ==========================================================  =================================================

Spare cells
-----------

The spare groups, their map and the clock-pin choice are in the specification
(Spare cells) and the run record "Spare cells of release 2.1". In this run:

From the log, partition first::

    spares: created 34 groups, 476 cells, 136 tie nets
    spares: 20570 standard cells, farthest 145.9 um from a group, 0 beyond 150.0 um
    spares: created 63 groups, 882 cells, 252 tie nets
    spares: 15467 standard cells, farthest 126.1 um from a group, 0 beyond 150.0 um

``frozen``
----------

``[frozen]`` in all four configurations starts from that level's 2.0 DEF and
keeps ports, pins, pin order, outline, placement and the clock tree, and the
partition's logic too. The partition's exceptions are the spares. The top's
(signoff/pleione_er.frozen.toml, written by ``make eco-frozen-list`` from the
patch's report and checked by the ECO stage) are the spares, the patch's
``eco_*`` cells, the seven new register names and the 2,402 start cells that
the patch removed.

Sign-off's figures of ``frozen`` (the same at both grades):

==========  ===========  =============  =============  ===========  =============
Level       Cells added  Cells removed  Cells resized  Cells moved  Nets rerouted
==========  ===========  =============  =============  ===========  =============
Partition   476          0              0              0            201
Top         4,706        2,402          0              0            9,370
==========  ===========  =============  =============  ===========  =============

The top's 4,706 added cells are the patch's 2,666 (60 registers, 8 clock leaf
buffers, the rest logic and ties), the 882 spare cells, and the buffers and
hold cells of the repairs. The partition's 201 rerouted nets are its 136 tie
nets and 65 neighbors that the router moved.

Sign-off
--------

====================  ==================  =========  ========  =========  =============  ============================
Configuration         Verdict             Setup, ns  Hold, ns  Power, mW  IR drop, %     Release run
====================  ==================  =========  ========  =========  =============  ============================
``core_router``       SIGNOFF PASS, 30    +2.484     +0.076    4.81       0.026 / 0.035  PASS, 31 passed
                      passed
``core_router_125``   SIGNOFF PASS, 30    +0.484     +0.076    5.27       0.032 / 0.042  PASS, 31 passed
                      passed
``pleione_er``        SIGNOFF OPEN, 30    +2.346     +0.133    24.29      0.106 / 0.083  FAIL, 31 passed, mutants
                      passed, mutants                                                    only
``pleione_er_125``    SIGNOFF OPEN, 30    +0.346     +0.133    26.97      0.133 / 0.103  FAIL, 31 passed, mutants
                      passed, mutants                                                    only
====================  ==================  =========  ========  =========  =============  ============================

IR drop is VDD / VSS. The mutant score is 24 of 30 at both grades (bar 26),
control 17 of 20; signoff/pending gives the survivors, and the test plan
(Surviving mutants) how each is covered. ``make signoff`` ended with "not
signed off: own-checks signoff-pleione_er signoff-pleione_er_125", since only
SIGNOFF PASS counts, and the own checks failed on two items, both faults of
the project's scripts that the ECO exposed:

* The clock-gate closing check (both grades) could not read the clk period of
  a bench entry that runs several runs, whose header names them with commas
  (``wrap,regreset_stall`` and the fence entry). The fix (abdf5b0) reads such
  a header. Both checks were run again on the same build after it: both passed, with no run that broke the rule in
  the RTL, synthesized and final netlists (``gate_closing: PASS`` at 10 and 8 ns).
* The gated-flop count took the 194 spare flops, whose clock pins a tie cell
  holds, as ungated flops and passed at 97.0%. It now leaves them out
  (99.4%, as in release 2.0), run again on the same build.

Every other own check passed in the run: flat timing at both grades (setup
+2.345 and +0.345 ns, hold +0.210 ns slow and +0.076 ns fast), insertion
delay, floorplan figures, scan chains and shift, reset unknowns, idle power,
the withdrawn macro, the mutant proofs (3 proved, 6 caught), the strict
antenna check, the memory skew, the outline and the spares.

Release runs and hand-off
-------------------------

The release runs (the commands of ``make signoff-release``, on the clean
build) gave PASS on ``core_router`` and ``core_router_125`` and FAIL on
``pleione_er`` and ``pleione_er_125``. The tops' only failing item is the open
mutant score, since a release admits no open item. ``make handoff`` then built
every view (integration notes, Hand-off views) from the release 2.1 layouts in
1 min 14 s, and its view check (every port within 9.7 ps), outline check and
comparison with the release 1.1 pins passed.

Before and after the ECO
------------------------

Release 2.0 from its clean run (run record "Release 2.0, the 125 MHz grade"),
release 2.1 from this one:

====================================  ======================  ======================
Figure                                Release 2.0             Release 2.1
====================================  ======================  ======================
Top setup, 100 / 125 MHz              +2.534 / +0.534 ns      +2.346 / +0.346 ns
Top hold                              +0.090 ns               +0.133 ns
Partition setup, 100 / 125 MHz        +2.488 / +0.488 ns      +2.484 / +0.484 ns
Partition hold                        +0.076 ns               +0.076 ns
Flat setup, 100 / 125 MHz             +2.487 / +0.487 ns      +2.345 / +0.345 ns
Flat hold, slow / fast                +0.210 / +0.076 ns      +0.210 / +0.076 ns
Top workload power, 100 / 125 MHz     24.13 / 26.78 mW        24.29 / 26.97 mW
Idle over workload, 100 / 125 MHz     2.8% / 2.7%             2.8% / 2.8%
Gated flops, cluster                  99.4%                   99.4%
Partition utilization                 51.90%                  52.43%
Top placed cells                      15,617                  17,926
Top wire length                       1.276 m                 1.710 m
Insertion, flat                       2.401 ns                2.554 ns
Insertion, to a partition             0.446 to 0.458 ns       0.525 to 0.537 ns
Insertion, inside a partition         1.673 ns                1.677 ns
Port reference ``clk``, slow          1.532 ns                1.581 ns
Ingress read skew                     0.971 ns                0.983 ns
====================================  ======================  ======================

The top lost 0.19 ns of setup at both grades, the flat check the same, on the
read-data path of the register port through the patch's cells. Its wire
length grew by a third: the patch's cells sit where their neighbors' middle
falls, and the repairs' buffers span the distance to the start cells that
they drive. The clock arrived about 0.05 to 0.08 ns later at the top's
registers and the partition pins; the new leaf buffers load the gated trees,
and the route reran those nets, but which net moved the partition pins was not
traced.

The layout
----------

.. image:: pleione_er_routed_2.1.png
   :width: 400

Drawn by ``make runs-picture-pleione_er-eco`` on the clean build.

What was not checked
--------------------

* Metal fill and the kit's density rules, left to the chip as before; no array
  was abutted with the deck.
* The patch is not minimal. It rebuilds every endpoint that a new register
  reaches from the 2.1 netlist, reusing start nets only by function, so it
  removes 2,402 start cells where a patch at the few changed signals would
  remove far fewer. Its cone comparison rests on biased random samples; only
  sign-off's ``equiv`` and ``rtl`` prove the patched netlist, and both passed.
* The spare cells were checked placed, tied and open, within 150 um, and
  accepted by sign-off's timing, LVS and DRC. No metal-only fix has used them.
* ``make signoff`` of this commit did not run the partition's start check,
  which was added after it; it was run by hand on the same DEF.
* The two own checks fixed after the run were run again on its build, not in
  a new clean run.
* The picture highlights the patch's cells and the spares, but at this scale
  they cannot be told from the band of top logic between the partitions.
* The bench's own limits are in the test plan: the fence's case table is told
  apart by the reference model's state, and the new local-event check's count
  of ``FENCE_DROPS`` has not been seen to fail.
