Cluster top, first routed pass
==============================

The cluster top was taken from its floorplan to GDS with
``make final-pleione_er`` on the routed partition's final views (abstract,
slow, typical and fast timing models, and GDS). The flow builds the clock
tree, repairs timing after it at the slow and fast corners, adds antenna
diodes at the partition edges, routes up to TopMetal1, fills with plain filler
cells and merges the GDS with the partition's and the ingress table's. Three
layouts were made on one netlist (11,602 cells after synthesis). Layouts A and
B were stopped at the first check that failed, and layout C was judged by a
whole run of ``signoff run signoff/pleione_er.toml -j 8``. Between layouts,
``signoff run signoff/pleione_er.toml --only slack,electrical,clocks`` was
used.

The routed picture beside this record shows layout C, and
``make runs-picture-pleione_er`` makes it again.

Results
-------

The stage rows come from ``make stages-pleione_er``, which times each corner
in a session of its own with nominal wires (placement estimates after the
tree, global-route estimates after global routing, the flow's SPEF at the
end). The sign-off rows are sign-off's figures on its own extraction with
12% more wire capacitance at the slow corner and 12% less at the fast one.
Slack is in ns. Hold is the worst of the functional mode at the slow and fast
corners. Overflow is the total of the global router's congested gcell edges.

======== ============== ====== ===== ============= ======== ===== ==========================
Layout   Stage reached  WNS    TNS   Hold          Overflow DRC   Cell area (um2)
                                     slow / fast
======== ============== ====== ===== ============= ======== ===== ==========================
A        Clock tree     0.265  0.00  0.243 / 0.100 n/a      n/a   n/a
A        Global route   n/a    n/a   n/a           2,104    n/a   n/a
B        Global route   0.861  0.00  0.243 / 0.100 0        n/a   n/a
B        Sign-off       1.367  0.00  n/a / 0.051   n/a      n/a   n/a (slack, electrical and
                                                                  clocks only)
C        Clock tree     0.969  0.00  0.236 / 0.100 n/a      n/a   n/a
C        Global route   1.174  0.00  0.244 / 0.095 0        n/a   n/a
C        Routed         1.276  0.00  0.229 / 0.095 n/a      0     n/a
C        Sign-off       1.534  0.00  0.237 / 0.088 n/a      0     275,303 (86.8% with macros)
======== ============== ====== ===== ============= ======== ===== ==========================

The detailed router ended with no violations in layouts B and C, and its
antenna check found none after repair. Sign-off's DRC found no marker
outside the black boxes, and its routing check counted no router violation.

Vertical channel
----------------

In layout A the global router overflowed on 2,104 gcell edges, nearly all of
them vertical and in the south channel between ``u_core2`` and ``u_core3``
(Metal2 1,552, Metal4 502, TopMetal1 41, Metal3 8 and Metal5 1). The nets
through the congested gcells were mostly the south mesh port's flits and the
mesh router's south input buffer (``u_mesh_router.g_input[2].u_buffer``),
whose registers the placer had spread down the channel's rows towards the
port. The floorplan now puts a soft keep-out over both vertical channels, so
the placer keeps the mesh router in the band while repair can still put the
links' repeaters in the channel. Overflow fell to zero and setup at global
route became 0.861 ns.

Scan ports and slew
-------------------

Layout B failed sign-off's electrical check::

    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[16], scan_in[17], scan_in[18], scan_in[19], scan_out[16] and 1 more

The flow buffers the ports before global placement, when the top's own scan
ports had no loads yet, because their chains are stitched afterwards. The
stitch script now puts a buffer between each of ``scan_in[20:16]`` and
``scan_out[20:16]`` and its chain. The next run then failed on slew::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst remap4621/A2 2.734 ns (at most 2.507), _17426_/Y 2.733 ns (at most 2.507)

The net is a 460 um Metal5 wire from an ``sg13g2_a221oi_1``. It met the
limit on the flow's nominal wires and missed it on sign-off's slow-corner
capacitance. Repair now keeps 20% of slew and capacitance in hand
(``SLEW_MARGIN`` and ``CAP_MARGIN``), and layout C passed electrical with
19 of 19 items.

Clock tree
----------

