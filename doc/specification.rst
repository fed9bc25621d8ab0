Pleione-ER specification
========================

Pleione-ER is the spike event router of one four-core cluster of a digital
neuromorphic processor. A spike from a core's neuron array is turned into
events by that core's router, carried to other clusters over a five-port
mesh router, and turned back into synapse words for the destination arrays.
The cluster is closed on IHP SG13G2 with 13 SRAMs in two speed grades, 100 MHz
and 125 MHz, from one layout of each level. The chip places four clusters in a
2x2 mesh, for 16 cores and 4,096 neurons.

The design has two levels. The top, ``pleione_er``, holds the mesh router,
the ingress table and the register port. The partition, ``core_router``, is
hardened once and placed four times (``u_core0`` north-west, ``u_core1``
north-east, ``u_core2`` south-west, ``u_core3`` south-east). Core C is bit C
of every core mask. What you see at the ports, the formats, the register map
and the cycle timing are given in the interface specification (Pleione-ER
interface). This page gives the structure, floorplan, clocking and the budgets
behind them.

Data flow
---------

Routing is two-stage and tag-based. A core router takes an 8-bit neuron ID
from its array and reads a 64-bit row of its 256x64 source table. The row holds
two fan-out entries, and each valid entry becomes an event with an 11-bit tag,
a signed mesh offset and a core mask. An event with zero offset is delivered
inside the cluster to its mask. Any other event becomes a 32-bit flit that the
mesh router carries, in dimension order, to the destination cluster. There the
flit leaves on the local port, reads the 1024x32 ingress table for its tag's
core mask, and is broadcast to those cores.

In the destination core the tag hashes to a home bucket h of a table of 1,024
buckets of 64 bits. Each bucket holds three entries (tag, 8-bit neuron, 2-bit
synapse type), and a tag's entries lie in buckets h to h+3. The lookup reads
the four buckets one per cycle, compares their entries with the tag, and sends
each bucket's matches to the array as one 33-bit word under valid/ready. A core
takes one tag per four cycles, so the cluster handles 100 million tag events per
second.

Core router units
~~~~~~~~~~~~~~~~~

==================  =======================================================
Unit                Function
==================  =======================================================
``spike_input``     Spike FIFO of ``SPIKE_QUEUE_DEPTH`` neuron IDs
``source_lookup``   Source table (``sram_256x64``), one row read per spike
``event_queue``     ``EVENT_QUEUE_DEPTH`` events, drained to the top under
                    credits
``tag_queue``       ``EVENT_QUEUE_DEPTH`` tags, filled from the top under
                    credits, fall-through when empty
``tag_lookup``      Hash, two tag banks (``sram_512x64``), compare
``synapse_output``  Match register, two-entry skid buffer, output register
``core_config``     Configuration bus, staging register, sticky bits, table
                    clear, counters
==================  =======================================================

Top units
~~~~~~~~~

==================  ======================================================
Unit                Function
==================  ======================================================
``mesh_router``     Five ports, input FIFOs of ``MESH_BUFFER_DEPTH``,
                    round-robin allocation, credit counters
``event_inject``    Merges the four event links into local delivery or the
                    mesh router's local input
``ingress_lookup``  Ingress table (``sram_1024x32``) read for each ejected
                    flit, bounded wait for register accesses
``event_delivery``  Broadcasts tags to the cores of their mask under each
                    core's credits
``reg_port``        Register port on ``reg_clk``, crossing to ``clk``,
                    address decode, configuration buses
``top_registers``   Connected-port register, drop counter, flit counters
==================  ======================================================

Tag table on two banks
~~~~~~~~~~~~~~~~~~~~~~

The memory release withdraws the 1024x64 single-port macro
(RM_IHPSG13_1P_1024x64_c2_bm_bist) that each tag table was planned on. Each
table now uses two 512x64 banks with the capacity, bucket format, hash, rate
and latency unchanged. Bucket b lives in bank b[0] at row b[9:1]. A lookup
reads consecutive buckets, so it alternates banks in each cycle as the single
table was read one bucket per cycle, and its latency and rate are those of the
old pipeline by construction. One bank is free in every cycle, and at a tag
boundary one bank can be read in two cycles running. The technology set-up
removes the withdrawn macro from the memory list at build time, and
``make check-withdrawn`` fails on any netlist, DEF or GDS that names it.

The reference model in the testbench keeps the single 1024x64 table and
applies register writes in the cycle that the slot rule gives. The testbench
compares every synapse word and its cycle with it.

