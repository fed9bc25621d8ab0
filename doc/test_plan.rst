Pleione-ER test plan
====================

The top-level testbench ``pleione_er_tb`` drives the cluster ``pleione_er``
(instance ``dut``) from bench models that obey the protocols of the interface
specification (Pleione-ER interface), and runs the reference model
``er_ref_model`` (instance ``reference``, since ``ref`` is a keyword) beside it
on the same inputs. The bench is written from the specification and the port
list only. It does not look inside the design, overrides no parameter, uses no
DPI and writes no files.

Testbench structure
-------------------

You run the bench through sign-off (``signoff run signoff/pleione_er.toml
--only design,bench``), which builds it from ``design.json`` and runs each
entry of its plusargs list with ``+period_ns=10`` added. The runs take about
9 seconds together in the two-state simulator that sign-off uses. They also
pass in the four-state simulator from an unknown start state, with the SRAM
models' timing checks off.

======================  ================  ===================================================================
Part                    File              Job
======================  ================  ===================================================================
Bench top               pleione_er_tb.sv  Clocks, resets, scoreboard, expected traffic, the twelve runs
Register host           er_host.sv        Four-phase accesses on ``reg_clk``, dropped at ``reg_rst_n``
Mesh partner (x4)       er_mesh_partner   Sends only against credits, buffers ``MESH_BUFFER_DEPTH`` flits and
                                          returns a credit per flit it drains, has its own reset synchronizer
Neuron array (x4)       er_array.sv       Holds a spike valid until taken, drives ``syn_ready`` high, low,
                                          at random, or low in the first cycle of a new word
Shared helpers          er_tb_pkg.sv      Formats, register map, routing, match words, random numbers
======================  ================  ===================================================================

``clk`` runs at the period given by ``+period_ns`` (10 ns). ``reg_clk`` runs
at 40 ns with its rising edge placed, from the seed, between 2 ns and 8 ns
after a ``clk`` edge, so that no edge of one clock meets an edge of the other.
Every model drives its inputs 1 ns after its clock edge and reads the
design's outputs then. The scoreboard samples 2 ns after each edge.

Both resets are always applied at their minimum lengths (``rst_n`` for 20 ns,
``reg_rst_n`` for 80 ns) and start between clock edges. After a core-domain
reset the bench waits 1,040 cycles for the clears, or lets a register access
wait for them.

Checks
------

The scoreboard compares the design with the reference model in every cycle
after the first reset of each domain. A mismatch prints the time, the signal
and both values, then ``BENCH FAIL``, and ends the run.

===========================  ===========  =====================================================
Signal                       Clock        Compared
===========================  ===========  =====================================================
``arrayC_syn_valid``         ``clk``      Every cycle
``arrayC_syn_word``          ``clk``      Every cycle in which the design's valid is 1
``arrayC_spike_ready``       ``clk``      Every cycle
``mesh_D_out_valid``         ``clk``      Every cycle
``mesh_D_out_flit``          ``clk``      Every cycle in which the design's valid is 1
``mesh_D_in_credit``         ``clk``      Every cycle
``reg_ack``                  ``reg_clk``  Every cycle
``reg_rdata``                ``reg_clk``  Every cycle, because the interface fixes its value
                                          between reads and clears it with ``reg_rst_n``
===========================  ===========  =====================================================

The bench also checks the design on its own, so that a fault shared by the
design and the model is still seen:

* Each phase of a run keeps the expected outcome of every spike and flit it
  sends, worked out from the bench's copy of the tables: synapse words per
  core (count and sum), flits per mesh output (count and sum), spikes taken,
  and the counter deltas (``SPIKE_COUNT``, ``EVENT_COUNT``, ``TAG_COUNT``,
  ``WORD_COUNT``, ``DROP_COUNT``, ``FLITS_INJECTED``, ``FLITS_EJECTED``). The
  phase ends when the cluster has been quiet for 64 cycles.
* Register reads are checked against the bench's copy of the tables and the
  status bits that the interface gives.
* The array model fails a synapse word that is withdrawn or changes while
  ``syn_ready`` is 0. The mesh partner fails a flit sent into its full buffer
  and a credit returned beyond its depth.
