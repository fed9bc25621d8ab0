Pleione-ER interface
====================

This page specifies what you see at the ports and registers of the cluster
``pleione_er`` and of the partition ``core_router``, cycle by cycle, fully
enough to build a reference model from. Cycle numbers count rising edges of
``clk``. "Cycle n" is the clock period that begins with edge n, and a register
"loads at the end of cycle n" takes its new value at edge n+1. Every size
named in capitals lives in the package ``er_pkg``.

Ports
-----

Cluster top
~~~~~~~~~~~

=============================  ===  =======  ========================================
Port                           Dir  Clock    Function
=============================  ===  =======  ========================================
``clk``                        in            Core clock, 10 ns
``rst_n``                      in   async    Core-domain reset, active low
``reg_clk``                    in            Register-port clock, 40 ns, asynchronous
``reg_rst_n``                  in   async    Register-port reset, active low
``reg_req``                    in   reg_clk  Access request (four-phase)
``reg_write``                  in   reg_clk  1 for a write
``reg_addr[15:0]``             in   reg_clk  Word address
``reg_wdata[31:0]``            in   reg_clk  Write data
``reg_ack``                    out  reg_clk  Access done (four-phase)
``reg_rdata[31:0]``            out  reg_clk  Read data, valid while ``reg_ack`` is 1
``mesh_D_in_flit[31:0]``       in   clk      Flit from the neighbor on side D
``mesh_D_in_valid``            in   clk      Flit valid, one flit per cycle at most
``mesh_D_in_credit``           out  clk      One buffer slot freed (pulse per slot)
``mesh_D_out_flit[31:0]``      out  clk      Flit to the neighbor on side D
``mesh_D_out_valid``           out  clk      Flit valid
``mesh_D_out_credit``          in   clk      One slot freed in the neighbor's buffer
``arrayC_spike_id[7:0]``       in   clk      Neuron that fired in array C
``arrayC_spike_valid``         in   clk      Spike valid
``arrayC_spike_ready``         out  clk      Spike accepted when valid and ready
``arrayC_syn_word[32:0]``      out  clk      Synapse word for array C
``arrayC_syn_valid``           out  clk      Word valid
``arrayC_syn_ready``           in   clk      Word taken when valid and ready
``scan_en``                    in            Scan shift enable, 0 in ``func``
``test_mode``                  in            Test mode, 0 in ``func``
``scan_in[20:0]``              in   clk      Scan chain inputs
``scan_out[20:0]``             out  clk      Scan chain outputs
=============================  ===  =======  ========================================

D is one of ``n``, ``e``, ``s``, ``w`` and C is 0 to 3. Chains 4C to 4C+3 run
through core C, chain 20 is the top's ``reg_clk`` chain and 16 to 19 are the
top's ``clk`` chains.

Partition
~~~~~~~~~

The partition has ``clk``, ``rst_n``, the array ports (``array_spike_id``,
``array_spike_valid``, ``array_spike_ready``, ``array_syn_word``,
``array_syn_valid``, ``array_syn_ready``) with the same meaning as above, and:

=====================  ===  ====================================================
Port                   Dir  Function
=====================  ===  ====================================================
``link_tag[10:0]``     in   Tag delivered to this core
``link_tag_valid``     in   Tag valid, sent only against a credit
``link_tag_credit``    out  One tag left the tag queue (pulse per tag)
``link_event[31:0]``   out  Event (a fan-out entry) from this core
``link_event_valid``   out  Event valid, sent only against a credit
``link_event_credit``  in   One slot freed in the top's event buffer
``cfg_req``            in   One-cycle access request
``cfg_write``          in   1 for a write, valid with ``cfg_req``
``cfg_addr[11:0]``     in   Word address in the core window
``cfg_wdata[31:0]``    in   Write data, valid with ``cfg_req``
``cfg_ack``            out  One-cycle completion of the access
``cfg_rdata[31:0]``    out  Read data, valid with ``cfg_ack``
``scan_en``            in   Scan shift enable, also the clock gates' test enable
``scan_in[3:0]``       in   Scan chain inputs
``scan_out[3:0]``      out  Scan chain outputs
=====================  ===  ====================================================

Every link and configuration signal is registered on both sides of the
partition boundary. ``clk``, ``rst_n``, the scan ports and the array ports
are the exceptions. The top sends at most one configuration access to a core
at a time and waits for its ``cfg_ack``.

Formats
-------

Fan-out entry and event
~~~~~~~~~~~~~~~~~~~~~~~

A source-table row holds two 32-bit fan-out entries, entry 0 in bits 31:0 and
entry 1 in bits 63:32. An event on the event link is a valid entry unchanged.

