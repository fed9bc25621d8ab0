Release 2.2, table access through the fence
===========================================

Release 2.2 lets the host reload a fenced core's tables through the fence. It
is a metal-only ECO on the release 2.1 layouts: every cell, its place and
master, the base layers, Metal5, TopMetal1, TopMetal2 and their vias are those
of release 2.1, and five spare gates of the top are wired in on Metal1 to
Metal4. The partition is unchanged. Release 2.2 closes 100 MHz and misses
setup at 125 MHz by 0.075 ns, so it is released at 100 MHz alone. Unless a
line names another run, the figures come from one clean run of commit
d6ce44f: ``make signoff SIGNOFF_FLAGS=--record``, then ``make
signoff-release`` and ``make handoff`` on the same build (section Sign-off).
Its 2.2 layouts equal those of the earlier clean run of commit 40ec0d4 on
every record.

The change
----------

An access to a table word of a fenced core completes at the top only while
the core owes the acknowledge of a timed-out access that is not in the top's
input register in the issue cycle; otherwise it is sent and waits as an access
to an enabled core does (interface specification, Core fence). The RTL change
is one term of ``fenced_table`` in rtl/top/reg_port.sv (eco/access.patch). The
reference model takes the same rule, and the bench gained the run
``fence_reload``; no earlier run changes its outcome, and the test plan
(Release 2.2, Bench diff against release 2.1) lists the bench's diff: 397
lines added and 3 removed in design.json, tb/pleione_er_tb.sv and
tb/ref/er_ref_model.sv.

Release 2.1 as delivered
------------------------

eco/release_2.1/ records both levels from the hand-off of the clean build of
fc06b1e: cell count, register list, every cell's master and place, every net's
pins, and a content digest of each GDS layer of the merged top stream (38
layers) and of the partition's stream (34). A second build of fc06b1e at 4
threads equals the records on every item; its GDS files differ from the
release's in their time stamps alone. In the clean run, rtl/ with
eco/access.patch taken back out gives release 2.1's sources, held to their
sums, and the rebuilt 2.1 passes every record before the 2.2 stage starts::

    release 2.1: sources rebuilt from rtl/ and access.patch, equal to the release's sums
    record: PASS layers: all 34 layer digests equal the record
    record: PASS layers: all 38 layer digests equal the record

A metal-only change keeps cells, registers and places, so only the
connectivity and the routed layers tell a start that already holds it. ``make
eco22-start-check-bad`` runs the check on the 2.2 top and fails as it must::

    eco22 start (bad): PASS placement_sha256 6e8cc767...
    eco22 start (bad): FAIL connectivity_sha256 is 6c26b060..., the record gives 87fea845...
    eco22 start (bad): FAIL layers: 7 of 38 differ

The patch
---------