* The host fails an access that is not acknowledged within 2,000 ``reg_clk``
  cycles, and every run has a watchdog of 2 ms of simulated time.

A run passes when its last line is ``BENCH PASS``.

Runs
----

The runs are chosen with ``+test=NAME``. ``+seed=N`` seeds the bench's own
random numbers (default 1), so each run repeats exactly for a seed. The
resets and crossing runs start from a random state of the design
(``+verilator+rand+reset+2 +verilator+seed+N``). The findings are those of the
design review (Pleione-ER design review).

==================  =====================================================================  ===================
Run                 What it does                                                           Findings
==================  =====================================================================  ===================
workload            All four cores busy at one tag per four cycles, fed by zero-offset     throughput target
                    flits from all four sides (ingress mask 0xF) and local events from
                    spikes. ``syn_ready`` is high 95% of cycles at random, and held high
                    over a 2,400-cycle measuring window. Then a 2,000-cycle quiet stretch.
latency             One flit from each side to all four cores, with nothing else in the    latency targets
                    cluster, then one hop in each direction and one local spike.
resets              Both resets together from the random start state, then ``rst_n``       R6, F3
                    alone, ``reg_rst_n`` alone and both together in mid-traffic. A spike
                    on every array, a flit from every side and a register read are
                    offered in the first cycle after each reset ends. Traffic after each
                    reset is checked in full.
crossing            ``reg_rst_n`` started every 5 ns across an ingress-table write and     R6
                    across a read at two phases of ``reg_clk``, then across low-half
                    writes of a core row and ``MESH_CONNECT`` writes at a third phase.
                    ``rst_n`` is started once in every ``clk`` cycle of an ingress
                    write or read. Each access must complete as issued or not at all,
                    no row may take mixed data, and the next access must be correct.
backpressure        Traffic with four words a tag (one word a cycle) under random          R1, R2, S1
                    ``syn_ready``, then with ``syn_ready`` falling in the cycle a word
                    first appears (at least 100 such words), then spikes at full rate so
                    that the design holds ``spike_ready`` low (at least 64 cycles) while
                    the arrays still take words at 60%.
slots               Writes and reads of each of a lookup's four buckets, swept over 22     R3, R5, R8
                    cycle offsets against two back-to-back lookups whose windows overlap,
                    so that one bank is read two cycles running. Then reads of both banks
                    while the array stalls the lookup, which must wait for the stall.
ingress             All four sides send zero-offset flits for full ejection while the      R4, F1
                    host writes and reads ingress rows. Each access must take at most its
                    idle time plus 16 cycles plus one ``reg_clk`` period, and at least one
                    must wait.
offmesh             North and south connected only, with events and flits bound east,      R7, S3
                    west and off the mesh, and checked drops. Then the east neighbor is
                    filled, east is disconnected with its five credits outstanding, the
                    credits come back while disconnected, east is reconnected, and 40
                    flits must leave in 40 consecutive cycles.
rowreset            ``rst_n`` alone between the two halves of a bucket write, and between  R9
                    the halves of a source row with traffic running. Checks the half
                    error and core reset seen bits, the table content and the lookup.
wrap                Tags with home buckets 1022 and 1023, with entries on both sides of    F2
                    the window, broadcast by ingress masks and by a local event. Words
                    must come in bucket order. Tag 2047 over cleared buckets makes none.
regreset_stall      The array holds ``syn_ready`` low so the lookup stalls, write A waits,  S2
                    ``reg_rst_n`` is pulsed, then write B and a read follow and the stall
                    ends. B must be acknowledged only after A, A must commit once with its
                    own low half, and the read must return its own data.
model               Directed cases from the mesh router and link models: three inputs      S3, R2 (links
                    turning south under slow credits with round-robin order and per-input  model cases)
                    order checked, two-hop offsets, four sides into the local output, the
                    order of one source's tags at every core, masks of zero, and credits
                    returned late around a disconnect.
==================  =====================================================================  ===================

