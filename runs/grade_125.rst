Release 2.0, the 125 MHz grade
==============================

Release 2.0 is one new layout of each level, closed at 8 ns and signed off at
both grades: by ``core_router`` and ``pleione_er`` at 100 MHz and by
``core_router_125`` and ``pleione_er_125`` at 125 MHz. It keeps the outline of
both levels, every signal pin and the 148 TopMetal2 supply pin shapes of
release 1.1, the 13 memories and the RTL. The testbench is the release 1.1
bench, unchanged, and the grade's design files list the same runs at clk 8 ns.

The top was built twice. The first build (commit e138e68) passed sign-off but
missed the own check of flat hold at the mesh inputs, because its clock tree
was balanced against the latest latency of the partition's model, which is a
delayed bank register's. The second build (commit d01cb5d) balances the tree
against the partition's other registers and is release 2.0 (section The top's
tree and the partitions' latency). The partition layout is the same in both.

The trial at 8 ns
-----------------

Both levels were synthesized against 8 ns and taken through the clock tree
with post-tree repair, before any fix. Synthesis estimated -0.453 ns for the
partition (16,741 cells) and -0.590 ns for the top (11,589 cells). The
partition was routed and timed by sign-off at 8 ns; the top was judged after
the tree with the flow's estimate. The groups under +0.5 ns, from
``scripts/runs/path_groups.py`` on those runs:

==========  ===========================================  =========  ========  ==============================================
Level       Group                                        Endpoints  Worst     Cause
==========  ===========================================  =========  ========  ==============================================
top         Ports: ``test_mode`` and ``scan_en`` to the  228        -0.895    The flow times the test controls at 8 ns, but
            partitions' reset and scan pins                                   sign-off holds them at 0 in ``func`` and times
                                                                              them at 40 ns in ``shift``
top         Ingress table read into ``read_data``        32         -0.145    7.4 ns read with balanced clocks
top         Mesh router input count loop                 10         +0.259    29 levels from the input FIFO state
top         Event inject to mesh router buffers          32         +0.303    Link buffer read pointer into the mesh inputs
top         Ingress table address and write (hold)       45         +0.244    Hold into the memory's inputs at the slow
                                                                              corner, repaired with buffers
partition   Tag bank read into ``bank_read_data`` and    130        +0.408    6.6 ns read, part of the margin is skew that
            ``config_read_data``                                              the tree gave by chance
partition   Memory address and write (hold, fast)        227        +0.056    Hold into the memories' inputs, repaired
partition   Register to register (hold, fast)            every      +0.106    Scan-data hold between neighbours, repaired
                                                         unit
==========  ===========================================  =========  ========  ==============================================

No crossing and no register-to-register setup group of the partition came
under +0.5 ns. The full group lists are committed beside this record as
runs/grade_125_trial_partition.tsv (sign-off's endpoint tables of that run, both
modes, slow and fast corners) and runs/grade_125_trial_top.tsv (the flow's
endpoints after the tree, slow corner), both written by
``scripts/runs/path_groups.py`` with a threshold of 0.5 ns.

Fixes
-----

Each row gives the group's worst slack before and after, at 8 ns and the slow
corner for setup, the fast corner for hold.

==============================  ========  ========  ======================================================
Group                           Before    After     Fix
==============================  ========  ========  ======================================================
Ingress table read              -0.145    +0.534    The 32 ``read_data`` registers are clocked 0.97 ns after
                                                    the table (target 0.7 ns): a delay cell and an edge
                                                    buffer on each of their 11 leaf nets
Tag bank reads                  +0.408    +0.534    The 127 capture registers of each bank are clocked
                                                    0.54 ns after it (target 0.3 ns)
Test controls in the flow       -0.895    none      The flow's branch of the top's constraints leaves
                                                    ``scan_en`` and ``test_mode`` out of setup repair;
                                                    sign-off's modes are unchanged
