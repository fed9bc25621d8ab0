Risks measured on the final layout
==================================

The requirements name three risks of the floorplan: the 128 bits of tag bank
read data that must reach the compare while the macros block Metal1 to Metal4,
the four core links and the crossbar that meet in the central cross, and the
few root-level clock gates that each partition's tree hangs from. Each was
measured with ``make risks`` at commit 1e3cd1b, on four threads, in 11 s, and
again on release 2.0 (section Release 2.0).
The bad input of the gate check ran with ``make risk-root-gates-bad``.

The layouts are those of the frozen outline, the same files that the own
checks read (partition database of 02:54:04, top global route of 02:56:48,
final netlists and SPEF of 02:54 and 02:57 on 24 December). The partition's
read paths were timed with the slow extraction of a sign-off run on the
partition, ``build/signoff/core_router/parasitics/slow_1p08V_125C.spef``
(written 07:13:03 from the final DEF of 02:54), and with the final SDC of the
flow, which carries 5% OCV. The flat run read the flow's nominal extraction
scaled by 1.12, as the own checks do.

Tag bank read data
------------------

Both banks face the tag band, and their read data registers sit beside the
pins, so the read data never crosses a macro. The only wire inside a macro's
outline is the Metal2 access at each pin (0.2 um on the worst path, 15.8 um
over all 64 pins of a bank).

=============================  =======  ====  =========  ==================================  =============
Path (worst of its group)      Slack    Nets  Wire (um)  By layer (um)                       Over macros
=============================  =======  ====  =========  ==================================  =============
Bank 0 to its read register    2.332    4     377.7      Metal2 20.7, Metal3 20.0,           Metal2 0.2
                                                         Metal4 68.5, Metal5 268.5
Bank 0 register to the match   5.141    15    738.1      Metal2 242.3, Metal3 282.1,         none
register                                                 Metal4 213.8
Bank 1 to its read register    2.347    4     316.8      Metal2 5.2, Metal3 26.6,            Metal2 0.2
                                                         Metal4 63.8, Metal5 221.1
Bank 1 register to the match   5.117    15    851.2      Metal2 256.5, Metal3 368.3,         none
register                                                 Metal4 226.4
=============================  =======  ====  =========  ==================================  =============

Slack is in ns at the slow corner. Over all read data nets, bank 0's 64
output nets hold 4,855 um of wire and its 63 register outputs 4,037 um, and
bank 1's hold 4,689 um and 6,162 um, none of it over a macro.

The specification's budget leaves 2.8 ns of the cycle for the wire from a
tag bank's read data to its capture register (Pleione-ER specification, Timing
budgets), and 2.33 ns of it is left as slack. The macro's access time is
6.77 ns here with the late derate, and the output feeds the configuration
read register as well, so repair put a 236 ps buffer and 268 um of Metal5 on
it before the read register's enable mux:

.. code-block:: text

   1.034 ^ u_tag_lookup.g_bank[0].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   7.799 ^ u_tag_lookup.g_bank[0].u_bank.u_macro/A_DOUT[36] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   8.035 ^ max_cap3746/X (sg13g2_buf_2)
   8.253 ^ u_tag_lookup.bank_read_data[0][36]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   2.332   slack (MET)

Central cross
-------------

The cross is taken from the placed partitions: the band between the rows
(y 1,137.7 to 1,557.7 um), the north and south channels between the columns
(x 1,329.7 to 1,369.7 um) and, as the center, the band between the link pins
of ``u_core0`` and ``u_core1`` (x 1,009.9 to 1,689.5 um). The router's grid
holds the capacity and usage of every gcell (7.2 um) and layer, and usage
counts the flow's reserve on each layer and the tracks that supply straps and
vias block together with the wires. A gcell without wires therefore reads
about two thirds on Metal2 and half on Metal3 in most places, and 100% means
full, not overflow.
Gcells that touch a partition are left out. Those over the ingress table count
Metal5 alone, because the table blocks the layers below it.

==============  ======  ====================================  ============  ===========
Region          Gcells  Mean usage (Metal2, 3, 4, 5,          At 90% or     At 100%
                        TopMetal1)                            more
==============  ======  ====================================  ============  ===========
Band            18,486  76, 65, 36, 39, 57%                   2,226         773
Center          5,301   82, 74, 50, 52, 62%                   1,413         529
North channel   775     100, 54, 91, 25, 93%                  775           759
South channel   775     100, 54, 93, 25, 85%                  775           770
Ingress table   2,622   Metal5 55%, at most 82%               0             0
==============  ======  ====================================  ============  ===========

The global route ended without overflow. These lines are from its log:

.. code-block:: text

   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   Total           909036        179913           19.79%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (691.2, 1310.4) (720.0, 1339.2) um: 106% of what detailed routing can fill; 0.0% of the die is above 100%.

The channels are the tightest part of the cross. Metal2 is full in every gcell
of both, and Metal4 is at 91 to 93% on average. They carry the north and south
mesh links and a TopMetal1 supply pair with its vias, and this measurement
cannot tell the wires from the reserve and the vias. The center has 529 full
gcells, which the picture shows round the middle of the band.
The tightest area that the router reports lies over the ingress table, where
only Metal5 and TopMetal1 are free. Detailed routing of this layout ended with
no violations (run record "Frozen outline").

.. image:: cross_congestion.png
   :width: 480

The picture covers the die, one pixel per gcell. Gray is a partition, or the
edge of the ingress table. Other gcells are colored by their fullest layer of
Metal2 to Metal5 (Metal5 alone over the ingress table), from blue at 60% or
less through green and yellow to red at 100%. No gcell is over capacity, which
would show magenta.

Root clock gates
----------------

