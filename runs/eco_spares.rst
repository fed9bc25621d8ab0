Spare cells of release 2.1
==========================

Release 2.1 lays spare cells into both levels, so that the next fix can be
made in the metal layers alone (specification, Spare cells). The partition's
ECO adds spares only. It starts from the release 2.0 database, which it copies
to build/core_router/eco/start/ with its DEF for sign-off's frozen check, and
runs two stages as the flow's ``eco`` variant. flow/eco/spares.tcl plans the
groups, takes the fill out, places the spares with every start cell locked and
fills the rows again. flow/eco/route.tcl compares the edited database with the
start, destroys the wires of every net whose pins changed or moved, routes
those nets incrementally, checks antennas and fills again. The flow's final
report and GDS merge then run on the result, and the three timing views and
the abstract are written as for release 2.0. ``make eco-core_router`` does all
of it in 44 s on four threads, and copies the final views to
build/core_router/eco/final/ and build/core_router/eco/views/.

The partition
-------------

From the logs of ``make eco-core_router`` at commit 263f220::

    spares: core_router, distance 150.0 um, grid 270.0 x 135.0 um from (4.8, 3.8)
    spares: 54 groups on the grid, 27 grid points moved to a row, 6 dropped beside another
    spares: 0 groups added where a cell was still out of reach
    spares: 20 groups dropped that no cell needs, 34 groups kept
    spares: created 34 groups, 476 cells, 136 tie nets
    spares: cells lie up to 49.1 um from their group's center
    spares: 20570 standard cells, farthest 145.9 um from a group, 0 beyond 150.0 um
    eco route: rerouting 136 nets, 136 new, 0 with their wires destroyed, 476 cells new or moved
    eco route: 0 routing violations, 0 antenna violations after 0 rounds of repair, 0 nets unrouted
    eco route: 0 nets with loads and no driver
    eco final report: worst setup slack 0.573696 ns
    eco final report: worst hold slack 0.0858617 ns

The stage is repeatable: two later runs, after edits that left the layout
alone, wrote a byte-identical final DEF. The new views differ from release 2.0 by at most
3.8 ps in any table of the slow model, and the abstract only in the antenna
ratio of ``array_syn_ready`` on Metal4 (42.53 to 43.14), whose net the router
touched. The memory skew figures of the tree copies are those of release 2.0
(mean of 3,000 sinks outside 254 grouped, 0.463 ns lowered at the slow
corner).

The top was tried in a scratch work folder with the same scripts. On the
release 2.0 top, the spares stage at the partition's settings placed 47 groups
(658 cells, farthest cell 142.8 um), and the routing stage routed their 188 tie
nets with no violation and no antenna fault. On the top's patched database at
the top's own grid (SPARE_PITCH=100) it placed 66 groups (924 cells, farthest
cell 126.4 um). The routing stage also ran on a copy of the top's database
after its patch and spares, with 5,921 nets rerouted (4,044 new, 1,418 with
their wires destroyed) in 2 min 15 s on four threads, and ended with no routing
or antenna violation. It counted 63 nets with loads and no driver there, all on
the patch's cells and none on a spare. The top's own ECO run gives its final
figures.

How the spare flop's clock pin is held
--------------------------------------

Each choice was built as a variant of the partition's ECO (SPARE_CLOCK=low,
high or net, on the planned grid before unneeded groups were dropped, 54
groups) and judged by ``signoff run ... --only
slack,clocks,constrained,electrical`` on a copy of the 125 MHz configuration
whose files point at that variant's layout, each with its own --out folder.
The release 2.0 layout was run the same way for the start.

========================  ===============================  =========  =========  ===========
Clock pin                 Verdict of the four checks       Setup, ns  Hold, ns   Clock slew,
                                                                                 typ, ps
========================  ===============================  =========  =========  ===========
Release 2.0               4 passed                         +0.4881    +0.0762    57.5
(spares_timing_before)
Tied low                  4 passed                         +0.4843    +0.0764    57.7
(spares_timing_low)
Tied high                 4 passed                         +0.4852    +0.0763    58.3
(spares_timing_high)
Nearest leaf with room    clocks failed: slew 189.79 ps    +0.4855    +0.0763    189.8
(spares_timing_net)       at spare_g049_flop_0/CLK, 12 of
                          3,359 pins over 150 ps
========================  ===============================  =========  =========  ===========

Setup is at the slow corner and hold at the fast one, both in ``func`` at
8 ns. On a clock net, the leaves with room under the fanout limit of 8 lie up
to 555 um from some groups, and those long leaf wires break the slew limit.
Both tied choices pass. The clock pin is tied low, because the clock tree then
stays as it was and a held flop draws no clock power. The reset is held
asserted as well.

