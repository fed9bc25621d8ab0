Hand-off views
==============

The hand-off views were written from the final databases of the frozen
outline: the partition's of 02:54 and the top's of 02:57 on 24 December 2026,
the layouts that the own checks record also reads. The runs below are ``make``
on clean exports (in /tmp/ho/clean, with ``build/`` linked to the project's
build folder) on 24 December 2026: one target after another at commit c84c860,
then ``make -j2 handoff`` from an empty ``build/handoff`` and the four bad-input
targets at commit d327e6b, which added the last two of those. Every session
used four threads.

Views and run times
-------------------

=====================  ===========================================  =========  ========
Target                 Output                                       Size       Time
=====================  ===========================================  =========  ========
``handoff-netlist``    netlist/pleione_er.v, core_router.v          2.2, 2.7   0.8 s
                       netlist/pleione_er_pg.v, core_router_pg.v    6.4, 6.6
``handoff-spef``       spef/pleione_er_{slow,typ,fast}.spef         22.5 each  12.4 s
                       spef/core_router_{slow,typ,fast}.spef        30.0 each
``handoff-lef``        lef/pleione_er.lef                           0.3        0.8 s
``handoff-gds``        gds/pleione_er.gds                           50.9       4.5 s
slow model             lib/pleione_er_slow.lib                      1.8        12.8 s
typical model          lib/pleione_er_typ.lib                       1.8        12.6 s
fast model             lib/pleione_er_fast.lib                      1.8        13.6 s
``handoff-sdc``        sdc/pleione_er_func.sdc, _shift.sdc          0.005      3.8 s
``handoff-check``      check/                                                  11.4 s
``handoff-check-bad``  build/handoff_bad/                                      3.3 s
``handoff-gds-bad``    build/handoff_bad/                                      5.0 s
``handoff-sdc-bad``    build/handoff_bad/                                      1.5 s
``handoff-pins-bad``   build/handoff_bad/                                      3.1 s
``make -j2 handoff``   all of the above but the bad inputs          223 all    46.4 s
=====================  ===========================================  =========  ========

Sizes are in MB. The netlists and the merged GDS are written as the final
databases hold them. The logical netlists leave out only the fill cells, which
have no signal pin, and keep the 1,387 and 75 antenna diodes, so the SPEF
annotates every pin. They otherwise equal the flow's final netlists line for
line.

GDS
---

The top's GDS was already merged, so ``flow/handoff/gds.py`` lists its cells
with the klayout module, counts every placement through the hierarchy against
the netlists, and copies the file:

::

  gds: /tmp/ho/clean/build/pleione_er/final/pleione_er.gds, top cell pleione_er, 341 cells
  gds: core_router placed 4 times, 4 in the netlists, with its layout
  gds: RM_IHPSG13_1P_512x64_c2_bm_bist placed 8 times, 8 in the netlists, with its layout
  gds: RM_IHPSG13_1P_256x64_c2_bm_bist placed 4 times, 4 in the netlists, with its layout
  gds: RM_IHPSG13_1P_1024x32_c2_bm_bist placed 1 times, 1 in the netlists, with its layout
  gds: 8 empty cells, 8 of them empty in the kit's memory layouts too: RM_IHPSG13_1P_BITKIT_16x2_CORNER, ...
  gds: merged layout copied to /tmp/ho/clean/build/handoff/gds/pleione_er.gds

The top cell is ``pleione_er``, and the 341 cells are listed with their
instance and shape counts in gds/pleione_er_cells.txt. Not every cell has a
layout. Eight edge, corner and tap cells of the memories' bit arrays
(``RM_IHPSG13_1P_BITKIT_16x2_*``) are empty, and they are empty in the kit's own
memory GDS files too. The script fails on any other empty cell. On a copy whose
``core_router`` cell was emptied (``make handoff-gds-bad``) it reported
``FAIL core_router has no layout`` and the 12 memories that went with it, and
copied nothing.

Abstract
--------

The abstract is the router's own, written with every used layer blocked over
the die, then edited by ``flow/handoff/fix_abstract.py`` where it missed the
hand-off's terms:

===============================  ==============================  ===============================
Item                             Written                         Delivered
===============================  ==============================  ===============================
Obstructions                     Metal1 to TopMetal2             Metal1 to TopMetal1
Obstruction outline              0 -0.63 to 2699.44 2695.77 um   0 0 to 2699.44 2695.32 um
VDD and VSS pins                 74 TopMetal2 shapes each, plus  74 TopMetal2 shapes each
                                 118 Metal1 rail ends in all