R10 to R15 concern scan, utilization, clock insertion, chain counts and the
floorplan, and no bench run covers them. The model counterexample cases are
written into the model run by hand as they appear. None had been written when
this plan was made.

Figures
-------

The workload run prints ``FIGURE tag_rate_mps``. It counts lookups from their
first synapse words: every workload tag has one entry in slot 0 of its home
bucket and one in slot 2 of the bucket two further on, so a word with slot 0
valid marks exactly one lookup. The rate is the number of such words taken by
the four arrays in the measuring window, divided by the window's length in
microseconds. The window is a multiple of four cycles, so a steady stream of
one lookup per four cycles per core gives exactly 100. It also prints
``busy_start_ns`` and ``busy_end_ns`` for the window, and ``idle_start_ns``
and ``idle_end_ns`` for the quiet stretch, which the power analysis uses.

The latency run prints ``FIGURE tag_latency_cycles``. The bench cannot see
the partition port, so the figure is the port-to-port latency, from a flit
valid at a mesh input to the first synapse word valid at an array, less the
top's delivery latency. By the top timing of the interface specification that
delivery latency is 8 cycles: the flit is written into the input FIFO at the
end of cycle n, is allocated to the local output and written into the ingress
FIFO in cycle n+1, issues its lookup in cycle n+2, reaches the ingress
delivery FIFO at the end of cycle n+5, loads the delivery register at the end
of cycle n+6, loads the tag output register at the end of cycle n+7 and is on
``link_tag`` in cycle n+8. The figure is the worst over the four sides and four
cores, and must be at most 7.

``FIGURE mesh_hop_cycles`` is the worst over the four straight hops of the
cycles from a flit valid at an input to the forwarded flit valid at the
opposite output, and must be at most 4. ``FIGURE spike_latency_cycles`` (a
local spike to its first synapse word) is printed for the record and has no
limit. Every run prints ``FIGURE cycles`` with the ``clk`` cycles it ran.

Results
-------

These figures come from the runs above on the RTL of this repository with the
reference model beside it, seed 1.

=======================  ==================  ========  ======
Figure                   Run                 Value     Limit
=======================  ==================  ========  ======
``tag_rate_mps``         test=workload       100.0     >= 100
``tag_latency_cycles``   test=latency        7         <= 7
``mesh_hop_cycles``      test=latency        2         <= 4
``spike_latency_cycles`` test=latency        17
=======================  ==================  ========  ======

Checks seen to fail
-------------------

Each kind of check was run once against a faulty copy of the reference model
and failed as it should. For the scoreboard the faulty copy took the place of
the design. For the bench's own checks it took the place of both instances, so
that the scoreboard saw no difference.

===============================================  ==============  ======================================================
Fault                                            Run             Failure
===============================================  ==============  ======================================================
Empty entries match tag 2047 (design only)       test=wrap       Mismatch on ``array2_syn_word`` (scoreboard)
Slot 2 of a bucket never matches (both)          test=workload   Core 0 synapse words 963 seen, 1,926 expected
Credits ignored while disconnected (both)        test=offmesh    East traffic did not drain after reconnecting
``DROP_COUNT`` never counts (both)               test=offmesh    ``DROP_COUNT`` 0 seen, 106 expected
``reg_rdata`` bit 8 inverted (both)              test=rowreset   Core 0 ``STATUS`` read 0x102, expected 0x2
===============================================  ==============  ======================================================

Limits of the bench
-------------------

* The cycle of a register access at the core is not visible at the ports.
  The slots run sweeps the flit timing over 22 cycles so that the access lands
  at every offset around the bank reads, but which offsets were hit rests on
  the reference model's timing and on the scoreboard.
* ``reg_clk`` keeps a fixed phase against ``clk`` except where the crossing
  run moves it twice, so the synchronizers see three phases in that run and
  one in the others. The phases change with the seed.
* Line coverage of the RTL over the twelve runs is complete, and two branch
  arms were not reached: one in the register port and one in the reset
  synchronizer, which is likely the ``test_mode`` bypass that these runs
  never select.
* The disconnect cases use a single output at a time.
* Scan and test mode are held at 0, and ``scan_out`` is not compared.
