Core router, first routed pass
==============================

The partition was taken from its placed database to GDS with
``make final-core_router``, which builds the clock tree, repairs timing after
it, routes, fills with plain filler cells, merges the GDS and writes the final
DEF, netlist, SPEF, abstract and the three timing views. Two layouts were made
and each was judged by a whole run of ``signoff run signoff/core_router.toml``.
Layout B was also judged by ``--only slack,electrical,clocks`` before its whole
run.

Layout A is the flow as first written, on a netlist of 16,355 cells and 3,208
flops. Layout B follows the two fixes below. Its netlist was synthesized again
because the RTL had changed (commit 22697b2, 16,584 cells and 3,251 flops), so
the two layouts differ in their netlists as well as in the flow. A trial on
layout A's own placement, with only the clock tree settings changed, separates
the effect of the tree (see Clock tree).

The routed picture beside this record shows layout B, and
``make runs-picture-core_router`` makes it again.

Results
-------

The stage rows come from ``make report-core_router`` (placement estimates after
the tree, global-route estimates after global routing). The final rows are
sign-off's figures on extracted parasitics. Slack is in ns, hold is the worst of
the functional mode at the slow and fast corners, and overflow counts gcell
edges over the capacity that the layer adjustments leave.

======== ============== ====== ===== ============= ======== ===== =========== ===========
Layout   Stage reached  WNS    TNS   Hold          Overflow DRC   Cell area   Utilization
                                     slow / fast                  (um2)
======== ============== ====== ===== ============= ======== ===== =========== ===========
A        Clock tree     2.63   0.00  0.22 / 0.10   n/a      n/a   n/a         52 %
A        Global route   2.64   0.00  0.22 / 0.09   1 edge   n/a   n/a         52 %
A        Sign-off       2.597  0.00  0.112 / 0.034 n/a      0     352,023     51.85 %
B        Clock tree     2.02   0.00  0.23 / 0.10   n/a      n/a   n/a         53 %
B        Global route   2.10   0.00  0.23 / 0.09   1 edge   n/a   n/a         53 %
B        Sign-off       2.114  0.00  0.209 / 0.076 n/a      0     361,418     52.51 %
======== ============== ====== ===== ============= ======== ===== =========== ===========

The detailed router ended with no violations in both layouts, and
``check_antennas`` found none after global and detailed routing. The one edge
of overflow lies at (821, 677) um, just east of bank 1's pin edge, and the router reports
free tracks there (``1 gcell edges exceed the adjusted capacity by 1 tracks;
all have free tracks``). The setup slack of layout B is lower because the
balanced tree gives no useful skew. The trial on layout A's placement shows the
same (2.23 ns after the tree, 2.35 ns at global route), so the loss is the
tree's and not the new netlist's.

Clock tree
----------

Layout A was built with ``CTS_BUF_DISTANCE`` at 100 um and no skew bound. The
tree builder raised the distance to 151 um on its own, then could not keep it
(``CTS-0945``), and built a tree of 22 levels. With no bound it spent skew on
timing, so the register arrivals spread over 0.8 ns. Layout B leaves the buffer
distance unset and bounds the skew at 0.3 ns.

======================================= ================ ================ ================
Figure                                  Layout A         Trial on A       Layout B
======================================= ================ ================ ================
Tree levels                             14 to 22         7 to 10          9 to 11
Tree latency, slow, after the tree      1.13 to 1.90 ns  0.96 to 1.21 ns  1.04 to 1.27 ns
Tree skew, slow, after the tree         0.77 ns          0.25 ns          0.23 ns
Hold buffers after the tree             183              309              350
Sign-off clock latency, slow            1.871 ns         not run          1.202 ns
Sign-off clock skew                     0.194 ns         not run          0.181 ns
Sign-off port skew                      0.152 ns         not run          0.121 ns
Sign-off clock slew                     55 ps            not run          49 ps
======================================= ================ ================ ================

The insertion delay inside the partition is at most 1.33 ns at the slow corner
in layout B (``report_clock_latency`` on the final database), against the
specification's 3.1 ns. The clock check of sign-off passed on both layouts.

Memories abutted
----------------

In layout A the source table touched bank 1 along its whole width. Sign-off's
DRC passed, because it does not look inside the memories, but its unfiltered
back-end report held 1,288 ``M2.b`` markers along y = 516.96 um, such as::

    edge-pair: (691.125,516.935;691.325,516.935)|(691.325,516.985;691.125,516.985)

Both memories carry Metal2 shapes 25 nm inside their outlines, so abutted they
stand 50 nm apart. The macro script now keeps one row (3.78 um) between bank 1
and the source table, taken from the link band. The unfiltered DRC reports of
layout B (back end, front end, wells and the extra rules) hold no marker.

Runtimes
--------

On 8 threads the steps after placement take well under a minute for layout B:
the clock tree with its repair 10 s, global routing with repair and antenna
diodes 4 s, detailed routing 3 s, fill and the final report 2 s, and the GDS
merge 8 s. The three views take about 30 s together. The whole sign-off runs
took 21.5 minutes (layout A) and 23.8 minutes (layout B), most of it in DRC.

Sign-off verdict
----------------

Both whole runs ended in ``SIGNOFF FAIL``, with 22 checks passed (lock,
design, size, structure, placement, grid, antenna, crossings, macros, equiv,
parasitics, electrical, slack, corners, rtl, exceptions, constrained, clocks,
sdc, routing, lvs and drc). The failed items are the same in both, and none of
them lies in the layout.

=================================== ==========================================================
Check                               Cause
=================================== ==========================================================
bench, coverage, mutants, gatesim   The bench does not build: ``Cannot find file containing
                                    module: 'RM_IHPSG13_1P_1024x32_c2_bm_bist'``. The
                                    partition's bench is the cluster's, and the configuration
                                    has no ``[[macro]]`` entry for the top's memory.
power, ir                           Need the bench's activity, so they did not run.
record                              ``runs/signoff.csv has no row for core_router``.
=================================== ==========================================================

With a ``[[macro]]`` entry for ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` added in a
scratch configuration, ``--only bench`` built and ran on the testbench files as
they stood in the working tree: 8 of 15 bench runs passed, and 7 failed on
synapse words that never arrived (``resets``, ``backpressure``, ``offmesh``,
``rowreset``, ``wrap``, ``regreset_stall``) or on an unknown test name
(``model_cases``). Those failures were not looked into here. Power, IR drop and
the gate-level simulations stay unmeasured until the bench passes.

What was not checked
--------------------

- Sign-off checks no density (``note: density was not checked``), and the flow
  inserts no metal fill.
- Nothing inside the memories is checked by sign-off's DRC and LVS. The
  abutment above was found only in the unfiltered report.
- Each input port has a diode beside its first gate (75 diodes), because the
  abstract carries no antenna data for the top. A stricter copy of the kit's
  antenna deck, which credits no diode that only a higher metal joins, was run
  once by hand on layout B's GDS (10 minutes) and reported no marker. It sees
  the partition alone, so the top's wires into the inputs stay unchecked until
  the cluster's GDS is run through it. That deck is not part of the flow.
- The timing views of layout B were first written from the nominal SPEF. They
  are now written with the wire capacitance scaled by 1.12 (slow) and 0.88
  (fast), as sign-off does, and give the same worst slack as sign-off within
  10 ps. The views themselves were not read back into a timing run of the top.
- The insertion delay is measured inside the partition only, not flat from
  the cluster's clock port.
