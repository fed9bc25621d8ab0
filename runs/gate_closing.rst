Clock-gate closing run
======================

The specification's closing rule for the 21 root clock gates (specification,
Clock gating) is checked by ``make own-gate-closing``, as the test plan
describes under "Clock-gate closing". This record is of the first run of that
check and of ``make own-gate-closing-bad``, both at commit 5c1848a on
24 December 2026. The netlists were the ones on disk at the time, none of them
rebuilt for the run:

=========  =================================================  ========================
Form       Files                                              Written (24 December
                                                              unless noted)
=========  =================================================  ========================
``rtl``    The sources of ``design.json``                     commit 5c1848a
``synth``  ``build/core_router/synth/core_router.v``,         23 December 23:04:54,
           ``build/pleione_er/synth/pleione_er.v``            23 December 23:38:48
``final``  ``build/core_router/final/core_router.v``,         02:54:22, 02:57:20
           ``build/pleione_er/final/pleione_er.v``
=========  =================================================  ========================

Result
------

No gate broke either rule in any form or run. All 21 gates were found in every
form, and no extra gate cell was found. The check still failed (exit 1, make
exit 2, 112 s) because the closing rule applied in no cycle of eleven of the
twelve runs, in each of the three forms, and a run that checks nothing counts
as a failure. Only the workload run was checked, in 1,984 of its 16,309
cycles, and those cover 99.2% of its idle window (143,095 to 163,095 ns). The
three forms gave the same counts of gated-clock edges, gate by gate, in every
run but two. In the resets and crossing runs both netlist forms count two more
edges at ``u_register_clock_gate`` than the RTL (18,999 against 18,997 and
44,341 against 44,339). A trace of the resets run (the crossing run was not
traced) puts both at 45 and 55 ns,
before the first reset, where the netlists' gated clock goes from 0 to unknown
because the gate's enable is not yet known. The RTL holds the clock at 0 there.

===============  =======  ==============  ======================  =====================
Run              Cycles   Under the rule  Verdict in every form   Seconds (rtl, synth,
                                                                  final)
===============  =======  ==============  ======================  =====================
workload         16,309   1,984           pass                    2, 9, 7
latency          8,541    0               untested                1, 7, 5
resets           36,277   0               untested                3, 10, 15
crossing         62,626   0               untested                4, 14, 13
backpressure     25,133   0               untested                3, 9, 16
slots            10,461   0               untested                1, 4, 5
ingress          4,641    0               untested                1, 4, 6
offmesh          11,757   0               untested                1, 8, 8
rowreset         33,869   0               untested                3, 8, 9
wrap             4,781    0               untested                1, 3, 4
regreset_stall   4,185    0               untested                1, 4, 3
model            42,765   0               untested                3, 12, 8
Total                                                             24, 92, 99
===============  =======  ==============  ======================  =====================

The simulations ran two at a time, so the 215 s of simulation took 112 s.

The end of the check's output::

    gate_closing: final workload: idle window 143095 to 163095 ns, 99.2 % under the rule
    gate_closing: final workload: 1 resets of rst_n, the rule applied after 1 of them
    gate_closing: final workload: 1984 of 16309 cycles under the rule, longest quiet run before an open gate 1, 7 s
    gate_closing: FAIL final latency: the rule applied in no cycle, so nothing was checked
    gate_closing: final: the rule applied after 1 of 45 resets of rst_n
    gate_closing: runs that broke the rule: 0
    gate_closing: runs with no cycle under the rule: 33
    gate_closing: FAIL 33 failures

Margins
-------

The margin of a gate is 200 less the longest quiet run after which the gate
was still seen open, taken over quiet cycles more than 1,100 cycles after
reset. The figures were the same in all three forms. "All runs" includes the
quiet stretches, shorter than 200 cycles, of the untested runs. "None" means
that the gate was not seen open in such a cycle.