Lookup pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline from the partition's tag port to the array port has seven
registers: link register, lookup head register (tag and hash), bank address
register at the macro, the bank itself, read data register beside the bank's
pins, match register, and output register. So the latency L from tag accepted
to first synapse word is 7 cycles, which is the limit. The match register
holds the packed word in the tag band between the banks. The next stage
carries it to the output register at the array pins on the north edge of the
logic column, about 700 um away. That transport cycle is the spare cycle of
the budget, and the floorplan needs it because the compare sits between the
banks in the west column.

The skid buffer takes the words in flight when ``array_syn_ready`` falls. The
stall is registered from the skid buffer's fill level, so one more word can
arrive after the buffer stops being empty, and two entries cover it.
``array_syn_ready`` itself drives the output register's load enable and the
skid buffer's pop, so a word is taken exactly when valid and ready are both 1.

Mesh router and credits
~~~~~~~~~~~~~~~~~~~~~~~

A mesh hop takes two cycles: the flit is written into the input FIFO at the
port, and the allocation winner enters the output register in the next cycle.
The credit round trip is five cycles (allocation, link, pop at the neighbor,
credit link, counting), so ``MESH_BUFFER_DEPTH`` is 5 and a link carries one
flit per cycle. A host-written register marks which mesh outputs are
connected, with reset value none. A flit routed to an unconnected output is
dropped and counted, so a wrong offset cannot hang the mesh. Credits returned
to an output are counted whether or not it is connected, and the counter
saturates at full, so a port that is disconnected and reconnected with credits
outstanding keeps them.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request/acknowledge on ``reg_clk`` (25 MHz).
The request and acknowledge levels cross through two-stage synchronizers. The
held request (address, data, write) and the held read data have no reset, and
the receiving side captures each once, after the synchronized level, so an
access completes as issued or not at all. If the synchronized request falls
while an access is in progress (a register-port reset), the access finishes
without acknowledge and the next request is captured only after it. This
keeps a stale acknowledge from completing a new access, however long a stalled
lookup holds the bank.

No register clears on read, and every access but a committing high-word
write has no side effect on repeat, because a reset can make the ``clk`` side
run an access a second time (Pleione-ER interface, Register map).

Core fence
~~~~~~~~~~

Release 2.1 adds a fence, so that one core whose array has stopped no longer
holds up the cluster. ``CORE_ENABLE`` (one bit a core, reset to all ones by
``rst_n`` only) masks each core out of every delivery and makes the top take
and discard its events, and ``FENCE_DROPS`` counts what the fence drops. No
port, pin or crossing is added, and the partition is unchanged. With every bit
at 1 the cluster behaves as release 2.0 at every port.