=====  ========  =======================================================
Bits   Field     Meaning
=====  ========  =======================================================
31:28  dx        Signed hops east (positive) or west
27:24  dy        Signed hops north (positive) or south
23     valid     1 if the entry makes an event
22:15  reserved  Stored as written, carried on the event link, never put
                 into a flit
14:11  mask      Core mask for delivery inside this cluster
10:0   tag       Tag
=====  ========  =======================================================

Flit
~~~~

=====  ========  =================================================
Bits   Field     Meaning
=====  ========  =================================================
31:28  dx        Signed hops still to go east (positive) or west
27:24  dy        Signed hops still to go north (positive) or south
23:11  reserved  Zero when injected here, forwarded unchanged
10:0   tag       Tag
=====  ========  =================================================

An event with dx and dy both zero is delivered inside the cluster to its own
mask and never becomes a flit. Any other event becomes the flit
``{dx, dy, 13'b0, tag}``, and its mask is not sent. A flit whose offsets are
both zero leaves the mesh router on the local port.

Tag bucket and synapse word
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bucket is 64 bits and holds three 21-bit entries, entry k in bits
21k+20 to 21k. Bit 63 is stored and read back as written, and the lookup
ignores it.

=====  ======  ==========================
Bits   Field   Meaning
=====  ======  ==========================
20:10  tag     Tag that the entry serves
9:2    neuron  Target neuron in the array
1:0    type    Synapse type
=====  ======  ==========================

An entry whose 21 bits are all 1 is empty, so the entry (tag 2047, neuron 255,
type 3) cannot be stored. The table clear writes all ones to every bucket.

A synapse word carries the matches of one bucket in three 11-bit slots, slot k
in bits 11k+10 to 11k: valid (bit 11k+10), neuron (11k+9 to 11k+2) and type
(11k+1 to 11k). Slot k is valid exactly when entry k of the bucket is not empty
and its tag equals the looked-up tag. An invalid slot's other bits are 0. A
bucket with no match sends no word.

Ingress word
~~~~~~~~~~~~

The ingress table row at address tag[10:1] holds two 16-bit entries, the one
for an even tag in bits 15:0 and for an odd tag in bits 31:16. The low four
bits of the entry are the core mask, and bits 15:4 are ignored. The clear
writes zero, so a flit for a tag without an entry is delivered to no core.

Hash and bank mapping
~~~~~~~~~~~~~~~~~~~~~

The home bucket of tag t is ``h = t[9:0] ^ {5'b0, t[10:6]}``. A lookup reads
buckets h, h+1, h+2 and h+3, modulo 1024, in that order. Bucket b lives in tag
bank b[0] at row b[9:1]. Software that loads the table places each of a tag's
entries in one of its four buckets.

Register map
------------

``reg_addr`` is a word address. Unmapped addresses read 0, ignore writes and
acknowledge as usual. Bits that a register does not name read 0 and ignore
writes, and ``STATUS`` bits 2 and 3 are read only. No register is cleared by a
read. Every access is free of side effects on repeat except a committing
high-word write, whose repeat sets the half error. An access can run twice when
a core-domain reset meets it, or when the host holds ``reg_req`` at 1 through
``reg_rst_n`` (Core-domain reset and Register-port reset).

==============  ==================================================================
Address         Contents
==============  ==================================================================
C x 0x1000 + w  Core C window, word w (w = 0x000 to 0xFFF), C = 0 to 3
0x4000 + r      Ingress table row r (r = 0 to 1023), 32 bits, read and write
0x4800          ``MESH_CONNECT``: bits 3:0 connect the north, east, south and west
                outputs (bit 0 is north), reset 0, read and write
0x4801          ``DROP_COUNT``: flits dropped at unconnected outputs, read only
0x4802          ``TOP_STATUS``: bit 0 ingress clear busy (read only), bit 1 access
                time-out (sticky, write 1 to clear)
0x4803          ``FLITS_INJECTED``: flits written into the mesh router's local
                input FIFO, read only
0x4804          ``FLITS_EJECTED``: flits leaving on the local output, read only
0x4805          ``CORE_ENABLE``: bit C enables core C (bits 3:0), reset 0xF, read
                and write
0x4806          ``FENCE_DROPS``: tags and events dropped by the core fence, read
                only
==============  ==================================================================

The core windows start at 0x0000, 0x1000, 0x2000 and 0x3000. Within a window:

==========  =================================================================
Word        Contents
==========  =================================================================
0x000 + 2b  Tag bucket b, bits 31:0 (b = 0 to 1023)
0x001 + 2b  Tag bucket b, bits 63:32
0x800 + 2n  Source row n, bits 31:0 (entry 0) (n = 0 to 255)
0x801 + 2n  Source row n, bits 63:32 (entry 1)
0xA00       ``STATUS``: bit 0 half error, bit 1 core reset seen (both sticky,
            write 1 to clear), bit 2 clear busy, bit 3 low half loaded
0xA01       ``SPIKE_COUNT``: spikes accepted, read only
0xA02       ``EVENT_COUNT``: events sent on the event link, read only
0xA03       ``TAG_COUNT``: lookups started, read only
0xA04       ``WORD_COUNT``: synapse words taken by the array, read only
==========  =================================================================

Counters are 32 bits, wrap, and reset to 0 with ``rst_n``. A read returns
the count of the events in the cycles before the cycle in which it is read. Other words of the
window are unmapped.

``DROP_COUNT``, ``FLITS_INJECTED``, ``FLITS_EJECTED`` and ``FENCE_DROPS``
follow the same rules. ``reg_rst_n`` resets no register of the map.

Writing a 64-bit row
~~~~~~~~~~~~~~~~~~~~

A table row is written as two accesses: the low word, then the high word. The
low-word write loads the staging register and sets "low half loaded". The
high-word write, if the flag is set, commits ``{wdata, staging}`` to the row
that it addresses and clears the flag. A high-word write without the flag
commits nothing and sets the sticky half error. The staging register and its
flag serve both tables. ``rst_n`` clears the flag and sets "core reset seen",
so a host that finds that bit set must reload the core's tables in the order
given in the integration notes (Pleione-ER integration notes, Register port).
A read of either word reads the row from the table and returns the addressed
half.

Register port protocol
----------------------

The host drives ``reg_req`` high with ``reg_write``, ``reg_addr`` and
``reg_wdata``, holds them until ``reg_ack`` is 1, takes ``reg_rdata`` (for a
read) and drops ``reg_req``. It may raise ``reg_req`` again once it has seen
``reg_ack`` at 0. All four inputs are sampled on the rising edge of
``reg_clk``.

Crossing
~~~~~~~~

The ``reg_clk`` side is idle when its request level and ``reg_ack`` are
both 0. It accepts a request at the first ``reg_clk`` edge at which
``reg_req`` is 1, it is idle and its synchronized acknowledge is 0.
At that edge it loads the held request (address, data, write) and sets its
request level. The held request has no reset and changes only at that edge.
The ``clk`` side synchronizes the level through two registers, so it sees the
request from the second ``clk`` edge that follows the ``reg_clk`` edge (a
``clk`` edge at the same instant does not count). In the first cycle in which
it sees the level at 1 while idle, it captures the held request, and it issues
the access in the next cycle.

When the access has completed, the ``clk`` side loads the held read data (no
reset) and raises its acknowledge level. The ``reg_clk`` side synchronizes the
acknowledge through two registers. It loads ``reg_rdata`` from the held read
data and sets ``reg_ack`` at the third ``reg_clk`` edge after the acknowledge
level rises (a ``reg_clk`` edge at the same instant does not count). When the
host drops ``reg_req`` the request level falls, the ``clk`` side then drops its
acknowledge level, and the ``reg_clk`` side clears ``reg_ack`` at the third
``reg_clk`` edge after that level falls, counted in the same way.

Each access therefore completes as issued or not at all. The ``clk`` side
records whether the synchronized request fell while the access was in
progress, the completion cycle included. The request level falls early only
after a register-port reset. If it fell, the access still completes but is not acknowledged, and
the ``clk`` side returns to idle and captures the next request only after
that. A request seen at 1 when returning to idle is a new one.

Access latency
~~~~~~~~~~~~~~

If the ``clk`` side captures a request at the end of cycle t:

* a core access is on core C's ``cfg_req`` in cycle t+2 and in the core's
  input register in cycle t+3, which is its arrival cycle at the core;
* an ingress-table access arrives at the ingress lookup in cycle t+1;
* a top register is read or written in cycle t+1.

The ``clk`` side completes a core access in the cycle in which ``cfg_ack``
is in the top's input register (the cycle after it is on the partition port),
an ingress-table access in the third cycle after the cycle in which it takes
the table, and a top register access in cycle t+1. At the end of the
completion cycle it loads the held read data (for a read) and raises its
acknowledge level, unless the request fell. ``reg_rdata`` changes only when a
read is acknowledged, keeps its value through writes, and is cleared by
``reg_rst_n``. The ``clk`` side captures no request before the top's clear
has ended.

Where requests meet
-------------------

Tag banks
~~~~~~~~~

A lookup takes one tag per four cycles and reads one bucket per cycle, so the
banks alternate and one bank is free in every cycle. At a tag boundary one
bank can be read two cycles running. A configuration access to a tag bank
(read, or a high-word write that commits) takes the bank in the first cycle at
or after its arrival in which

* the lookup does not issue a read to that bank (a lookup issues its read of
  a bucket in that bucket's offset cycle, at whose end the bank address
  register loads), and
* the lookup pipeline is not stalled.

Any three reads that the lookup issues in a row read both banks, so an access
takes its bank in the third cycle at the latest, counting from its arrival
only the cycles in which the pipeline is not stalled. While the array takes
every word, an access waits at most two cycles. The bank performs the access
in the first cycle after the one in which it took the bank in which the
pipeline is not stalled, as it performs the lookup's reads, so a stall never
changes the outputs that a stalled read still needs. A read that took the
bank in cycle g and was performed in cycle p completes in cycle p+2, which is
g+3 when cycle g+1 is not stalled (Configuration bus timing). A lookup that
issues its read of bucket b after the cycle in which a write to b took the
bank sees the new data. Lookups always win, so configuration traffic never
moves lookup timing.

Source table
~~~~~~~~~~~~

A configuration access arriving at the source lookup in cycle a takes the
table in the first cycle t >= a in which the spike path does not issue a read,
or in cycle a+16 at the latest. In that cycle the spike path issues no read,
so while the array presents a spike in every cycle a waiting access costs one
spike read. A spike read issued after the access's cycle sees the new row.

Ingress table
~~~~~~~~~~~~~

A configuration access arriving at the ingress lookup in cycle a takes the
table in the first cycle t >= a in which no flit lookup is issued, or in cycle
a+16 at the latest. In that cycle the lookup issues nothing, so at full
ejection a waiting access costs one ejection cycle. A flit lookup issued after
the access's cycle sees a write.

Mesh outputs
~~~~~~~~~~~~

Inputs that want one output in the same cycle are granted by round robin, see
Mesh router below.

Event links and delivery
~~~~~~~~~~~~~~~~~~~~~~~~

Events from the four cores, and tags from the ingress lookup and from local
events, are served by round robin as given below.

Order
~~~~~

Order is kept per source and destination: the tags that one core receives
from one source (its ingress lookups, or the local events of one core) arrive
in the order they were sent, and flits from one router input to one output
keep their order. There is no order between sources, nor between a core's
local and remote events. A broadcast holds the delivery register until every
core of its mask has taken it, so one core short of credits delays the tags
of the others.

Disconnecting a mesh output is not a drain: flits already in its output
register or on the link are delivered, and flits routed to it afterwards are
dropped. A host that wants no drops stops the traffic first.

Core router timing
------------------

Spike path
~~~~~~~~~~

The spike FIFO holds ``SPIKE_QUEUE_DEPTH`` neuron IDs and is written at the
port. ``array_spike_ready`` is 1 in a cycle in which the FIFO's count is below
its depth, and 0 during reset and the table clear. A spike valid and ready in
cycle s is written at the end of cycle s and is the FIFO's head from cycle s+1
if the FIFO was empty.

The source lookup issues a read for the head in cycle t, and pops it, when the
event queue has room for two events beyond its count and two for each read
issued in cycles t-3 to t-1. The source address register loads at the end of
cycle t, the table reads in cycle t+1, the read data register beside the
table's pins loads at the end of t+2, and the row's valid entries are written
into the event queue at the end of t+3, entry 0 ahead of entry 1. An entry
whose valid bit is 0 makes no event.

The event queue holds ``EVENT_QUEUE_DEPTH`` events. An event written at the
end of cycle u can leave from cycle u+1. In each cycle in which the queue is
not empty and the core holds an event credit, the head loads the event output
register and is valid on ``link_event`` in the next cycle. The core starts
with ``EVENT_LINK_CREDITS`` credits and regains one for each pulse on
``link_event_credit``, which is registered on arrival and counted one cycle
later. ``SPIKE_COUNT`` counts accepted spikes and ``EVENT_COUNT`` counts the
cycles in which the event output register loads.

Lookup pipeline
~~~~~~~~~~~~~~~

The lookup matches the reference for content and cycle. Take a tag valid on
``link_tag`` in cycle 0, with an empty tag queue, an idle lookup and no stall.

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
0      Tag at the partition port, loaded into the link register
1      Tag passes the empty tag queue and loads the lookup head register with its
       hash h (the queue is fall-through), ``link_tag_credit`` is set for cycle 2
2      Offset 0: bucket h's bank address register loads
3      Bank reads bucket h
4      Read data register beside that bank's pins loads bucket h
5      Compare and pack, match register loads
6      Transport to the array side, output register loads
7      First synapse word valid at ``array_syn_valid`` (latency L = 7)
=====  ==========================================================================

Buckets h+1, h+2 and h+3 follow in cycles 3, 4 and 5 of the table above, one
cycle apart. The head register holds a tag for four unstalled cycles (offsets 0
to 3) and loads the next tag, from the queue head or through the fall-through
path, at the end of offset 3. The lookup does not start before the table clear
has ended. ``TAG_COUNT`` counts head loads.

The cycle 6 stage carries the word from the tag band to the array pins. It
exists because the floorplan puts the compare logic between the banks in the
west column and the array pins on the north edge of the east column.

Output and stall
~~~~~~~~~~~~~~~~

The output stage is an output register O, ahead of it a two-entry skid buffer
S, and ahead of that the match register M. In each cycle:

* a word is taken when O is valid and ``array_syn_ready`` is 1;
* O loads when it is empty or its word is taken: from the head of S if S is not
  empty, else from M if M moves this cycle, else O becomes empty;
* M moves when it holds a word and the pipeline is not stalled; a moving word
  goes into O directly when O loads and S is empty, else into the tail of S;
* the stall of cycle t+1 is 1 when S is not empty in cycle t.

``array_syn_ready`` drives O's load enable and S's pop directly, not through
a register, so a word is taken exactly in each cycle in which valid and ready
are both 1. A stall freezes the lookup head register, the bank address
registers, the bank reads, the read data registers and M. S never holds more
than two words. With ready held at 1 nothing stalls and the lookup runs at one
tag per four cycles.

Tag queue and credits
~~~~~~~~~~~~~~~~~~~~~

The tag queue holds ``EVENT_QUEUE_DEPTH`` tags and is fall-through: when it
is empty, the link register's tag can load the lookup head register directly. A tag leaves it (or passes
through it) when the lookup head register loads, and the core then pulses
``link_tag_credit`` in the next cycle. The top starts each core's tag credit
counter at ``EVENT_QUEUE_DEPTH``, registers each credit pulse on arrival and
counts it one cycle later.

Configuration bus timing
~~~~~~~~~~~~~~~~~~~~~~~~

An access on ``cfg_req`` in cycle p arrives in cycle p+1. A register read or
write, an access to an unmapped word, a low-word write and a high-word write
without the flag complete in their arrival cycle. A high-word write that commits completes in the cycle in
which it takes its bank. A source-table read completes three cycles after it
takes its table. A tag-bank read completes two cycles after the bank performs
it, which is three cycles after it takes its bank unless the next cycle is
stalled (Where requests meet). ``cfg_ack`` is 1 in the cycle after completion,
with ``cfg_rdata``.
During the table clear an access waits and completes after the clear.

Top timing
----------

Mesh router
~~~~~~~~~~~

The five ports are north, east, south, west and local, numbered 0 to 4. Each
input has a FIFO of ``MESH_BUFFER_DEPTH`` flits. A flit valid at a mesh input
in cycle n is written into that input's FIFO at the end of cycle n and is its
head from cycle n+1 if the FIFO was empty.

In each cycle, every input with a head flit computes its output in dimension
order, x first: dx > 0 east, dx < 0 west, else dy > 0 north, dy < 0 south,
else local. The forwarded flit's offset for that direction moves one step
toward zero. A head routed to a mesh output whose ``MESH_CONNECT`` bit is 0 is
popped and dropped in that cycle and counted in ``DROP_COUNT``. Otherwise the
input requests its output if the output can take a flit: a mesh output when
its credit counter is not zero, the local output when the ingress FIFO's count
is below ``INGRESS_FIFO_DEPTH``. Each output grants one request per cycle by
round robin: the first requesting input at or after its pointer, in cyclic
order, wins, and the pointer moves to the winner plus one. Pointers reset to
0. The winner is popped, and its flit enters the mesh output register (valid
at the port in the next cycle) or the ingress FIFO at the end of the cycle.

A mesh hop takes two cycles: a flit valid at an input in cycle n is valid at
its output in cycle n+2.

Each mesh output's credit counter resets to ``MESH_BUFFER_DEPTH``, drops by
one for each flit sent, and rises by one for each pulse on
``mesh_D_out_credit``. A pulse is registered on arrival and counted one cycle
later. Credits are counted whether or not the output is connected, and the
counter saturates at ``MESH_BUFFER_DEPTH``, so an output that is disconnected
and later reconnected keeps every credit returned in between. A popped input
FIFO entry (forwarded or dropped) sets that input's ``mesh_D_in_credit`` for
the next cycle. The connected bits act on outputs only. Inputs accept flits
under credits whatever the register holds.

The round trip from an allocation to the returned credit being usable is five
cycles, so ``MESH_BUFFER_DEPTH`` is 5 and a link carries one flit per cycle.

The local input's FIFO is written by the event inject unit at the end of the
cycle in which it sends, and that unit sends only when the FIFO's count is
below ``MESH_BUFFER_DEPTH``.

Event inject
~~~~~~~~~~~~

Each core's event link fills a FIFO of ``EVENT_LINK_CREDITS`` events at the
top, written at the end of the cycle in which ``link_event_valid`` is 1 at the
top, and readable from the next cycle. A popped event sets that core's ``link_event_credit``
for the next cycle. In each cycle one event at most is taken: a round-robin
pointer over cores 0 to 3 picks the first core at or after the pointer whose
head can go on, and the pointer moves to that core plus one. An event with both
offsets zero goes to the local delivery FIFO (``DELIVERY_FIFO_DEPTH``), if its
count is below the depth. Any other event goes as a flit to the mesh router's
local input, if that FIFO's count is below its depth.

Ingress lookup
~~~~~~~~~~~~~~

The ingress FIFO (``INGRESS_FIFO_DEPTH`` flits) holds flits ejected at the
local output. In a cycle in which the table is not taken by a configuration
access, its head is popped and its lookup issued in cycle t if the ingress delivery
FIFO's count plus the lookups issued in cycles t-3 to t-1 is below
``DELIVERY_FIFO_DEPTH``. The
address register loads at the end of that cycle, the table reads in the next,
the read data register beside the table's pins loads in the one after, and the
tag with the selected core mask is written into the ingress delivery FIFO at
the end of the fourth cycle. Flits wait during the ingress clear.

Event delivery
~~~~~~~~~~~~~~

The delivery register holds one tag and the set of cores still to receive
it. In each cycle it sends the tag to every core in that set whose tag credit
counter is not zero, through that core's tag output register (valid on the core's ``link_tag`` in
the next cycle), and removes those cores from the set. When the register is empty, or its set becomes
empty in this cycle, it loads the next entry at the end of the cycle. It takes
the head of the ingress delivery FIFO or of the local delivery FIFO by
alternating priority: the preferred source is taken if it has an entry, else
the other, and after a load the other source becomes preferred. The ingress
FIFO is preferred after reset. An entry with mask 0 is loaded and leaves in
the next cycle without being sent.

