Clock arrival after the release 2.1 ECO
=======================================

The top's ``clk`` tree enters on the west edge and feeds the four partition
clock pins and the top's five gated trees (mesh, inject, register, status and
ingress) from one trunk: ``clkbuf_0_clk``, ``clkbuf_1_0_0_clk`` and
``clkbuf_2_0__f_clk``. Release 2.1 reached the partition pins 0.08 ns later
than release 2.0 and the top's registers 0.07 to 0.22 ns later, although the
ECO kept every cell of the tree in place (run record "Release 2.1, the core
fence ECO"). This record traces the tree of both releases stage by stage and
finds the cause.

The run
-------

``make clock-trace CLOCK_TRACE_SWAP_NETS=clknet_1_0_0_clk`` (commit fc44b84,
1 min 47 s, two threads) read the layouts in build/: release 2.0 from
build/pleione_er/final and build/core_router/final, release 2.1 from their
eco/final folders. For each release it extracts both DEFs with the kit's rules
as sign-off does, scales the capacitance by 1.12 for the slow corner, writes
the netlists with the antenna diodes kept, times the cluster flat at the slow
corner in func, and walks the tree from the ``clk`` port to every clock pin.
The extraction runs in openroad, because the router's own extraction read
about 8% more capacitance on the clock nets of the 2.1 top than sign-off's
parasitics. The own insertion-delay check runs on the same files. Its figures
equal those of the release records to the picosecond, so the trace times the
tree as the own checks do:

=============================  ==============  ==============  ===================================
Figure, ns                     Release 2.0     Release 2.1     Release 2.1, 2.0 wires on the trunk
=============================  ==============  ==============  ===================================
Insertion, flat                2.401           2.554           2.483
Insertion, to a partition      0.446 to 0.458  0.525 to 0.537  0.455 to 0.468
Insertion, inside a partition  1.672 to 1.673  1.675 to 1.677  1.674 to 1.675
=============================  ==============  ==============  ===================================

The last column is the what-if of the same run: release 2.1 timed with the
release 2.0 parasitics of the one net ``clknet_1_0_0_clk`` in place of its
own. The full comparison is written to build/clock_trace/2.0_2.1.txt.

The trunk
---------

The path to ``u_core0``, as the trace prints it, with 2.0/2.1 where the two
differ. Slew in and Wire are at the stage's input. Load, Fanout, Length, Vias
and R (the resistance of all its wires, nominal) belong to its output net, and
Step is the change of arrival that the stage and its input wire add:

========================  ======  =======  ===========  ======  =======  =====  =======  =====  ======  ===========  =====
Stage                     Cell    Slew in  Load         Fanout  Length   Vias   R        Wire   Cell    Arrival      Step
                                  ps       fF                   um              ohm      ps     ps      ns           ps
========================  ======  =======  ===========  ======  =======  =====  =======  =====  ======  ===========  =====
``clkbuf_0_clk``          inv_8   60       100.4/105.2  1       615      12     430      31     73/74   0.104/0.105  +1
``clkbuf_1_0_0_clk``      inv_16  99/103   142.1/156.3  1       780/797  12/32  463/876  30/32  80/68   0.214/0.205  -10
``clkbuf_2_0__f_clk``     inv_16  111/194  140.2/144.8  3       373      16     485      41/94  85/111  0.341/0.410  +78
``clkbuf_leaf_0_clk``     inv_16  77/95    122.3/128.8  4       481      25     395      15/16  76/85   0.431/0.510  +9
``u_core0/clkbuf_0_clk``  inv_8   73/79    89.2         1       378      8      327      14/15  77/80   0.523/0.605  +3
========================  ======  =======  ===========  ======  =======  =====  =======  =====  ======  ===========  =====

Every one of the 15,628 sinks lies behind ``clknet_1_0_0_clk``, the net from
``clkbuf_1_0_0_clk`` to ``clkbuf_2_0__f_clk``. Neither cell changed or moved,
so the ECO's route step did not take the net up itself, yet its wires changed.
In release 2.0 it runs 600 um straight on Metal5 at y = 1214.64 um and climbs
to TopMetal1. In release 2.1 that Metal5 run is broken by jogs of 0.42 and
0.84 um and by short drops to Metal4 and Metal3, with 32 vias where it had 12.
Its length grew by 17 um only, but its resistance nearly doubled (463 to 876
ohm) and its wire capacitance rose from 100 to 114 fF. The input slew of
``clkbuf_2_0__f_clk`` rose from 111 to 194 ps, its input wire from 41 to 94 ps
and its own delay from 85 to 111 ps. ``clkbuf_1_0_0_clk`` became 12 ps faster,
since the resistive wire hides part of its load. That leaves +68 ps over these
two stages and about 8 ps more in the next one from the slower edge. The
what-if puts the 2.0 wires back on this net alone and recovers 69 to 70 of the
79 ps at the partition pins and 71 of the 153 ps of the flat figure.

Where the trunk jogs, new nets of the patch run on the adjacent Metal5 track,
for example ``eco_110_net`` and ``eco_1381_net`` 0.42 um above it. That pitch
is below the 0.44 um Metal5 spacing of the clock nets' rule ``CTS_NDR_0``, and
the detailed router's repair moved the clock net rather than the new ones. The
trunk had its detours already in the database that the second repair wrote
(read with the router, outside the target) and changed again in the last
routing round.

The other 9 ps at the partition pins come from nets whose wires did not change
but gained capacitance from new neighbors: ``clknet_0_clk`` went from 58.4 to
63.2 fF of wire, ``clknet_leaf_0_clk`` and ``clknet_leaf_1_clk`` from 77.0 and
81.1 to 83.5 and 87.7 fF. Of the 476 top clock nets that both releases drive,
107 were rerouted. Inside a partition, where 6 of 707 clock nets were rerouted
around the spares, the share grew by 3 ps.

The gated trees
---------------

Behind the trunk the top's trees drift further. The shift of each sink that
both releases have, by the clock gate above it:

=========================  ======  =======  ================
Clock gate                 Sinks   Mean ps  Range ps
=========================  ======  =======  ================
``u_status_clock_gate``    100     +182.8   +146.5 to +224.6
``u_ingress_clock_gate``   284     +120.5   +109.6 to +152.3
``u_register_clock_gate``  401     +115.9   +103.7 to +176.5
``u_inject_clock_gate``    612     +103.9   +95.9 to +173.0
``u_mesh_clock_gate``      1,151   +79.2    +71.9 to +103.6
No gate                    4       +133.2   +125.6 to +141.1
Partition gates            13,016  +82.5    +82.3 to +84.4
=========================  ======  =======  ================

The patch hung its 60 new registers on 8 new leaf buffers, each fed from a net
one level above the leaves: five in the status tree, two in the register tree
and one in the inject tree. The buffers sit near their registers, so each
feeding net gained a long branch as well as the buffer's pin, and every other
leaf on that net slowed with it:

==========================  =======  ===========  ==========  ======  =============================
Stage                       Step ps  Load fF      Length um   Fanout  New loads
==========================  =======  ===========  ==========  ======  =============================
``clkbuf_3_2__f__00351_``   +67      72.0/190.7   131/797     5/7     ``eco_clkleaf_0``, ``_4``
``clkbuf_5_10__f__00349_``  +52      91.7/144.6   248/459     2/4     ``eco_clkleaf_6``, ``_7``
``clkbuf_5_0__f__00348_``   +44      120.2/205.3  397/679     3/4     ``eco_clkleaf_5``
``clkbuf_3_1__f__00351_``   +38      71.6/138.8   136/399     5/7     ``eco_clkleaf_1``, ``_3``
==========================  =======  ===========  ==========  ======  =============================

The other leaves of the status tree lost 12 to 42 ps each to the slower edge,
their input slew rising to as much as 138 ps from 68 ps. The ingress tree got
no new buffer. Its level-2 net ``clknet_2_0__f__00350_`` was rerouted from
1,121 to 1,253 um (210 to 230 fF), which slows the next stage by 29 ps on the
path of the flat worst sink, ``u_ingress_lookup.read_data[23]`` (2.401 to
2.554 ns). No buffer of the tree was resized and none changed its driver. All
3,304 stages of release 2.0 stand in release 2.1 with the same cell.

What follows
------------

Most of the shift is one rerouted net, so the next ECO should keep the wires
of the clock tree as they are and route the new nets around them, or restore
the trunk's route after the repair. A new leaf buffer should be fed from a
tree net that passes near it, so that its branch stays short. Neither was
tried here. All figures stay far inside the 5.1 ns insertion limit and the
2.0 ns limit at a partition's clock pin.

What was not checked
--------------------

* Only the slow corner in func and the late arrival of the rising edge were
  traced, with couplings grounded as in the own checks. The fast corner, the
  shift mode and hold were not.
* The reason for the reroute is read from the layouts. The router's logs do
  not name the nets that its repair took up, and only the database after the
  second repair was kept, so the round that first moved the trunk is not known.
* R is the sum of every resistor of a net, not the resistance from its driver
  to one load.
* The what-if swaps top nets only.
* The target stops with "FAIL cannot run" on release 2.2, whose layout has not
  been built (build/pleione_er/eco22/final).
