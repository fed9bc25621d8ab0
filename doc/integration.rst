Pleione-ER integration notes
============================

The cluster is a hard block of 2,699.44 x 2,695.32 um that holds four placed
copies of the partition ``core_router`` around a central cross of top logic.
It is delivered with its GDS, netlist, SPEF and SDC by mode from the top's
final run, with its abstract and timing models. This page lists what the chip
around it must do, and where its pins, memories, clocks and supplies are.

The cluster comes in two speed grades, ``clk`` at 10 ns (100 MHz) and at 8 ns
(125 MHz), from the same layout and views; only the constraints differ.
Release 5.0, the current one, lays both levels out anew. It lets a
configuration access take a tag bank within three unstalled cycles, so that a
core whose array takes words in only part of the cycles is no longer reported
as stuck. Its pins and register map are those of release 4.0, so a chip built
for either grade takes release 5.0 in its place (Masks of release 5.0). Every
figure below names the run that made it. "Own checks" is the own-check stage
of the clean ``make signoff`` of release 2.0 (run record "Release 2.0, the
125 MHz grade"), and "risks" is the run recorded in "Risks measured on the
final layout", on release 1.0.

Neuron arrays
-------------

Each core's neuron array abuts the cluster on the north edge (cores 0 and 1)
or the south edge (cores 2 and 3). Its ports pass through the top with port
buffers only and are registered inside the partition, so the array sees a
3.5 ns budget on each side of the clock edge.

The array must accept every synapse word within 1,000 cycles whatever
``arrayC_spike_ready`` is doing. An array that holds ``arrayC_syn_ready`` low
while it waits for a spike to be accepted closes a loop through the event
queue, the event link, the mesh, the tag link and the tag queue of this or
another cluster, and the mesh can then deadlock. Accepting synapse words
while ``spike_ready`` is low is always safe.

``arrayC_syn_ready`` is used in the cycle in which it is driven: a word is
taken in each cycle in which ``arrayC_syn_valid`` and ``arrayC_syn_ready``
are both 1. An array model that treats ready as registered, one cycle late,
will not match the design.

Mesh links
----------

Mesh neighbors are joined port to port, ``mesh_e_out_*`` of one cluster to
``mesh_w_in_*`` of its east neighbor and so on, with no register between
them. Each side has 4.0 ns of the cycle whatever the grade. At 100 MHz the
inter-cluster wire and repeaters fit in the remaining 1.7 ns after
uncertainty. At 125 MHz the two budgets fill the 8 ns cycle, so the wire must
fit in what the clusters leave of their budgets. The slowest mesh output uses
2.58 ns of its 4.0 ns at the slow corner (``pleione_er_125`` sign-off timing
run, output setup slack 1.419 ns), and the timing models give each port's
own figure. Neighbors must
share ``rst_n`` and ``clk``. A mesh port at the chip's edge is tied off with
``mesh_D_in_valid`` and ``mesh_D_out_credit`` at 0, and its bit in
``MESH_CONNECT`` is left at 0 so that flits routed off the mesh are dropped and
counted.

The east and west ports sit mid-edge on Metal3 at a pitch of 1.26 um. The
north and south ports sit at the ends of the vertical channel on Metal2 and
Metal4 alternately, at a pitch of 0.48 um, so a mesh wire that leaves them on
one layer must change layer before it spreads out.

Register port
-------------

The host drives the four-phase port on ``reg_clk`` and must wait for
``reg_ack`` at 0 before it raises ``reg_req`` again. After a core-domain
reset, ``STATUS`` bit 1 of each core reads 1 and the tables read empty: the
host must reload them. Write 1 to bits 1 and 0 first, then write the tables,
then read ``STATUS``. If bit 1 reads 1 again, another reset came in between,
so start over. After ``reg_rst_n``, write again both words of a row whose
write was not acknowledged, the low word first.

Stopped cores and the fence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core whose array stops taking synapse words (a defective array, or one that
the chip holds in reset) soon stops every delivery of the cluster, and through
the mesh credits the traffic between clusters. You find it by its
``WORD_COUNT``, which no longer moves, and by reading one word of each core's
tag table (0x000 to 0x7FF of its window). The stopped core's read times out
after 4,096 ``clk`` cycles, returns 0 and sets ``TOP_STATUS`` bit 1, while the
others return data. Read a tag-table word rather than a source row, because a
stopped array does not hold up the source table.

To fence the core, clear its bit in ``CORE_ENABLE`` (0x4805) and write 1 to
``TOP_STATUS`` bit 1. ``FENCE_DROPS`` (0x4806) tells you how many tags and
events the fence has dropped. The other three cores then run at their full
rate. Once the array takes words again, set the bit, and the core receives
and sends from the cycle after the write. ``reg_rst_n`` leaves the fence as it
is, and ``rst_n`` enables every core.

After a time-out the core owes the acknowledge of the timed-out access until
its lookup stall ends. While it owes it, a table access to the fenced core
completes at once, reads 0 and changes nothing, and any other access to the
core (``STATUS`` and the counters included) waits for that acknowledge and
times out again if it does not come. Once the acknowledge has arrived, every
access is served by the core. In release 2.1 every table access to a fenced
core completes at once, so its tables cannot be written there.

Reloading a fenced core's tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.2 you can reload a core's tables while it is fenced and then
return it. A fenced core goes on sending the synapse words of the tags that it
already holds, so you must let it drain first:

1. Clear its bit in ``CORE_ENABLE`` and write 1 to ``TOP_STATUS`` bit 1.
2. Read its ``TAG_COUNT`` (0xA03) and ``WORD_COUNT`` (0xA04) twice, more than
   1,000 ``clk`` cycles apart (10 us at 100 MHz), until both are unchanged
   between the two reads.
3. Write its source and tag tables, and read them back.
4. Check that ``TOP_STATUS`` bit 1 is still 0 and that every word read back
   equals what you wrote, then set its bit in ``CORE_ENABLE``. Its first
   delivery uses the new tables.

A core whose array is still stopped also leaves both counts unchanged, so
step 2 alone does not tell a drained core from a stopped one. Such a core
shows itself in step 2 or 3 by a time-out, or by table reads of 0 while it
owes an acknowledge, and must stay fenced. The interface specification (Core
fence) gives the outcome of each access in every state.

Placement and pin order
-----------------------

The partition is drawn as ``u_core0``, with north its array side. The top
places the four copies with every link corner toward the center:

============  ===========  =========================
Instance      Orientation  Lower-left corner (um)
============  ===========  =========================
``u_core0``   R0           (15.00, 1,557.66)
``u_core1``   MY           (1,369.72, 1,557.66)
``u_core2``   MX           (15.00, 15.00)
``u_core3``   R180         (1,369.72, 15.00)
============  ===========  =========================

Every shape of the cluster, the partitions' and memories' included, lies
inside its outline on every layer, and the abstract's outline equals the GDS's
extent (``make handoff``, run record "Release 2.0, the 125 MHz grade"). An array can
abut the north or south edge with its own shapes drawn up to its edge:

=====  =====================================================================
Edge   What reaches the edge, and the nearest other shape
=====  =====================================================================
North  Only the signal pins on Metal2 and Metal4 and their wires. The
       outermost row holds no cell, rail or supply via. The nearest other
       shape is a Metal2 wire 0.455 um inside, and cell layers and Metal1
       start 3.74 um inside.
South  As north. The nearest other shape is a Metal2 wire 0.320 um inside,
       and cell layers and Metal1 start 3.39 um inside.
West   The pins of ``clk``, the register port, the test ports and the west
       mesh port on Metal3, the Metal1 rails with their pin shapes, and the
       TopMetal2 supply straps. NWell stays 0.24 um inside.
East   The east mesh pins on Metal3. NWell stays 0.16 um inside, and the
       rails and TopMetal2 straps end 0.40 um inside.
=====  =====================================================================

The hand-off check fails if a shape that does not touch the north or south
edge lies closer to it than 0.21 um, the spacing of Metal2 to Metal5, so such
a shape is always far enough from an array's shape at the abutment. The rule is given in the
specification (Floorplan, Edges).

The tables below are generated from the final layouts, so they hold every
pin. ``make pin-order`` writes them again from the current build and fails
when a committed table differs from the fresh one, and ``make
pin-order-update`` replaces them. ``make pin-order-bad`` shows the comparison
failing on a copy in which the first pin of one bus is moved by one site.

Partition pins
~~~~~~~~~~~~~~

.. include:: pins_core_router.rst

Cluster pins
~~~~~~~~~~~~

These tables are read from the top's final DEF. ``make handoff-pins-1.1``
compares the cluster's hand-off abstract, and the partition's abstract, with
the tables of release 1.1: every signal pin and the 148 TopMetal2 supply pin
shapes are unchanged in every release from 2.0 to 3.0.

.. include:: pins_pleione_er.rst

Bank mapping
------------

Each core's tag table of 1,024 buckets is split over two 512x64 banks, and
its source table is one 256x64 macro. The top holds the 1024x32 ingress
table. The instance names below are those of the final netlists. In the
cluster netlist each core's macros sit under ``u_coreC``.

=======================  ====================================  ==================================  ====================  =================================
Table                    Instance                              Macro                               Place (um), in the    Contents
                                                                                                   partition or cluster
=======================  ====================================  ==================================  ====================  =================================
Tag bank 0               ``u_tag_lookup.g_bank[0].u_bank``     RM_IHPSG13_1P_512x64_c2_bm_bist     (4.80, 927.54) R0,    Even buckets, row b[9:1]
                         ``.u_macro``                                                              pins south
Tag bank 1               ``u_tag_lookup.g_bank[1].u_bank``     RM_IHPSG13_1P_512x64_c2_bm_bist     (4.80, 524.52) MX,    Odd buckets, row b[9:1]
                         ``.u_macro``                                                              pins north
Source table             ``u_source_lookup.u_table.u_macro``   RM_IHPSG13_1P_256x64_c2_bm_bist     (4.80, 401.96) R0,    Row n for neuron n
                                                                                                   pins south
Ingress table (top)      ``u_ingress_lookup.u_table.u_macro``  RM_IHPSG13_1P_1024x32_c2_bm_bist    (573.12, 1,216.20)    Row tag[10:1]
                                                                                                   R0, pins south
=======================  ====================================  ==================================  ====================  =================================

Bucket b of a core lives in bank b[0] at row b[9:1], and the lookup reads
buckets h to h+3 of the tag's home bucket h, so it alternates banks from one
cycle to the next (specification, Tag table on two banks). The bucket word is
stored whole in one 64-bit row:

==========  ==============  ===============  =============
Macro bits  Entry           Field            Entry bits
==========  ==============  ===============  =============
62:52       2               Tag              20:10
51:44       2               Neuron           9:2
43:42       2               Synapse type     1:0
41:31       1               Tag              20:10
30:23       1               Neuron           9:2
22:21       1               Synapse type     1:0
20:10       0               Tag              20:10
9:2         0               Neuron           9:2
1:0         0               Synapse type     1:0
63          none            Spare            stored, not compared
==========  ==============  ===============  =============

An entry whose 21 bits are all 1 is empty, and the table clear after
``rst_n`` writes all ones into both banks. Each bank's read data register
(``u_tag_lookup.bank_read_data[b]``) sits beside the bank's pins and holds
bits 62:0 only. Bit 63 reaches the host through the configuration read
register (``u_tag_lookup.config_read_data[b]``) alone.

A source row holds fan-out entry 0 in bits 31:0 and entry 1 in bits 63:32.
An ingress row holds the 16-bit entry of the even tag in bits 15:0 and of the
odd tag in bits 31:16, and ``tag[0]`` selects the half. The core mask is the
low four bits of that half (bits 3:0 or 19:16). The formats of the fields and
the register words through which the host loads each table are given in the
interface specification (Pleione-ER interface, Tag bucket and synapse word,
Ingress word and Register map).

The macros' BIST port and their other test and timing pins are tied off by
the memory wrappers, and every bit has its own tie cell in the final netlists
(``build/core_router/final/core_router.v`` and
``build/pleione_er/final/pleione_er.v``, all four macro instances checked):

=================================================  =====  ===================================
Pins                                               Level  Tie
=================================================  =====  ===================================
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,     0      ``sg13g2_tielo``
``A_BIST_WEN``, ``A_BIST_REN``
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``     0      ``sg13g2_tielo``, one per bit
``A_BM`` (bit write mask)                          1      ``sg13g2_tiehi``, one per bit, so
                                                          every write stores the whole row
``A_DLY``                                          1      ``sg13g2_tiehi``
=================================================  =====  ===================================

The macros are on no scan chain and have no BIST access, so a memory test of
the cluster must write and read the tables through the register port.

Clock
-----

``clk`` enters on the west edge at the band (Metal3, 1,176.84 um from the
south-west corner) and runs along the band, on the ingress table's pin side,
to a root at the cluster center. From there it branches to the four partition
clock pins, which sit on each partition's link edge near the center, and to
the top's own gated groups. ``reg_clk`` enters about 10 um further north. Inside a
partition the clock pin feeds four root-level clock gates, and every register
and SRAM clock pin of the partition sits behind one of them.

The insertion delay from the ``clk`` pin to every register and SRAM clock pin
must be at most 5.1 ns at the slow corner, measured flat, with at most 2.0 ns
to a partition clock pin and 3.1 ns inside. The figures are from the own
checks of the clean ``make signoff`` of release 5.0, on sign-off's extraction
at the slow corner:

=========================  ===========================================  =======  ===========
Level                      Slow-corner insertion                        Limit    Run
=========================  ===========================================  =======  ===========
Cluster, flat              2.655 ns at most over 15,652 sinks, at the   5.1 ns   Own checks
                           ingress table's delayed capture registers
Top, to each partition     0.633 to 0.640 ns, read at the partition's   2.0 ns   Own checks
                           first clock loads
Partition, inside          1.668 ns in the flat run, 1.695 ns over      3.1 ns   Own checks
                           3,260 sinks for the partition alone, at a
                           tag bank's delayed capture registers
=========================  ===========================================  =======  ===========

Port budgets count from the mean clock arrival at the registers, so the
chip's clock tree must deliver ``clk`` to the mesh neighbors and the arrays
with the insertion delay given in the timing model. ``reg_clk`` is
asynchronous to ``clk`` and its insertion was not measured.

The resolved constraints name, for each clock, the register whose arrival is
nearest the mean at the slow corner, and count every port delay from it. The
tree is faster at the other corners, so the reference moves with the corner.
Read each port budget at a corner from that corner's mean, for example hold
at the ports with the fast model from the fast row. The figures come from
``make handoff`` on the release 5.0 layouts, one corner per session, with the
partitions' models of that corner. They hold at both grades, since the tree is
the same:

======  =================  ======================  =================  ======================
Corner  ``clk`` mean       ``clk`` reference       ``reg_clk`` mean   ``reg_clk`` reference
        register arrival   register's arrival      register arrival   register's arrival
======  =================  ======================  =================  ======================
Slow    1.809 ns           1.809 ns                0.416 ns           0.415 ns
Typ     1.126 ns           1.134 ns                0.259 ns           0.258 ns
Fast    0.734 ns           0.745 ns                0.167 ns           0.166 ns
======  =================  ======================  =================  ======================

The ``clk`` reference is
``u_mesh_router.g_input[1].u_buffer.storage[0][27]$_DFFE_PP_/CLK`` and the
``reg_clk`` reference ``u_reg_port.reg_rdata[29]$_DFFE_PP0P_/CLK``.
Release 5.0 builds a new tree, so its references and arrivals replace those of
release 4.0 (1.613, 1.001 and 0.657 ns for ``clk``). Take the new timing
models and constraints with the new layout.

The registers that capture a memory's output are clocked later than the
memory on purpose: 0.7 ns after the ingress table and 0.3 ns after each tag
bank (specification, Memory read skew). None of them is a port register, so
the port budgets and the reference above do not see this skew.

Hand-off views
--------------

``make handoff`` writes the views of the cluster into ``build/handoff/`` and
ends with the view check. It reads the final databases of both levels, so you
must build them first (``make r40-core_router r40-final``), and it never
rebuilds a layout.

======================  =========================================  ==========================
View                    Path under build/handoff/                  Command
======================  =========================================  ==========================
GDS                     gds/pleione_er.gds, with the partitions    ``make handoff-gds``
                        and memories merged, and its cell list
                        gds/pleione_er_cells.txt
Netlist                 netlist/pleione_er.v (top) and             ``make handoff-netlist``
                        netlist/core_router.v (partition)
Netlist with supplies   netlist/pleione_er_pg.v and                ``make handoff-netlist``
                        netlist/core_router_pg.v, for LVS
Abstract                lef/pleione_er.lef                         ``make handoff-lef``
Timing models           lib/pleione_er_slow.lib, _typ.lib and      ``make handoff-lib``
                        _fast.lib
Parasitics              spef/pleione_er_CORNER.spef (top) and      ``make handoff-spef``
                        spef/core_router_CORNER.spef (partition),
                        CORNER being slow, typ or fast
Constraints             sdc/pleione_er_func_100.sdc,               ``make handoff-sdc``
                        _func_125.sdc, _shift_100.sdc and
                        _shift_125.sdc
Port timing reference   sdc/reference_slow.txt, _typ.txt and       ``make handoff-sdc``
                        _fast.txt
View check              check/                                     ``make handoff-check``
======================  =========================================  ==========================

The top netlist instantiates ``core_router`` as ``u_core0`` to ``u_core3``, so
you read both netlist files, and the partition's SPEF once under each instance
(``read_spef -path u_core0`` and so on). The kit has one nominal set of
extraction rules, so the typical SPEF is the extraction itself, and the slow
and fast files scale its capacitance by 1.12 and 0.88, as sign-off does.

Timing models
~~~~~~~~~~~~~

The timing models are written from the flat routed cluster, one corner at a
time, with the functional constraints less their ``set_driving_cell`` lines
and with scan left free. Their setup and hold arcs at the inputs include the
5% on-chip variation derate of the cluster's constraints. Their delay arcs,
clock to output, do not, and you must apply the 5% cell-delay derate that the
chip applies to its own cells to get the cluster's own clock-to-output. This
is the usual split between a block's check and delay arcs and stays in later
releases. The models hold no ``set_max_delay`` bound, so the register port's
crossing bounds are timed only inside the cluster. They have no hold arc at
``rst_n`` and ``reg_rst_n``.

Constraints
~~~~~~~~~~~

The constraints are resolved copies of the cluster's own, one for each mode
and grade, with the mode's case analysis in place. The 100 MHz and 125 MHz
copies differ only in the ``clk`` period and in the crossing and reset bounds,
which follow it. Their port delays count from the clock arrival at one named
register pin, which exists in the netlist but not in the timing model. With
the model, count them from the clock port plus the mean register arrival at
the model's corner, which ``make handoff`` writes to sdc/reference_CORNER.txt.
Both register pins and the arrivals at each corner are given in the section
Clock.

Checks
~~~~~~

``make handoff-check`` times every port of each timing model and of the flat
routed cluster at that corner with the same constraints, and fails on a
difference over 50 ps. It also compares the ports of the netlist, the abstract
and the three models. Each constraint file is read back after it is written
and must give the source's slack.

``make handoff-outline`` checks every shape of the merged GDS, and of the
partition's own GDS, against its level's outline layer by layer, and the
abstract's outline against the GDS's extent, with the edge rule of the section
Placement and pin order. ``make handoff-pins-1.1`` compares both levels'
abstracts with the pin tables of release 1.1 (every signal pin and the 148
TopMetal2 supply pin shapes). ``make handoff`` also holds the partition cell of
the merged stream to the partition's own final GDS (its every layer, placed
four times), and lists the masks that differ from release 4.0.