Event queue read to             -0.185    +0.488    Repair keeps 0.3 ns of setup margin
``link_event`` (partition)                          (``SETUP_SLACK_MARGIN``); without it a ``nand4_1`` on
                                                    111 fF met in the flow and missed at sign-off
Clock slew at the delayed       178.6 ps  pass      An edge buffer after each delay cell; the delay cell's
registers (typical corner)                          own ramp broke the 150 ps limit
Global routing of the top       14,340    0         The partition's pins had moved with the 8 ns
                                overflow            netlist, and a core inset by one row left the margins
                                                    without rows once the rows were cut, so the port
                                                    buffers went to the vertical channel. The pins are
                                                    fixed where release 1.1 had them, and the core stays
                                                    equal to the die with only the outermost rows removed
Flat hold at the mesh inputs    -0.091    +0.210    The top's tree is balanced against the mean latency of
(own check; slow, then fast)    -0.047    +0.076    the partition's registers outside the skew groups, not
                                                    against a delayed bank register's (section below)
==============================  ========  ========  ======================================================

The mesh router's loop met 8 ns with synthesis and repair alone, and has no
skew, since its registers form a loop. The RTL is unchanged, so equivalence,
mutants and coverage were not affected; the bench, mutants and coverage were
run again at clk 8 ns by the 125 MHz configurations.

Skew groups
-----------

``flow/common/macro_skew.tcl`` runs in the post-tree hook before repair. It
finds each group by query, from the memory's data outputs through logic to
the first registers, skips a group whose registers reach the same memory's
inputs, and puts one delay cell and one edge buffer on each leaf net ahead of
the group's clock pins. ``make own-macro-skew`` checks the result on the final
layouts with the flat cluster: the skew built, a delay cell ahead of every
register, setup out of the groups at 8 ns and hold into them at the fast
corner in ``func`` and ``shift``. It fails on a raised bank target and on a
copy whose delay cells are plain buffers.

=================  =========  =======  ========  ===========  ==========  ==========
Memory             Registers  Target   Built     Delay cells  Setup out   Hold in,
                                                                          fast
=================  =========  =======  ========  ===========  ==========  ==========
Ingress table      32         0.7 ns   0.971 ns  11           +2.998 ns   +0.112 ns
Tag bank 0, each   127        0.3 ns   0.535 ns  26           +2.713 ns   +0.120 ns
core
Tag bank 1, each   127        0.3 ns   0.536 ns  30           +0.948 ns   +0.146 ns
core
Source table,      64         none     0.172 ns  0            +1.020 ns   +0.174 ns
each core
=================  =========  =======  ========  ===========  ==========  ==========

Figures from ``make own-macro-skew`` in the clean run of release 2.0, at the slow corner
and 8 ns for the skew (mean arrival at the group's registers less the arrival
at the memory's clock pin) and setup, and at the fast corner for hold, which
is the same in ``func`` and ``shift``. The built skew includes the tree's own
imbalance: the source table's group, which has no delay cell, shows 0.172 ns.
A tag bank's group holds 63 ``bank_read_data`` registers and all 64
``config_read_data`` registers; bit 63 of ``bank_read_data`` is read by
nothing and synthesis removed it. No group is a loop.

The top's tree and the partitions' latency
------------------------------------------

The own check of flat timing failed hold on the first build, at both grades:
-0.091 ns at the slow corner and -0.047 ns at the fast corner, from
``mesh_e_in_valid`` to ``u_mesh_router.g_input[1].u_buffer.write_pointer[2]``.
Sign-off and the hand-off passed hold on the same layout (+0.078 ns), because
they count the port delays from the top's own registers, while the flat run
counts them from the mean arrival over all 15,568 sinks.

The cause was the tree, not the path. The tree builder takes a partition's
clock pin as a sink whose insertion delay is the model's latest internal
latency (its ``max_clock_tree_path`` at zero slew), and clocks the top's
registers that much after the pin. With the bank skew, the latest sink of the
partition is a delayed bank register: the model gave 1.52 ns in place of
1.15 ns at the slow corner. The top's registers were clocked about 0.5 ns
after the bulk of the partitions' registers, and the mesh input registers sat
0.6 ns after the flat mean, over the specification's 500 ps (specification,
Insertion delay).