Signal pins                      581, one shape each             unchanged
===============================  ==============================  ===============================

The size is 2,699.44 x 2,695.32 um. The view check matched each signal pin's
layer and rectangle to the pin in the routed DEF: 199 on Metal3 at the west
edge, 68 on Metal3 at the east edge, and 34 on Metal2 and 124 on Metal4 at
each of the north and south edges. The pins carry antenna figures.

Timing models
-------------

Each model was written from the flat cluster, with both levels' netlists and
SPEF at its corner. The top with the partitions as their own timing models
would have served as well: timed port by port in the same way (a run of
``scripts/handoff/port_timing.tcl`` by hand, with the top netlist, the
partition's slow view and the top's slow SPEF), it came within 7.6 ps of flat
at every port, at the setup and hold of ``scan_in[6]``. Flat was kept because
it rests on no second model. The constraints were the functional SDC without its
``set_driving_cell`` line and without ``SIGNOFF_MODE``, so scan and test ports
keep their arcs. Flat slack in that session was +1.10 and +0.18 ns at the slow
corner, +2.87 and +0.12 ns at typical, and +3.88 and +0.08 ns at fast.

The router's model comes without supplies, with the logic's cell area and
without leakage. ``flow/handoff/write_model.tcl`` adds ``pg_pin`` groups for
VDD and VSS with their ``voltage_map``, the outline's area (7,275,854.6 um2)
and the leakage from the same session's power report: 115.8 uW slow, 24.8 uW
typical and 57.2 uW fast. A first view check failed on the missing supplies.
Writing the models from the netlists with supply ports instead made VDD and VSS
signal pins and doubled the area with the fill cells, so the edit was kept.

Port timing check
-----------------

``scripts/handoff/port_timing.tcl`` times the flat routed cluster and each
model, placed alone in a wrapper, with the same SDC at one corner. Each port's
delay is set to 0 against each clock in turn, uncertainty to 0, and the
``set_max_delay`` bounds are left out, since the model counts from the clock
port and holds none of them. ``check_views.py`` then compares 1,164 figures for
581 data ports at each corner:

::

  check_views: slow setup                 253 arcs, worst difference    3.9 ps at mesh_e_in_flit[29] against clk (routed 1.366 ns, model 1.370 ns)
  check_views: slow hold                  251 arcs, worst difference    0.0 ps at array0_spike_id[0] against clk (routed 0.880 ns, model 0.880 ns)
  check_views: slow clock_to_output       330 arcs, worst difference    4.8 ps at scan_out[12] against clk (routed 4.486 ns, model 4.491 ns)
  check_views: slow clock_to_output_min   330 arcs, worst difference    1.6 ps at mesh_w_out_flit[16] against clk (routed 2.572 ns, model 2.570 ns)
  check_views: slow note no hold at reg_rst_n, rst_n in either, as the constraints' false paths leave them
  check_views: slow 581 data ports timed, 2 clock ports (clk, reg_clk) left to the model's clock arcs
  check_views: PASS with 0 faults

=========================  ========  ========  ===============  ===================
Worst difference           Setup     Hold      Clock to output  Clock to output,
                                                                early
=========================  ========  ========  ===============  ===================
Slow                       3.9 ps    0.0 ps    4.8 ps           1.6 ps
Typical                    4.5 ps    0.0 ps    1.4 ps           1.4 ps
Fast                       5.1 ps    0.0 ps    1.1 ps           1.3 ps
=========================  ========  ========  ===============  ===================

The worst setup difference is at ``mesh_e_in_flit[29]`` at every corner.

The first comparison took the derates off the model's side, since the model
was written with them. Inputs then agreed within a picosecond, but outputs did
not: at ``mesh_n_out_valid`` the model's clock-to-output was 130 ps early on the
late side and 127 ps late on the early side. The model's clock-to-output arcs
equal the cluster's own without derate (2.610 and 2.539 ns), while its setup
and hold arcs include it. The 5% derate that the SDC sets on cell delays
completes the clock-to-output arcs, so the check keeps the SDC's derates on
both sides, and the README tells the integrator to do the same.

=======================  ============================  ==================
Kind                     Derates off the model         SDC on both sides
=======================  ============================  ==================
Clock to output, late    130 ps at mesh_n_out_valid    4.8 ps worst
Clock to output, early   127 ps at mesh_n_out_valid    1.6 ps worst
Setup                    0.5 ps at mesh_n_in_valid     3.9 ps worst
=======================  ============================  ==================

