Own sign-off checks on the first routed cluster
===============================================

The project's own checks measure the targets that the sign-off command does not:
gated flops, flat insertion delay and timing, partition utilization and channels,
scan chains and a shift through them, unknown control outputs after reset, clock
slew, idle power and the withdrawn memory. ``make own-checks`` runs them all, and
``make signoff`` runs them after it has built every level to GDS and run the
sign-off command on the core router and then on the top. Each check also has a
``-bad`` target that passes only when the check fails on its bad input
(``make own-checks-bad`` runs them all). The scripts are in ``scripts/signoff`` and
the bad inputs in ``tests/cases/own_checks``. Every run uses two threads.

Inputs
------

The figures below come from one run of ``make own-checks`` (exit 0) on the
layouts of the frozen outline (commit c77d3e9), after both levels' whole
sign-off runs (runs/frozen_outline.rst), followed by one run of ``make
own-checks-bad``. Nothing was being rebuilt at the time, so no snapshot was
needed:

=============== ====================================================================
Level           Files read (time written, 24 December 2026)
=============== ====================================================================
``core_router`` ``build/core_router/final`` (netlist, DEF, SPEF) of 02:54:22, and
                ``build/core_router/views`` (LEF, corner SPEFs) of 02:54
``pleione_er``  ``build/pleione_er/final`` (netlist, DEF, SPEF) of 02:57:20
=============== ====================================================================

The surviving-mutant proofs (``own-mutant-proofs``) are recorded on their own in
runs/mutant_proofs.rst.

The top's wire capacitance was scaled by 1.12 for the slow corner and 0.88 for
the fast one, as the partition views are, because the flow's extraction rules are
nominal. The partition SPEF is read under each of ``u_core0`` to ``u_core3``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 50 18 10

   * - Check (make target)
     - Figure
     - Limit
     - Result
   * - Gated flops (``own-gated-flops``)
     - core_router 3,251 of 3,251 (100.0%), pleione_er 2,547 of 2,638 (96.6%), cluster 15,551 of 15,642 (99.4%)
     - at least 85%
     - pass
   * - Insertion delay, slow corner (``own-insertion-delay``)
     - cluster 1.744 ns over 15,568 sinks; to each partition's first clock loads 0.429 to 0.432 ns, then 1.245 ns inside; the partition alone 1.272 ns over 3,254 sinks
     - 5.1 ns; 2.0 ns; 3.1 ns
     - pass
   * - Flat timing (``own-flat-timing``)
     - func: setup 1.402 ns and hold 0.205 ns slow, setup 4.261 ns and hold 0.078 ns fast; shift: setup 5.908 and 8.380 ns, hold 0.205 and 0.078 ns
     - no negative slack
     - pass
   * - Utilization and channels (``own-floorplan-figures``)
     - utilization 51.71% (359,238 um2 of cells, core 1,305.12 x 1,115.10 um); channels of 40.00 um between u_core0 and u_core1 and between u_core2 and u_core3; 420 um across the band, excepted
     - 52% within 2 points; 40 um
     - pass
   * - Scan chains (``own-scan-chains``)
     - partition chains of 813, 813, 813 and 812 flops on ``clk``; top chains 0 to 15 each one chain of core C = chain / 4; chains 16 to 19 of 638, 638, 638 and 637 flops on ``clk``; chain 20 of 87 flops on ``reg_clk``; no scan flop off a chain
     - 1,000 flops, one clock, no crossing
     - pass
   * - Scan shift (``own-scan-shift``)
     - 1,029 bits (partition) and 6,828 bits (cluster) compared at ``scan_out``, none wrong
     - no wrong bit
     - pass
   * - Reset unknowns (``own-reset-unknowns``)
     - 5 control outputs (partition) and 17 (cluster), unknown in no ``clk`` cycle in reset and none of 2,000 after the release
     - none unknown
     - pass
   * - Clock slew (``own-clock-slew``)
     - no SDC sets ``set_max_transition -clock_path``, so nothing was measured
     - only where an SDC sets one
     - pass, with that note
   * - Idle power (``own-idle-power``)
     - standard cells 58.528 mW in the workload window, 1.619 mW idle: 2.8%
     - at most 15%
     - pass
   * - Strict antennas (``own-antenna-strict``)
     - 0 markers over the cluster's GDS, partitions flat, in 1,530 s
     - none
     - pass
   * - Withdrawn macro (``own-withdrawn-macro-all``)
     - 225 netlists, DEFs and GDS files under ``build/`` name no RM_IHPSG13_1P_1024x64_c2_bm_bist
     - in no file
     - pass