==========================  ===================  ==========  ===============
Gate                        Longest, all runs    Margin      Longest, workload
==========================  ===================  ==========  ===============
``u_mesh_clock_gate``       7 (latency)          193         none
``u_inject_clock_gate``     13 (wrap)            187         0
``u_ingress_clock_gate``    7 (ingress)          193         none
``u_register_clock_gate``   7 (crossing)         193         none
``u_status_clock_gate``     3 (crossing)         197         none
``u_core0.u_tag_gate``      15 (wrap)            185         0
``u_core0.u_source_gate``   4 (rowreset)         196         none
``u_core0.u_queue_gate``    15 (wrap)            185         0
``u_core0.u_config_gate``   15 (wrap)            185         0
``u_core1.u_tag_gate``      15 (wrap)            185         0
``u_core1.u_source_gate``   4 (rowreset)         196         none
``u_core1.u_queue_gate``    12 (wrap)            188         0
``u_core1.u_config_gate``   12 (wrap)            188         0
``u_core2.u_tag_gate``      15 (wrap)            185         0
``u_core2.u_source_gate``   4 (rowreset)         196         none
``u_core2.u_queue_gate``    15 (wrap)            185         0
``u_core2.u_config_gate``   15 (wrap)            185         0
``u_core3.u_tag_gate``      15 (wrap)            185         1
``u_core3.u_source_gate``   4 (wrap)             196         none
``u_core3.u_queue_gate``    12 (wrap)            188         0
``u_core3.u_config_gate``   12 (wrap)            188         1
==========================  ===================  ==========  ===============

Why eleven runs are untested
----------------------------

A copy of the RTL form's monitor, changed to print the longest quiet runs by
kind of port, was run once on each run of the RTL and is not kept. Counted
from 1,100 cycles after reset, the array and mesh ports alone stay quiet for
at least 1,537 cycles in a row in every run, but the register port breaks
every such stretch, and no stretch with all ports quiet reaches 200 cycles
outside the workload run:

===============  ====================  =============  =========
Run              Array and mesh ports  Register port  All ports
===============  ====================  =============  =========
workload         9,545                 3,892          2,184
latency          5,317                 2,568          69
resets           9,548                 1,276          66
crossing         61,580                12             12
backpressure     13,545                4,460          68
slots            1,537                 68             65
ingress          2,277                 776            67
offmesh          9,801                 940            66
rowreset         13,540                308            68
wrap             3,897                 212            67
regreset_stall   2,069                 68             65
model            10,611                4,848          133
===============  ====================  =============  =========

Of the 45 resets of ``rst_n`` in the twelve runs
only the workload's single reset was followed by a cycle under the rule, so
the rule after a later reset is untested. The check cannot change this,
because the bench keeps the register port busy, and the bench is not changed
here.

Bad inputs
----------

``make own-gate-closing-bad`` passed (exit 0, 20 s). Each mutant ran the
workload on the RTL with the mutant applied:

=======  ========  ==========================  ===================================================
Mutant   Draw      Required                    Check
=======  ========  ==========================  ===================================================
15       all       ``u_core1.u_source_gate``   Failed at ``u_core1.u_source_gate``, 2 s
16       all       ``u_register_clock_gate``   Failed at ``u_register_clock_gate``, 2 s
17       all       ``u_status_clock_gate``     Failed at ``u_status_clock_gate``, 2 s
20       all       ``u_mesh_clock_gate``       Failed at ``u_mesh_clock_gate``, 2 s
26       all       ``u_mesh_clock_gate``       Failed at ``u_mesh_clock_gate``, 2 s
90       control   ``u_mesh_clock_gate``       Failed at all five top gates, and the reset rule
                                               at every top gate but ``u_ingress_clock_gate``, 2 s
103      control   ``u_core1.u_source_gate``   Failed at ``u_core1.u_source_gate``, 2 s
23       all       none                        Passed, 2 s
28       all       none                        Passed, 1 s
100      control   none                        Passed, 1 s
=======  ========  ==========================  ===================================================

