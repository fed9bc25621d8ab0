Release 1.1 edge ECO
====================

Release 1.0 drew shapes up to 0.63 um past the cluster's outline at the north
and south edges, where the neuron arrays abut, and 0.24 um past the west edge.
The top's core area equals its die, so its outermost rows lie on the outline,
and the kit's cells draw their rails, NWell and implants past their own
boundary. The pdn script then put a Metal1 rail with a via stack on each
outermost row edge, and extended the TopMetal1 straps over the stacks' pads.

Release 1.1 fixes this by an ECO on the release 1.0 database. The RTL, the
partition and every release 1.0 script are unchanged, so ``make`` still builds
the release 1.0 top first, and flow/pleione_er/eco_edges.tcl then runs on its
final database as a flow variant of its own (``make eco-pleione_er``). The
final report and the GDS merge of that variant give the release 1.1 views.

The change
----------

The script finds the zones from the rows: the outermost row at the north and at
the south, and the first site of the 113 rows that start on the west edge. Rows
end 0.40 um short of the east edge, which clears the cells' reach of 0.24 um.
Each zone gets a hard placement blockage, so the core area and the rows stay as
they were. Every other cell is locked, the cells in the zones are moved one row
or one site inward, and detailed placement puts them on the nearest free
sites. The grid is then cut back in place:

* The Metal1 rails on the two outermost row edges, which now feed no cell, are
  removed with their 320 vias, their 64 Metal5 patches and the two rail-end
  pin shapes under them.
* The 64 TopMetal1 strap ends past the outline are cut back to the pad of
  their last remaining via. At the south that is the TopVia2 pad of the 2 um
  TopMetal2 strap, 1.05 um inside, and at the north a rail via stack, 3.33 um
  (VSS) or 7.11 um (VDD) inside. Each strap keeps every via that it had
  inside the outline, to its rails and to TopMetal2.
* The 148 TopMetal2 supply pin shapes are compared with release 1.0 before the
  database is written, and are unchanged.

The nets of the moved cells are routed again by an incremental global route and
a detailed route of the whole top, antennas are checked, fill is placed again
and kept out of the zones. The stage ends with an error if a cell, a fill cell
or a routing violation is left in a zone or a strap loses its last via. From
the log of the run in the clean ``make signoff`` below::

    eco: zones 1 north, 1 south, 113 west
    eco: rerouting 192 nets of 164 moved cells
    eco: supply ports keep 264 pin shapes
    eco: removed 2 rails with 2 rail-end pins, 320 vias and 64 Metal5 patches, cut 64 TopMetal1 straps
    eco: routed with no violations after 0 rounds of antenna repair
    eco: removed 0 fill cells from the zones
    eco: 148 TopMetal2 supply pin shapes as in release 1.0

=====================  =====  =====  =====
Cells moved            North  South  West
=====================  =====  =====  =====
``sg13g2_buf_1``       45     41     2
``sg13g2_buf_2``       4      2      0
``sg13g2_sdfrbpq_1``   0      0      1
Antenna diodes         32     30     7
=====================  =====  =====  =====

The stage takes under 10 s on four threads, and the final report and GDS merge
another 30 s.

Outline before and after
------------------------

``make own-outline`` and ``make handoff`` check every shape of the merged GDS,
partitions and memories included, against the outline, layer by layer
(scripts/handoff/check_outline.py). ``make own-outline-bad`` runs it on the
release 1.0 GDS, where it fails with 16 layers past the outline, and on the
release 1.1 GDS with a south clearance of 0.3 um, above its nearest wire, where
it fails too. The partition's own GDS passes against its outline in both
releases. Worst overhang by layer, in um:

=====================  ====================================  ====================================
Layer                  Release 1.0                           Release 1.1
=====================  ====================================  ====================================
Activ (1/0)            0.150 south                           inside
Cont (6/0)             0.080 south                           inside
Metal1 (8/0)           0.220 south, 0.040 north              inside
Metal1.pin (8/2)       0.220 south, 0.040 north              inside
Metal2 (10/0)          0.145 south                           inside
pSD (14/0)             0.180 south, 0.070 west               inside
Via1 (19/0)            0.095 south                           inside
Via2 (29/0)            0.095 south                           inside
Metal3 (30/0)          0.100 south                           inside
NWell (31/0)           0.240 west, 0.210 north               inside
Via3 (49/0)            0.095 south                           inside
Metal4 (50/0)          0.145 south                           inside
Via4 (66/0)            0.095 south                           inside
Metal5 (67/0)          0.310 south, 0.130 north              inside
TopVia1 (125/0)        0.210 south, 0.030 north              inside
TopMetal1 (126/0)      0.630 south, 0.450 north              inside
GDS extent             (-0.24, -0.63) to (2,699.44,          (0, 0) to (2,699.44, 2,695.32) um
                       2,695.77) um
=====================  ====================================  ====================================

The release 1.1 GDS's extent equals the outline and the abstract's. The nearest
shape that does not touch an edge lies 0.455 um inside the north edge and
0.275 um inside the south edge (Metal2 wires), against the 0.21 um that the
check requires there. At each of these edges 316 shapes touch it, all of them
on Metal2 and Metal4: the signal pins, in pin and drawing purpose, and the
wires that end on them.

.. image:: edge_south_1.0.png
   :width: 450

.. image:: edge_south_1.1.png
   :width: 450

The south edge at x = 664 to 686 um in release 1.0 (first) and 1.1, with the
outline in black (``make edge-pictures``, scripts/doc/edge_picture.py). In
1.1 the outermost row is empty, and the TopMetal1 strap ends at the TopVia2
pad of the 2 um TopMetal2 strap that runs 1 um inside the edge.

Clean sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran on 24 December 2026 from a fresh
clone of commit 336f101 with an empty build folder and an empty home folder.
It rebuilt both levels from synthesis, the release 1.0 top and then the ECO,
ran the sign-off command on the partition and then on the top, and ran the own
checks. The routed DEF of the ECO is byte for byte the one of the working runs
before it. The run took 1 h 45 min of wall time, with the top's release run
and ``make handoff`` sharing the machine for its last 40 minutes, and ended
with exit 2 on ``signoff: not signed off: signoff-pleione_er``. The verdict
lines were::

    SIGNOFF PASS core_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN pleione_er (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    own checks: PASS

Every own check passed on the release 1.1 layouts with the same figures as in
release 1.0 (run record Closure run and release 1.0) except these: flat
insertion delay 1.751 ns (1.750), 116 files free of the withdrawn macro (109,
with the release 1.0 top's views now built beside the ECO's), the stricter
antenna deck with 0 markers in 1,588 s, the clock-gate closing check on all
three forms, and the new outline check on both levels.

The top's ``frozen`` check compared the final DEF with the release 1.0 DEF
that the same build made::

    PASS  frozen       5 of 5 items passed, 318 s
            pass logic: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=95 nets_rerouted=201

``frozen`` counts the 95 logic cells that moved and leaves out the 69 antenna
diodes and the fill. Its start is the release 1.0 DEF, since the release 1.0
database is written in a newer schema than the sign-off command reads.

The top's mutant score is the only open item, as in release 1.0, and the
command's mutant runs were tried again in this run with the same result (23 of
30, survivors 15, 16, 17, 20, 23, 26 and 28).

Against release 1.0
-------------------

==========================  =================  =================  ==========================================
Figure, ``pleione_er``      Release 1.0        Release 1.1        Cause
==========================  =================  =================  ==========================================
Setup, slow, ``func``       +1.565 ns          +1.565 ns          Unchanged
Hold, fast, ``func``        +0.093 ns          +0.093 ns          Unchanged
Static IR drop, VDD         0.0956%            0.1133%            The moved north buffers draw on the
                                                                  rail one row further in, at the channel
                                                                  (worst at antenna_diode_750, 1,361.52,
                                                                  2,687.58 um)
Static IR drop, VSS         0.1115%            0.1103%            Within the record's 2%
Power, workload, typical    23.395 mW          23.392 mW          Rerouted nets of the moved cells
Wire length                 1,266,560 um       1,268,690 um       Rerouted nets of the moved cells (+0.17%)
DRC and LVS                 pass               pass
==========================  =================  =================  ==========================================

