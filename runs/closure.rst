Closure run and release 1.0
===========================

This run took the frozen cluster through ``make signoff`` once more after the
closure work: the clock-gate closing rule and its check, the flat checks on the
sign-off runs' own parasitics, the exception table, the per-rail IR drop and the
corrected cell plan. The RTL and the layouts are those of the frozen outline.

Clean sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran on 24 December 2026 from a fresh
clone of commit 22e57a3 with an empty build folder and an empty home folder,
and took 1 h 33 min of wall time (the release runs below shared the machine
for its last hour). It rebuilt both levels from synthesis to GDS, ran the
sign-off command on the partition and then on the top, and ran the own checks.
It ended with exit 2 on this line::

    signoff: not signed off: signoff-pleione_er

The verdict lines were::

    SIGNOFF PASS core_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN pleione_er (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    own checks: PASS

``record`` is not applicable in a run that writes the figures. It wrote 21 and
22 figures to runs/signoff.csv, and the file came out byte for byte as
committed, since every figure equals the frozen-outline runs. The lock check
ran against the locked limits and passed on both levels, and so did the
die-area goals of the frozen outline (1,475,983 and 7,275,854 um2).

The top's only open item is its mutant score::

    OPEN  mutants      1 of 2 items passed, 822 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

=====================================  =================  =================
Figure                                 ``core_router``    ``pleione_er``
=====================================  =================  =================
Setup, slow, ``func``                  +2.296 ns          +1.565 ns
Hold, fast, ``func``                   +0.075 ns          +0.093 ns
Timed endpoints                        14,438             12,928
Exceptions, excepted endpoints         2, 0               16, 1,396
Cells, buffers and ties aside          14,393             10,805
Power, workload, typical               4.642 mW           23.4 mW
Static IR drop, VDD                    0.0152%            0.0956%
Static IR drop, VSS                    0.0257%            0.1115%
=====================================  =================  =================

Every own check passed:

=====================  ==================================================================
Check                  Figure
=====================  ==================================================================
Gated flops            99.4% of the cluster (15,551 of 15,642)
Insertion delay        1.750 ns flat; 0.457 to 0.466 ns to the partitions' first clock
                       loads, then 1.274 ns inside; 1.299 ns in the partition alone
Flat timing            ``func``: setup +1.565 ns and hold +0.196 ns slow, setup +4.237 ns
                       and hold +0.075 ns fast; ``shift``: setup +5.892 and +8.342 ns
Floorplan figures      utilization 51.71%, widest channel 40.00 um
Scan chains, shift     4 chains a partition and 21 at the top, at most 813 flops, shifted
Reset unknowns         0 cycles with an unknown control output on either level
Clock slew             no SDC sets a clock-path slew limit
Idle power             2.8% (1.622 mW against 58.086 mW)
Withdrawn macro        named in none of 109 netlists, DEFs and GDS under build/
Mutant proofs          3 proved (23, 28, 100), 7 caught by the gate-closing check
Strict antennas        0 markers, 1,390 s
Gate closing           PASS on RTL, synthesized and final netlists; 2,526 cycles a form
                       under the rule
=====================  ==================================================================

The flat checks read the sign-off runs' own netlists and parasitics. The
record of the own checks gives both extractions side by side (section
Sign-off parasitics).

Static IR drop per rail
-----------------------

The specification allows 3% per rail for the cluster, 1.5% for each level.
Each level was fed at its own supply pins, as ideal sources: the partition at
its 51 VDD and 54 VSS shapes on TopMetal1, and the top at its 74 VDD and 74 VSS
shapes on TopMetal2, where the chip grid's straps join it.

=====  ============================  ============================  ====================
Rail   ``core_router`` (of 1.5%)     ``pleione_er`` (of 1.5%)      Cluster sum (of 3%)
=====  ============================  ============================  ====================
VDD    0.0152% (0.182 mV)            0.0956% (1.15 mV)             0.111% (1.33 mV)
VSS    0.0257% (0.308 mV)            0.1115% (1.34 mV)             0.137% (1.65 mV)
=====  ============================  ============================  ====================

The sum is an upper bound. A partition's current reaches its TopMetal1 pins
through the vias under the TopMetal2 straps, not through the top's grid, so a
cell sees either its partition's drop or the top's, not both. Neither level
includes the chip grid's own drop to the TopMetal2 straps, which the
integration notes leave to the chip.

Mutant score: what the command does
-----------------------------------

The seven mutants that leave a root gate open (15, 16, 17, 20, 26 of the 30
and 90, 103 of the control draw) change no output, and the sign-off bench may
not reach inside the design, so the bench does not catch them. The project's
clock-gate closing check fails on each of them (run record Clock-gate closing).
The command cannot count that check, because its mutant runs simulate a
flattened netlist (``mutants/mutated.v``, one module ``pleione_er``) and take
only a run of the bench as a catch.

Its proof that a survivor changes no output runs each survivor's miter through
ABC with ``prlimit --cpu=20`` (``mutants/proofs/proof*.log.cmd``). The
configuration's patience of 3 leaves that limit at 20 s, and so did a run of
the mutants alone with patience 10 (a copy of the configuration, ``--only
mutants``, commit a648fa1, 9 min): the proof logs of the survivors end without
a verdict, and the run ended as the others did::

    FAIL  mutants      1 of 2 items passed, 539 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The score stays 23 of 30 against 26 in signoff/pending, as a ``tool:`` row.
Three attempts have been made on it: proofs of each survivor in its own unit
(``make own-mutant-proofs``), the gate-closing check, and the command's own
proof at a higher patience.

Release 1.0
-----------

After the clean run, in the same clone and build, each level had a release
run, ``signoff run signoff/LEVEL.toml --release`` with its own output folder:

=================  ==========  ========  ==============================================
Level              Time        Verdict   Items
=================  ==========  ========  ==============================================
``core_router``    13 min 37   PASS      30 passed; not applicable: frozen, rebuilt,
                                         levels, faults
``pleione_er``     20 min 51   FAIL      30 passed; failed: mutants
=================  ==========  ========  ==============================================

At a release an open item fails, so the top's pending mutant score fails it.
Both release runs compared their figures with runs/signoff.csv (``record``
passed on both).

``make handoff`` then built every hand-off view from the same final layouts in
1 min 18 s and its view check passed::

    check_views: setup                 253 arcs, worst difference    3.9 ps at mesh_e_in_flit[29] against clk
    check_views: hold                  251 arcs, worst difference    0.0 ps at array0_spike_id[0] against clk
    check_views: clock_to_output       330 arcs, worst difference    4.8 ps at scan_out[12] against clk
    check_views: PASS with 0 faults

Not run
-------

* ``make own-checks-bad`` and the hand-off bad inputs were not rerun in the
  clean clone. Their last runs are in the records of the own checks, the
  gate-closing check and the hand-off views.
* Metal fill and the kit's density rules, as before.