A core access that waits 4,096 cycles completes at the top with a sticky flag
in ``TOP_STATUS``, so that a stuck core never holds the register port. The top
then notes that the core owes an acknowledge and holds the next access to it
until that acknowledge arrives. In release 2.1 every access to a table word
(0x000 to 0x9FF of a core's window) of a fenced core completes at the top.
Release 2.2 narrows this rule. Such an access completes at the top only while
the core owes the acknowledge of a timed-out access and that acknowledge is
not in the top's input register in the access's issue cycle. Otherwise it is
sent to the core and waits, time-out included, as any core access does.
Table accesses to a fenced core that is known to be stuck still return at
once, and a fenced core that has drained serves its own table words, so the
host can reload its tables through the fence before it returns the core to
service.

The host finds a stopped core by its ``WORD_COUNT``, which stops, and by a
read of a word of its tag table, which times out where the other cores'
complete. It then clears the core's enable bit, and sets it again once
``WORD_COUNT`` moves. The interface specification (Core fence) gives the
outcome of a ``CORE_ENABLE`` write and of a core access in every state, and
the procedure to reload a fenced core's tables. Release 2.2 changes only the
top's register port, and is made in the metal layers alone with the spare
cells of release 2.1 (Spare cells).

Sizes and parameters
--------------------

=======================  =====  ==================================================
Parameter                Value  Reason
=======================  =====  ==================================================
``EVENT_QUEUE_DEPTH``    48     Event and tag queues, range 24 to 48. At 32 the
                                partition synthesized to 12,416 cells against
                                its plan of 16,000, so it is at its upper bound
``SPIKE_QUEUE_DEPTH``    4      Absorbs a burst while the source table is busy
``EVENT_LINK_CREDITS``   4      Events are fewer than tags, so four of the five
                                round-trip cycles suffice
``MESH_BUFFER_DEPTH``    5      Credit round trip of five cycles
``INGRESS_FIFO_DEPTH``   4      Local output to ingress lookup
``DELIVERY_FIFO_DEPTH``  6      Three lookups in flight plus the count lag, so the
                                ingress table can be read in every cycle
=======================  =====  ==================================================

The planned cell counts below are for synthesis, before scan, the clock tree
and repair. The requirements estimated 15,000 cells for the top. The top's
logic (mesh router, event inject and delivery, ingress lookup, register port
and registers) synthesizes to 11,602 standard cells, 10,805 with buffers and
ties aside as the size check counts them, in the netlist that the top's
sign-off run from a clean checkout read (run record Frozen outline, commit
50b7274), and
``EVENT_QUEUE_DEPTH``, which is already at its upper bound of 48, acts only on
the partitions. The top's plan is therefore corrected to 11,600 cells. No
logic is added or removed to meet either plan.

===============  ========  ======  ===========  ===========================
Level            Estimate  Plan    Synthesized  Without buffers and ties
===============  ========  ======  ===========  ===========================
``core_router``  16,000    16,000  16,584       14,393
``pleione_er``   15,000    11,600  11,602       10,805, partitions as boxes
===============  ========  ======  ===========  ===========================

Clocks and resets
-----------------

===========  =============  ========  ============================================
Clock        Period         Domain    Registers
===========  =============  ========  ============================================
``clk``      10 ns or 8 ns  core      Every partition register, the top's datapath
``reg_clk``  40 ns          register  The host side of the register port
===========  =============  ========  ============================================

``clk`` runs at 10 ns in the 100 MHz grade and at 8 ns in the 125 MHz grade.
The grades share the layout, the cycle behaviour at every port and every other
limit, so a 125 MHz cluster drops into a 100 MHz slot unchanged. The two clocks
are asynchronous, and the only crossing is in the register port. In the
``shift`` mode both clocks run at 40 ns with ``test_mode`` at 1, and
``scan_en`` is timed as an input like the others of that mode, so that it can
fall for a capture cycle. Uncertainty is 0.3 ns for setup and 50 ps for hold in
both modes. Setup is signed off at the slow corner (1.08 V, 125 C) with 5% OCV,
hold at the slow and fast corners.

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer at the top, which ``test_mode`` bypasses. The
synchronized ``rst_n`` goes to the partitions' registers without a register at
the boundary, so the bypass reaches them in shift and the reset asserts without
a clock. It is timed flat for recovery and removal. What each reset alone does
and each reset's minimum length are given in the interface specification.

Clock gating
~~~~~~~~~~~~

Inside a partition the clock pin feeds four root-level clock gates placed
beside it: the tag path (lookup, skid buffer and output), the source path
(spike FIFO and source lookup), the queues (event and tag queues and the link
registers) and configuration with the counters. Each is enabled only while its
unit has work, so an idle cluster stops nearly all of its tree. The top gates
its mesh router, event inject and delivery, ingress lookup, and the register
port's ``clk`` side alike. Every gate is sg13g2_slgcp_1 with its test enable on
``scan_en``. At least 85% of the flops must sit behind a gate.

Each gate must also close once its unit's work is done. Because a unit's work
is not visible outside, the rule is stated at the cluster's ports. The cluster
is quiet in a cycle of ``clk`` when all of the following hold:

* no ``arrayN_spike_valid`` and no ``arrayN_syn_valid`` is 1,
* no ``mesh_D_in_valid`` and no ``mesh_D_out_valid`` is 1,
* every flit taken at a mesh input has had its ``mesh_D_in_credit`` pulse,
* every mesh output holds its full count of ``MESH_BUFFER_DEPTH`` credits,
  counted from ``mesh_D_out_valid`` and ``mesh_D_out_credit`` since the last
  reset,
* ``reg_req`` and ``reg_ack`` are both 0.

With ``scan_en`` at 0, every one of the 21 root gates (four in each partition
and five at the top) must be closed, so that its gated clock has no rising
edge, in every cycle that follows at least 200 quiet cycles in a row, as long
as the cluster stays quiet. This holds only from 1,100 cycles after ``rst_n``
last rose, which covers the ingress table's clear of 1,024 cycles and the
reset synchronizer. A reset of ``reg_clk`` alone does not restart that count.
During a reset of ``clk``'s domain every gate is open, so that registers whose
reset is released before the clock starts are still cleared.

The 200 cycles leave a wide margin over the internal work that can follow the
last transfer at a port, such as credit returns on the core links, counter
updates and the register port's synchronizers. A gate that stays open past
that bound wastes idle power, which is limited to 15% of sustained-workload
power, and no output shows it. The project's gate-closing check tests this
rule in every testbench run (test plan, Clock-gate closing).

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay from the ``clk`` port to every register and SRAM clock pin
must be at most 5.1 ns at the slow corner, measured flat. It is split as at
most 2.0 ns from the ``clk`` port to a partition clock pin and at most 3.1 ns
inside a partition. ``clk`` enters on the west edge and runs along the band,
in the strip on the ingress table's pin side, to a root at the cluster center.
From there it branches to the four partition clock pins, which sit near the
center, and to the top's own gated groups. The top balances its branches to
the partitions' internal latency from their timing views: the mean latency of
a partition's registers outside the memory skew groups below, since those are
delayed on purpose. Port budgets count from the mean clock arrival at the
registers, so insertion does not use them up, but port registers must stay
within 500 ps of that mean.

Memory read skew
~~~~~~~~~~~~~~~~

At the slow corner a memory's read takes most of the 8 ns cycle (1024x32
ingress table 7.25 to 7.4 ns, 512x64 tag banks 6.4 to 6.6 ns, 256x64 source
table 5.15 to 5.3 ns). With 5% OCV, 0.3 ns of uncertainty and the capture
register's setup, the ingress read does not fit 8 ns with balanced clocks, and
a tag bank keeps about 0.3 ns. Reads therefore close by clock skew built into
the tree, never by a multicycle path: the ingress table is read in every cycle
at full ejection, so a two-cycle read would be false.

