Reference model
===============

The reference model ``er_ref_model`` is a cycle-level behavioural model of
the cluster ``pleione_er``, written from the Pleione-ER interface
specification alone. It has exactly the ports of ``pleione_er``, so you
instantiate it beside the design, drive both with the same inputs and compare
their outputs in every cycle: each synapse word and its cycle,
``arrayC_spike_ready``, the mesh outputs and credit pulses, ``reg_ack`` and
``reg_rdata``.

======================  ==========================================================
File                    Contents
======================  ==========================================================
``er_ref_model.sv``     Cluster: reset synchronizer, event links, inject, mesh
                        router, ingress lookup, event delivery, top registers and
                        the ``clk`` side of the register port
``er_ref_core.sv``      One core router: spike path, event queue, tag queue,
                        lookup, output stage, configuration bus and counters
``er_ref_reg_side.sv``  The ``reg_clk`` side of the register port
======================  ==========================================================

The files are in ``tb/ref`` and need ``er_pkg`` compiled first. The core
model ``er_ref_core`` has the ports of the partition ``core_router``, so you
can also place it beside one partition on its own.

Using the model
---------------

Connect the model exactly as the design. The instance cannot be named ``ref``,
because that is a SystemVerilog keyword, so use a name such as ``reference``.
The model sets no time scale, like the RTL, so give one on the command line
if your testbench sets its own. It builds with ``verilator --binary --timing``
without warnings and runs in the project simulator.

Drive inputs a small delay after the clock edges, or on the falling edge. The
model updates its ports with nonblocking assignments, so a ``clk`` edge at the
same instant as a ``reg_clk`` edge sees the value from before that edge, as two
flops sampling at that instant would.

Run with ``+ref_trace`` to print every register access as the ``reg_clk`` side
accepts it, and as the ``clk`` side captures and completes it, and every mesh
grant and drop.

What the model holds
--------------------

Each core holds its tag table as one array of 1,024 buckets of 64 bits, its
source table as 256 rows of 64 bits, and the top holds the 1,024 x 32 ingress
table. The spike FIFO, event queue, tag queue, skid buffer, ingress FIFO and
delivery FIFOs are SystemVerilog queues. The per-port mesh FIFOs and the
per-core event link FIFOs at the top are arrays with fill counts, because
Verilator 5.046 returns wrong values when popping an array of queues with a
variable index.

Each clock domain has one procedure per unit group that runs at every edge.
It first reads the state of the cycle that is ending and takes every decision
of that cycle (issue, grant, pop, slot), and then applies the pushes, pops and
counter updates. The boundary between a core and the top is kept as in the
specification: every link and configuration signal is a register on both
sides.

Core fence
----------

The top holds ``CORE_ENABLE``, ``FENCE_DROPS`` and the time-out bit of
``TOP_STATUS``, which only ``rst_n`` resets. A write to ``CORE_ENABLE`` or
``TOP_STATUS`` is applied at the end of its top register cycle w, after every
decision of that cycle, so the new value acts from cycle w+1.

In each cycle the delivery step first takes every fenced core out of the
delivery register's set, counting one drop for each, and then sends to the
cores left. An entry is loaded with the cores of its mask that are enabled in
its load cycle, and each fenced core of its mask counts one drop. Before the
event round robin, the head of each fenced core's link FIFO is popped, its
credit is returned in the next cycle and one drop is counted. The round robin
passes over fenced cores and moves its pointer as if they had not requested.
``FENCE_DROPS`` counts in the cycle of the drop, and a read takes the value
at the start of its cycle, so it returns the drops of every earlier cycle, as
the other top counters do.

A core access issues in cycle t+1 after its capture. In each cycle the model
first takes an owed ``cfg_ack`` that is in the top's input register, which ends
that core's debt, and then issues the access. An access to a table word (below
0xA00) of a fenced core that still owes an acknowledge completes in its issue
cycle with read data 0 and sends nothing. Any other access is sent on
``cfg_req``, unless its core still owes the acknowledge of a timed-out access,
in which case it is held. A table access to a fenced core issued in the cycle in
which the owed ``cfg_ack`` is in the input register is therefore sent. An
access that has not completed by cycle t+4,096, the last of the 4,096 cycles
from its issue cycle, completes in that cycle with read data 0 and sets
``TOP_STATUS`` bit 1, whether it was sent or held, and one that had been sent
leaves its core owing an acknowledge. When the owed ``cfg_ack`` is in the
top's input register it completes nothing and ends the hold, and a held
access is sent in that same cycle, unless that cycle is its cycle t+4,096.

