Release 3.0, the top laid out anew
==================================

Release 3.0 is a new layout of the cluster top from the release 2.2 RTL, on
the release 2.1 partition, which is used as released. Release 2.2 had made
its change with five spare gates on the 2.1 layout and missed setup at 8 ns
by 0.075 ns, through release 2.1's patch logic. Release 3.0 takes both ECOs
into synthesis, scan, placement and the clock tree, lays the spare groups in
the floorplan, and keeps the outline, pins and partition places of release
2.2. rtl/ is unchanged, since 8 ns was met without a restructure.

The clean ``make signoff SIGNOFF_FLAGS=--record`` of commit 2b7df63, from an
empty folder with an empty home, took 1 h 36 min. ``make signoff-release``
then took 60 min and ``make handoff`` 2 min on the same build.

===================  ==================  ======================  ==================
Configuration        Sign-off            Setup / hold, power     Release bars
===================  ==================  ======================  ==================
``core_router``      PASS, 30 passed     +2.484 / +0.076 ns      PASS, 31 passed
``core_router_125``  PASS, 30 passed     +0.484 / +0.076 ns      PASS, 31 passed
``pleione_er``       OPEN on mutants     +2.516 / +0.056 ns,     FAIL on mutants
                     alone, 30 passed    24.16 mW                alone, 31 passed
``pleione_er_125``   OPEN on mutants     +0.516 / +0.056 ns,     FAIL on mutants
                     alone, 30 passed    26.82 mW                alone, 31 passed
===================  ==================  ======================  ==================

Every own check passed, flat timing at both grades included, so
signoff/pending lost the 125 MHz slack row and the own flat-timing row and
holds the two ``tool:`` mutant rows alone. Both partitions are the release 2.1
layout, held to its record before the top read them, with the figures of
release 2.2. ``--record`` rewrote the top's rows of runs/signoff.csv; the
partition's rows and every bench figure are unchanged.

The start and the records
-------------------------

eco/release_2.2/ records release 2.2 as delivered, from the clean build of
its release commit d6ce44f: both levels' cells, masters and places,
registers, connectivity digest and per-layer GDS digests, written by
``scripts/eco/release_record.py --write``. The partition's record equals that
of release 2.1 on every item but its source. ``scripts/eco/outline_def.py``
wrote eco/release_2.2/pleione_er_outline.def from the 2.2 top's final DEF: the
header and die area, the 801 rows, the 585 pins and the places of the four
partitions and the ingress table. The partitions and the table are in it
because sign-off's frozen check writes a netlist of its start and stopped on
the first version, without cells ("start.v holds no cell in pleione_er").

Both tops' ``[frozen]`` take that DEF as start and keep ``ports``, ``pins``,
``pin_order`` and ``outline``, with no exception. ``make frozen-pin-bad``
moves ``mesh_e_in_flit[0]`` by 20 um along the east edge in a copy of the 3.0
DEF, and frozen fails on ``pins`` and ``pin_order`` with the moved pin named.
The partition keeps the ``[frozen]`` of release 2.2.

The flow
--------

``make r30-final`` runs the release 2.0 top's flow with four changes. It reads
release 2.2 synthesized at 8 ns (11,908 cells, the fence's 60 flops among the
scan flops), the partition's release 2.1 views and GDS from the carry-over
folder, held to the 2.1 record before the top reads them, and lays the spare
groups in the floorplan. The fourth, the clock layers, came from the closure
below. Placement, scan stitching, the tree with the ingress table's read
skew, routing and the GDS merge are those of release 2.0.

The spare groups are laid after the grid as fixed cells on the grid of release
2.1, 200 x 100 um from the core's corner. A group stands in up to three lanes
on rows one above the other, so that it fits the 30 um vertical channel, and
the group's point moves to the nearest rows that can take it. No standard cell
is placed yet, so every grid point that reaches a row keeps its group unless
it lands within half a pitch of another. The floorplan reports:

.. code-block:: text

   spares: a group takes 20.6 um on 3 rows, 30.7 um on 2 rows, 60.0 um on 1 rows
   spares: 168 groups on the grid, 315 grid points moved to a row, 224 dropped beside another
   spares: created 168 groups, 2352 cells, 672 tie nets, fixed
   spares: every row point lies within 131.1 um of a group

The stage's own check, that every row point lies within 150 um of a group,
stopped two earlier versions on a trial floorplan. Groups on one row each
could not stand in the 30 um channel (a row point 614 um from every group),
and groups on three rows alone left the two rows along the south edge without
one (1,189 um). The scan stitch puts the top's 2,611 ``clk`` flops, the
fence's among them, on chains 16 to 19 of 653, 653, 653 and 652 flops, where
release 2.1 had appended them to chain 19. The spare flops' clock
pins are tied low, so the tree builder leaves them, and the gates and ties are
kept from repair.