The idle power comes from the bench's workload run on both final netlists with the
kit's cell and memory models (``BENCH PASS`` at 100.0 million tag events per
second). The workload window is 100,445 to 124,445 ns and the idle window
143,095 to 163,095 ns. Activity was read from the run's VCD for each window at the
typical corner. Standard-cell power is the sequential, combinational and clock
groups of the report, without macros. These lines are from the run:

.. code-block:: text

   idle_power: busy standard-cell power 58.528 mW (197 s)
   idle_power: idle standard-cell power 1.619 mW (123 s)
   idle_power: idle over workload 2.8 %, limit 15 %

Bad inputs
----------

In ``make own-checks-bad`` every check failed on its bad input. The run itself
failed on the utilization and channels case: its top DEF places the partitions
for the trial outline, so with the frozen, larger abstract the channel reads
52.80 um where the target expected the text of 60.00 um. The target now expects
the FAIL line of the channel without its width, and passed on its own after
that change.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Bad input
     - What it printed
   * - Gated flops
     - partition netlist with its four clock gates replaced by buffers
     - ``FAIL core_router is below 85 %`` (0 of 3,251 gated)
   * - Insertion delay
     - cluster SDC with 4 ns of source latency on ``clk`` (``late_clock.sdc``)
     - ``FAIL 5.744 ns is over 5.1 ns``, and each partition pin at 4.429 to 4.432 ns, over 2.0 ns
   * - Flat timing
     - partition SDC with 6 ns of setup uncertainty (``wide_uncertainty.sdc``)
     - ``FAIL func slow setup slack -3.399 ns is negative``
   * - Utilization and channels
     - ``sparse_partition.def`` and ``wide_channel_top.def``
     - utilization 18.57% and channels of 52.80 um, each a FAIL line
   * - Scan chains
     - partition netlist with the scan input of its first scan flop tied low
     - ``FAIL core_router chain 2: 0 scan loads and 0 scan outputs after 414 flops``
   * - Scan shift
     - the same netlist, against the trace of the whole one
     - 131 of 1,029 bits wrong
   * - Reset unknowns
     - partition netlist whose ``cfg_ack`` flop has no reset and holds its value
     - ``cfg_ack=x`` in all 2,000 cycles
   * - Clock slew
     - partition SDC with a 50 ps clock-path limit (``clock_slew_limit.sdc``)
     - ``FAIL 4043 pins over 0.050 ns at func slow``
   * - Idle power
     - the workload's dump with the idle window set to the workload's (``busy_as_idle.log``)
     - ``idle over workload 100.0 %``
   * - Withdrawn macro
     - the existing case netlist that instantiates the withdrawn shape
     - one reference found, exit 1
   * - Strict antennas
     - one gate joined by a contact to a 200 x 200 um Metal1 plate with no diode (``antenna_gate.py``)
     - ``FAIL 7 antenna markers in antenna_gate``

Sign-off parasitics
-------------------