For the bench, the model also counts the drops of each kind (``set_drops``,
``load_drops``, ``event_drops``), the entries that load with an empty set
(``empty_loads``) and every entry loaded (``entry_loads``). The fence_change
run reads these, with the delivery register, credit counters and link FIFO
counts, to tell which case of the write timing each fence met.

How it differs from the design
------------------------------

The model has no tag banks. A lookup reads the single tag table in the cycle
in which it issues its bucket read, computes the synapse word at once and
carries it through a four-stage delay line to the match register. The delay
line advances only in unstalled cycles. A configuration access to the tag
table checks the slot rule directly: the access takes the bank of its bucket
(bit 0 of the bucket index) in the first cycle in which the lookup issues no
read to that bank and the pipeline is not stalled. A write is stored into the
single table at the end of that cycle, so a lookup that issues later sees it.
A read takes its word from the table in that cycle, since nothing else can
write the bucket while the read waits, and is then held until the first later
cycle that is not stalled, in which the bank performs it. The read completes
two cycles after that one, so a read that took its bank in cycle g completes
in cycle g+3 unless cycle g+1 is stalled.

A configuration access to the source table counts the cycles in which it is
refused because the spike path issues a read. When the count reaches 16, the
spike path issues no read in that cycle and the access takes the table, so an
access that arrives in cycle a takes it in cycle a+16 at the latest, as the
interface gives it (Where requests meet, Source table). The count starts in
the first cycle after the clear and returns to 0 when the access takes the
table. The model writes the limit as the number 16 from the interface text
and does not read it from ``er_pkg``.

Source reads and ingress lookups are kept as records with the cycle in which
their result is written, rather than as address and data registers. The table
clears write the whole table while reset is asserted and a counter holds every
port closed for the clear's length, since no table content can be observed
before the clear ends. The reset synchronizers and the four two-stage
synchronizers of the register port are plain flops.

What it does not model
----------------------

* Scan. ``scan_out`` is driven 0 and ``scan_en`` and ``scan_in`` are ignored.
  ``test_mode`` only bypasses the two reset synchronizers.
* Clock gates, SRAM timing and metastability. A synchronizer stage always
  takes the value that it samples.
* Output values while not valid. ``mesh_D_out_flit`` and ``arrayC_syn_word``
  hold their last value, so compare them only when valid. At the partition
  level, ``cfg_rdata`` is 0 with the acknowledge of a write, which the
  specification leaves free, so compare it only with a read's ``cfg_ack``.
* A neighbour that sends without a credit. The flit or event is dropped and
  the model prints a message.

Readings of the specification
-----------------------------

Where the interface specification left a point open, the model took the
reading below. The interface specification (Pleione-ER interface) now settles
every one of them, and the last column names the section that settles each. In
each point the model does what that section says.

====  ============================================  ==========================================================  ============================
No.   Question                                      Reading in the model                                        Settled by
====  ============================================  ==========================================================  ============================
1     What does the clear write into the source     Zero, so a spike from an unloaded row makes no event.       Core-domain reset
      table?
2     When does ``arrayC_spike_ready`` first rise   In the first cycle after that core's own clear (cycle 512   Core-domain reset
      after a core-domain reset?                    after release). The core then sends events to the top's
                                                    event link FIFO, which is written during the top's clear.
3     May the ``clk`` side capture a register       No. It captures from the first cycle after the top's clear  Access latency
      request during the clears?                    (cycle 1,024 after release). ``STATUS`` bit 2 and
                                                    ``TOP_STATUS`` bit 0 therefore always read 0.
4     In which cycle does the ``clk`` side          For a core access, the cycle in which ``cfg_ack`` is in     Access latency
      complete an access, load the held read data   the top's input register, one cycle after it is on the
      and raise its acknowledge level?              partition port. For an ingress-table read or write, the
                                                    third cycle after the one in which it takes the table. For
                                                    a top register or an unmapped top address, the cycle after
                                                    capture. The held read data loads at the end of that cycle
                                                    for a read only, and the level rises with it.
5     When does a core register read (``STATUS``,   In its arrival cycle, like a register write, with the       Configuration bus timing
      counters) or an access to an unmapped core    value held in that cycle.
      word complete?
6     Which flits does ``FLITS_INJECTED`` count?    Each flit that event inject writes into the mesh router's   Register map
                                                    local input FIFO.
