Reference model
===============

The reference model ``er_ref_model`` is a cycle-level behavioural model of
the cluster ``pleione_er``, written from the Pleione-ER interface
specification alone. It has exactly the ports of ``pleione_er``, so you
instantiate it beside the design, drive both with the same inputs and compare
their outputs in every cycle: each synapse word and its cycle,
``arrayC_spike_ready``, the mesh outputs and credit pulses, and ``reg_ack``
with ``reg_rdata``.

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

How it differs from the design
------------------------------

The model has no tag banks. A lookup reads the single tag table in the cycle
in which it issues its bucket read, computes the synapse word at once and
carries it through a four-stage delay line to the match register. The delay
line advances only in unstalled cycles. A configuration access to the tag
table checks the slot rule directly: the access takes the bank of its bucket
(bit 0 of the bucket index) in the first cycle in which the lookup issues no
read to that bank, the pipeline is not stalled and the skid buffer is empty.
A write is stored into the single table at the end of that cycle, so a lookup
that issues later sees it.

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
  hold their last value, and ``reg_rdata`` is only meaningful while
  ``reg_ack`` is 1. Compare them only when valid.
* A neighbour that sends without a credit. The flit or event is dropped and
  the model prints a message.

Readings of the specification
-----------------------------

Where the specification leaves a point open, the model takes the reading
below. Each one is a question for the specification, and the model changes
if the answer differs.

====  ========================================================  ===============================================================
No.   Question                                                  Reading in the model
====  ========================================================  ===============================================================
1     What does the clear write into the source table?          Zero, so a spike from an unloaded row makes no event.
2     When does ``arrayC_spike_ready`` first rise after a       In the first cycle after that core's own clear (cycle 512
      core-domain reset?                                        after release). The partition has no port that carries the
                                                                top's clear. The core then sends events to the top's event
                                                                link FIFO, which is written during the top's clear.
3     May the ``clk`` side capture a register request during    No. It captures from the first cycle after the top's clear
      the clears?                                               (cycle 1,024 after release). ``STATUS`` bit 2 and
                                                                ``TOP_STATUS`` bit 0 therefore always read 0.
4     When does the ``clk`` side load the held read data and    At the end of the cycle in which the access completes at the
      raise its acknowledge level?                              top: the cycle in which ``cfg_ack`` is 1 at the partition
                                                                port for a core access, the access cycle (capture plus 1) for
                                                                a top register or an unmapped top address, the cycle that takes
                                                                the table for an ingress write and three cycles after it for
                                                                an ingress read.
5     When does a core register read (``STATUS``, counters)     In its arrival cycle, like a register write, with the value
      or an access to an unmapped core word complete?           held in that cycle.
6     Which flits does ``FLITS_INJECTED`` count?                Each flit that event inject writes into the mesh router's
                                                                local input FIFO.
7     When does ``EVENT_COUNT`` count?                          When the event loads the event output register.
8     Which source is preferred after a delivery-register       The source that was not loaded from.
      load?
9     Does a request level seen at 0 in the completion cycle    Yes. The access completes without acknowledge.
      count as fallen?
10    What does ``reg_rdata`` hold after ``reg_rst_n`` or a     ``reg_rst_n`` clears it to 0, and a write returns 0 as its
      write?                                                    read data.
11    Does the ``reg_clk`` side drop the request level only     It drops the level at any ``reg_clk`` edge at which
      after ``reg_ack``?                                        ``reg_req`` is 0 and the level is 1.
12    Does the top register the event link before its FIFO?     No. The FIFO is written at the end of the cycle in which
                                                                ``link_event_valid`` is 1 at the partition port.
13    Does an idle lookup head load a tag during a stall?       No. A stall freezes the head register whether it holds a tag
                                                                or not.
14    Are bucket bit 63 and the reserved fan-out bits stored?   Yes. They are stored as written, read back, and ignored by
                                                                the lookup and the flit format.
====  ========================================================  ===============================================================

Checks
------

The model has been compiled in Verilator 5.046 and in the project simulator
and run against small testbenches of its own: a tag loaded through the
register port and reached by a flit with zero offsets at the west input (first
synapse word 7 cycles after the tag at the core's link port), a write to each
of a lookup's four buckets at each arrival offset, a read held back by a stall,
and random traffic with random ``arrayC_syn_ready`` and both resets. Those
testbenches are not part of the repository. The model has not yet been
compared with the RTL.