Core fence
----------

The fence takes one core or several out of the cluster's traffic, so that a
core whose array has stopped taking synapse words no longer holds up the
others. ``CORE_ENABLE`` bit C is 1 for a core in service and 0 for a fenced
core. With every bit at 1, its reset value, the cluster behaves exactly as
without the fence.

A fenced core receives nothing and sends nothing. Its bit is cleared from
every delivery mask, so the tags of the other cores go on, and the events on
its event link are taken, their credits returned, and discarded. Each tag
that is not sent to a fenced core and each discarded event adds one to
``FENCE_DROPS``. The partition itself is not told: its lookups, counters and
configuration words stay as they are.

Write timing
~~~~~~~~~~~~

A write to ``CORE_ENABLE`` is a top register access, so it is performed in
cycle w = t+1 after a capture in cycle t (Access latency). The new value
acts from cycle w+1. Below, E(C) is bit C in the cycle under discussion, and
a cycle u <= w uses the old value.

Tag delivery
~~~~~~~~~~~~

In each cycle the delivery register sends its tag only to cores whose bit is
1, and the set of cores still to receive it loses every core whose bit is 0.
An entry loaded at the end of cycle u keeps only the cores of its mask whose
bit is 1 in cycle u. In detail, for core C:

=====================================  ===================================================
State when E(C) falls in cycle w+1     Outcome
=====================================  ===================================================
Tag on C's ``link_tag`` in cycle w+1   Delivered. It was sent in cycle w, and its credit
or earlier                             returns as usual.
Delivery register holds C in its set   C leaves the set in cycle w+1 without a send and
in cycle w+1                           counts one drop. If C was the last core of the
                                       set, the register loads its next entry at the end
                                       of cycle w+1.