``clk`` enters on the west edge at y = 1,168 um, runs along the band in the
strip below the ingress table to a root at (1,220, 1,319) um next to the
center, and branches there to two leaf drivers, one for ``u_core0`` and
``u_core2`` and one for ``u_core1`` and ``u_core3``, and to the top's own
tree. The tree builder takes the partitions' internal latency from the
clock-tree path arcs of their timing models (1.25 to 1.29 ns at the slow
corner and 0.51 to 0.54 ns at the fast one, for clock slews under 0.1 ns), so the top's registers are clocked
about that much after the partition pins. No hand balancing was needed.

The latencies below come from ``make stages-pleione_er`` on the final
database of layout C with the flow's SPEF.

================================= ================ ================
Figure                            Slow             Fast
================================= ================ ================
Latency at ``u_core0/clk``        0.405 ns         0.200 ns
Latency at ``u_core1/clk``        0.415 ns         0.211 ns
Latency at ``u_core2/clk``        0.405 ns         0.201 ns
Latency at ``u_core3/clk``        0.415 ns         0.211 ns
Top's ``clk`` registers and macro 1.432 to 1.705 ns 0.632 to 0.739 ns
Top's ``reg_clk`` registers       0.416 to 0.425 ns 0.181 to 0.186 ns
================================= ================ ================

Every partition pin is reached within 0.42 ns, against the specification's
2.0 ns. Sign-off's clocks check passed with a clock latency of 1.621 ns, a
skew of 0.127 ns, a port skew of 0.031 ns and a clock slew of 56 ps. The
``reg_clk`` tree has 14 buffers between x = 185 um and 489 um at the west end.
``scan_en`` reaches its 2,647 loads through 482 buffers in at most 13 levels.

Antennas
--------

Before global routing the flow puts an ``sg13g2_antennanp`` beside each
partition input pin (304), beside each top gate that a partition output
drives (816) and beside each gate that an input port drives (253), 1,373 in
all. The stricter antenna deck that counts only diodes as protection was run
by hand with KLayout on the merged GDS of layout C, flat over the partitions.
It took 20 minutes and reported no marker. The deck was not seen to fail on a
bad input here.

Runtimes
--------

On 4 threads the flow from the floorplan to the merged GDS takes about
2.5 minutes. The clock tree with its repair takes 20 s, global routing 7 s,
detailed routing 8 s and the GDS merge 12 s. The stage reports take about a
minute. The slack, electrical and clocks run takes 2 minutes, and the whole
sign-off run took 25 minutes, most of it in DRC (1,501 s).

Sign-off verdict
----------------

The whole run on layout C ended in ``SIGNOFF FAIL`` with 28 checks passed,
among them placement, grid, antenna, routing, drc, lvs, ir, slack, clocks,
electrical, power and levels (the partition's run had passed).

=========== ================================================================
Check       Cause
=========== ================================================================
crossings   ``87 crossings with no [[crossing]] entry``: the register port's
            synchronizers, the two reset synchronizers and the held request
            and read data. The top's sign-off configuration lists no
            crossing yet. This is not a fault of the layout.
record      ``runs/signoff.csv has no row for pleione_er``. The run was not
            made with ``--record``.
mutants     Open, 23 of 30 caught (77%, bar 85%), on the pending list. This
            does not depend on the layout.
=========== ================================================================

What was not checked
--------------------

- Sign-off checks no density (``note: density was not checked``), and the flow
  inserts no metal fill.
- Sign-off's DRC and LVS take the partitions and the ingress table as black
  boxes. The partitions passed their own run.
- The top is timed by the partitions' timing models. Flat timing across the
  levels, and with it the insertion delay to the partitions' registers, was
  not measured. From the figures above it is about 0.42 ns plus the
  partition's own 1.33 ns at the slow corner.
- The stage figures rest on nominal wires and the flow's own SPEF. Only the
  sign-off rows use sign-off's extraction.
- The die's bottom and top rows start at the die edge, so the Metal1 rails
  and the cells' layers there reach up to 0.63 um beyond the die outline. The
  abutting neuron arrays may see these shapes.
- The SRAM's ``A_BIST_CLK`` pin has no clock arrival and was left out of the
  latency figures.