``make handoff-check-bad``, ``handoff-pins-bad``, ``handoff-sdc-bad``,
``handoff-gds-bad``, ``handoff-outline-bad`` and ``handoff-pins-1.1-bad`` show
the checks failing on a moved arc, a missing pin, two edited constraint
copies, an unmerged partition, a copy of the GDS with shapes past the outline,
and a moved pin and supply strap. ``make handoff-partition-stream-bad`` shows
the partition check failing on a stream with the partition as routed, before
its spare groups, and on one with a partition placement deleted.
``make handoff-held-bad`` shows the view check failing where a port with arcs
is taken as held, as ``test_mode`` is. The run record Hand-off views gives the
figures of the first hand-off and what the views leave out, and the run record
"Release 2.1, the core fence ECO" those of release 2.1.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
released through two-stage synchronizers, ``rst_n`` on ``clk`` and
``reg_rst_n`` on ``reg_clk``. You can assert either reset alone or both
together. What each does alone is given in the interface specification
(Pleione-ER interface, Core-domain reset and Register-port reset), and the
testbench applies them alone and together at their minimum lengths
(Pleione-ER test plan, Runs).

=============  ============================  ============================================
Reset          Minimum low time              After release
=============  ============================  ============================================
``rst_n``      20 ns (two ``clk`` periods)   Table clears of 512 cycles in each core and
                                             1,024 at the top, during which the ports
                                             take nothing