Every register that one memory's output reaches is that memory's skew group,
and the whole group is clocked later than the memory by its target. A tag
bank's group holds both ``bank_read_data`` and ``config_read_data``.

====================  ========  ===========================================
Memory                Target    Group
====================  ========  ===========================================
Ingress table         0.7 ns    ``u_ingress_lookup.read_data``
Tag bank (each)       0.3 ns    ``bank_read_data`` and ``config_read_data``
                                of that bank
Source table          none      Its read keeps over 2 ns at 8 ns
====================  ========  ===========================================

The delay comes out of the group's outgoing paths and adds to the hold
requirement of its incoming paths, which must meet hold at the fast corner in
``func`` and ``shift``. A group whose registers feed the same memory's inputs
within a cycle forms a loop and gets no skew. The skew adds to the insertion
delay, which stays within the split above.

Timing budgets
--------------

=================================  ======  =========================================
Path                               Budget  Derivation
=================================  ======  =========================================
Mesh ports                         4.0 ns  Specification's port limit, in and out
Array ports at the cluster         3.5 ns  Specification's port limit
Array ports at a partition         4.5 ns  3.5 ns plus 1.0 ns for the top's port
                                           buffers and the wire to the die edge
Link and configuration             4.0 ns  Registered on both sides, half of the
ports at a partition                       cycle less uncertainty each way
Register port                      16 ns   Specification's port limit on ``reg_clk``
Ingress table read                 1.7 ns  10 ns less 7.4 ns with 5% OCV and
slack to its capture, 100 MHz              0.3 ns of uncertainty
Ingress table read                 0.4 ns  8 ns plus the 0.7 ns skew, less
slack to its capture, 125 MHz              7.4 ns with 5% OCV and 0.3 ns
Tag bank read slack                2.8 ns  10 ns less 6.6 ns with 5% OCV and
to its capture, 100 MHz                    0.3 ns of uncertainty
Tag bank read slack                1.1 ns  8 ns plus the 0.3 ns skew, less
to its capture, 125 MHz                    6.6 ns with 5% OCV and 0.3 ns
Crossings and asynchronous         P       Bound on every path between ``reg_clk``
resets                                     and ``clk``, one ``clk`` period of the
                                           grade (10 ns or 8 ns), below the two
                                           synchronizer cycles of the receiving
                                           side
=================================  ======  =========================================

The ingress table's read sets the clock, because its capture register keeps
only about 1.7 ns at 100 MHz, and 0.4 ns after its skew at 125 MHz, for the
wire from the macro pins. The macros' inputs need
about 1 ns of hold at the slow corner, and the flow leaves room for the hold
buffers in the keep-out round each macro.

Timing exceptions
~~~~~~~~~~~~~~~~~

The constraints hold the exceptions below and no others. The endpoint counts
are those that the top's sign-off run from a clean checkout (run record
Frozen outline, commit 50b7274) gives for each exception at the slow corner,
1,396 in all out of 12,928 timed endpoints. The partition's constraints hold
only its functional case analysis of ``scan_en``, which excepts no endpoint.

=====  =====================================  ==============================  =========  ===========================================
Mode   Exception                              Matches                         Endpoints  Reason
=====  =====================================  ==============================  =========  ===========================================
func   ``set_case_analysis 0``                ``scan_en``                     none       Functional mode, no shift. Sign-off
                                                                                         only
