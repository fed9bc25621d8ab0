Runs
====

Each row is a run that decided something. Slack is at the slow corner with
5% OCV and 0.3 ns of uncertainty, hold at the fast corner unless the row says
otherwise, in ns. Placement rows use ideal clocks and estimated wires. The
records named in the last column give the paths and the causes.

===========  ========  =============  ======  ======  ======  ========  ===  =========  =====================================
Level        Commit    Stage reached  WNS     TNS     Hold    Overflow  DRC  Cell area  Record
                                                                             (um2)
===========  ========  =============  ======  ======  ======  ========  ===  =========  =====================================
core_router  c3aa71a+  Synthesis      n/a     n/a     n/a     n/a       n/a  212,748    Cell counts and the event queue depth
                       (depth 32)
pleione_er   c3aa71a+  Synthesis      n/a     n/a     n/a     n/a       n/a  200,871    Cell counts and the event queue depth
core_router  a0ffdaf+  Placement      -0.648  n/a     n/a     n/a       n/a  n/a        Trial placement
core_router  4b8a8ee   Placement      +1.732  0.000   -0.267  n/a       n/a  n/a        Trial placement
pleione_er   9691370   Placement      -0.288  -0.631  -0.498  n/a       n/a  261,852    Trial placement
core_router  22697b2   Sign-off (A)   +2.597  0.000   +0.034  1 edge    0    352,023    Core router, first routed pass
core_router  22697b2   Sign-off (B)   +2.114  0.000   +0.076  1 edge    0    361,418    Core router, first routed pass
core_router  22697b2   Sign-off       +2.114  0.000   +0.076  1 edge    0    361,420    Core router sign-off (SIGNOFF PASS)
pleione_er   60c5946   Global route   +1.174  0.000   +0.095  0         n/a  n/a        Cluster top, first routed pass (C)
pleione_er   60c5946   Sign-off (C)   +1.534  0.000   +0.088  0         0    275,303    Cluster top, first routed pass (C)
core_router  c77d3e9   Sign-off       +2.296  0.000   +0.075  0         0    359,238    Frozen outline (SIGNOFF PASS)
pleione_er   c77d3e9   Sign-off       +1.565  0.000   +0.093  0         0    274,834    Frozen outline (SIGNOFF OPEN)
core_router  22e57a3   Release        +2.296  0.000   +0.075  0         0    359,238    Closure run and release 1.0 (PASS)
pleione_er   22e57a3   Release        +1.565  0.000   +0.093  0         0    274,834    Closure run and release 1.0 (FAIL)
pleione_er   336f101   ECO, global    +1.077  n/a     +0.102  n/a       n/a  n/a        Release 1.1 edge ECO
                       route
core_router  336f101   Sign-off       +2.296  0.000   +0.075  0         0    359,238    Release 1.1 edge ECO (SIGNOFF PASS)
pleione_er   336f101   Sign-off       +1.565  0.000   +0.093  0         0    274,834    Release 1.1 edge ECO (SIGNOFF OPEN)
core_router  336f101   Release        +2.296  0.000   +0.075  0         0    359,238    Release 1.1 edge ECO (PASS)
pleione_er   336f101   Release        +1.565  0.000   +0.093  0         0    274,834    Release 1.1 edge ECO (FAIL)
core_router  5ffc4d7+  Sign-off at    +0.408  0.000   +0.056  0         n/a  n/a        Release 2.0, the 125 MHz grade
                       8 ns (trial)                                                       (trial, no skew)
pleione_er   5ffc4d7+  Tree at 8 ns   -0.895  n/a     +0.244  n/a       n/a  n/a        Release 2.0, the 125 MHz grade
                       (trial)                                                            (trial, test controls in repair)
core_router  5ffc4d7+  Sign-off at    -0.185  n/a     n/a     0         n/a  n/a        Release 2.0, the 125 MHz grade
                       8 ns                                                               (skew, no repair margin)
pleione_er   14408ee   Tree at 8 ns   +0.491  0.000   +0.102  n/a       n/a  n/a        Release 2.0, the 125 MHz grade
pleione_er   14408ee   Global route   +0.506  0.000   +0.085  0         n/a  n/a        Release 2.0, the 125 MHz grade
                       at 8 ns
core_router  e138e68   Sign-off,      +2.488  0.000   +0.076  0         0    361,969    Release 2.0, the 125 MHz grade
                       100 MHz                                                            (SIGNOFF PASS)
core_router  e138e68   Sign-off,      +0.488  0.000   +0.076  0         0    361,969    Release 2.0, the 125 MHz grade
                       125 MHz                                                            (SIGNOFF PASS)
