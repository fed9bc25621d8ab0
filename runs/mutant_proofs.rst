Mutant proofs
=============

The cluster's second sign-off mutant run left ten survivors that sign-off could not
prove equivalent on the flattened cluster. ``make own-mutant-proofs`` proves each
one in its own unit, as the test plan describes under "Surviving mutants". The run
below was made at commit 0a2a500 on 24 December 2026, with four proofs at once and
300 s for each unit, and it ended with exit 1 (make exit 2)::

    mutant  15 (all): PROVED         8 s  source PROVED
    mutant  16 (all): UNDECIDED    311 s  register UNDECIDED
    mutant  17 (all): PROVED         7 s  status PROVED
    mutant  20 (all): PROVED        41 s  mesh PROVED
    mutant  23 (all): PROVED        16 s  register PROVED
    mutant  26 (all): PROVED        42 s  mesh PROVED
    mutant  28 (all): PROVED       184 s  core PROVED
    mutant  90 (control): UNDECIDED    364 s  mesh PROVED, access UNDECIDED, status PROVED
    mutant 100 (control): PROVED        17 s  tag PROVED
    mutant 103 (control): PROVED         8 s  source PROVED
    mutant_proofs: FAIL 8 PROVED, 2 UNDECIDED

``make own-mutant-proofs-bad`` then passed (exit 0, 15 s). Cluster 95, which the
bench catches, ended ``FAILED in 10 s`` with a waveform of the difference, and the
hold form with the source path's activity cut down to the spike FIFO's valid ended
``FAILED in 5 s``.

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
  the whole partition it is proved in 184 s.
* Cluster 15 stayed undecided in 900 s, and 103 in 900 s with phase abstraction
  and in 600 s on the whole partition. The hold form on the mutated unit proves each
  in 8 s.
* Cluster 16 was applied at first to ``clock_gate`` itself, which also changed the
  ingress gate in the same unit. The check then found a difference at step 2,057 on
  ``u_event_delivery.ingress_ready``. Read from the RTL, the cause is a pop of the
  empty delivery FIFO from the cut event delivery, which counts down only in the
  copy whose ingress gate is open. That was a fault of the case, not of the design: sign-off mutates only
  ``u_register_clock_gate``, so the case now gives that instance its own copy of the
  module, and cluster 90's ingress lookup now shares a unit with the event delivery.
* With a free acknowledge from the cut partitions, the register port can finish an
  access in its issue cycle and keep ``cfg_req`` while its gate is shut. The
  configuration bus rule of the interface specification now holds the acknowledges.
  With it, cluster 16 and the access unit of 90 were still undecided after 900 s, and
  a hold form of 16 was stopped after seven minutes.

======================  ===========  ===========  ==========  ==========
Attempt                 Proved       Undecided    Failed      No verdict
======================  ===========  ===========  ==========  ==========
PDR, 300 s              1            3            1 (90)      5
Sequential check,       5            5            0           0
300 s
Final cases, 300 s      8            2            0           0
======================  ===========  ===========  ==========  ==========

What is open
------------

Cluster 16 and cluster 90 (its access unit) are neither proved nor shown to change
an output, so they remain survivors and need a proof or a better test. The
equivalence checker of the flow was tried on cluster 17 and ended inconclusive twice
(tools/README.rst). The partition's own survivors were not run. Every proof rests on
the environment that the test plan lists, on two-word memory models, and on the
RTL, and the hold form and the split of cluster 90 rest on reasoning that is stated
there.
