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