flow   ``set_false_path -setup`` from port    ``scan_en``                     2,707      ``scan_en`` switches in shift alone,
                                                                                         where sign-off times it with 24 ns of
                                                                                         the cycle; the flow repairs its hold
func   ``set_case_analysis 0``                ``test_mode``                   none       Functional mode, reset synchronizers in use
func   ``set_max_delay P``    from ports      ``rst_n``, ``reg_rst_n``        8          Asynchronous assertion, release through a
                                                                                         two-stage synchronizer
func   ``set_false_path -hold`` from ports    ``rst_n``, ``reg_rst_n``        8          No hold relation at an asynchronous input
func   ``set_max_delay P``                    ``reg_clk`` to ``clk``          50         Register-port crossing, captured after the
                                                                                         synchronized request level
func   ``set_max_delay P``                    ``clk`` to ``reg_clk``          33         Register-port crossing, captured after the
                                                                                         synchronized acknowledge level
func   ``set_false_path -hold``               ``reg_clk`` to ``clk``          50         Asynchronous clocks have no hold relation
func   ``set_false_path -hold``               ``clk`` to ``reg_clk``          33         Asynchronous clocks have no hold relation
shift  ``set_case_analysis 1``                ``test_mode``                   none       Reset synchronizers bypassed
shift  ``set_case_analysis 1``                ``SCE`` of the ``reg_clk``      87         ``scan_en`` is a ``clk`` input, and
                                              registers                                  the crossing bound of P cannot hold
                                                                                         it behind 16 ns (a miss)
shift  ``set_max_delay P``    from ports      ``rst_n``, ``reg_rst_n``        524        As in func, and through the bypass to
                                                                                         every reset pin
shift  ``set_false_path -hold`` from ports    ``rst_n``, ``reg_rst_n``        524        As in func
shift  ``set_max_delay P``                    ``reg_clk`` to ``clk``          50         As in func
shift  ``set_max_delay P``                    ``clk`` to ``reg_clk``          33         As in func
shift  ``set_false_path -hold``               ``reg_clk`` to ``clk``          50         As in func
shift  ``set_false_path -hold``               ``clk`` to ``reg_clk``          33         As in func
=====  =====================================  ==============================  =========  ===========================================

P is the grade's ``clk`` period, 10 ns or 8 ns. The flow row is in the
flow's constraints alone, which sign-off never reads. Sign-off times its paths
in shift, and ``make own-scan-en-timing`` holds every one of them but the
``reg_clk`` chain's 87 to a timed path with no negative slack in that mode,
which stands as its proof. Those 87 are held at 1 in shift, so the
``reg_clk`` chain takes ``scan_en`` untimed. No other exception lies inside
one clock. The reset exceptions start at inputs that have no input delay, and
the clock-to-clock exceptions join the two asynchronous clocks.

The clock-to-clock bounds name the clocks rather than registers, so they would
also take any new path between the clocks. In the sign-off run every path
that they match starts and ends in the register port, in both modes:

==================  ======================================  ==================================================  =========
Direction           Start                                   End                                                 Endpoints
==================  ======================================  ==================================================  =========
``reg_clk``         ``u_reg_port.request_level``            ``u_reg_port.u_request_sync.first_stage``           1
to ``clk``
``reg_clk``         ``u_reg_port.held_address[15:0]``       ``u_reg_port.capture_address[15:0]``                16
to ``clk``
``reg_clk``         ``u_reg_port.held_write``               ``u_reg_port.capture_write``                        1
to ``clk``
``reg_clk``         ``u_reg_port.held_write_data[31:0]``    ``u_reg_port.capture_write_data[31:0]``             32
to ``clk``
``clk``             ``u_reg_port.acknowledge_level``        ``u_reg_port.u_acknowledge_sync.first_stage``       1
to ``reg_clk``
``clk``             ``u_reg_port.held_read_data[31:0]``     ``u_reg_port.reg_rdata[31:0]``                      32
to ``reg_clk``
==================  ======================================  ==================================================  =========

These are the two synchronized levels and the held words that the crossing
check of the sign-off run takes as qualified by them. A new path between the
clocks would change these counts, which the sign-off record keeps as the
figure ``excepted_endpoints``. The crossing run of the testbench starts each
reset in every cycle of an access between the clocks (test plan, Runs).

Floorplan
---------

Partition
~~~~~~~~~

Metal5 is the only signal layer over a macro inside a partition and runs
east-west, so north-south traffic must pass beside the macro stack. The
partition is drawn as ``u_core0``, with north the array side, south the link
side and east toward the cluster center.