7     When does ``EVENT_COUNT`` count?              In each cycle in which the event output register loads.     Spike path
8     Which source is preferred after a             The source that was not loaded from. The ingress FIFO is    Event delivery
      delivery-register load?                       preferred after reset.
9     Does a request level seen at 0 in the         Yes. The access completes without acknowledge.              Crossing
      completion cycle count as fallen?
10    What does ``reg_rdata`` hold after            ``reg_rst_n`` clears it to 0. It changes only when a read   Access latency
      ``reg_rst_n`` or a write?                     is acknowledged and keeps its value through writes.
11    Does the ``reg_clk`` side drop the request    It drops the level at any ``reg_clk`` edge at which         Crossing
      level only after ``reg_ack``?                 ``reg_req`` is 0 and the level is 1. A host that keeps the
                                                    protocol drops ``reg_req`` only after ``reg_ack``, so the
                                                    level falls early only after ``reg_rst_n``.
12    Does the top register the event link before   No. The FIFO is written at the end of the cycle in which    Event inject, and Event
      its FIFO?                                     ``link_event_valid`` is 1 at the partition port, and an     links under Core fence
                                                    event that arrives in cycle u can be discarded in u+1.
13    Does an idle lookup head load a tag during a  No. A stall freezes the head register whether it holds a    Output and stall
      stall?                                        tag or not.
14    Are bucket bit 63 and the reserved fan-out    Yes. They are stored as written and read back, and the      Formats
      bits stored?                                  lookup ignores bit 63.
15    Does ``link_event`` carry the reserved bits   Yes, because an event is the valid entry unchanged. They    Formats
      22:15 of a fan-out entry?                     are never put into a flit.
16    In which cycle is an access that was held     In the cycle in which the owed ``cfg_ack`` is in the top's  Register accesses and the
      behind an owed ``cfg_ack`` sent?              input register, so its ``cfg_req`` is on the partition      time-out
                                                    port in the next cycle.
17    Which wins when a core's ``cfg_ack`` is in    The acknowledge. The access completes with the core's       Register accesses and the
      the top's input register in the cycle in      data, sets no time-out and leaves nothing owed.             time-out
      which its access reaches the time-out?
18    Is an access that timed out while held sent   No. It completes at the top and owes nothing.               Register accesses and the
      to the core later?                                                                                        time-out
====  ============================================  ==========================================================  ============================

Checks
------

The model has been compiled in Verilator 5.046 and in the project simulator
and run against small testbenches of its own: a tag loaded through the
register port and reached by a flit with zero offsets at the west input (first
synapse word 7 cycles after the tag at the core's link port), a write to each
of a lookup's four buckets at each arrival offset, a read held back by a stall,
and random traffic with random ``arrayC_syn_ready`` and both resets.

After the settled readings went in, the smoke testbench also checks the
completion cycle of each kind of register access without traffic, counted from
the capture cycle, and ``reg_rdata`` through writes and after ``reg_rst_n``. In
that run a top register access completes 1 cycle after capture, an ingress
read or write 4, a core register access, unmapped core word or row-half write
5, and a core table read 8. The same checks, run on the previous version of the
model, fail on the core access and ingress write timing and on ``reg_rdata``
after writes. The random-traffic testbench passed with seeds 1 to 5 in
Verilator and seed 3 in the project simulator.

Those testbenches are not part of the repository. The cluster testbench
(Pleione-ER test plan) runs the model beside the RTL and compares their ports
in every cycle.

The fence was added to the model from the interface specification alone. The
model first timed an access out one cycle after cycle t+4,096, which the
bench could not see until it moved ``reg_clk`` against the time-out cycle.
On the first fence RTL (commit 5e19aea) every run passed with the model except
fence_return, on reading 16 above, which the RTL read as the cycle after. The
interface then settled readings 16 and 18 as the model has them, and every run
passes on the RTL of commit 93c964e (Pleione-ER test plan, Fence runs on the
RTL).

Release 2.2 changed when a table access to a fenced core completes at the top,
and the model took the change from the interface text alone, as one more
condition at issue. With it the bench passes every run on the RTL of commit
714fc25, and fence_reload fails on release 2.1's RTL and with release 2.1's
rule in the model (Pleione-ER test plan, Release 2.2).

The wait bound of source-table accesses was added to the model from the
interface text alone. With it every run passes on the RTL of commit 34f6303,
and the source_wait run fails against the model without the bound and with
the bound written as 15 or 17 cycles (Pleione-ER test plan, Source-table wait
checks).
