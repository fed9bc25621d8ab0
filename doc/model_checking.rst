Model checking
==============

The credit links of the cluster and the allocation pipeline of the mesh
router are checked with two Murphi models before their RTL is written. The
message model (``model/links.m``) moves events, tags, flits and credits as
messages between the units, and any message that a unit does not expect is
an error. The pipeline model (``model/mesh_router.m``) steps the mesh router
one clock cycle at a time, with exactly the registers and request rules of
the interface specification (Pleione-ER interface, Mesh router). Both are
checked with rumur at the smallest size at which requests collide.

Running the models
------------------

``make model`` runs every configuration below and stops with an error if
any of them gives an unexpected result. It installs nothing. You need the
Debian package ``rumur`` (``apt-get install -y rumur``), and the target fails
with a message if the ``rumur`` command is missing. Each run generates a
verifier in ``build/model/``, compiles it with ``cc -O2 -mcx16`` and runs it
on 4 threads with a limit of 300 seconds. A run that times out, fails to
build or ends with a result other than the expected one fails. The run does
not go into CI.

To run a subset, name the runs, for example
``make model MODEL_RUNS="links mesh_router_rate"``. Each run leaves its model
copy, verifier and log (with the error trace, if any) in ``build/model/``,
and ``build/model/summary.txt`` holds one line per run.

A run is a copy of its model with some constants changed. Some runs are
expected to pass. The others take out a rule of the specification or seed a
fault, and must fail with a named message, which shows that each check can
fire.

Message model
-------------

The message model holds the core side of each core (the array, its pending
spike, its event credits, the tag queue and the synapse word), the event and
tag links with their messages in flight, event inject with its round-robin
pointer, the local delivery FIFO, the ingress delivery FIFO, the delivery
register with its alternating priority, and each core's tag credits at the
top. Where the mesh is modelled it adds the mesh router's local input, the
east output with its credit counter and connected bit, a north output that is
never connected, a partner router joined by credit links in both directions,
the east input, the ingress FIFO and the ingress lookup.

An event carries no content until the top reads it. Its kind (own core, all
cores, a remote cluster, off the mesh) is chosen when it reaches the top's
event FIFO, and an ingress mask is chosen at the lookup. Every table content
is therefore covered. The array can raise a spike at any time and hold it
until it is taken. With the array's rule it can take a waiting word at any
time. Without the rule it takes a word only while it has no spike waiting.
The host can toggle the east connected bit at any time.

==============================  ======================  =======================================
Size                            Value                   Specification's value
==============================  ======================  =======================================
Cores                           2 (1 with the mesh)     4
Event link credits              1                       ``EVENT_LINK_CREDITS`` (4)
Tag queue and tag credits       1                       ``EVENT_QUEUE_DEPTH`` (48)
Delivery FIFOs                  1                       ``DELIVERY_FIFO_DEPTH`` (6)
Mesh local input                1                       ``MESH_BUFFER_DEPTH`` (5)
East link (to the partner)      2                       ``MESH_BUFFER_DEPTH`` (5)
West link (from the partner)    1                       ``MESH_BUFFER_DEPTH`` (5)
Ingress FIFO                    1                       ``INGRESS_FIFO_DEPTH`` (4)
==============================  ======================  =======================================

The checks are:

* **Ownership**: a message into a full buffer, a tag into a full tag queue and
  a credit returned to a full counter of a connected output are errors.
* **Credit conservation**: on every event and tag link, the counter plus the
  messages in flight plus the receiver's entries equals the depth. On the east
  link, while it is connected, the counter plus flits in flight plus flits in
  the partner's buffer plus credits in flight equals the depth.
* **Data**: a tracked event reaches exactly the cores of its mask, once each,
  or leaves once on the mesh, or is dropped. It is never lost or duplicated in
  any state.
* **Order**: a second tracked event from the same source never reaches a core,
  or the partner, ahead of the first.
* **Deadlock freedom**: the sources (arrays, partner, abstract mesh and host)
  may stop at any point, and from then on every state that still holds a
  message must be able to move. Because nothing new enters once the sources
  stop, no state can loop without draining.

Up to two events are tracked at a time (data independence). Only core 0 and
the mesh start tracked events. The model treats the two cores alike, so core
0 stands for either one.

Pipeline model
--------------