* A macro column on the west holds, from north to south, tag bank 0 with its
  pins facing south, the tag band, tag bank 1 with its pins facing north, the
  source table with its pins facing south, and the link band along the south
  edge. Both tag banks face the tag band, which holds their address, read data
  and compare logic, so the 128 read bits stay inside one band.
* A logic column on the east carries the queues, the configuration logic, the
  clock gates and all north-south traffic.
* Array pins sit on the north edge above the logic column. Link,
  configuration, scan, reset and clock pins sit on the south edge near the east
  corner.
* Signals route on Metal1 to Metal5. The grid is Metal1 rails, Metal5 straps
  that also cross the macros' Metal4 supply pins, and TopMetal1 straps, which
  carry the grid's pins.

Utilization is the standard-cell and macro area over the core area of the
routed partition and must be 52%, within 2 points. The three macros cover
393,400 um2 (two of 784.48 x 191.34 um and one of 784.48 x 118.78 um). With a
routed cell area A, the core is (A + 393,400 um2) / 0.52. Scan flops, hold
buffers on the macro inputs, the clock tree and repair add about 15% to the
synthesized area, which alone would use up the 2-point window. The trial
outline therefore took A from a synthesis that maps scan flops, plus 8%, and
the outline frozen at RTL freeze takes A from the routed partition (see RTL
freeze).

Cluster
~~~~~~~

* ``u_core0`` (R0) and ``u_core1`` (MY) sit in the upper row, ``u_core2``
  (MX) and ``u_core3`` (R180) in the lower row, so that every partition's link
  corner faces the center.
* The central cross is the top's placement region. Its horizontal arm is a
  band about 420 um tall across the full width, set by the ingress table
  (336.46 um) with its keep-out and a strip of capture and lookup logic on its
  pin side. The ingress table sits in the band just west of the center, so the
  center, where the four link corners and the vertical channel meet, holds the
  crossbar, ``event_delivery`` and the clock root. The mesh router spreads
  along the band.
* The vertical arm is a channel of at most 40 um between the left and right
  partitions. It holds only the north and south mesh links and their
  repeaters.
* The west and east mesh ports sit at the ends of the band, mid-edge. The north
  and south mesh ports sit at the ends of the vertical channel, mid-edge, with
  their 68 pins on Metal2 and Metal4 alternately, because one layer has too
  few tracks in 40 um. ``clk``, the register port and the test ports enter on
  the west edge at the band. Array C's ports sit on the die edge over
  partition C's array pins, with a 15 um margin for the top's port buffers.
* The outline is near-square. For a partition of W x H, 2W + 40 = 2H + 420,
  so W = H + 190 um. At A = 180,000 um2 the partition is about 1,150 x 960 um
  and the cluster about 2,340 x 2,340 um.
* The top routes signals up to TopMetal1. TopMetal2 carries only the chip
  grid's straps, which run east-west over the whole cluster at the chip's
  pitch, join the top's and the partitions' TopMetal1, and are the cluster's
  supply pins.
* Static IR drop is shared between the levels, at most 1.5% inside a
  partition and 1.5% at the top.

Edges
~~~~~

Every shape of the cluster, the partitions' and memories' included, lies
inside the outline on every layer. The neuron arrays abut the north and south
edges, so a shape past the outline there would short or break spacing against
an array. The kit's cells draw their rails, NWell and implants up to 0.4 um
past their own boundary, so a row on the outline cannot hold a cell, and
trimming metal alone does not clear it.

=====  ==================================================================
Edge   Kept free
=====  ==================================================================
North  The outermost row holds no cell (hard placement blockage). It has
and    no Metal1 rail, no supply via stack and no Metal5 patch. The top's
south  TopMetal1 strap ends stop at their last via, at least 1.0 um inside.
       Every other shape except the signal pins on Metal2 and Metal4 and
       their wires keeps at least 0.32 um from the edge, more than the
       0.21 um spacing of Metal2 to Metal5, so an array may draw up to its
       own edge.
West   The first site of every row holds no cell (hard placement blockage),
       so NWell stays 0.24 um inside. The Metal1 rails, their pin shapes
       and the TopMetal2 straps run to the edge, where the chip grid
       continues them.
East   Rows end 0.40 um short of the edge, so NWell stays 0.16 um inside.
=====  ==================================================================

The floorplan builds these edges. The core area stays equal to the die, so
the rows keep their grid and the TopMetal2 supply pins, whose offset counts
from the core edge, stay where the chip grid lands on them. Once the rows are
cut round the partitions and the ingress table, the outermost north and south
rows are removed, so the grid draws no rail, via stack or patch there and ends
each TopMetal1 strap at its last via, 3.15 um inside the south edge and 7.11 um
inside the north edge. A hard keep-out one site wide covers the west end of
every row. Release 1.1 reached the same edges by an ECO on the release 1.0
layout, and release 2.0 needs none.