The first column holds single ports only, since that run took no worst case.

On the copy of the slow model whose setup arc at ``mesh_n_in_valid`` was moved
by 200 ps (``make handoff-check-bad``, by ``tests/cases/handoff/move_arc.py``),
the check failed as it must:

::

  check_views: slow setup                 253 arcs, worst difference  200.4 ps at mesh_n_in_valid against clk (routed 1.653 ns, model 1.853 ns)
  check_views: FAIL slow setup at mesh_n_in_valid against clk differs by 200.4 ps, over 50 ps
  check_views: FAIL with 1 faults
  handoff-check-bad: the check failed on the moved arc, as it must

The same check found the 62 ports of the netlist (583 bits) equal, in name,
direction and bus width, to the pins of the three models and the abstract, and
the supply ports of the netlist with supplies equal to VDD and VSS. On a copy of
the abstract without ``reg_ack`` (``make handoff-pins-bad``) it failed with
``FAIL LEF has no pin reg_ack`` and no other fault.

Parasitics and constraints
--------------------------

The kit has one nominal set of extraction rules, so each level was extracted
once by ``flow/handoff/extract.tcl`` with those rules for the typical corner,
and the slow and fast files scale every capacitance by 1.12 and 0.88. This is
no extraction at each corner. Both re-extractions give every net the same total
capacitance as the flow's final SPEF, and differ from it only in a few coupling
values.

The SDC of each mode sources the sign-off helper, which takes the port timing
reference from the layout, and reads ``SIGNOFF_MODE`` for its case analysis.
``flow/handoff/resolve_sdc.tcl`` reads each mode on the routed top with the
partitions' slow views, as sign-off does, and writes a copy with a generated
header, the case analysis in place, and each reference as a register pin:

::

  resolve_sdc: func clk counts from u_mesh_router.g_input[0].u_buffer.storage[3][16]$_DFFE_PP_/CLK, mean register arrival 1.616 ns
  resolve_sdc: func reg_clk counts from u_reg_port.reg_rdata[8]$_DFFE_PP0P_/CLK, mean register arrival 0.399 ns

The shift mode gave the same pins and figures. Each copy is then read back in a
session of its own, without the mode variable, and must match every name and
give the source's slack:

::

  resolve_sdc: func source slack setup 1.4015 hold 0.2598
  read_sdc: func copy slack setup 1.4015 hold 0.2598
  resolve_sdc: shift source slack setup 6.6813 hold 0.2598
  read_sdc: shift copy slack setup 6.6813 hold 0.2598

``make handoff-sdc-bad`` reads two edited copies of the functional file. The one
whose ``clk`` reference names a register that does not exist stopped the
session (``FAIL the func copy cannot be read``), and the one whose mesh inputs
arrive 2 ns later gave ``slack setup -0.0663``, which the comparison refused.

What was not done
-----------------

* The eight empty memory cells come from the kit's layouts, so the GDS cannot
  show that no cell is empty.
* In release 1.0 the GDS reached past the outline by up to 0.63 um: the
  TopMetal1 straps (126/0) and their Metal5 via pads (67/0) at the north and
  south edges, and the half rails of Metal1 (8/0) along the outermost rows.
  The outline check of release 1.1 counts 16 layers past it, and an extent
  that differs from the abstract's outline. Release 1.1 keeps every shape
  inside (run record Release 1.1 edge ECO).
* The check measures the model against a timer run on the same netlists, SPEF
  and constraints. It does not check the extraction, the scaled corners or the
  constraints themselves.
* The models leave out the ``set_max_delay`` bounds of the SDC. Paths from
  ``scan_en`` to ``reg_clk`` registers are then ordinary setup arcs against
  ``reg_clk``, which is tighter than the crossing's bound.
* The register pins of the resolved constraints were chosen at the slow corner
  only, and the copies were read back at that corner only. The sign-off command
  did not read them. Since release 1.1 the hand-off gives each clock's mean
  register arrival and the reference register's arrival at every corner
  (integration notes, Clock); the fast reference of ``clk`` lies 7 ps before
  the fast mean.
* The bad inputs cover the slow model's timing, one missing abstract pin, two
  constraint copies and an emptied partition. The checks of supply pins,
  obstructions and bus widths were not seen to fail on a bad input.
* No LVS was run on the netlists with supplies, and no other tool read the
  abstract.
* The leakage leaves out the fill cells, which the logical netlist drops.