pleione_er   e138e68   Sign-off,      +2.504  0.000   +0.078  0         0    280,864    Release 2.0, the 125 MHz grade
                       100 MHz                                                            (first build, SIGNOFF OPEN)
pleione_er   e138e68   Sign-off,      +0.504  0.000   +0.078  0         0    280,864    Release 2.0, the 125 MHz grade
                       125 MHz                                                            (first build, SIGNOFF OPEN)
core_router  e138e68   Release,       +2.488  0.000   +0.076  0         0    361,969    Release 2.0, the 125 MHz grade
                       100 MHz                                                            (PASS)
core_router  e138e68   Release,       +0.488  0.000   +0.076  0         0    361,969    Release 2.0, the 125 MHz grade
                       125 MHz                                                            (PASS)
pleione_er   e138e68   Release,       +2.504  0.000   +0.078  0         0    280,864    Release 2.0, the 125 MHz grade
                       100 MHz                                                            (first build, FAIL, mutants)
pleione_er   e138e68   Release,       +0.504  0.000   +0.078  0         0    280,864    Release 2.0, the 125 MHz grade
                       125 MHz                                                            (first build, FAIL, mutants)
pleione_er   d01cb5d   Tree at 8 ns   +0.533  0.000   +0.100  n/a       n/a  n/a        Release 2.0, the 125 MHz grade
                                                                                          (tree copy of the models)
pleione_er   d01cb5d   Global route   +0.524  0.000   +0.102  0         n/a  n/a        Release 2.0, the 125 MHz grade
                       at 8 ns
core_router  d01cb5d   Sign-off,      +2.488  0.000   +0.076  0         0    361,969    Release 2.0, the 125 MHz grade
                       100 MHz                                                            (SIGNOFF PASS)
core_router  d01cb5d   Sign-off,      +0.488  0.000   +0.076  0         0    361,969    Release 2.0, the 125 MHz grade
                       125 MHz                                                            (SIGNOFF PASS)
pleione_er   d01cb5d   Sign-off,      +2.534  0.000   +0.090  0         0    276,466    Release 2.0, the 125 MHz grade
                       100 MHz                                                            (SIGNOFF OPEN)
pleione_er   d01cb5d   Sign-off,      +0.534  0.000   +0.090  0         0    276,466    Release 2.0, the 125 MHz grade
                       125 MHz                                                            (SIGNOFF OPEN)
core_router  d01cb5d   Release,       +2.488  0.000   +0.076  0         0    361,969    Release 2.0, the 125 MHz grade
                       100 MHz                                                            (PASS)
core_router  d01cb5d   Release,       +0.488  0.000   +0.076  0         0    361,969    Release 2.0, the 125 MHz grade
                       125 MHz                                                            (PASS)
pleione_er   d01cb5d   Release,       +2.534  0.000   +0.090  0         0    276,466    Release 2.0, the 125 MHz grade
                       100 MHz                                                            (FAIL, mutants)
pleione_er   d01cb5d   Release,       +0.534  0.000   +0.090  0         0    276,466    Release 2.0, the 125 MHz grade
                       125 MHz                                                            (FAIL, mutants)
pleione_er   fc06b1e   ECO, first     -1.835  n/a     +0.275  0         0    n/a        Release 2.1, the core fence ECO
                       route (as                                                          (repair timed as sign-off)
                       sign-off)
pleione_er   fc06b1e   ECO, second    -0.163  n/a     +0.392  0         0    n/a        Release 2.1, the core fence ECO
                       route                                                              (repair timed as sign-off)
core_router  fc06b1e   Sign-off,      +2.484  0.000   +0.076  0         0    369,680    Release 2.1, the core fence ECO
                       100 MHz                                                            (SIGNOFF PASS)
core_router  fc06b1e   Sign-off,      +0.484  0.000   +0.076  0         0    369,680    Release 2.1, the core fence ECO
                       125 MHz                                                            (SIGNOFF PASS)
pleione_er   fc06b1e   Sign-off,      +2.346  0.000   +0.133  0         0    306,210    Release 2.1, the core fence ECO
                       100 MHz                                                            (SIGNOFF OPEN)
pleione_er   fc06b1e   Sign-off,      +0.346  0.000   +0.133  0         0    306,210    Release 2.1, the core fence ECO
                       125 MHz                                                            (SIGNOFF OPEN)
core_router  fc06b1e   Release,       +2.484  0.000   +0.076  0         0    369,680    Release 2.1, the core fence ECO
                       100 MHz                                                            (PASS)