Test
----

Scan chains hold at most 1,000 flops, each in one clock domain and none
crossing a partition. A level's chain count in a domain is its flop count times
1.25 over 1,000, rounded up. Each partition has four chains (``scan_in[3:0]``,
``scan_out[3:0]``), and the top five more, four on ``clk`` and one on
``reg_clk``. Top chains 4C to 4C+3 belong to core C, and 16 to 20 to the top.
Scan flops are swapped in after the floorplan and stitched by location after
global placement, both by script. No chain ends on a synchronizer's first
stage.

Spare cells
-----------

From release 2.1 on, both levels carry spare cells, so that you can make the
next fix in the metal layers alone. The spares stand in groups, and every
group holds the same cells.

==================  =====  ===============================================
Cell                Count  Inputs
==================  =====  ===============================================
``sg13g2_inv_2``    2      Tied low
``sg13g2_nand2_2``  2      Tied high
``sg13g2_nor2_2``   2      Tied low
``sg13g2_a21oi_2``  1      Tied low
``sg13g2_mux2_2``   1      Tied low
``sg13g2_dfrbp_1``  2      ``D``, ``RESET_B`` and ``CLK`` tied low
``sg13g2_tielo``    3      Drive the low inputs
``sg13g2_tiehi``    1      Drives the NAND2 inputs
==================  =====  ===============================================

The gates are the x2 sizes. A metal-only fix cannot resize a spare, and the
net that it adds may run twice the group distance, about 300 um, which an x1
gate drives slowly at the slow corner. The flop is ``sg13g2_dfrbp_1``, because
synthesis may not use the x2 size, and it gives both ``Q`` and ``Q_N``. Every
input is on a net that one tie cell of its own group drives, and a tie cell
drives at most eight inputs, the Liberty fanout limit. Outputs are left open,
and no spare is on a scan chain. A fix that puts a spare flop to use must
stitch it into a chain, because the scan check then counts it as a functional
flop. Every spare instance and net is named ``spare_gNNN_``, with NNN the
group, so that checks and the frozen comparison can name them.

A spare flop is held in reset with its clock pin tied low, so it never
switches and draws no clock power, and the clock tree stays as it was.
Sign-off's timing checks (slack, clocks, constrained and electrical) pass with
the clock pin tied low or tied high. With each spare flop on the nearest leaf
of the tree that had room under the fanout limit, some leaves ran up to 555 um
to their spare, and the clock slew at the typical corner reached 190 ps against
the 150 ps limit (run record Spare cells of release 2.1).

Every standard cell of a level, fill, tap, antenna and spare cells aside, must
lie within 150 um of a group. The distance runs from the cell's center to the
mean of the group's cell centers, along x plus along y. Groups are planned on a
staggered grid whose points lie 2P apart across and P apart up, every other
row shifted by P, which leaves no point farther than P from a grid point. P is
kept below 150 um, because a group's center ends a few microns off its grid
point once the group is legalized or moved onto a row. A grid point that falls
on a macro or a partition moves to the nearest row.

The partition's groups are added to its routed layout by a stage of their
own, which release 2.1 ran as an ECO and releases 4.0 and 5.0 run after the
repair timed as sign-off. That stage drops every group that no standard cell needs
and takes free sites only: the fill is taken out, every cell of the routed
layout stays where it is, and the rows are filled again. From release 3.0 on, the top's
floorplan places its groups as fixed cells before placement, so that
placement, the clock tree and routing work round them. No standard cell is
placed at that point, so every grid point that reaches a row keeps its group,
and a point that lands within half a pitch of a group already planned is
dropped. The top's groups then stand in the band, the vertical channel and the
edge margins.

=================  =======  =============  ============  ======  =====  =============
Level              Release  Grid (2P x P)  Origin        Groups  Cells  Farthest cell
=================  =======  =============  ============  ======  =====  =============
``core_router``    2.1      270 x 135 um   4.80, 3.78    34      476    145.9 um
``pleione_er``     2.1      200 x 100 um   0, 0          66      924    126.4 um
``pleione_er``     3.0      200 x 100 um   0, 0          168     2,352  123.9 um
``core_router``    4.0      270 x 135 um   4.80, 3.78    35      490    147.6 um
``pleione_er``     4.0      200 x 100 um   0, 0          168     2,352  126.2 um
``core_router``    5.0      270 x 135 um   4.80, 3.78    37      518    145.6 um
``pleione_er``     5.0      200 x 100 um   0, 0          168     2,352  126.4 um
=================  =======  =============  ============  ======  =====  =============

