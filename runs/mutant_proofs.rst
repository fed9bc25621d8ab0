Mutant proofs
=============

The cluster's second sign-off mutant run left ten survivors that sign-off could not
prove equivalent on the flattened cluster. ``make own-mutant-proofs`` proves each
one in its own unit, as the test plan describes under "Surviving mutants". The run
below was made at commit 6bcd022 on 24 December 2026, with four proofs at once and
300 s for each unit, and it ended with exit 1 (make exit 2)::

    mutant  15 (all): PROVED         8 s  source PROVED
    mutant  16 (all): PROVED        16 s  register PROVED
    mutant  17 (all): PROVED         7 s  status PROVED
    mutant  20 (all): PROVED        35 s  mesh PROVED
    mutant  23 (all): PROVED        15 s  register PROVED
    mutant  26 (all): PROVED        42 s  mesh PROVED
    mutant  28 (all): PROVED       181 s  core PROVED
    mutant  90 (control): UNDECIDED    370 s  mesh PROVED, register PROVED, delivery UNDECIDED, status PROVED
    mutant 100 (control): PROVED        15 s  tag PROVED
    mutant 103 (control): PROVED         6 s  source PROVED
    mutant_proofs: FAIL 9 PROVED, 1 UNDECIDED

``make own-mutant-proofs-bad`` passed at the same commit (exit 0, 12 s). Cluster
95, which the bench catches, ended ``FAILED in 7 s`` with a waveform of the
difference, and the hold form with the source path's activity cut down to the spike
FIFO's valid ended ``FAILED in 4 s``.

How the proofs got there
------------------------

The first runs proved each miter with PDR alone. In 300 s only cluster 17 was
proved, and 15, 16 and 20 ended undecided. The two units of cluster 90 that ran
failed at once, on the enable pins of the gates that those units cut out, which
``resetting`` drives and the mutant changes. Those pins belong to the units that
keep the gates, so they are no longer compared.

ABC's sequential equivalence check, which first merges the registers that it can
show equal in both copies, proved 17, 20, 23, 26, 100 and three units of 90 in
4 to 213 s. It left the rest undecided:

* Cluster 28 was undecided on core_config alone, whose grant inputs were free. On
  the whole partition it was proved in 184 s.
* Cluster 15 stayed undecided in 900 s, and 103 in 900 s with phase abstraction
  and in 600 s on the whole partition. The hold form on the mutated unit proves each
  in 6 to 8 s.
* Cluster 16 was applied at first to ``clock_gate`` itself, which also changed the
  ingress gate in the same unit. The check then found a difference at step 2,057 on
  ``u_event_delivery.ingress_ready``. Read from the RTL, the cause is a pop of the
  empty delivery FIFO from the cut event delivery, which counts down only in the
  copy whose ingress gate is open. That was a fault of the case, not of the design.
  Sign-off mutates only ``u_register_clock_gate``, so the case now gives that
  instance its own copy of the module, and cluster 90's ingress lookup now shares a
  unit with the event delivery.
* With a free acknowledge from the cut partitions, the register port can finish an
  access in its issue cycle and keep ``cfg_req`` while its gate is shut. The
  configuration bus rule of the interface specification now holds the acknowledges.
  With it, cluster 16 (with the ingress lookup in its unit) and cluster 90's unit of
  event inject, delivery, register port and ingress lookup were still undecided
  after 900 s, and a hold form of 16 was stopped after seven minutes. The run at
  commit 0a2a500 ended with 8 proved and these 2 undecided.
* The register units then cut the ingress lookup out as well, under the top clear
  rule of the interface specification, in place of its 1,024-cycle clear. Cluster
  16 is proved in 16 s and cluster 90's register unit in 11 s. Cluster 90's other
  gates are left in one delivery unit (event inject and delivery, ingress lookup),
  which stayed undecided in 300 s and in 600 s. The ingress lookup alone, with its
  FIFO pops held to the delivery's rule, was undecided in 300 s.

======================  ===========  ===========  ==========  ==========
Attempt                 Proved       Undecided    Failed      No verdict
======================  ===========  ===========  ==========  ==========
PDR, 300 s              1            3            1 (90)      5
Sequential check,       5            5            0           0
300 s
Commit 0a2a500, 300 s   8            2            0           0
Commit 6bcd022, 300 s   9            1            0           0
======================  ===========  ===========  ==========  ==========

What is open
------------

Cluster 90 (its delivery unit) is neither proved nor shown to change an output, so
it remains a survivor that needs a proof or a better test. A later run of that
mutant alone at commit 039ba55, with 2,400 s for each unit (``--only 90 --timeout
2400``), ended the same way::

    mutant  90 (control): UNDECIDED   2472 s  mesh PROVED, register PROVED, delivery UNDECIDED, status PROVED

The equivalence checker of the flow was tried on cluster 17 and ended
inconclusive twice (tools/README.rst). The partition's own survivors were not
run. Every proof rests on the environment that the test plan lists, on
two-word memory models, and on the RTL, and the hold form and the split of
cluster 90 rest on reasoning that is stated there.

Survivors caught by the gate-closing check
------------------------------------------

Seven of the ten survivors leave a root clock gate open in cycles in which its
unit is idle. The clock-gate closing check of the test plan fails on each of
them (runs/gate_closing.rst), so they are no longer survivors without a test.
The cases file marks them with ``caught``, and ``make own-mutant-proofs`` now
lists them and proves only the other three. The run at commit 54f6870 on 24
December 2026, with the same four proofs at once and 300 s a unit, passed
(exit 0)::

    mutant  15 (all): CAUGHT by the clock-gate closing check (make own-gate-closing-bad), not proved
    ...
    mutant 103 (control): CAUGHT by the clock-gate closing check (make own-gate-closing-bad), not proved
    mutant  23 (all): PROVED        13 s  register PROVED
    mutant  28 (all): PROVED       175 s  core PROVED
    mutant 100 (control): PROVED        14 s  tag PROVED
    mutant_proofs: PASS 3 PROVED, 7 CAUGHT