``check_setup``, run in a session of its own on the tied-low variant, warned
of 108 unclocked register pins, the spare flops, and sign-off's constrained
check still passed on them. flow/common/write_views.tcl stops on them (STA-2204, no clock on the pin),
see below.

The final layout at sign-off
----------------------------

``signoff run`` with ``--only
slack,clocks,constrained,electrical,frozen,placement,routing,antenna,structure``
on a copy of the 125 MHz configuration pointing at the final layout, with the
frozen table start = build/core_router/eco/start/core_router.def, keep =
ports, pins, pin_order, outline, placement, clock_tree and logic, and except =
``spare_*`` (--out build/signoff/spares_final), passed all nine checks::

    PASS  frozen       8 of 8 items passed, 78 s
            note: clock_tree: frozen.except allows 68 changes
            note: logic: frozen.except allows 68 changes
    PASS  routing      6 of 6 items passed, 196 s
    figures: die_area_um2=1.476e+06 core_area_um2=1.4553e+06 cell_area_um2=3.6968e+05 wire_length_um=1.5002e+06 period_ns=8 setup_slack_ns=0.48427 hold_slack_ns=0.076368 timed_endpoints=14438

==============================  ==================  ==================
Figure, ``core_router``         Release 2.0         Release 2.1 ECO
==============================  ==================  ==================
Setup, slow, ``func``           +0.488 ns           +0.484 ns
Hold, slow, ``func``            +0.210 ns           +0.210 ns
Hold, fast, ``func``            +0.076 ns           +0.076 ns
Hold, fast, ``shift``           +0.076 ns           +0.076 ns
Utilization                     51.90%              52.43%
Cells added, removed, moved     none                476, 0, 0
Nets rerouted                   none                201
Router violations, antenna      0, 0                0, 0
==============================  ==================  ==================

The release 2.0 column takes setup and hold from the start run above, and the
utilization and routing figures from the release's own sign-off (run record
Release 2.0, the 125 MHz grade). The 201 rerouted nets are the 136 new tie nets and 65 nets beside them that the
detailed router moved.

Own checks
----------

``make own-spares`` passed on the partition's ECO DEF: 476 spare cells in 34
groups, 748 inputs each tied by one tie cell of its group, 408 outputs open, and
every one of 20,570 standard cells within 150 um (farthest 145.9 um). It also
passed on the top's ECO DEF that stood in build/pleione_er/eco/final/ at the
time, which an earlier version of the spares stage had made (181 groups, 2,534
cells, farthest 122.4 um). That DEF is not release 2.1's.

``make own-spares-bad`` failed on both bad inputs, as it must::

    spares: FAIL spare_g000_inv_0/Y drives _00001_ with 4 pins, such as _26712_/A
    spares: FAIL 945 standard cells lie farther than 150 um from every group, the farthest 268.8 um (rebuffer7475)

The scan check on the partition's ECO netlist passed with all 3,251 scan flops
on its four chains and ``68 unused spare flops (spare_*) left out``.
``make own-scan-unchained-bad`` failed as it must on a copy whose chain skips
one flop::

    scan_chains: FAIL core_router: 1 functional flops on no chain, such as u_core_config.cfg_ack$_DFF_PN0_

Misses and what was not checked
-------------------------------

* flow/common/write_views.tcl stops with STA-2204 on a register clock pin that
  carries no clock, which every tied spare flop has, so ``make eco-core_router``
  fails at the views until that script skips such pins. The views above were
  written with ``ECO_VIEW_SCRIPT`` pointing at a copy with that one change.
* Only the nine checks above ran on the ECO partition. Lock, function, equiv,
  rtl, crossings, grid, power, IR drop, DRC, LVS, sdc, exceptions and the
  project checks were not run.
* A group's cells spread up to 49.1 um from its center (group g012), so a fix
  that takes several cells of one group routes between them.
* The farthest cell lies 4.1 um inside the 150 um bound. Dropping the groups
  that no cell needs leaves little room, and a later ECO whose cells move
  could break the bound. The stage then stops with an error.
* The stage's own slack after the global route (+0.637 ns setup at the slow
  corner) is an estimate. The final report's and sign-off's figures above are
  the ones to read.
* The routing stage's ``ECO_SPEF`` option was tried once with sign-off's
  release 2.0 parasitics: it read +0.487 ns setup and +0.076 ns hold at the
  start, within 1 ps of sign-off.