core_router  fc06b1e   Release,       +0.484  0.000   +0.076  0         0    369,680    Release 2.1, the core fence ECO
                       125 MHz                                                            (PASS)
pleione_er   fc06b1e   Release,       +2.346  0.000   +0.133  0         0    306,210    Release 2.1, the core fence ECO
                       100 MHz                                                            (FAIL, mutants)
pleione_er   fc06b1e   Release,       +0.346  0.000   +0.133  0         0    306,210    Release 2.1, the core fence ECO
                       125 MHz                                                            (FAIL, mutants)
pleione_er   d924fc3   ECO, one mux,  -2.771  -361.6  +0.133  0         0    306,210    Release 2.2, table access through
                       125 MHz                                                            the fence
pleione_er   d924fc3   ECO, one mux,  -0.771  n/a     +0.133  0         0    306,210    Release 2.2, table access through
                       100 MHz                                                            the fence
pleione_er   30c31d7   ECO, tree by   -0.275  -0.584  +0.133  0         0    306,210    Release 2.2, table access through
                       estimate,                                                          the fence
                       125 MHz
core_router  d6ce44f   Sign-off,      +2.484  0.000   +0.076  0         0    369,680    Release 2.2, table access through
                       100 MHz                                                            the fence (SIGNOFF PASS)
core_router  d6ce44f   Sign-off,      +0.484  0.000   +0.076  0         0    369,680    Release 2.2, table access through
                       125 MHz                                                            the fence (SIGNOFF PASS)
pleione_er   d6ce44f   Sign-off,      +1.925  0.000   +0.133  0         0    306,210    Release 2.2, table access through
                       100 MHz                                                            the fence (SIGNOFF OPEN)
pleione_er   d6ce44f   Sign-off,      -0.075  -0.116  +0.133  0         0    306,210    Release 2.2, table access through
                       125 MHz                                                            the fence (SIGNOFF OPEN)
core_router  d6ce44f   Release,       +2.484  0.000   +0.076  0         0    369,680    Release 2.2, table access through
                       100 MHz                                                            the fence (PASS)
core_router  d6ce44f   Release,       +0.484  0.000   +0.076  0         0    369,680    Release 2.2, table access through
                       125 MHz                                                            the fence (PASS)
pleione_er   d6ce44f   Release,       +1.925  0.000   +0.133  0         0    306,210    Release 2.2, table access through
                       100 MHz                                                            the fence (FAIL, mutants)
pleione_er   d6ce44f   Release,       -0.075  -0.116  +0.133  0         0    306,210    Release 2.2, table access through
                       125 MHz                                                            the fence (FAIL, mutants,
                                                                                          slack)
pleione_er   e703ff5   Placement at   -1.506  -242.5  -0.499  n/a       n/a  304,382    Release 3.0, the top laid out anew
                       8 ns
pleione_er   e703ff5   Tree at 8 ns   +0.485  0.000   +0.085  n/a       n/a  n/a        Release 3.0, the top laid out anew
pleione_er   e703ff5   Sign-off at    +0.520  0.000   +0.091  0         n/a  n/a        Release 3.0, the top laid out anew
                       8 ns, timing                                                       (first layout, insertion 2.460 ns)
pleione_er   1fad6cf   Sign-off at    +0.516  0.000   +0.056  0         n/a  n/a        Release 3.0, the top laid out anew
                       8 ns, timing                                                       (clock on Metal5 and TopMetal1)
core_router  2b7df63   Sign-off,      +2.484  0.000   +0.076  0         0    369,680    Release 3.0, the top laid out anew
                       100 MHz                                                            (SIGNOFF PASS)
core_router  2b7df63   Sign-off,      +0.484  0.000   +0.076  0         0    369,680    Release 3.0, the top laid out anew
                       125 MHz                                                            (SIGNOFF PASS)
pleione_er   2b7df63   Sign-off,      +2.516  0.000   +0.056  0         0    320,229    Release 3.0, the top laid out anew
                       100 MHz                                                            (SIGNOFF OPEN)
pleione_er   2b7df63   Sign-off,      +0.516  0.000   +0.056  0         0    320,229    Release 3.0, the top laid out anew
                       125 MHz                                                            (SIGNOFF OPEN)
core_router  2b7df63   Release,       +2.484  0.000   +0.076  0         0    369,680    Release 3.0, the top laid out anew
                       100 MHz                                                            (PASS)
core_router  2b7df63   Release,       +0.484  0.000   +0.076  0         0    369,680    Release 3.0, the top laid out anew
                       125 MHz                                                            (PASS)