Cluster 90's delivery unit is still undecided when its proof is run on its own
(``--only 90``), as above. It no longer needs a proof, since the gate-closing
check fails on it at all five top gates.

Release 2.1 draw
================

Release 2.1 adds the core fence to the top's RTL, so sign-off drew a new set of
cluster mutants (test plan, Surviving mutants). Nine survivors are left once the
fence run catches mutant 14, and each of them is a release 2.0 survivor: 2.0's 15,
16, 100 and 103 are now 16, 17, 101 and 104, and 20, 23, 26, 28 and 90 keep their
numbers. 2.0's 17, the top register gate held open, is
not drawn any more. The cases file was rebuilt with the new numbers and with the
lines of the 2.1 RTL. In ``pleione_er.sv`` the mesh gate's enable moved from line 171
to 175, ``resetting`` from 166 to 170 and ``u_register_clock_gate`` from 190 to 194,
and the request synchronizer in ``reg_port.sv`` from line 123 to 134. The partition's
lines did not move. The survivor proofs cut the partitions out as before, so the
register port's new ``CORE_ENABLE`` input and the status unit's new drop and time-out
inputs are free inputs of their units.

The runs below were made on the RTL of commit 93c964e with the cases of commit
fc06b1e, on 25 December 2026, four proofs at once and 300 s for each unit, with the
work folders under ``build/mut21/own`` (``make ... OWN_BUILD=...``).
``make own-mutant-proofs`` passed (exit 0, 3 min 20 s)::

    mutant  16 (all): CAUGHT by the clock-gate closing check (make own-gate-closing-bad), not proved
    ...
    mutant 104 (control): CAUGHT by the clock-gate closing check (make own-gate-closing-bad), not proved
    mutant  23 (all): PROVED        16 s  register PROVED
    mutant  28 (all): PROVED       199 s  core PROVED
    mutant 101 (control): PROVED        14 s  tag PROVED
    mutant_proofs: PASS 3 PROVED, 6 CAUGHT

The proofs of the six caught mutants were run once as well, with ``--only 16 17 20
26 90 104`` (exit 1, 5 min 36 s). Cluster 90's delivery unit is undecided again, as
on release 2.0, and every other unit is proved::

    mutant  16 (all): PROVED         7 s  source PROVED
    mutant  17 (all): PROVED        11 s  register PROVED
    mutant  20 (all): PROVED        36 s  mesh PROVED
    mutant  26 (all): PROVED        34 s  mesh PROVED
    mutant  90 (control): UNDECIDED    366 s  mesh PROVED, register PROVED, delivery UNDECIDED, status PROVED
    mutant 104 (control): PROVED         7 s  source PROVED
    mutant_proofs: FAIL 5 PROVED, 1 UNDECIDED

Bad inputs
----------

The bad inputs are named by their draw number, and ``make own-mutant-proofs-bad``
looks for ``mutant  95 (control): FAILED`` and ``mutant  15 (all): FAILED``. In the
2.1 draw those numbers are other mutants, so both cases were rebuilt on the 2.1
mutants that carry them. Control 95 inverts the acknowledge term that clears
``reg_ack`` (``reg_port.sv`` line 127), which test=ingress catches, and its miter
is the register unit. Mutant 15 of the draw over all modules leaves the register
reset synchronizer's second stage without reset, which test=crossing catches. Its
bad input is the hold form on the register unit with the gate's activity given as
``register_enable`` alone, without ``resetting``, so the check that the activity
is 1 in reset must fail. The hold form's bad input therefore no longer sits on the
source path, where the hold proofs of 16 and 104 run.

``make own-mutant-proofs-bad`` passed (exit 0, 2 min 3 s)::

    mutant  95 (control): FAILED       118 s  register FAILED
    mutant_proofs-bad: the check failed on the bad input, as it must
    mutant  15 (all): FAILED         4 s  register FAILED
    mutant_proofs_hold-bad: the check failed on the bad input, as it must

Mutant 95 passed the first four steps and was failed by ABC's check, which wrote
its counterexample (``trace.aiw``) but no waveform, because the replay looks for an
SMT2 model that the model stage does not write. Mutant 15 failed in the first step
on the assertion that the activity is 1 during reset.

====================================  ============================  ============================
Figure                                Release 2.0 (commit 54f6870)  Release 2.1
====================================  ============================  ============================
Survivors of the cluster's draws      10                            9 (after mutant 14 was
                                                                    caught)
Caught by the clock-gate check        7                             6
Proved by ``make own-mutant-proofs``  3 (13 s, 175 s, 14 s)         3 (16 s, 199 s, 14 s)
Miter bad input                       95 FAILED in 7 s              95 FAILED in 118 s
Hold bad input                        15 FAILED in 4 s              15 FAILED in 4 s
====================================  ============================  ============================

Not run or open
---------------

* Cluster 90's delivery unit is undecided, as on release 2.0. The mutant needs no
  proof, since the clock-gate closing check fails on it.
* The sign-off command proved none of the nine survivors on the flattened top. In
  its four release 2.1 runs it ended without a verdict or reported a difference, and
  for 20, 26, 90, 101 and 104 the outcome changed between runs. Its proofs are not
  examined here.
* The proofs rest on the environment, the two-word memory models and the
  reasoning that the test plan lists. The partition's own survivors are not proved.
