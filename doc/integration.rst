Pleione-ER integration notes
============================

The cluster is delivered as a hard block with its GDS, netlist, LEF abstract,
Liberty timing models at the slow, typical and fast corners, SPEF and SDC by
mode. This page lists what the chip around it must do.

Neuron arrays
-------------

Each core's neuron array abuts the cluster on the north edge (cores 0 and 1)
or the south edge (cores 2 and 3). Its ports pass through the top with port
buffers only and are registered inside the partition, so the array sees a
3.5 ns budget on each side of the clock edge.

The array must accept every synapse word within a bounded time whatever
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
them. Each side has 4.0 ns of the 10 ns cycle, so the inter-cluster wire and
repeaters must fit in the remaining 1.7 ns after uncertainty. Neighbors must
share ``rst_n`` and ``clk``. A mesh port at the chip's edge is tied off with
``mesh_D_in_valid`` and ``mesh_D_out_credit`` at 0, and its bit in
``MESH_CONNECT`` is left at 0 so that flits routed off the mesh are dropped and
counted.

Register port
-------------

The host drives the four-phase port on ``reg_clk`` and must wait for
``reg_ack`` at 0 before it raises ``reg_req`` again. After a core-domain
reset, ``STATUS`` bit 1 of each core reads 1 and the tables read empty: the
host must reload them. ``reg_rst_n`` must be held low for at least 80 ns and
``rst_n`` for at least 20 ns.

Power grid
----------

The partitions carry their own grid on Metal1, Metal5 and TopMetal1, with
their supply pins on TopMetal1. The top routes up to TopMetal1. TopMetal2 is
left to the chip grid, whose straps run east-west over the whole cluster at
the chip's pitch and must join the top's and the partitions' TopMetal1 straps
through vias. Those straps are the cluster's supply pins. The static IR drop
limit of 3% per rail is shared, 1.5% inside a partition and 1.5% at the top, so
the chip grid must feed each strap so that the drop at the cluster's TopMetal2
is negligible against that.

Clock
-----

``clk`` enters on the west edge at the band. The insertion delay from that pin
to every register and SRAM clock pin is at most 5.1 ns at the slow corner.
Port budgets count from the mean clock arrival at the registers, so the chip's
clock tree must deliver ``clk`` to the mesh neighbors and the arrays with the
insertion delay given in the timing model.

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