pleione_er   2b7df63   Release,       +2.516  0.000   +0.056  0         0    320,229    Release 3.0, the top laid out anew
                       100 MHz                                                            (FAIL, mutants)
pleione_er   2b7df63   Release,       +0.516  0.000   +0.056  0         0    320,229    Release 3.0, the top laid out anew
                       125 MHz                                                            (FAIL, mutants)
core_router  b8774ca   Sign-off,      +1.860  0.000   +0.077  0         0    n/a        Release 4.0, both levels laid
                       100 MHz                                                            out anew (first layout, -0.14 at 8 ns)
core_router  4225d36   Sign-off,      +0.219  0.000   +0.134  0         0    370,484    Release 4.0, both levels laid
                       125 MHz                                                            out anew (repair timed as sign-off)
pleione_er   b665729   Routed at      -0.087  n/a     +0.093  0         0    n/a        Release 4.0, both levels laid
                       8 ns, flow                                                         out anew (scan_en timed at 4 ns)
pleione_er   0ba2232   Sign-off,      +2.465  0.000   +0.053  0         n/a  n/a        Release 4.0, both levels laid
                       100 MHz,                                                           out anew (tree cells named,
                       timing                                                             reg_clk chain held)
core_router  f97c536   Sign-off,      +2.219  0.000   +0.134  0         0    370,484    Release 4.0, both levels laid
                       100 MHz                                                            out anew (SIGNOFF PASS)
core_router  f97c536   Sign-off,      +0.219  0.000   +0.134  0         0    370,484    Release 4.0, both levels laid
                       125 MHz                                                            out anew (SIGNOFF PASS)
pleione_er   f97c536   Sign-off,      +2.464  0.000   +0.053  0         0    321,110    Release 4.0, both levels laid
                       100 MHz                                                            out anew (SIGNOFF OPEN)
pleione_er   f97c536   Sign-off,      +0.464  0.000   +0.053  0         0    321,110    Release 4.0, both levels laid
                       125 MHz                                                            out anew (SIGNOFF OPEN)
core_router  f97c536   Release,       +2.219  0.000   +0.134  0         0    370,484    Release 4.0, both levels laid
                       100 MHz                                                            out anew (PASS)
core_router  f97c536   Release,       +0.219  0.000   +0.134  0         0    370,484    Release 4.0, both levels laid
                       125 MHz                                                            out anew (PASS)
pleione_er   f97c536   Release,       +2.464  0.000   +0.053  0         0    321,110    Release 4.0, both levels laid
                       100 MHz                                                            out anew (FAIL, mutants)
pleione_er   f97c536   Release,       +0.464  0.000   +0.053  0         0    321,110    Release 4.0, both levels laid
                       125 MHz                                                            out anew (FAIL, mutants)
pleione_er   3197264   Sign-off,      +2.542  0.000   +0.089  0         0    n/a        Release 5.0, the tag-bank wait (wait
                       100 MHz,                                                           flag, synchronizers stitched ahead
                       working                                                            of their second stages)
core_router  0716ebc   Sign-off,      +2.331  0.000   +0.057  0         0    373,260    Release 5.0, the tag-bank wait
                       100 MHz                                                            (SIGNOFF PASS)
core_router  0716ebc   Sign-off,      +0.331  0.000   +0.057  0         0    373,260    Release 5.0, the tag-bank wait
                       125 MHz                                                            (SIGNOFF PASS)
pleione_er   0716ebc   Sign-off,      +2.460  0.000   +0.090  0         0    321,552    Release 5.0, the tag-bank wait
                       100 MHz                                                            (SIGNOFF OPEN)
pleione_er   0716ebc   Sign-off,      +0.460  0.000   +0.090  0         0    321,552    Release 5.0, the tag-bank wait
                       125 MHz                                                            (SIGNOFF OPEN)
core_router  0716ebc   Release,       +2.331  0.000   +0.057  0         0    373,260    Release 5.0, the tag-bank wait
                       100 MHz                                                            (PASS)
core_router  0716ebc   Release,       +0.331  0.000   +0.057  0         0    373,260    Release 5.0, the tag-bank wait
                       125 MHz                                                            (PASS)
pleione_er   0716ebc   Release,       +2.460  0.000   +0.090  0         0    321,552    Release 5.0, the tag-bank wait
                       100 MHz                                                            (FAIL, mutants)
pleione_er   0716ebc   Release,       +0.460  0.000   +0.090  0         0    321,552    Release 5.0, the tag-bank wait
                       125 MHz                                                            (FAIL, mutants)
===========  ========  =============  ======  ======  ======  ========  ===  =========  =====================================