The pipeline model has the five ports and three active inputs (north, east and
west), each with an input FIFO of 2 flits, which compete for the south output.
The south output is connected, and its credit counter, credit input register,
output register and round-robin pointer follow the interface specification.
Its partner has a 2-flit buffer and frees a slot and returns its credit at
any later cycle. The local output has its own pointer and writes the winner
into an ingress FIFO of 2 entries at the end of the grant cycle. The ingress
lookup pops at any cycle. North, east and west outputs are not connected, so
heads routed there are dropped. Offsets are 2-bit signed values. Each input
sends a small set of flits: north sends flits to the south (dy -1) and to the
local output, east sends flits to the south (dy -2) and to the north, and west
sends flits to the south, to the local output and to the east with dy -1,
which must still go east first.

The checks are, in every cycle:

* a tracked flit is in exactly one buffer or register, reaches its output
  once, and arrives with the offsets that its hop gives;
* a second tracked flit from the same input to the same output never leaves
  ahead of the first;
* no write into a full input buffer, partner buffer or ingress FIFO, and no
  credit returned to a full counter;
* the south counter plus the output register, the credit input register, the
  partner's buffer and the credit in flight equals the depth;
* a tracked head is passed over at most twice (one less than the number of
  competing inputs) before it is granted;
* in the saturated run (every input always offers a south flit, the partner
  pops each flit as soon as it is visible and returns its credit at once), the
  south output register holds a flit in every cycle after the first 3.

Two cover properties must be reached: all three inputs requesting the south
output with credit available, and a tracked head passed over twice.

Runs
----

The figures come from one ``make model`` at the commit that added this page
(rumur 2025.02.02, 4 threads).

================================  =================================================  ============================================  ==========  ======
Run                               Settings                                           Result                                        States      Time
================================  =================================================  ============================================  ==========  ======
links                             two cores, abstract mesh, drain                    pass                                          1,843,200   13 s
links_tracked                     two cores, abstract mesh, tracking                 pass                                          8,155,520   161 s
links_mesh                        one core, mesh and partner, drain                  pass                                          1,382,400   9 s
links_mesh_tracked                one core, mesh and partner, tracking               pass                                          8,347,008   146 s
links_no_array_rule               ``ARRAY_RULE=false``                               deadlock, as expected                         1,340,758   10 s
links_mesh_no_array_rule          mesh, ``ARRAY_RULE=false``                         deadlock, as expected                         301,003     2 s
links_ignore_credits              mesh, credits ignored while disconnected           east credit conservation fails, as expected   411         0 s
links_fault_broadcast             delivery forgets the rest of a broadcast           tracked event lost, as expected               1,885       0 s
links_fault_reorder               east link passes the newer flit first              order fails, as expected                      3,116       1 s
mesh_router                       depth 2, three inputs                              pass                                          785,140     132 s
mesh_router_rate                  depth 5, saturated                                 pass                                          10          0 s
mesh_router_rate_depth4           depth 4, saturated                                 one idle cycle in five, as expected           6           0 s
mesh_router_fault_pointer         pointer stays on the winner                        starvation bound fails, as expected           514,418     59 s
mesh_router_fault_order           arrival written ahead of the head                  order fails, as expected                      19,716      1 s
mesh_router_fault_local_register  local grant passes an output register              ingress FIFO overflow, as expected            184,272     9 s
mesh_router_fault_counter         counter ignores grants                             south credit conservation fails, as expected  222         0 s
================================  =================================================  ============================================  ==========  ======

The whole target takes about 9 minutes. A tracked run and its untracked run
check the same safety properties. Tracking was split off from the deadlock
check because the two together exceed the five-minute limit.

What the models leave out
-------------------------

* Queue depths are 1 or 2, not the specification's sizes. Deeper queues delay
  a hang but cannot remove one, and the rules that the models check do not
  depend on the depth, except for the rate, which the saturated run checks at
  depth 5.
* In the message model the spike FIFO, the source lookup and the event queue
  act as one stage, each spike makes one event, and each tag makes one
  synapse word. The two-event room rule of the source lookup, the lookup
  pipeline, the skid buffer and tags that make no word are left to the
  testbench.
* The event and tag links return a credit in the same step as the pop, so
  credits in flight on those links are not modelled. The mesh links carry
  their credits as messages.
* The message model is untimed. Cycle timing is in the pipeline model, for the
  mesh router only. Event inject, the ingress lookup and event delivery are
  not modelled cycle by cycle.
* The four cores and the whole 2x2 mesh are not modelled together. The
  cluster runs have two cores and an abstract mesh, which takes every flit and
  sends broadcasts. The mesh runs have one core and one partner router, which
  drains its buffer and sends flits under its own credits, as this cluster is
  shown to do. Deadlock freedom across four clusters rests on that argument and
  on dimension-order routing.