flow/eco/metal_patch.py compares every sequential, clock-gate and macro input
and every output of the 2.1 top with the 2.2 netlist synthesized at 8 ns.
220 endpoints changed, all in the register port: the enables of ``cfg_req``,
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` (184), ``held_read_data`` (32),
``state`` (2), ``request_fell`` and ``acknowledge_level``. No clock-gate enable
changed. Four nets of one chain (``eco_96_net``, ``net5457``, ``net6469``,
``eco_84_net``) can each take the change alone, since a new function of any
of them gives the 2.2 function at all 11,848 endpoints.

The minimal patch is one spare multiplexer at any of the four: it passes the
cut's old function where the selected core owes an acknowledge that has not
arrived (net ``eco_2546_net``), and 0 or 1 elsewhere. No single NAND2, NOR2 or
inverter serves. Routed at the first cut in group g026, it missed setup by
2.771 ns at 8 ns and 0.771 ns at 10 ns (``--only slack`` runs on the working
build). Its select comes from the 2.1 patch's logic for the held access, which
crosses the top three times on Metal5 with single-drive cells and arrives at
6.53 ns; the cut is then followed by the 2.1 patch's time-out logic, 4.1 ns of
it.

The fix is therefore a selection tree at the latest cut, ``eco_84_net``. It
selects the term of the indexed core from each core's own early net (the
inverted terms of cores 1 to 3 arrive at 3.2 to 3.4 ns), and the last
multiplexer passes the cut's old function or 0. Three choices were timed at
sign-off:

==========================================  =================  =================
Choice                                      Setup at 8 ns      Setup at 10 ns
==========================================  =================  =================
One multiplexer at ``eco_96_net``, g026     -2.771 ns          -0.771 ns
Tree, first multiplexers beside their       -0.075 ns          +1.925 ns
drivers (g028, g019), then g011 and g018
Tree placed by the script's own estimate    -0.260 and         +1.741 and
(two placements)                            -0.275 ns          +1.725 ns
==========================================  =================  =================

The second is released. Every choice was checked against the 2.2 netlist on
three sets of 32,768 biased samples before routing, and is proved by
sign-off's ``equiv`` and ``rtl``. The spares, from the specification's spare
map:

========================  =====  ===================================  ===================  ======================
Spare                     Group  Inputs                               Output               Why this group
========================  =====  ===================================  ===================  ======================
``spare_g028_nand2_0``    g028   ``acknowledge_owed[0]``,             ``eco22_net_2``      Nearest both inputs
                                 ``eco_104_net`` (core 0's            (core 0's inverted
                                 inverted acknowledge)                term)
``spare_g028_mux2_0``     g028   core 0 and 1 terms, index bit 12     ``eco22_net_3``      Beside core 1's term
                                 (``net6045``)                                             driver
``spare_g019_mux2_0``     g019   core 2 and 3 terms, index bit 12     ``eco22_net_4``      27 and 8 um from their
                                                                                           single-drive drivers
``spare_g011_mux2_0``     g011   both pairs, index bit 13             ``eco22_net_5``      Nearest free group whose
                                 (``eco_90_net``)                                          pins routed clean
``spare_g018_mux2_0``     g018   the cut's old function, its tie      ``eco_84_net``       Nearest the cut's four
                                 net (0)                                                   loads
========================  =====  ===================================  ===================  ======================

At the cut, the old driver ``remap7152`` moves to the new net ``eco22_net_1``
and the last multiplexer takes over ``eco_84_net``, its four loads and its
wiring. The start's timing (flow/eco/start_timing.tcl, the 2.1 final report's
parasitics) gave 0.68 ns of slack at the cut and 0.70 ns at the late select.
Every trimmed or added wire at the cut points lies on Metal1 to Metal4; groups
g008 and g027, whose multiplexer pins lie under other nets' Metal2 and Metal3,
could not be routed clean and are left out.

Routing
-------

flow/eco/metal_route.py trims, from each net that a pin leaves, the wiring
that then ends on no pin, and writes a scratch layout with every cell, the
supplies, the branches to route and every other wire of a 587 x 304 um window
as a blockage, framed by blockages. The router routes the branches alone on
Metal2 to Metal4 (Metal1 for pin access). A branch net whose wiring lies on
Metal1 to Metal4 is routed with that wiring, which the router must keep; one
with wiring above Metal4, or whose wiring the router would change
(``eco_84_net`` in one round), is routed apart to its nearest wired pin, with
its own vias at that pin snapped together. The branches are spliced into the
patched DEF, and the result is held to the start: cells, ports, supplies and
blockages unchanged, wires changed on Metal1 to Metal4 only, no added wire
touching another net, and the router's wiring check clean over the whole
layout. No cell was inserted, and the antenna check found no violation.

The first routes found the faults that these checks are for: a branch over
another touched net's wire (no added wire may touch another net), two vias a
few nanometres apart on one pin, and a ring through a pin.

==============================  =====================================
Figure                          Release 2.2
==============================  =====================================
Nets changed                    18 (5 new, 5 tie nets trimmed)
Wire added                      2.02 mm on Metal2 to Metal4
Wire removed                    31.6 um (tie stubs at the spares)
Wire elements changed           Metal1 34, Metal2 159, Metal3 188,
                                Metal4 75, Via1 34, Via2 53, Via3 34
==============================  =====================================

.. image:: pleione_er_eco22_closeup.png
   :width: 600

The close-up (``make runs-picture-eco22-closeup``) shows the window with the
18 nets marked. The 2.1 patch rebuilt 757 endpoints, added 2,666 cells and
removed 2,402, and rerouted 9,370 nets; release 2.2 adds no cell and changes
18 nets.

Sign-off
--------

The clean run cloned commit d6ce44f into an empty folder with an empty home
and ran ``make signoff SIGNOFF_FLAGS=--record``, then ``make signoff-release``
and ``make handoff`` on the same build. ``make signoff`` rebuilt releases 2.0
and 2.1, held 2.1 to its records (the partition's start check included), built
2.2 to GDS in about 11 minutes, ran the four configurations side by side and
then the own checks, and took 1 h 55 min. The release bars took 56 min and
the hand-off 2 min. The run's 2.2 top equals the top of the earlier clean run
of 40ec0d4 on every record of scripts/eco/release_record.py (cells, registers,
masters and places, connectivity, and each of the 38 layer digests of the
stream), and it wrote the same figures to runs/signoff.csv. The summary of
``make signoff`` reads ``own checks: FAIL flat-timing``, the 125 MHz setup miss,
and ``not signed off: own-checks signoff-pleione_er signoff-pleione_er_125``.

=================  ===============  ===========  ===========  =========  ===================
Configuration      Verdict          Setup        Hold         Power      Release bars
=================  ===============  ===========  ===========  =========  ===================
core_router        PASS, 30 passed  +2.484 ns    +0.076 ns    4.81 mW    PASS, 31 passed
core_router_125    PASS, 30 passed  +0.484 ns    +0.076 ns    5.27 mW    PASS, 31 passed
pleione_er         OPEN, 30 passed  +1.925 ns    +0.133 ns    24.29 mW   FAIL, 31 passed
pleione_er_125     OPEN, 29 passed  -0.075 ns    +0.133 ns    26.97 mW   FAIL, 30 passed
=================  ===============  ===========  ===========  =========  ===================

The verdicts, from the logs of ``make signoff`` and ``make signoff-release``::

    SIGNOFF PASS core_router: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS core_router_125: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN pleione_er (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF OPEN pleione_er_125 (not signed off): 29 passed; open: mutants, slack; not applicable: rebuilt,
      faults, record
    OPEN  slack  fail setup/func/slow_1p08V_125C: -0.075296 ns (at least 0),
      u_reg_port.acknowledge_owed[3]$_DFFE_PP0P_/Q to u_reg_port.held_read_data[4]$_DFFE_PP_/D;
      2 of 5744 endpoints miss, by 0.1156 ns in all
    OPEN  mutants  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    release: SIGNOFF PASS core_router: 31 passed; not applicable: rebuilt, levels, faults
    release: SIGNOFF PASS core_router_125: 31 passed; not applicable: rebuilt, levels, faults
    release: SIGNOFF FAIL pleione_er (not signed off): 31 passed; failed: mutants; not applicable: rebuilt,
      faults
    release: SIGNOFF FAIL pleione_er_125 (not signed off): 30 passed; failed: mutants, slack; not
      applicable: rebuilt, faults

Under the release bars, where nothing may be open, ``pleione_er`` fails on the
mutant score alone and ``pleione_er_125`` on the mutant score and the setup
miss: the same rows that are open in the runs above.

The earlier clean run of 40ec0d4 (2 h 9 min) built the same layouts. Its bench
failed at 8 ns in ``fence_reload``, which ran out of traffic and held a guard
for the read at u-1 that no legal ``reg_clk`` can meet; the bench was fixed in
e38a86e and 2518e45, and then in 19ae580 for the held read of an enabled core.
Its release runs of the tops were stopped for machine time.

``pleione_er`` is open on the mutant score alone, a ``tool:`` row. ``frozen``
passes on both tops with ``base_layers`` and the six upper layers kept, and
gives cells added, removed, resized and moved 0, nets rerouted 18. It passes on
both partitions with every item and every layer kept, and nothing changed.
``equiv`` and ``rtl`` pass against the 2.2 netlist. ``make
eco22-frozen-bad`` shows ``frozen`` failing on the 2.2 top with one spare
resized::

    fail base_layers: 2 changes: spare_g026_inv_0 (sg13g2_inv_2 gone from 924.0 1194.48 R0),
      spare_g026_inv_0 (sg13g2_inv_1 new at 924.0 1194.48 R0)

Against release 2.1 (clean run of fc06b1e):

===============================  ===================  ===================
Figure                           Release 2.1          Release 2.2
===============================  ===================  ===================
Top setup, 10 / 8 ns             +2.346 / +0.346 ns   +1.925 / -0.075 ns
Top hold                         +0.133 ns            +0.133 ns
Top power                        24.29 mW             24.29 mW
Top IR drop, VDD                 0.106%               0.106%
Top wire length                  1.710 m              1.712 m (+2.0 mm)
Insertion delay, flat            2.554 ns             2.554 ns
Partition pins, first clock      0.525 to 0.537 ns    0.525 to 0.537 ns
loads
===============================  ===================  ===================

The worst path through the new logic at 8 ns runs from
``acknowledge_owed[3]`` through ``eco_898`` (core 3's inverted term), the
multiplexers in g019, g011 and g018, and the 2.1 patch's read-data logic, to
``held_read_data[4]``: 9.01 ns of arrival against 8.93 ns required. At 10 ns
the same path has 1.925 ns to spare.

``make clock-trace`` of 2.1 against 2.2 finds the same 3,312 stages and 15,628
sinks, no stage moved by 5 ps or more, and a mean shift of +0.1 ps (most +4.0
ps, from the new wires beside clock nets). The clock of release 2.2 is
therefore 2.1's, whose later arrival the record "Clock arrival after the
release 2.1 ECO" traces.

Own checks of the clean run: gated flops 99.4%; insertion delay 2.554 ns flat,
0.525 to 0.537 ns to the partitions; flat timing passes at 100 MHz (setup
+1.923 ns, hold +0.076 ns) and misses at 125 MHz in func at the slow corner
(-0.077 ns, the paths above; an own row in signoff/pending), passing in shift
and at the fast corner; floorplan figures, scan chains (813 flops at most),
the scan shift and the reset simulation on both levels pass; idle power is
2.8% of the workload's at both grades; no file of 192 names the withdrawn
memory; ``make own-mutant-proofs`` proves 23, 28 and 101 and names the six
gate survivors; the strict antenna deck finds 0 markers in the top's stream
(1,405 s); memory read skew passes in 13 groups (ingress 0.983 ns); the outline
check passes on both levels; the spare check passes on both levels. The
clock-gate closing check passed at both grades, on the RTL, the 2.2
synthesized netlist and the routed one: no run broke the rule, and the rule
was exercised in the workload and reset runs (99.2% of the idle window at 10
ns, 99.0% at 8 ns). On the 2.2 top the spare check finds the five listed spares driving their
nets, 751 unlisted outputs open and 1,372 unused inputs tied.

The hand-off passed: the outline check on both levels, the view check (0
faults, slow setup within 9.7 ps), every pin of release 1.1, and the mask
list, which names Via1, Metal2, Via2, Metal3, Via3 and Metal4 and passes
(integration notes, Masks changed by release 2.2). Its port references are
release 2.1's: ``clk`` 1.581, 0.996 and 0.659 ns, ``reg_clk`` 0.411, 0.255 and
0.167 ns at the slow, typical and fast corners.

Not checked
-----------

* 125 MHz is not met: two paths from ``acknowledge_owed`` to
  ``held_read_data`` miss by 0.075 ns through the tree and the 2.1 patch's
  read-data logic. The 125 MHz top stays open on that row, and release 2.2
  is released at 100 MHz alone.
* The placement of the tree is given in mk/flow_top_eco22.mk from the
  measured runs, since the script's own estimate placed it worse.
* At 8 ns the bench skips the ``reg_ack`` timing guard of the read issued in
  u-1, since no legal ``reg_clk`` edge falls within one clk period of its
  completion. ``make bench-fence-early-ack-bad`` shows what that leaves
  unseen: a mutant that completes that read one cycle late with the same read
  data fails at 10 ns at that read, and at 8 ns only at the next read (test
  plan, Fence checks).
* Metal fill and density stay with the chip, and no array was abutted with
  the deck.