Placement keeps the register port where release 2.0 had it. The mean places of
its registers in the routed layout, against those of release 2.2:

=========================================  =====================  =====================
Registers                                  Release 2.2, x / y um  Release 3.0, x / y um
=========================================  =====================  =====================
Configuration requests (``cfg_*``), 356    1,265.7 / 1,337.1      1,261.0 / 1,342.5
``acknowledge_owed``                       1,426.8 / 1,203.9      1,130.9 / 1,243.6
``cfg_ack_in``                             1,112.4 / 1,289.9      1,136.2 / 1,231.3
``held_read_data``                         651.3 / 1,266.7        517.9 / 1,276.9
``capture_address``                        491.7 / 1,194.5        508.7 / 1,211.1
``reg_clk`` side, ``reg_*``                471.2 / 1,276.0        428.8 / 1,272.1
``reg_clk`` side, held write and address   335.8 / 1,210.5        376.0 / 1,207.1
=========================================  =====================  =====================

The die's center is at x = 1,349.7 um. The configuration registers that drive
the 316 core nets stay beside the partitions' configuration pins at the
center, and the ``reg_clk`` side at the west pins. ``acknowledge_owed`` and
``cfg_ack_in`` now sit beside each other, where release 2.2 had its owed
acknowledge 300 um east of the input register, in the 2.1 patch's cells. The
held read data, which the ``reg_clk`` side samples, lies 130 um further west
than in releases 2.0 and 2.2, next to its reader. The paths into it have
+2.84 ns at 8 ns (Worst paths).

Stage table at 8 ns
-------------------

Slow-corner setup and fast-corner hold in ns. Placement uses ideal clocks,
the tree and global-route rows the flow's estimates, the routed row the flow's
extraction (``make r30-report`` and ``make r30-stages``), and the sign-off row
the ``_125`` configuration of the clean run. Release 2.0's columns are from
run record "Release 2.0, the 125 MHz grade".

=============  ===========  ===========  ===========  ===========
Stage          2.0 setup    2.0 hold     3.0 setup    3.0 hold
=============  ===========  ===========  ===========  ===========
Placed         -1.917       -0.476       -1.506       -0.499
After tree     +0.533       +0.100       +0.485       +0.085
Global route   +0.524       +0.102       +0.509       +0.101
Routed         +0.530       +0.098       +0.515       +0.072
Sign-off       +0.534       +0.090       +0.516       +0.056
=============  ===========  ===========  ===========  ===========

The tree already met the setup target of +0.40 ns, so detailed routing started
from the first placement.

Closure
-------

The first routed layout met every target but one. Sign-off at 8 ns gave
+0.520 ns setup and +0.091 ns hold, the flat checks passed at both grades, and
the wire length was 1.328 m. The flat clock insertion, traced as sign-off
extracts (``make clock-trace`` against release 2.0), was 2.460 ns against the
target of 2.45 ns. The trace put the 59 ps over release 2.0 on the whole tree
rather than on one stage: the root buffer stood 51 um from the ``clk`` pin
(release 2.0: 3 um), which slowed the root by 15 ps, and every stage of
the trunk added 5 to 9 ps through higher input slew.

The latest sinks are the ingress table's capture registers, which the read
skew clocks through one 0.6 ns delay cell and one buffer on each leaf. The
next smaller delay cell gives 0.3 ns, so the skew cannot shrink by a few tens
of picoseconds without costing the ingress read about 0.3 ns of its setup,
which is the worst path at 8 ns. The fix was therefore on the wires:
``flow/pleione_er/pre_grt_30.tcl`` routes the clock nets on Metal5 and
TopMetal1, where they had shared Metal2 to TopMetal1 with the signal nets.
From global routing on, on the same tree:

=========================  ==================  ==================
Figure                     First layout        Clock on Metal5
                                               and TopMetal1
=========================  ==================  ==================
Insertion, flat            2.460 ns            2.446 ns
Insertion, to a partition  0.481 to 0.484 ns   0.472 to 0.477 ns
Setup at 8 ns, sign-off    +0.520 ns           +0.516 ns
Hold at 8 ns, sign-off     +0.091 ns           +0.056 ns
=========================  ==================  ==================

This is the release layout. The insertion target is met by 4 ps. The built
skew on the ingress read is what setup needs, and trading it for insertion
would cost 0.3 ns of setup for every delay-cell step.

The trunk is one net from the west edge, with no jog: the trace gives
``clknet_1_0_0_clk`` 813 um, 16 vias and 521 ohm (release 2.0: 780 um, 12 vias
and 463 ohm; release 2.1: 797 um, 32 vias and 876 ohm), and the slew into
``clkbuf_2_0__f_clk`` is 107 ps (2.0: 111 ps, 2.1: 194 ps). The leaf fanout is
that of release 2.0 (clusters of eight).