Entry with C in its mask loaded at     The entry is loaded without C, one drop in the
the end of cycle w+1 or later          load cycle. An entry whose mask has no enabled
                                       core loads with an empty set, is not sent, and the
                                       register loads again in the next cycle.
C's credit returns in cycle w+1, or    The credit is counted as usual. It does not send a
C's last credit returns in cycle w     tag to C, because from cycle w+1 C is in no set.
=====================================  ===================================================

The top keeps counting C's tag credits while C is fenced, so its counter
always equals ``EVENT_QUEUE_DEPTH`` less the tags that C has taken and not
yet credited.

Event links
~~~~~~~~~~~

In each cycle u in which E(C) is 0 and C's link FIFO holds an event, its head
is popped and discarded, C's ``link_event_credit`` is 1 in cycle u+1, and one
drop is counted. C takes no part in the round robin, whose pointer moves as
if C never requested. Events in the FIFO when E(C) falls are therefore
discarded one a cycle from cycle w+1, the head first, and an event that
arrives on the link in cycle u >= w is discarded in cycle u+1. An event
granted in cycle w or earlier has left the FIFO and goes on as usual. The
FIFO never holds more than ``EVENT_LINK_CREDITS`` events, because credits are
returned for discarded events as for forwarded ones.

Re-enabling
~~~~~~~~~~~