Every register and SRAM clock pin of a partition sits behind one of its four
root gates (3,254 sinks, the total of the partition). The table gives
``u_core0``. The other three partitions are within 2 ps of it.

=================  =========  ==========  =====  ============================  =====
Gate               To the     Gated       Sinks  Insertion at the sinks (ns),  Skew
                   gate (ns)  clock (ns)         earliest to latest, mean      (ns)
=================  =========  ==========  =====  ============================  =====
``u_tag_gate``     0.828      1.022       613    1.408 to 1.672, 1.638         0.264
``u_source_gate``  0.827      1.018       185    1.435 to 1.675, 1.635         0.240
``u_queue_gate``   0.696      0.878       2,192  1.533 to 1.628, 1.570         0.095
``u_config_gate``  0.828      0.980       264    1.562 to 1.599, 1.580         0.037
=================  =========  ==========  =====  ============================  =====

The longest insertion behind a root gate is 1.677 ns (``u_core3``), against
the specification's cap of 5.1 ns, and the skew over a whole partition is
0.267 ns. The earliest sinks of the tag and source gates are the macros'
clock pins, which the tree reaches about 0.2 ns ahead of the mean of the
flops.

With the cap set to 1.5 ns, ``make risk-root-gates-bad`` failed as it must,
with 16 lines such as ``FAIL u_core0/u_tag_gate insertion 1.672 ns is over
1.5 ns``.

Release 2.0
-----------

The three risks were measured again with ``make risks`` on the release 2.0
layouts (both levels built from commit d01cb5d), on four threads, first on a
working build and then on the clean build of the release sign-off, whose
output was identical line for line. The
partition's read paths were timed with the slow extraction of a sign-off run
on that partition layout and with the flow's final SDC at 8 ns,
so every slack below is at the 125 MHz grade, slow corner, ``func``. The root
gates were read flat with the flow's extraction scaled by 1.12, as before.

Tag bank read data, worst path of each group:

=============================  =======  ====  =========  ==================================  =============
Path (worst of its group)      Slack    Nets  Wire (um)  By layer (um)                       Over macros
=============================  =======  ====  =========  ==================================  =============
Bank 0 to its read register    0.561    4     347.9      Metal2 19.4, Metal3 18.3,           Metal2 0.1
                                                         Metal4 70.7, Metal5 239.4
Bank 0 register to the match   2.713    15    598.5      Metal2 185.9, Metal3 348.3,         none
register                                                 Metal4 64.3
Bank 1 to its read register    0.534    5     487.6      Metal2 38.2, Metal3 93.9,           Metal2 0.2
                                                         Metal4 66.7, Metal5 288.9
Bank 1 register to the match   2.391    15    1702.5     Metal2 179.3, Metal3 497.9,         none
register                                                 Metal4 900.0, Metal5 125.3
=============================  =======  ====  =========  ==================================  =============

The read data still never crosses a macro beyond the Metal2 access at each pin
(15.8 um over the 64 pins of each bank). At 8 ns the read holds 0.53 ns of
slack only because its capture registers are clocked later by design (run
record "Release 2.0, the 125 MHz grade", Memory reads); the compare, one
cycle later, keeps 2.4 ns.

Central cross, from the top's global route:

==============  ======  ====================================  ============  ===========
Region          Gcells  Mean usage (Metal2, 3, 4, 5,          At 90% or     At 100%
                        TopMetal1)                            more
==============  ======  ====================================  ============  ===========
Band            18,486  76, 64, 36, 40, 57%                   2,276         716
Center          5,301   82, 74, 49, 53, 61%                   1,472         492
North channel   775     100, 55, 92, 26, 88%                  775           770
South channel   775     100, 54, 92, 25, 89%                  775           772
Ingress table   2,622   Metal5 55%, at most 82%               0             0
==============  ======  ====================================  ============  ===========

.. code-block:: text

   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   Total           909164        181343           19.95%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (691.2, 1310.4) (720.0, 1339.2) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

.. image:: cross_congestion_2.0.png
   :width: 480

Root clock gates of ``u_core0`` (the other three within 11 ps), insertion
counted from the cluster's ``clk`` port:

=================  =========  ==========  =====  ============================  =====
Gate               To the     Gated       Sinks  Insertion at the sinks (ns),  Skew
                   gate (ns)  clock (ns)         earliest to latest, mean      (ns)
=================  =========  ==========  =====  ============================  =====
``u_tag_gate``     0.857      1.046       613    1.482 to 2.058, 1.799         0.576
``u_source_gate``  0.888      1.092       185    1.485 to 1.747, 1.687         0.262
``u_queue_gate``   0.716      0.916       2,192  1.542 to 1.625, 1.583         0.083
``u_config_gate``  0.888      1.064       264    1.548 to 1.585, 1.565         0.038
=================  =========  ==========  =====  ============================  =====

The longest insertion behind a root gate is 2.069 ns (``u_core3``), against
the cap of 5.1 ns. The tag gate's spread of 0.576 ns is the designed delay of
the two bank groups' registers (``bank_read_data`` and ``config_read_data``),
not skew of the tree; the queue and configuration gates, which hold no delayed
register, spread by 83 and 38 ps.

Not measured
------------

* The read paths were timed at the slow corner in the ``func`` mode only. Hold
  and the fast corner are left to sign-off.
* A wire counts as over a macro when its center line lies inside the macro's
  outline. Wires beside a macro but inside its keep-out count as outside.
* Congestion was read at global route only. The gcell usage mixes the reserve,
  blocked tracks and wires, so the free tracks per gcell were not derived.
* The root gates were measured with the flow's scaled extraction, not the
  sign-off run's. The top's five gates and ``reg_clk`` were not measured.