``reg_rst_n``  80 ns (two ``reg_clk``        An access already taken on the ``clk`` side
               periods)                      completes without acknowledge, and the next
                                             request is taken after it
=============  ============================  ============================================

``clk`` must run for the release of ``rst_n`` and for the clears. Mesh
neighbors must share ``rst_n``. In the ``shift`` mode ``test_mode`` bypasses
both synchronizers.

Test
----

The cluster has 21 scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``,
all on the west edge. In the ``shift`` mode both clocks run at 40 ns with
``test_mode`` at 1, and ``scan_en`` is 1 while you shift and 0 for a capture
cycle. It must settle within 16 ns of the ``clk`` edge, as the other inputs
of that mode must. In the ``func`` mode both are 0.
``scan_en`` is also the test enable of every clock gate, so it opens them all
while you shift. The chains, from the scan chain check of the own checks of
the clean ``make signoff`` of release 5.0:

=============  ===========  ===========  ===============
Chains         Clock        Partition    Flops per chain
=============  ===========  ===========  ===============
4C to 4C+2     ``clk``      ``u_coreC``  815
4C+3           ``clk``      ``u_coreC``  812
16 to 18       ``clk``      top          653
19             ``clk``      top          652
20             ``reg_clk``  top          87
=============  ===========  ===========  ===============