The views step (``flow/common/write_views.tcl``) now also writes a tree copy
of each corner's model for the top flow. It is the model with its
``max_clock_tree_path`` lowered from the latest sink to the mean of the sinks
outside the skew groups (clock nets named ``skew_*``). Every timing arc is the
model's own, and sign-off and the hand-off read the model itself. From the
views log of the clean run:

.. code-block:: text

   views: tree copy core_router_slow_tree.lib, latest sink 1.598 ns, mean of 3000 sinks outside 254 grouped 1.135 ns, max_clock_tree_path lowered by 0.463 ns
   views: tree copy core_router_typ_tree.lib, latest sink 0.995 ns, mean of 3000 sinks outside 254 grouped 0.714 ns, max_clock_tree_path lowered by 0.281 ns
   views: tree copy core_router_fast_tree.lib, latest sink 0.663 ns, mean of 3000 sinks outside 254 grouped 0.479 ns, max_clock_tree_path lowered by 0.184 ns

Only the top was built again; the partition's layout and models are those of
the first build. At the slow corner, 100 MHz:

=============================================  ===============  ===============
Figure                                         First build      Release 2.0
                                               (e138e68)        (d01cb5d)
=============================================  ===============  ===============
Own flat hold, slow and fast                   -0.091, -0.047   +0.210, +0.076
Own flat setup at 125 MHz                      +0.487           +0.487
Top's mean register arrival (hand-off, slow)   2.255 ns         1.532 ns
Insertion delay, flat                          3.117 ns         2.401 ns
To a partition clock pin                       0.600 to 0.611   0.446 to 0.458
Sign-off, top, 125 MHz: setup, hold            +0.504, +0.078   +0.534, +0.090
Workload power of the top, 100 MHz             24.26 mW         24.13 mW
Top cell area                                  280,864 um2      276,466 um2
=============================================  ===============  ===============

The flat setup figure is the partition's event-queue path, which the top does
not change. The hand-off's model sessions, which time the flat cluster, read
hold of -0.19 ns at the slow corner on the first build and +0.22 ns on the
second.

Stage table at 8 ns
-------------------

Slow-corner setup and fast-corner hold in ns. Placement uses ideal clocks;
the tree and global-route rows are the flow's estimates, the final row the
flow's extraction, and the sign-off row the ``_125`` configurations. The
top's columns are release 2.0's (``make report-pleione_er`` and ``make
stages-pleione_er`` on the build of d01cb5d); the partition's are unchanged.

=============  ==============  ==============  ==============  ==============
Stage          Partition       Partition       Top setup       Top hold
               setup           hold
=============  ==============  ==============  ==============  ==============
Placed         -0.162          -0.260          -1.917          -0.476
After tree     +0.51           +0.10           +0.533          +0.100
Global route   +0.64           +0.10           +0.524          +0.102
Routed         +0.57           +0.09           +0.530          +0.098
Sign-off       +0.488          +0.076          +0.534          +0.090
=============  ==============  ==============  ==============  ==============

Worst paths at 8 ns
-------------------

From the ``_125`` sign-off runs, slow corner, ``func``:

===========  =======  ==============================================================  ============================================
Level        Slack    Path                                                            What limits it
===========  =======  ==============================================================  ============================================
top          +0.534   ``u_ingress_lookup.u_table.u_macro/A_DOUT[26]`` to              The 7.4 ns read less the built skew; a larger
                      ``u_ingress_lookup.read_data[26]``                              target would take the setup margin of the
                                                                                      paths out of ``read_data``