The VDD drop rose by 18% of itself, more than the record's 2%, for the cause in
the table, and stays at 0.113% of the top's 1.5%. With the partition's 0.015%
the cluster's VDD drop is 0.129% of 3%, and VSS 0.136%. ``--record`` rewrote
the power and the wire length in runs/signoff.csv. The IR drop is not a
recorded figure. The partition's figures did not move.

Hand-off and release runs
-------------------------

``make handoff`` ran in the same build after the sign-off runs, in 2 min 22 s.
The outline check passed on the merged GDS and on the partition's, with the
abstract's outline equal to each GDS's extent::

    outline: PASS core_router with every shape of 34 layers inside the outline
    outline: PASS pleione_er with every shape of 38 layers inside the outline
    check_views: PASS with 0 faults

The slow model's port timing lies within 4.9 ps of the routed cluster's (4.8 ps
in release 1.0). The port timing reference at each corner, one corner per
session::

    port_reference: slow clk mean register arrival 1.617 ns, reference u_mesh_router.g_input[0].u_buffer.storage[3][16]$_DFFE_PP_/CLK at 1.617 ns (+0.000 ns)
    port_reference: typ clk mean register arrival 1.008 ns, reference u_mesh_router.g_input[0].u_buffer.storage[3][16]$_DFFE_PP_/CLK at 1.003 ns (-0.005 ns)
    port_reference: fast clk mean register arrival 0.664 ns, reference u_mesh_router.g_input[0].u_buffer.storage[3][16]$_DFFE_PP_/CLK at 0.657 ns (-0.007 ns)
    port_reference: slow reg_clk mean register arrival 0.398 ns, reference u_reg_port.reg_rdata[8]$_DFFE_PP0P_/CLK at 0.399 ns (+0.000 ns)
    port_reference: typ reg_clk mean register arrival 0.248 ns, reference u_reg_port.reg_rdata[8]$_DFFE_PP0P_/CLK at 0.248 ns (-0.000 ns)
    port_reference: fast reg_clk mean register arrival 0.163 ns, reference u_reg_port.reg_rdata[8]$_DFFE_PP0P_/CLK at 0.163 ns (-0.001 ns)

``make handoff-outline-bad`` and ``make own-outline-bad`` were run in the
working build on the same layouts and failed as they must, on the release 1.0
GDS (16 layers past the outline, and an extent that differs from the
abstract's) and on a south clearance of 0.3 um.

The release runs of ``core_router`` (in the working build, on the partition
layout that the clean run rebuilt byte for byte) and of ``pleione_er`` (in the
clean build) gave::

    SIGNOFF PASS core_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL pleione_er (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The top's release run fails on its mutant score alone, since a release admits
no open item, and its ``record`` check passed on the renewed runs/signoff.csv.

CI (``.ci/run``) passed on a clean clone of commit 336f101 in 889 s.

What was not done
-----------------

* No layout of a neuron array was placed against the cluster and checked with
  the kit's deck. The 0.21 um clearance at the north and south edges is the
  spacing of Metal2 to Metal5; the cell layers keep over 3.3 um.
* The west edge keeps its Metal1 rails and TopMetal2 straps on the outline,
  where the chip grid continues them, and the east edge has 0.16 um of NWell
  margin. The requirements put no block against these edges, and no abutment
  was checked there.
* The release 1.0 floorplan scripts still put rows on the outline. The outer
  rows stay in the database under hard blockages, and a new full
  implementation must move the core as the specification says (Floorplan,
  Edges).
* The ECO repaired no timing, since both corners kept their slack. Timing,
  hold and antennas after it rest on the sign-off runs above.
* ``frozen`` keeps ``pins`` for the ports' shapes as the command compares
  them. The two Metal1 rail-end shapes of the removed rails were part of the
  supply ports, so the supply pin table of the integration notes was
  regenerated (58 Metal1 shapes a net instead of 59), while every signal pin
  and all 148 TopMetal2 supply shapes are unchanged.
* Metal fill and density are still left to the chip.