* The pipeline model's upstream routers send whenever the input FIFO has a
  free entry. That is faster than any real neighbor, so it covers every legal
  one, but the input side's credit output register is not checked. The same
  register timing is checked on the south output, where the partner is the
  mirror image of an input.
* ``DROP_COUNT`` and the flit counters, register accesses, resets, the
  ingress table's configuration wait and the table clears are not modelled.
* A spurious credit pulse on a disconnected port that has a live neighbor is
  not modelled. An edge port ties its credit input to 0.

Decisions and findings
----------------------

* **Local output without a register.** The first version of the pipeline
  model put an output register on the local output, as on the mesh outputs.
  The request rule (ingress FIFO count below its depth) then admits one flit
  too many, because the count does not include the flit in that register. The
  interface specification writes the winner straight into the ingress FIFO at
  the end of the grant cycle. If a register is ever added there, the request
  must count it. The fault run ``mesh_router_fault_local_register`` keeps the
  counterexample, and the directed test ``model_ingress_full`` covers it.
* **Credits counted while disconnected.** With the earlier rule (credit input
  ignored while disconnected), one disconnect and reconnect with a credit
  outstanding loses that credit for good. Counting every credit keeps the
  east link conserved through any sequence of disconnects and reconnects. The
  counter never reaches saturation with a neighbor that follows the protocol.
  Saturation only guards a port whose credit input pulses without flits, so
  the model treats a credit to a full counter as an error only while the
  output is connected.
* **Disconnect is not a drain.** Flits already in the output register or on
  the link still reach the neighbor after the connected bit falls, and later
  flits for that output are dropped at once. The neighbor's order of the flits
  it does receive is kept. A host that wants no flit dropped must stop the
  traffic before it disconnects the port.
* **The array's rule is needed.** Without it the message model hangs at the
  smallest queues, through a core's own local events and through broadcasts
  from the mesh. The hang is: both arrays hold a spike and hold ``syn_ready``
  low, each core has a word waiting and a full tag queue, the delivery register
  holds a broadcast for both cores, the local delivery FIFO is full and each
  core's next event waits for an event credit. With the rule no state hangs.
* **Broadcasts hold the delivery register.** A broadcast waits in the delivery
  register until every core in its mask has taken it, so a core without tag
  credits also delays the tags for the other cores. This cannot hang the
  cluster under the array's rule, but it couples the cores' latencies.
* **Order.** Tags from one source reach each core in event order, and flits
  from one input leave each output in arrival order. There is no order between
  different sources, between a core's local and remote events, or between the
  ingress and local sources of delivery.
* **Round robin.** A head that requests an output is passed over at most once
  for each other input that requests it, so at most twice with three inputs.
  The request rule is common to every input that wants an output, so a credit
  gap does not change the bound.
* **Buffer depth and rate.** With ``MESH_BUFFER_DEPTH`` equal to the five-cycle
  round trip, the saturated run has a flit in the south output register in
  every cycle. At depth 4 it is empty once in every five cycles.

Directed tests
--------------

Each counterexample that shows a design hazard is written as a directed case
for the testbench's ``model`` run.

==============================================  ======================================  ==================================================
Case                                            From                                    What it checks
==============================================  ======================================  ==================================================
``tests/cases/model_ingress_full.txt``          ``mesh_router_fault_local_register``    No flit lost at the local output while the ingress
                                                                                        FIFO is full
``tests/cases/model_disconnect_credits.txt``    ``links_ignore_credits``                A credit returned while disconnected is kept
``tests/cases/model_array_rule.txt``            ``links_no_array_rule``                 No hang while ``spike_ready`` is low and the array
                                                                                        still takes words
``tests/cases/model_link_rate.txt``             ``mesh_router_rate_depth4``             One flit per cycle through a link
==============================================  ======================================  ==================================================

Known gaps
----------

The runs that are expected to fail trip these checks: deadlock, east and
south credit conservation, loss of a tracked event in the message model, order
in both models, the round-robin bound, the ingress FIFO overflow and the rate.
No seeded fault reaches the others, so they have not been seen to fail:

* in the pipeline model, the loss and duplication invariant, a write into a
  full input buffer or into the partner's buffer, a credit returned to a full
  counter, and the checks of a tracked flit's offsets and output;
* in the message model, a message into a full buffer, a tag into a full tag
  queue, a credit returned to a full event, tag or east counter, a tag
  delivered outside its mask or twice, and an event overtaken before the top.

The saturated rate run checks one output fed by three inputs. It does not
check the rate of a link whose partner returns credits late.