The flat checks now read, by default, what the sign-off runs themselves export
and extract for each level: ``build/signoff/LEVEL/layout/final.v`` and
``build/signoff/LEVEL/parasitics/CORNER.spef``, the partition's under each of
``u_core0`` to ``u_core3`` (``OWN_PARASITICS=signoff`` in mk/signoff.mk;
``OWN_PARASITICS=flow`` gives the flow's netlists and extraction as above). The
sign-off extraction also reads the kit's one set of nominal extraction rules,
with its own via resistances, and writes each corner with the wire capacitance
scaled in the SPEF header (``*C_UNIT 1.12 PF`` slow, ``1 PF`` typical,
``0.88 PF`` fast). So it is no per-corner extraction either, but it is the
one that the sign-off timing uses.

The run below read the sign-off outputs of the clean-checkout ``make signoff``
at commit 50b7274 (run record Frozen outline), whose final netlists and DEFs
are the same files, byte for byte, as the ones above. It ran ``make
own-flat-timing own-insertion-delay own-clock-slew own-idle-power`` with
``SIGNOFF_OUT`` set to that run's folder, at commit 66774ca with the new
setting, and every target passed. Loaded at the slow corner in ``func``,
``report_parasitic_annotation`` found 0 unannotated drivers. The sign-off
netlists hold the antenna diodes, so the SPEF warnings of the flow's netlists
are gone.

=====================================  ==================  ==================
Figure                                 Flow extraction     Sign-off extraction
=====================================  ==================  ==================
Flat setup, func, slow                 +1.402 ns           +1.565 ns
Flat hold, func, slow                  +0.205 ns           +0.196 ns
Flat setup, func, fast                 +4.261 ns           +4.237 ns
Flat hold, func, fast                  +0.078 ns           +0.075 ns
Flat setup, shift, slow and fast       +5.908, +8.380 ns   +5.892, +8.342 ns
Flat hold, shift, slow and fast        +0.205, +0.078 ns   +0.196, +0.075 ns
Insertion, cluster, slow               1.744 ns            1.750 ns
Insertion to partition clock loads     0.429 to 0.432 ns   0.457 to 0.466 ns
Insertion inside a partition           1.245 ns            1.273 to 1.274 ns
Insertion, partition alone             1.272 ns            1.299 ns
Idle power over workload power         2.8%                2.8%
Workload and idle cell power           58.528, 1.619 mW    58.086, 1.622 mW
Clock slew                             no limit set        no limit set
=====================================  ==================  ==================

Not run
-------

These records come from the working tree, not from ``make signoff``. A run of
``make signoff`` from a clean checkout is recorded in runs/frozen_outline.rst.
The flat timing and clock slew bad inputs run on the partition alone, to keep
them short. The idle power bad input reuses the dump of ``make
own-idle-power``, so that target must run first. The strict antenna check ran
on its own after the others, with ``make own-antenna-strict``.

Known weaknesses
----------------

* The insertion delay to a partition clock pin is read at the first clock loads
  inside the partition. It includes the partition's wire from its pin, so the
  top's share reads high and the inside share low by that wire. The timer's own
  arrivals at the hierarchical pins ``u_core0/clk`` and ``u_core1/clk`` read
  0.422 and 0.432 ns as well. The
  partition is also judged alone against 3.1 ns. Arrivals include the 5% late
  derate of the SDC.
* The flat parasitics are the sign-off runs' own (section Sign-off
  parasitics), which are themselves one nominal extraction with the wire
  capacitance scaled by 1.12 and 0.88, not an extraction at each corner. With
  the flow's extraction (``OWN_PARASITICS=flow``) the top's and the partition's
  SPEF name antenna diodes that the flow's netlists leave out (STA-1647 and
  STA-1654, over 1,000 warnings), so their pin capacitance is not counted.
* Flat timing reports the worst late and early slack over all path ends, which
  include recovery and removal at the reset pins. It does not list them apart.
  The top's SDC places its port delays at the mean register arrival, which the
  flat run takes over the partitions' registers too, whereas the sign-off command
  times the top with the partitions as timing views.
* The chain trace follows buffers, delay cells and inverters between scan flops.
  A chain through any other cell, such as a lockup latch, is reported as broken.
* The shift simulation runs with zero delay and the cells' specify blocks off, and
  compares 257 bits on the longest chains. It checks shift only, not capture.
* The reset bench asserts both resets together from time 0 and releases each after
  its minimum length in the interface specification (20 ns for ``rst_n``, 80 ns
  for ``reg_rst_n``). It holds every other input low and sends no traffic, so the
  resets in mid-traffic are left to the testbench.
* A flop counts as gated if a clock gate whose enable is not tied high stands on
  its clock path. Whether the enables close when idle is seen only in the idle
  power figure.
* Idle power uses the typical corner and activity from a four-state run. The bench
  sets both windows, and the idle window follows the workload's drain.
* Utilization takes the core as the bounding box of the rows and leaves out fill
  cells only. The band exception is taken for any pair of partitions whose facing
  edges enclose the ingress table.
* The withdrawn macro check reads every netlist, DEF and GDS under ``build/``,
  bench and trial outputs included, except the platform copy.
* The clock slew measurement has run only on the bad input, since no SDC sets a
  limit. The check was removed for release 2.1, because a pass with no limit
  set measures nothing. Sign-off's timing judges the clock pins' slew against
  the Liberty limits.