The origin is the core's lower left corner. The release 2.1 figures come from
the run record Spare cells of release 2.1, the top's from a placement on its
patched database ahead of its own ECO run. The release 3.0 figures come from
the own checks of its clean ``make signoff`` (run record "Release 3.0, the top
laid out anew"), on the routed top with its tree and repair buffers. The partition's groups add
7,700 um2, and its utilization rises from 51.90% to 52.43%, inside the
2-point window. Release 3.0 keeps the partition of release 2.1 with its groups.
The release 4.0 and 5.0 figures come from the own checks of each release's
clean ``make signoff`` (run records "Release 4.0, both levels laid out anew"
and "Release 5.0, the tag-bank wait").

Spares in use
~~~~~~~~~~~~~

A metal-only fix puts spares to use in place of new cells. The table below
lists every spare that a release puts to use, with the net that its output
drives. A release's layout holds the spares of its own rows and of every
earlier row of the table. The table restarts at every release that lays a
level out anew, because that layout has new groups, none of them in use.
Release 5.0 is such a release for both levels, and it uses no spare.

========================  =================  =======  ===============  ========================================
Instance                  Level              Release  Net              Function
========================  =================  =======  ===============  ========================================
None                      ``core_router``    5.0                       No spare of the partition is in use
None                      ``pleione_er``     5.0                       No spare of the new top's groups is in
                                                                       use
========================  =================  =======  ===============  ========================================

The spare check (``make own-spares``) reads this table for its level and
release, so keep it a simple table with these five columns and one row per
spare, the instance first. A net name in literal text means that the spare
must drive that net, and any other text in the Net column accepts any net. A
listed spare must drive its net alone, with at least one load, and every input
must be on a driven net. Every other spare keeps its output open and its
inputs on its own group's tie cells, as above. A level that uses no spare at a
release has a row with ``None`` as its instance and an empty Net column. The
check fails on a level that has no row, and on a release ahead of the level's
first row.

Spares of earlier layouts
~~~~~~~~~~~~~~~~~~~~~~~~~

The release 2.1 and 2.2 layouts of the top, which release 3.0 replaces, used
the spares below. Release 2.1 uses none. Release 2.2 narrows the fenced-table
term by ANDing it with the owed, unacknowledged term of the indexed core,
selected by a tree of multiplexers from each core's own term. The spare check
does not read this table.

========================  ==============  =======  ===============  ========================================
Instance                  Level           Release  Net              Function
========================  ==============  =======  ===============  ========================================
``spare_g028_nand2_0``    ``pleione_er``  2.2      ``eco22_net_2``  Core 0's inverted term: NAND of its
                                                                    owed acknowledge and its inverted
                                                                    input-register acknowledge
``spare_g028_mux2_0``     ``pleione_er``  2.2      ``eco22_net_3``  Inverted term of core 0 or 1, by index
                                                                    bit 12
``spare_g019_mux2_0``     ``pleione_er``  2.2      ``eco22_net_4``  Inverted term of core 2 or 3, by index
                                                                    bit 12
``spare_g011_mux2_0``     ``pleione_er``  2.2      ``eco22_net_5``  Inverted term of the indexed core, by
                                                                    index bit 13
``spare_g018_mux2_0``     ``pleione_er``  2.2      ``eco_84_net``   Narrowed fenced-table term: the former
                                                                    term where the indexed core owes an
                                                                    acknowledge that is not in the input
                                                                    register, 0 elsewhere
========================  ==============  =======  ===============  ========================================

RTL freeze
----------

The RTL is frozen. From here on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason.

=========================  ==========================================================
Item                       Frozen value
=========================  ==========================================================
Partition core             1,305.12 x 1,115.10 um (295 rows)
Partition outline          1,314.72 x 1,122.66 um, with 4.80 and 3.78 um margins
Cluster outline            2,699.44 x 2,695.32 um
Partition scan ports       ``scan_in[3:0]``, ``scan_out[3:0]``
Top scan ports             ``scan_in[20:0]``, ``scan_out[20:0]``
``EVENT_QUEUE_DEPTH``      48
=========================  ==========================================================

The partition core takes A = 361,418 um2, the standard-cell area of the first
routed partition with fill cells left out. (361,418 + 393,385) / 0.52 gives
1,451,544 um2, and with W = H + 190 um the core is rounded up to whole rows of
3.78 um and sites of 0.48 um. The cluster is two partition outlines and the
40 um channel wide, two outlines and the 420 um band tall, plus 15 um at each
die edge for the array port buffers.