partition    +0.488   ``u_event_queue.read_pointer[5]`` to                            The 48-entry queue read: a mux of the
                      ``u_event_queue.link_event[12]``                                storage spread over the partition
partition    +0.534   ``u_tag_lookup.g_bank[1].u_bank.u_macro/A_DOUT[31]`` to         The 6.6 ns bank read less the built skew
                      ``u_tag_lookup.bank_read_data[1][31]``
top          +1.512   ``u_mesh_router.out_flit[15]`` to ``mesh_n_out_flit[15]``       The mesh output budget of 4.0 ns, of which
             (out)                                                                    2.49 ns are used inside
===========  =======  ==============================================================  ============================================

Hold is worst at the fast corner: +0.076 ns in the partition into a tag bank's
address pins and +0.090 ns at the top from ``u_ingress_lookup.sram_write_data[3]``
into the ingress table's ``A_DIN[3]``, the same at both grades.

Release 2.0 against release 1.1 at 100 MHz
------------------------------------------

=========================  ===========================  ===========================
Figure                     Release 1.1 (336f101)        Release 2.0
=========================  ===========================  ===========================
Setup, partition / top     +2.296 / +1.565 ns           +2.488 / +2.534 ns
Hold, partition / top      +0.075 / +0.093 ns           +0.076 / +0.090 ns
Workload power,            4.64 / 23.39 mW              4.81 / 24.13 mW
partition / top
IR drop VDD, VSS           0.129%, 0.136%               0.134%, 0.120%
(partition plus top)
Synthesized cells,         16,584 / 11,602              16,738 / 11,584
partition / top
Cell area, partition /     359,238 / 274,834 um2        361,969 / 276,466 um2
top
Partition utilization      51.71%                       51.90%
Insertion delay, flat      1.751 ns                     2.401 ns
To a partition clock pin   0.43 ns                      0.45 to 0.46 ns
Inside a partition         1.27 ns                      1.67 ns
=========================  ===========================  ===========================