Figures against releases 2.0 and 2.2
------------------------------------

Sign-off figures from the clean runs of each release (runs/signoff.csv and its
earlier versions); insertion, scan and spares from the own checks.

===========================  ==============  ==============  ==============
Figure                       Release 2.0     Release 2.2     Release 3.0
===========================  ==============  ==============  ==============
Cells of the top (DEF)       78,775          79,675          78,958
Cell area                    276,466 um2     306,213 um2     320,229 um2
Setup, 100 / 125 MHz         +2.534 /        +1.925 /        +2.516 /
                             +0.534 ns       -0.075 ns       +0.516 ns
Hold, both grades            +0.090 ns       +0.133 ns       +0.056 ns
Wire length                  1.276 m         1.712 m         1.328 m
Power, 100 / 125 MHz         24.13 /         24.29 /         24.16 /
                             26.78 mW        26.97 mW        26.82 mW
Insertion, flat              2.401 ns        2.554 ns        2.446 ns
Top scan chains 16 to 19     638, 638, 638,  638, 638, 638,  653, 653, 653,
                             637             697             652
Top spares                   none            63 groups,      168 groups,
                                             882 cells,      2,352 cells,
                                             141.9 um        123.9 um
===========================  ==============  ==============  ==============

Worst paths
-----------

The top's worst path in sign-off is the ingress table's read into
``u_ingress_lookup.read_data``, behind the read skew: +0.516 ns at 8 ns and
+2.516 ns at 10 ns. ``make port-paths`` times the cluster flat at the slow
corner on sign-off's extraction of the clean run. There the worst path lies
inside a partition, and the register port's paths from ``acknowledge_owed``
have more than 2.8 ns in hand:

.. code-block:: text

   port_paths: 100 MHz func slow worst setup 2.483 ns, u_core1/u_event_queue.read_pointer[5]$_DFFE_PN0P_/Q to u_core1/u_event_queue.link_event[12]$_DFFE_PN0P_/D
   port_paths: 125 MHz func slow worst setup 0.483 ns, u_core1/u_event_queue.read_pointer[5]$_DFFE_PN0P_/Q to u_core1/u_event_queue.link_event[12]$_DFFE_PN0P_/D
   port_paths: 125 MHz func slow 231 endpoints from 4 acknowledge_owed registers
   port_paths: 125 MHz func slow 2.840 ns, u_reg_port.acknowledge_owed[0]$_DFFE_PP0P_/Q to u_reg_port.held_read_data[11]$_DFFE_PP_/D
   port_paths: 125 MHz func slow 2.846 ns, u_reg_port.acknowledge_owed[0]$_DFFE_PP0P_/Q to u_reg_port.held_read_data[20]$_DFFE_PP_/D
   port_paths: 100 MHz func slow 4.840 ns, u_reg_port.acknowledge_owed[0]$_DFFE_PP0P_/Q to u_reg_port.held_read_data[11]$_DFFE_PP_/D

The owed acknowledge reaches 231 endpoints, all in the register port's read
data. Release 2.2's critical path, from ``acknowledge_owed`` through the 2.1
patch's logic and the spare multiplexers into ``held_read_data``, missed by
0.075 ns at 8 ns. In release 3.0 synthesis builds that logic with the rest of
the port and placement keeps it beside its registers.

Sign-off
--------

Both tops pass every check but the mutant score, at both grades: bench and
gate simulation with the locked bench, coverage, equivalence with the 3.0
synthesis and with the RTL, frozen against the 2.2 outline DEF, placement,
routing, grid, antennas, power, drop, DRC and LVS, and timing in both modes at
every corner. The bench gives 100 and 125 M/s, 7 cycles of tag latency and 2
of mesh hop, as in release 2.2.

The mutants are drawn from the RTL, which is release 2.2's, so the draw is the
same. Both runs catch 24 of 30 (80%, bar 85%) with the survivors of release
2.2: 16, 17, 20, 23, 26 and 28. In control logic the 100 MHz run keeps 101 as
a survivor and catches 17 of 20, and the 125 MHz run sets 101 aside by the
command's rule for RAM pins and catches 18 of 20; 90 and 104 survive in both.
Six of the survivors leave a root clock gate open while idle, which the own
clock-gate closing check sees, and the rest change no output of their units,
which ``make own-mutant-proofs`` proves (``mutant_proofs: PASS 3 PROVED, 6
CAUGHT`` in this run). The
two ``tool:`` rows of signoff/pending keep their reason with these figures.

Own checks of the same run, on sign-off's extraction:

.. code-block:: text

   insertion_delay: 15628 sinks of clk, longest 2.446 ns at u_ingress_lookup.read_data[16]$_DFF_P_/CLK
   insertion_delay: u_core0: 0.472 ns to its first clock loads, 1.673 ns more inside
   flat_timing: 125 MHz func slow setup worst slack 0.483 ns
   flat_timing: 125 MHz func fast hold worst slack 0.076 ns
   gated_flops: pleione_er with 4 x core_router: 15611 of 15702 flops gated (99.4 %)
   idle_power: 125 MHz: idle over workload 2.7 %, limit 15 %
   scan_chains: pleione_er chain 19: 652 flops (652 own), clock clk, ends at scan_out[19]
   spares: PASS distance: 14581 standard cells (fill, tap, antenna and spare cells aside) within 150 um of a group, the farthest 123.9 um (_13432_)
   macro_skew: u_ingress_lookup.u_table.u_macro group (RM_IHPSG13_1P_1024x32_c2_bm_bist) of 32 registers: target 0.700 ns, skew 0.977 ns (A_CLK 1.442 ns, registers 2.419 ns on average), 9 delay cells and 9 other skew cells
   antenna_strict: 0 markers in pleione_er
   own checks: PASS

The built skew on the ingress read is 0.977 ns, against 0.971 ns in release
2.0.

Hand-off
--------

``make handoff`` passed on the clean build:

* the views, with constraints by mode and grade, each read back;
* the view check, every port of each timing model within 8.9 ps of the flat
  routed cluster at its corner;
* the outline check on both levels (no shape of 38 layers past the top's
  outline, 34 for the partition);
* every signal pin and the 148 TopMetal2 supply shapes as in release 1.1;
* the partition cell of the merged stream, placed four times and equal to the
  release 2.1 record on all 34 layers;
* the mask list against release 2.2's record, which lists 21 of 38 layers
  and passes as a full mask set.

.. code-block:: text

   partition stream: PASS layers: all 34 layer digests of core_router equal the record
   release 3.0: PASS 21 layers listed, 8 of them base or marker layers, on a full mask set

The listed layers are Activ, GatPoly, Cont, pSD, NWell, Recog.diode, TEXT and
prBoundary.boundary, Metal1 with its pin and text layers, Via1 to Via4,
Metal2 to Metal5, TopVia1 and TopMetal1. TopVia2 and TopMetal2 are unchanged.
The port references moved with the new tree: ``clk`` 1.564, 0.973 and
0.644 ns at the slow, typical and fast corners (release 2.2: 1.581, 0.996 and
0.659 ns), and ``reg_clk`` 0.404, 0.251 and 0.164 ns.

The release records
-------------------

``make release-records-3.0-write`` wrote eco/release_3.0/ from the clean
build's hand-off, with the records of eco/release_2.2/: 78,958 cells and
3,034 registers of the top, its places, connectivity and 38 layer digests, the
partition's record (equal to release 2.1's on every item but its source), the
RTL sums, and the outline DEF. The outline DEF equals release 2.2's line for
line below its comment lines, so the next release's frozen check can start
from either.

A second build of commit 2b7df63, in another empty folder, built the layouts
in 5 minutes and ran ``make handoff``. ``make release-records-3.0`` on it
passed on every record of both levels, all 38 and 34 layer digests included,
and so did the working build from which the closure runs above were taken.
The flow's GDS files are not byte-equal (the first difference is at byte 20,
in the stream's header), while every layer digest is.

The layout
----------

.. image:: pleione_er_routed_3.0.png
   :width: 480

``make runs-picture-r30`` drew both pictures on the working build, whose DEF
equals the clean build's. Spare groups are drawn in the first highlight color
(green) and the register port's registers in the second (yellow). The band,
larger:

.. image:: pleione_er_band_3.0.png
   :width: 800

Not checked
-----------

* Metal fill and density are left to the chip, and the kit's density rules
  were not run on the cluster. No array was abutted with the deck.
* Slow and fast parasitics are the nominal extraction scaled by 1.12 and 0.88,
  as in every release.
* No spare of release 3.0 has been put to use, so the groups' reach is checked
  by distance alone (``make own-spares``), not by a metal-only fix.
* The mask list compares layer digests with the 2.2 record and has no rebuilt
  2.2 stream to measure against, so it gives no changed areas, and a layer
  that differs in its cell hierarchy alone is listed as changed.
* The insertion target is met by 4 ps, and the fast-corner hold at 8 ns is
  +0.056 ns, 34 ps below release 2.0's.
* The weaknesses of release 2.2's bench stand, since the bench is unchanged: at
  8 ns it cannot see a one-cycle shift of the read issued in u-1 (``make
  bench-fence-early-ack-bad``), and the gate-closing rule is exercised in two
  of twelve bench runs.
* The top's tree balances against one latency per partition, and the flat
  check judges the spread inside a partition.