C is 0 to 3, so chains 0 to 15 run through the partitions, one partition
chain each, and no chain crosses a partition boundary. Since release 3.0 the
fence's flops are stitched with the top's others, so chains 16 to 19 are
balanced. Each synchronizer's first stage sits directly ahead of its second
stage on its chain. The spare flops are on no chain.

Power grid
----------

The partitions carry their own grid on Metal1, Metal5 and TopMetal1, with
their supply pins on TopMetal1 straps that run north-south, 2.2 um wide at a
pitch of 75.6 um. The top routes signals up to TopMetal1 and draws its own
TopMetal1 straps at the same pitch, offset so that one VDD and VSS pair lies
in the vertical channel.

No signal of the cluster uses TopMetal2. The top draws the chip grid's
TopMetal2 straps over the whole cluster, east-west, 4.0 um wide with 33.8 um
between VDD and VSS and a pitch of 75.6 um (VDD centers at 10.0 + k x 75.6 um
from the south edge, VSS at 47.8 + k x 75.6 um, and three straps of 2.0 um at
the north and south edges), joined by vias to every
TopMetal1 strap of the top and the partitions. These straps are the cluster's
supply pins (``VDD`` and ``VSS``, listed with the cluster pins above), and the
chip grid must continue them at the east and west edges. The DEF also lists
the ends of the Metal1 rails on the west edge under the same pins. You only
need to connect on TopMetal2.

