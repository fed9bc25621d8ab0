Trial placement
===============

Both levels were placed on the designed floorplan from a synthesis that maps
scan flops, to check the outline and the RTL's long paths before the first
full pass. The target was placed slack within 0.5 ns of the period at the slow
corner, with scan flops, clock gates, 5% OCV and uncertainty.

Core router
-----------

The trial outline takes the cell area of the synthesis at
``EVENT_QUEUE_DEPTH`` = 48 with every flop counted at its scan twin's area
(323,395 um2), adds 8%, and sizes the core for 52% with the three macros:
(349,266 + 393,385) um2 / 0.52 gives a core of 1,297.9 x 1,107.5 um
(``make outline-core_router``). Placement gave 51.7% utilization.

The first placement missed by 0.648 ns. Its worst paths ended at the 32-bit
event counters of the configuration unit, fed straight from the array ports:

================================================  ========  ======
Path                                              Levels    Slack
================================================  ========  ======
``array_spike_valid`` to ``spike_count[31]``      22        -0.65
``array_syn_ready`` to ``word_count[31]``         21        -0.59
================================================  ========  ======

The port budget leaves 4.5 ns for logic behind an array input, and a 32-bit
increment enabled by the port took all of it. The counters now count a
registered copy of each event, and a read adds the event still in flight, so
the value that the host reads is unchanged (commit 535db32). The next
placement met timing with 1.79 ns to spare, and the CI run at commit 4b8a8ee
gave 1.73 ns (``check: setup at the slow corner, WNS 1.732 ns, TNS 0.000
ns``). Hold before the clock tree and repair was -0.267 ns at the fast corner,
at the memories' inputs, which the flow repairs after the tree.

Cluster top
-----------

The top was placed on stand-in partition views written from the partition's
placed database. The die is 2,685.0 x 2,680.2 um, with a vertical channel of
40.0 um and a band of 420.0 um.

==========  ========  ========  ========
Run         WNS       TNS       Hold
==========  ========  ========  ========
First       -0.585    n/a       n/a
Second      +0.068    n/a       n/a
9691370     -0.288    -0.631    -0.498
==========  ========  ========  ========

The runs differ in their RTL, which changed between them. The worst paths of
the last run end at the input FIFO counts of the mesh router, after the route,
allocation and pop of one input (29 levels, 9.64 ns), with one weak
``nand3_1`` driving a long wire for 1.43 ns. They are within the 0.5 ns of
the target, and timing repair after the tree is expected to recover them. The
hold misses lie at the ingress table's data inputs, as the specification
expects of the memories' 1 ns of hold.

Not checked
-----------

The top's partition views carry no clock latency, since they come from a
placed partition without a tree. IR drop was not analysed at placement.