The synthesis rows were made before the RTL was committed, on the RTL of the
working tree after the commit named with a plus. The placement row at a0ffdaf+
was on an RTL that was changed the same hour, so its paths are described in
the record but the run cannot be repeated from a commit.

Releases
--------

Each release is the layouts of one commit, and its hand-off views come from
the same commit.

=======  =============  ============  ==============================================  ===============================
Release  Layout commit  Views commit  Change                                          Records
=======  =============  ============  ==============================================  ===============================
1.0      22e57a3        22e57a3       The frozen outline's layouts after closure.     Closure run and release 1.0,
                                                                                      Hand-off views
1.1      336f101        336f101       The edge ECO on the release 1.0 top. No shape   Release 1.1 edge ECO
                                      lies past the outline, the edge rule of the
                                      specification holds, and the port reference
                                      is given at every corner.
2.0      d01cb5d        d01cb5d       A new implementation of both levels, closed at  Release 2.0, the 125 MHz grade
                                      8 ns and signed off at 100 and 125 MHz, with
                                      memory read skew, the edge rule in the
                                      floorplan, the partition's pins fixed at
                                      release 1.1, the top's tree balanced against
                                      the partition's registers outside the skew
                                      groups, and the 125 MHz constraints and
                                      configurations.
2.1      fc06b1e        fc06b1e       The core fence (``CORE_ENABLE``,                Release 2.1, the core fence
                                      ``FENCE_DROPS``, the access time-out) by        ECO; Spare cells of release 2.1
                                      functional ECO on the 2.0 databases of the
                                      top, and spare cells in both levels.
2.2      d6ce44f        d6ce44f       Table access through the fence, by a            Release 2.2, table access
                                      metal-only ECO on the 2.1 layouts: five spare   through the fence; Clock
                                      gates of the top wired in on Metal1 to          arrival after the release 2.1
                                      Metal4. Released at 100 MHz; 125 MHz misses     ECO
                                      setup by 0.075 ns. The layouts equal those of
                                      40ec0d4 on every record.
3.0      2b7df63        2b7df63       The top laid out anew from the 2.2 RTL on the   Release 3.0, the top laid out
                                      2.1 partition, in the 2.2 outline and pins,     anew
                                      with the spare groups in the floorplan and the
                                      clock nets on Metal5 and TopMetal1. Released
                                      at 100 and 125 MHz. A second build of the same
                                      commit equals it on every record.
4.0      f97c536        f97c536       Both levels laid out anew from rtl/ in the 3.0  Release 4.0, both levels laid
                                      outline and pins: the source-table wait bound,  out anew
                                      the partition repaired as sign-off times it,
                                      ``scan_en`` timed in shift, the top's tree
                                      cells named. Released at 100 and 125 MHz.
5.0      0716ebc        0716ebc       Both levels laid out anew from rtl/ in the 4.0  Release 5.0, the tag-bank wait
                                      outline and pins: the tag-bank wait bound, the
                                      synchronizers' first stages stitched ahead of
                                      their second stages. Released at 100 and 125
                                      MHz.
=======  =============  ============  ==============================================  ===============================

A release is built by ``make signoff`` and then ``make handoff`` from a clean
checkout of its commit. For releases 4.0 and 5.0, ``make signoff`` lays both
levels out anew from rtl/ and builds no older layout. For release 3.0, ``make signoff`` builds the partition
as release 2.0 from the 2.0 sources, takes it to 2.1 by its ECO, holds it to
eco/release_2.1/, and lays out the 3.0 top from rtl/ on it; it builds no
older top. For release 2.2, ``make signoff`` rebuilds 2.0 and 2.1
as below from the 2.1 sources, which it rebuilds from rtl/ and
eco/access.patch, holds the rebuilt 2.1 to eco/release_2.1/, and then runs
the metal-only stage. Release 2.1 stays buildable from fc06b1e. For release 2.1, ``make signoff`` first builds both
levels' release 2.0 databases from the 2.0 sources, which it rebuilds from
rtl/ and eco/fence.patch, and then runs the ECO stages on them. Releases 2.0,
1.1 and 1.0 stay buildable from their own commits (d01cb5d, 336f101 and
22e57a3) in the same way. In a checkout of release 1.1, ``make
final-pleione_er`` builds the release 1.0 top and then runs the edge ECO on
it.

Release 2.0's top was built twice, at e138e68 and at d01cb5d, and the record
"Release 2.0, the 125 MHz grade" gives both builds. Release 2.1's patch
converged over six trial runs on the working build, which its record lists.