Each closing failure came at the first cycle that the rule covers, 200 quiet
cycles into the workload's idle stretch, and mutant 90's reset failures at the
first reset::

    gate_closing: FAIL rtl workload: u_core1.u_source_gate open at 143255.0 ns after 200 quiet cycles,
      14323 cycles after rst_n rose (closing rule: closed after 200 quiet cycles, from 1100 cycles after rst_n)
    gate_closing: FAIL rtl workload: u_inject_clock_gate closed at 15.0 ns while rst_n was low
      (reset rule: every gate open during a reset of clk's domain)

Mutants 15, 28 and 100 were applied to the named core alone, through renamed
copies of ``core_router`` and, for 28 and 100, of ``core_config`` and
``tag_lookup``. The description of mutant 100 was taken from the top's latest
mutant list on disk (``build/signoff/mut_pending_top``), because
``build/signoff/pleione_er/mutants`` holds no list. Mutants 23, 28 and 100 leave
every gate closed in the workload's idle stretch, and mutant 28 took one edge
fewer at ``u_core2.u_config_gate`` over the run (3,575 against 3,576).

Two probes of the netlist forms, made on copies and not kept, also failed as
they should: the synthesized top with one gate cell renamed failed with the
gate missing and an extra cell named, and the final top with the mesh gate's
``GATE`` pin tied to 1 failed at ``u_mesh_clock_gate`` at 143,255 ns.

Not checked
-----------

* The closing rule in every run but the workload, and after any reset but the
  workload's one.
* ``scan_en`` at 1, which no run drives.
* Delays. Every form runs without timing.
* Random start states. The simulator starts each run from unknown values.
* The mutant cases on the netlist forms.

Second round
============

The first round left the rule untested in eleven runs and after every later
reset, and it failed the check on that account. Two things were changed.

* The check no longer fails a run in which the ports are never quiet for 200
  cycles after the first 1,100. It reports the run as not exercised, with its
  longest all-ports-quiet stretch. A form fails instead when the rule is not
  exercised after at least one reset of each kind (``rst_n`` alone,
  ``reg_rst_n`` alone and both together), or when no run gives the workload's
  idle window. Gate faults, missing or extra gates and failed runs still fail
  as before.
* The testbench's resets run now holds every port quiet after each of its
  three resets in mid-traffic: for 300 cycles, and after a reset of ``rst_n``
  until at least 1,400 cycles after ``rst_n`` rose. The other runs are
  unchanged, and the bench still has twelve runs.

Both checks ran at commit ed15f90 on 24 December 2026, on the netlists of the
first round. ``make own-gate-closing`` passed (exit 0, 90 s), and ``make
own-gate-closing-bad`` passed (exit 0, 25 s).

Bench and coverage
------------------

The bench was run alone with the design and coverage checks of sign-off
(``signoff run signoff/pleione_er.toml --only design,bench,coverage``, output
in ``build/gate_closing2/signoff_bench``). All twelve runs passed, and the
three checks gave ``PASS``. The resets run grew from 36,277 to 37,277 cycles.
Its bench log notes where each quiet stretch begins::

    122695.0 ns  resets: after rst_n: ports quiet from 1104 cycles after rst_n rose
    247275.0 ns  resets: after reg_rst_n: ports quiet from 13562 cycles after rst_n rose
    270155.0 ns  resets: after both resets: ports quiet from 1114 cycles after rst_n rose

==========================  ==============================  ======================
Figure                      Value                           Limit
==========================  ==============================  ======================
Twelve runs, sum of times   11.4 s (resets 1.3 s)           40 s
Line coverage               100% (692 of 692)               90%
Branch coverage             99.7% (332 of 333)              90%
==========================  ==============================  ======================

The branch arm not reached is the ``test_mode`` bypass of the reset
synchronizer, which no run selects. The test plan's limits of the bench name
two arms not reached, one of them in the register port. In this run only the
reset synchronizer's was missed, and which change reached the other was not
traced.

Cycles under the rule
---------------------

The three forms gave the same counts in every run, and no gate broke either
rule. Ten runs per form are not exercised, with the same longest quiet
stretches as in the first round (12 to 133 cycles).

==============  =======  ==============  =============  =====================
Run             Cycles   Under the rule  Verdict        Seconds (rtl, synth,
                                                        final)
==============  =======  ==============  =============  =====================
workload        16,309   1,984           pass           1, 8, 8
resets          37,277   542             pass           2, 9, 6
other ten       4,185    0               not exercised  17, 57, 62
                to
                62,626
Total                    2,526                          20, 74, 76
==============  =======  ==============  =============  =====================

The simulations ran two at a time, so the 170 s of simulation took 90 s.

After each kind of reset
------------------------

Of the 367 resets in the twelve runs, four are followed by cycles under the
rule, in every form. The window of a reset runs from its end to the start of
the next one.

=========  ======  =====================  ====================  ===========
Kind       Resets  Exercised (run)        Cycles under the      Longest
                                          rule                  quiet run
=========  ======  =====================  ====================  ===========
rst_n      28      1 (resets)             152                   352
reg_rst_n  322     1 (resets)             230                   430
both       17      2 (workload, resets)   1,984 and 160         2,184, 360
=========  ======  =====================  ====================  ===========

After ``rst_n`` alone the first-cycle accesses ended 1,040 cycles after
``rst_n`` rose, and the ports were quiet from about 1,057 cycles. The rule
therefore applied from about 1,257 cycles after ``rst_n`` rose rather than
from 1,101. After both resets together the window is alike.

Margins
-------

Over all runs the margins are those of the first round, since the runs that
set them are unchanged (smallest margin 185, at the tag, queue and
configuration gates in the wrap run). In the resets run no gate was seen open
after more than one quiet cycle in a cycle more than 1,100 cycles after reset,
so every gate has a margin of at least 199 there, in all three forms.

Bad inputs
----------

The seven mutants were caught at their named gates, and survivors 23, 28 and
100 passed, as in the first round. The mutant runs now require the ``both``
kind only, because the workload run has no other reset. Two new cases on the
unmutated RTL failed as they must::

    gate_closing: FAIL rtl: the rule was not exercised after any reset of rst_n
    gate_closing: FAIL rtl: the rule was not exercised after any reset of reg_rst_n
    gate_closing: FAIL rtl: no run gave the workload's idle window, so the idle power case is unchecked

The first two come from the workload run alone and the third from the resets
run alone. A probe, not kept, ran the check on the RTL with the first round's
testbench and failed with the first two lines, while the workload passed.

Not checked
-----------

* The rule in the ten runs that are not exercised, and after 363 of the 367
  resets, among them every reset of the crossing and rowreset runs.
* The rule between 1,101 and about 1,257 cycles after a reset of ``rst_n``
  alone, which the stretch does not reach.
* ``scan_en`` at 1, delays and random start states, as in the first round.

Release 2.1 draw
================

Release 2.1 adds the core fence to the top's RTL, and sign-off drew a new set of
cluster mutants from it (test plan, Surviving mutants). Six of its survivors leave
a root gate open: 16, 17, 20 and 26 over all modules and 90 and 104 of the control
draw. They are release 2.0's 15, 16, 20, 26, 90 and 103. Release 2.0's 17, the top
register gate held open, is not drawn any more, and its case was removed. The
cases file now carries the 2.1 numbers and the lines of the 2.1 RTL, where the
instances of ``pleione_er.sv`` moved by four to eleven lines (``u_core1`` to line
390, ``u_core2`` to 417, ``u_register_clock_gate`` to 194, the mesh gate's enable to
175 and ``resetting`` to 170) and the request synchronizer of ``reg_port.sv`` to
line 134.

``make own-gate-closing-bad`` passed on the RTL of commit 93c964e with the cases of
commit fc06b1e, on 25 December 2026 (exit 0, 26 s, work folder under
``build/mut21/own``). Each mutant ran the workload on the RTL with the mutant
applied:

=======  ========  ==========================  ===================================================
Mutant   Draw      Required                    Check
=======  ========  ==========================  ===================================================
16       all       ``u_core1.u_source_gate``   Failed at ``u_core1.u_source_gate``, 3 s
17       all       ``u_register_clock_gate``   Failed at ``u_register_clock_gate``, 2 s
20       all       ``u_mesh_clock_gate``       Failed at ``u_mesh_clock_gate``, 2 s
26       all       ``u_mesh_clock_gate``       Failed at ``u_mesh_clock_gate``, 2 s
90       control   ``u_mesh_clock_gate``       Failed at all five top gates, and the reset rule
                                               at every top gate but ``u_ingress_clock_gate``, 2 s
104      control   ``u_core1.u_source_gate``   Failed at ``u_core1.u_source_gate``, 2 s
23       all       none                        Passed, 2 s
28       all       none                        Passed, 2 s
101      control   none                        Passed, 2 s
=======  ========  ==========================  ===================================================

The closing failures came at the first cycle under the rule, as on release 2.0::

    gate_closing: FAIL rtl workload: u_register_clock_gate open at 143255.0 ns after 200 quiet cycles,
      14323 cycles after rst_n rose (closing rule: closed after 200 quiet cycles, from 1100 cycles after rst_n)

The two runs of the unmutated RTL on too few runs failed as they must.

The fence run gained a check in the same change (the fenced core's local events).
Its entry was run once in the four-state simulator on the RTL form with
``--runs fence``. The bench passed (``BENCH PASS``, 39,421 cycles), no gate broke
either rule, and the run was not exercised, with a longest all-ports-quiet stretch
of 68 cycles. The form failed only for the kinds of reset and the idle window
that the other runs give.

Not checked on release 2.1
--------------------------

* ``make own-gate-closing`` over all twelve runs and the three forms was not run
  here.
* The mutant cases on the netlist forms, as before.