The 100 MHz figures of release 2.0 are those of the ``core_router`` and
``pleione_er`` configurations on the 8 ns layouts. Setup at the top gains
0.97 ns, because the layout closes 2 ns tighter. Power rises 3 to 4%, from the
larger repair and the skew cells. The insertion delay grows because the
delayed capture registers are the latest sinks: the ingress group at the top
(2.401 ns) and the bank groups inside the partition (1.67 ns after the
partition's pin).

.. image:: pleione_er_routed.png
   :width: 480

The clean sign-off
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of d01cb5d with an
empty home folder, with ``/usr/bin/time -v``. It built both layouts once,
signed off all four configurations on that build and ran the own checks. The
whole run took 2 h 5 min 16 s (exit 2, from the two open tops); the layouts
took the first 8 minutes.

====================  ========  ========  ==================================================
Configuration         Started   Ended     Verdict
====================  ========  ========  ==================================================
``core_router``       00:08:05  00:36:10  SIGNOFF PASS, 29 passed
``core_router_125``   00:09:05  00:36:09  SIGNOFF PASS, 29 passed
``pleione_er``        00:36:10  01:11:11  SIGNOFF OPEN, 29 passed, open: mutants
``pleione_er_125``    01:11:11  01:46:57  SIGNOFF OPEN, 29 passed, open: mutants
Own checks            01:11:11  02:05:14  PASS, every check
====================  ========  ========  ==================================================

The top's DRC is the longest check (2,094 s in ``pleione_er``). ``--record``
wrote the four configurations' figures to runs/signoff.csv; the partition's
rows are unchanged from the first build.

From the logs::

    SIGNOFF PASS core_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS core_router_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN pleione_er (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN pleione_er_125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=26.781 period_ns=8 setup_slack_ns=0.53357 hold_slack_ns=0.089533 ...

The first build's clean run (started at ca2445a, restarted on the same build
at e138e68) gave the same verdicts and failed the own checks on flat hold
alone; its figures are those of the first-build column above.

The release bars (``signoff run ... --release --out build/signoff/release_NAME``,
the commands of ``make signoff-release``, with the same staggering) ran on the
same build, started by hand beside the whole run and finished after it:

====================  ==================================================
Configuration         Release verdict
====================  ==================================================
``core_router``       PASS, 30 passed
``core_router_125``   PASS, 30 passed
``pleione_er``        FAIL, 30 passed, failed: mutants
``pleione_er_125``    FAIL, 30 passed, failed: mutants
====================  ==================================================

``make handoff`` on the same build passed in 2 min 15 s: the view check
(slow setup within 9.1 ps, every arc within 50 ps at every corner), the
outline check on both levels (nearest shape 0.320 um from the north and south
edges), and the comparison with the release 1.1 pin tables (every signal pin
and the 148 TopMetal2 supply shapes unchanged). Its four constraint copies,
func and shift at 100 and 125 MHz, each gave the source's slack when read
back. The port references are 1.532, 0.964 and 0.638 ns for ``clk`` and
0.410, 0.255 and 0.167 ns for ``reg_clk`` at the slow, typical and fast
corners.

Own checks
----------

The own-check stage of the clean run, on sign-off's extraction. Checks whose
figure follows the clock period ran at both grades and printed the period that
they read.

=========================  =======  ===============================================================
Check                      Verdict  Figures
=========================  =======  ===============================================================
Gated flops                PASS     15,551 of 15,642 flops behind a gate (99.4%)
Insertion delay            PASS     2.401 ns flat, 0.446 to 0.458 ns to a partition, 1.672 ns inside
                                    (1.700 ns for the partition alone)
Flat timing                PASS     setup +2.487 ns (100 MHz) and +0.487 ns (125 MHz); hold
                                    +0.210 ns slow and +0.076 ns fast at both grades
Floorplan figures          PASS     partition utilization 51.90%, channels 40.00 um
Scan chains and shift      PASS     four chains of at most 813 flops in the partition, 638 and 87
                                    at the top; shift passes on both levels
Reset unknowns             PASS     both levels at both grades (``rst_n`` held 20 and 16 ns)
Clock slew                 PASS     no SDC sets a limit
Idle power                 PASS     2.8% at 100 MHz (1.673 of 60.843 mW), 2.7% at 125 MHz (2.061
                                    of 76.082 mW)
Withdrawn macro            PASS     in none of 137 netlists, DEFs and GDS
Mutant proofs              PASS     3 survivors proved in their units
Strict antenna deck        PASS     0 markers in the top's GDS (1,639 s)
Gate closing               PASS     at both grades, on the RTL, synthesized and final netlists
Outline                    PASS     every shape of both levels inside the outline
Memory read skew           PASS     every group, table above
=========================  =======  ===============================================================

Not checked, and misses
-----------------------

* The top's mutant score stays a ``tool:`` row at both grades (23 of 30, the
  same survivors at 8 ns as at 10 ns). It was tried again with the sign-off
  command's version 1.6d on the 2.0 RTL (``signoff run signoff/pleione_er.toml
  --only mutants``, 4 min 35 s) and gave the same score and survivors.
* The tree copy lowers the latency that the top's tree balances against to the
  mean of the partition's other registers. The tree builder reads one figure
  per partition, so the spread of the partition's own registers (83 ps behind
  the queue gate, more behind the gates that hold delayed groups) is not seen
  by the top's tree; the flat check is what judges the result.
* The named risks were measured again on release 2.0 (run record "Risks
  measured on the final layout", section Release 2.0), on a working build of
  d01cb5d and on the clean build, with identical output.
* No array layout was abutted and checked with the deck, and metal fill and
  density stay with the chip.
* Only one attempt was needed at 125 MHz; the mesh router's loop was left as
  it was, since it met 8 ns after the tree.