The static IR drop limit of 3% per rail is shared, 1.5% inside a partition and
1.5% at the top, so the chip grid must feed each strap so that the drop at the
cluster's TopMetal2 is negligible against that. Sign-off on the frozen outline
measured 0.026% in the partition and 0.112% at the top, with every supply pin
fed (run record "Frozen outline").

Fill and antennas
-----------------

The cluster's GDS holds filler cells in every free row site but no metal or
active fill, and the kit's density rules were not run on it. The chip's fill
step must fill the cluster and check density over it. Fill must leave the
partitions' grid straps and the memories' pin areas clear.

Each partition input, each top gate that a partition output drives and each
gate that a cluster input port drives has an antenna diode beside it, because
the partition abstract carries no antenna data. The cluster's GDS passes the
kit's antenna deck as edited to count only diodes joined on the checked layer
(``make own-antenna-strict``).

Masks of release 5.0
--------------------

Release 5.0 lays both levels out anew, so it is a full mask set of the cluster.
The hand-off's mask list (``make handoff``) compares the merged stream layer by
layer with the record of release 4.0 as delivered, and lists 21 of its 38
layers as changed, base layers included, with the partition cell changed on
19 of its 34. TopVia2 and TopMetal2, which hold only the supply shapes of
release 1.1 that the chip grid lands on, are unchanged. The outline, every
pin, the pin order and the partitions' places are those of release 4.0, which
sign-off's frozen check holds both levels to.

A chip that holds release 4.0 therefore takes release 5.0 with a new mask set
for the cluster, new timing models and constraints, and no change to its
floorplan, pins or supplies. The host software needs no change either: the
new rule only shortens a tag-bank access that waited on a stalled lookup. A
tag-bank read still completes three cycles after it takes its bank when the
next cycle is not stalled, and later by the stall otherwise (Pleione-ER
interface, Configuration bus timing).

Release 4.0 laid both levels out anew from the release 3.0 RTL with the
source-table wait bound and ``scan_en`` timed in the shift mode (run record
"Release 4.0, both levels laid out anew").

Release 3.0 laid the top out anew from the release 2.2 RTL on the release 2.1
partition, a full mask set of the top with the partition cell of release 2.1
(run record "Release 3.0, the top laid out anew").

Release 2.2 was a metal-only change of the release 2.1 layouts. Every cell
kept its master and place, and five spare cells of release 2.1 were wired in.
It changed Via1, Metal2, Via2, Metal3, Via3 and Metal4 alone, in the register
port's region, and was released at 100 MHz only (run record "Release 2.2,
table access through the fence").