When E(C) rises in cycle w+1, C takes part again from that cycle. An entry
loaded at the end of cycle w+1 or later includes C where its mask does, and
C's tags are sent under the credits that its counter holds, which is its full
``EVENT_QUEUE_DEPTH`` once C has returned every credit. Tags dropped for C
while it was fenced are not sent again. The head of C's link FIFO in cycle
w+1 joins the round robin in that cycle, and is no longer discarded.

Drop count
~~~~~~~~~~

The drops of a cycle are counted in the next one, as the other top counters
count their events, so a read of ``FENCE_DROPS`` in cycle r returns every
drop of cycles r-1 and earlier. The counter counts when the rest of the top
is idle, for example while a fenced core sends events and nothing else moves.

Register accesses and the time-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core access is sent on ``cfg_req`` and completes when the core acknowledges
it, whether the core is enabled or fenced, with one exception for table words
(words 0x000 to 0x9FF of a core's window). An access to a table word of a
fenced core completes at the top in its issue cycle t+1 when, in that cycle,
the core owes the ``cfg_ack`` of a timed-out access and that ``cfg_ack`` is not
in the top's input register. Such a core is known to be stuck. A read then
returns 0, a write changes nothing, and nothing is sent on ``cfg_req``. The
core's other words (0xA00 and up) never complete this way, so the host can
read ``STATUS`` and the counters of a fenced core that owes nothing. While a
core owes a ``cfg_ack``, these reads are held like any other access to it,
and time out if it does not arrive.

A core access that has not completed in the ``ACCESS_TIMEOUT_CYCLES``
(4,096) cycles that start with its issue cycle t+1 completes at the top in
the last of them, cycle t+4096, enabled core or not. A read then returns 0,
and ``TOP_STATUS`` bit 1 is set. The top remembers that the core still owes a
``cfg_ack``, and holds the next access to that core in its issue cycle,
without ``cfg_req``. In the cycle u in which the owed ``cfg_ack`` is in the
top's input register (the cycle after it is on the partition port), the held
access is issued as a fresh one would be, so it is on ``cfg_req`` in cycle
u+1, and then waits as usual. From cycle u+1 the core owes nothing. The held
access counts toward its own time-out from its first issue cycle t+1. If
cycle u is not before cycle t+4096, the access completes at the top in cycle
t+4096 without being sent. A write that timed out may still be performed by
the core later, when its lookup stall ends.

The outcome of an access to core C, by C's state in the access's issue cycle
t+1:

==========================================  ======================================  ======================================
State of C in cycle t+1                     Table word (0x000 to 0x9FF)             Other word (0xA00 and up)
==========================================  ======================================  ======================================
Enabled or fenced, owes nothing             On ``cfg_req`` in t+2, waits for        Same
                                            ``cfg_ack``, times out in t+4096
Enabled, owes a ``cfg_ack`` that is not     Held until cycle u, then sent (above)   Same
in the input register
Fenced, owes a ``cfg_ack`` that is not      Completes at the top in t+1, read 0     Held until cycle u, then sent
in the input register
Enabled or fenced, the owed ``cfg_ack`` is  On ``cfg_req`` in t+2, waits            Same
in the input register (t+1 = u)
==========================================  ======================================  ======================================

A fenced core whose array has stopped but whose access has not yet timed out
owes nothing, so a table access to it is sent and times out in cycle t+4096.
The next table access to it then completes at the top in its issue cycle, for
as long as the owed ``cfg_ack`` has not arrived. For accesses issued around
the arrival, with the owed ``cfg_ack`` in the input register in cycle u, a
table access to the fenced core issued in cycle u-1 completes at the top, one
issued in cycle u is sent, and one issued in cycle u+1 is sent, since the
core owes nothing from then on.

``CORE_ENABLE`` cannot change while an access is under way. The port serves
one access at a time, and only a port access writes ``CORE_ENABLE``, so the
bit that decides an access's outcome in its issue cycle holds until it
completes.

A working array never holds an access that long. A source-table access takes
its table within 16 cycles. A tag-bank access takes its bank by the third, and
a tag-bank read is performed by the fourth, of the cycles at or after its
arrival in which the tag lookup is not stalled (Where requests meet). A stall
ends once the array has taken the words in the skid buffer, two at most, and
the lookup then runs for at least two cycles, so an access waits through two
stalls at most. An array that takes each synapse word within 1,000 cycles
(Neuron arrays in the integration notes) therefore never holds an access to
the time-out. Only an array that breaks that rule, for example one that has
stopped, reaches it. Because the register port serves one access at a time,
the time-out is also what frees the port for the write to ``CORE_ENABLE`` when
the host's last access went to a stuck core.

Finding a stopped core
~~~~~~~~~~~~~~~~~~~~~~

A core whose array has stopped taking words stops its own ``WORD_COUNT``,
and soon every core's ``TAG_COUNT``, because the deliveries wait on its
credits. A read of one tag-table word of each core then tells which core it
is, since the source table is read without the array:
the stopped core's read times out and sets ``TOP_STATUS`` bit 1, while the
others complete. To take it out, the host clears the core's bit in
``CORE_ENABLE``, clears ``TOP_STATUS`` bit 1, and may read ``FENCE_DROPS``
to see what the cluster lost. To return it, the host waits until the array
takes words again (``WORD_COUNT`` of the core moves), and sets the bit.
``rst_n`` enables every core again.

Reloading a fenced core's tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fenced core keeps the tags that it already holds, up to
``EVENT_QUEUE_DEPTH`` in its queue and its lookup pipeline, and goes on
sending their synapse words. A table write while it drains can give a lookup
that reads some old and some new buckets. To reload the tables of a core and
return it:

1. Clear its bit in ``CORE_ENABLE``, and clear ``TOP_STATUS`` bit 1.
2. Read its ``TAG_COUNT`` and ``WORD_COUNT`` twice, more than 1,000 cycles
   apart, until both are unchanged between the two reads.
3. Read ``TOP_STATUS``. Bit 1 must be 0. A 1 means that a read of step 2
   timed out, so the array has stopped and the core owes a ``cfg_ack``,
   and its table writes would complete at the top without effect. Wait
   until its ``WORD_COUNT`` moves again, and start over from step 1.
4. Write its source and tag tables, and read them back. Every word must
   read back as written, and ``TOP_STATUS`` bit 1 must still be 0.
5. Set its bit in ``CORE_ENABLE``. Its first delivery then uses the new
   tables.

A table access to a drained, fenced core is served by the core, since the
core owes nothing. If a table access times out in step 4, the array has
stopped, and the next table access completes at the top until the owed
``cfg_ack`` arrives.

Clocks, resets and modes
------------------------

``clk`` and ``reg_clk`` are asynchronous, and the only crossing between them is
in the register port. ``test_mode`` bypasses both reset synchronizers, and
``scan_en`` enables every clock gate.

Core-domain reset
~~~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. It must be held low for at least two ``clk`` periods
(20 ns). While it is asserted no port of the cluster accepts a transfer, and
until the clear behind a port has ended that port accepts none either, except
the mesh inputs, whose FIFOs hold the flits that a neighbor sends under its
credits from the release cycle on until the top's clear has ended. In that
time ``arrayC_spike_ready`` is 0, register accesses wait, and no flit, tag or
synapse word is sent.

A core-domain reset empties every queue, FIFO and pipeline, returns every
credit counter to full, clears ``MESH_CONNECT``, the counters, the staging
flag, the sticky half error and every owed ``cfg_ack``, sets "core reset
seen", and starts the table clears. The synchronized reset is released at the
second ``clk`` edge after ``rst_n`` rises, and the clears start in the cycle
that begins at that edge (the release cycle).
They take ``CORE_CLEAR_CYCLES`` (512) cycles in each core (both banks and
the source table in parallel, writing all ones into the tag banks and zero
into the source table) and ``INGRESS_CLEAR_CYCLES`` (1024) at the top.
A core's spike port, configuration accesses and lookups start in the first
cycle after its clear. The top's mesh router, event inject, ingress lookup and
event delivery start in the first cycle after the top's clear, as does the ``clk`` side of the register port.
Mesh neighbors
are expected to share ``rst_n``.

A register access in flight during ``rst_n`` alone is lost on the ``clk``
side. If the ``reg_clk`` side is still holding its request, the ``clk`` side
captures it again after the reset and the clears, and runs it a second time.
The host sees one access, apart from the exception that the register map
gives for a committing high-word write.

Register-port reset
~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``reg_clk``. It must be held low for at least two
``reg_clk`` periods (80 ns). It clears the ``reg_clk`` side: ``reg_ack`` and
the request level fall, and the held request and held read data keep their
values. With the request level held low from assertion until at least two
``reg_clk`` edges after release, the ``clk`` side (two synchronizer stages at
10 ns) always sees the level fall. An access that the ``clk`` side has
captured completes without acknowledge, and the host's next access is
captured only after it. An access that the ``clk`` side has not yet captured
is lost.

Modes
~~~~~

=========  =====  =======  ===================  =========
Mode       clk    reg_clk  scan_en              test_mode
=========  =====  =======  ===================  =========
``func``   10 ns  40 ns    0                    0
``shift``  40 ns  40 ns    1, 0 for a capture   1
=========  =====  =======  ===================  =========
