Release 4.0, both levels laid out anew
======================================

Release 4.0 makes two repairs. A configuration access to a core's source
table waited for a cycle without a spike read, so an array that presented a
spike in every cycle kept it out without bound and the register port reported
a working core as stuck after 4,096 cycles. And no run of the top timed a
path from ``scan_en``: the flow set a setup false path from it and sign-off
held it constant in both modes. The first repair changes the partition's RTL,
so both levels are laid out anew, in the outline and pins of release 3.0.

The clean ``make signoff SIGNOFF_FLAGS=--record`` of commit f97c536, from an
empty folder with an empty home, laid out both levels, ran the four
configurations and the own checks (68 min), and ``make handoff`` (62 s) and
``make signoff-release`` (32 min) ran on the same build. Under the release
bars both partitions pass (31 passed) and both tops fail on the mutant score
alone (31 passed).
An earlier clean run of d418804, whose layout files are the same, built layouts
that equal it in every DEF, and gave the same figures.

===================  ==================  ======================  ==================
Configuration        Sign-off            Setup / hold, power     Release 3.0
===================  ==================  ======================  ==================
``core_router``      PASS, 30 passed     +2.219 / +0.134 ns,     +2.484 / +0.076 ns
                                         4.84 mW
``core_router_125``  PASS, 30 passed     +0.219 / +0.134 ns,     +0.484 / +0.076 ns
                                         5.30 mW
``pleione_er``       OPEN on mutants     +2.464 / +0.053 ns,     +2.516 / +0.056 ns,
                     alone, 30 passed    24.48 mW                24.16 mW
``pleione_er_125``   OPEN on mutants     +0.464 / +0.053 ns,     +0.516 / +0.056 ns,
                     alone, 30 passed    27.20 mW                26.82 mW
===================  ==================  ======================  ==================

Every own check passed at both grades, ``make own-scan-en-timing`` among
them. ``--record`` rewrote runs/signoff.csv.

The source-table wait
---------------------

The source lookup now counts the cycles in which a waiting access is refused
and, when the count reaches ``SOURCE_CFG_WAIT_LIMIT`` (16), holds the spike
read off for one cycle, as the ingress lookup already did. The interface's
source-table rule gives the bound (cycle a+16 at the latest) and the reference
model takes the same rule. The requests in ``core_config``, ``tag_lookup``
and ``ingress_lookup`` were read for other places where configuration waits
on traffic: the tag banks wait at most two cycles while the array takes every
word, and the ingress table 16, so neither changed.

The bench run ``source_wait`` drives every array with a spike in every cycle
after ``rst_n``, writes two source rows of each core and reads them back, and
holds each access to the idle figure plus 16 cycles rounded up to whole
``reg_clk`` periods (160 ns at 10 and 8 ns). ``make bench-source-wait-before``
runs it on release 3.0's RTL (rtl/ with eco/source_wait.patch taken out),
where it fails at that bound as it must::

   29214.0 ns  source_wait: core 0 row 200 high-word write: no reg_ack 360.0 ns after the request, bound 360.0 ns
   BENCH FAIL
   bench case source_wait_before: failed on the named check, as it must

With the bound check taken out of a scratch copy, the 3.0 RTL timed the write
out in cycle t+4096 (69,875 ns), and the next read of the row returned 0. No
drawn mutant of sign-off's draw lies in the new wait logic, so twelve made by
hand were run through ``source_wait``: eight fail it, and four (the limit
compared without the request term, ``>=`` for ``==``, the count cleared only
when no access waits, and the count without its reset) pass every run. They
were judged by reading to change no output in a state that the cluster
reaches, which was not proved (test plan, Source-table wait).

The partition
-------------

The partition runs release 2.0's flow on rtl/. Its first routed layout gave
+0.512 ns setup and +0.081 ns hold at 8 ns in the flow's report, and sign-off
at 100 MHz gave +1.860 ns, which leaves -0.14 ns at 8 ns. The path is the
configuration read multiplexer, from ``u_core_config.tag_table`` to
``cfg_rdata[16]``, through an ``a22oi_1`` on 134 fF and a ``nand4_1`` on
92 fF. The flow's routed report read +0.57 ns on it: its repair runs on
global-route estimates with 0.3 ns of margin, and sign-off scales the
extracted capacitance by 1.12.

A stage after routing now repairs the layout as sign-off times it
(``flow/eco/signoff_repair.tcl``): it extracts the routed database, scales the
capacitance by 1.12 and 0.88 with 5% OCV, and resizes and buffers with every
cell's place and the clock tree kept. The spare groups of release 2.1 are then
laid into the repaired database and one incremental route takes both::

   signoff repair: routed, slow corner, setup -0.039 ns, hold 0.202 ns
   signoff repair: repaired, before routing, slow corner, setup 0.341 ns, hold 0.375 ns
   signoff repair: repaired, before routing, fast corner, setup 2.181 ns, hold 0.135 ns
   eco route: 0 routing violations, 0 antenna violations after 0 rounds of repair, 0 nets unrouted

Sign-off of the clean run then gives +2.219 ns at 100 MHz and +0.219 ns at
125 MHz, and +0.134 ns of hold. The worst path now starts at
``u_core_config.request_address[0]`` and still runs through the same
``a22oi_1`` on 135 fF and ``nand4_1`` on 92 fF, which the library offers in
no larger size; the repair sped up the branch from ``tag_table``. The spare stage
kept 35 groups of 490 cells, with every standard cell within 147.6 um of
one. The partition's frozen check holds it to release 3.0's outline, rows and
pins (eco/release_3.0/core_router_outline.def, written by
``scripts/eco/outline_def.py`` from the 3.0 partition as built at a71a549 and
held there to its record).

scan_en at the top
------------------

The shift constraints of both levels no longer hold ``scan_en`` at 1, so
sign-off's shift mode times it as the 16 ns input that they declare, with
``test_mode`` alone held at 1 at the top. Four layouts and constraint sets of
the top decided the rest:

=====================================  ===========================================================
Trial                                  Result
=====================================  ===========================================================
Flow times both controls at the        -0.72 ns at 8 ns from ``test_mode`` to the partitions'
functional 4 ns budget                 ``rst_n``; ``test_mode`` is static, so the flow holds it at
                                       0 as sign-off does
Flow times ``scan_en`` at 4 ns         A tree of 593 to 617 buffers in 18 to 20 levels into the
                                       partitions' ``scan_en`` pins, still -0.09 ns at 8 ns; the
                                       flow keeps its setup false path, repairs its hold, and
                                       leaves setup to sign-off's shift mode
Shift, ``scan_en`` on ``clk`` alone    The 87 flops of the ``reg_clk`` chain take it across the
                                       clocks, -9.8 ns under the crossing bound of P
Shift, ``scan_en`` on both clocks      Crossing launches at -1.1 ns under a 24 ns bound; a 40 ns
                                       bound fails sign-off's limit (at most P), and a false path
                                       fails its crossing check
Shift, the ``reg_clk`` chain's 87      Slack, constrained, exceptions, sdc, clocks and electrical
scan enables held at 1                 pass; every other scan enable is timed
=====================================  ===========================================================

So the ``reg_clk`` chain takes ``scan_en`` untimed, a miss that the
specification's exception table lists: sign-off's crossing limits allow no
path behind a 16 ns input into the other clock. ``make own-scan-en-timing``
holds every other scan enable of the flat cluster (15,656 of 15,743) to a
timed path with no negative slack in shift at both corners, and the 87 to
their case analysis. ``make own-scan-en-timing-bad`` fails it with ``scan_en``
held at 1, as release 3.0's constraints held it.

With ``test_mode`` held, neither the routed cluster nor the hand-off model has
an arc from it, which the hand-off's view check failed on. The check now takes
it as held and requires it to have no arc on either side; ``make
handoff-held-bad`` fails it where ``reg_req`` is named held.

The top's clock tree
--------------------

On the first placement of the 4.0 top the tree builder kept to buffers
("Sign-off wants the ways from a clock to its registers alike, so the tree
keeps to the families of sg13g2_buf_1") and built a tree 0.32 ns later than
release 3.0's, which is mostly inverters. The same builder on release 3.0's
placement, with either partition's views, chose inverters, so the placement
decided it. The 4.0 flow names the cells of release 3.0's tree:

===========================  ==================  ==================  ==================
Tree, latency at the tree    Release 3.0         4.0, cells chosen   4.0, cells named
===========================  ==================  ==================  ==================
``clk``, earliest to latest  0.470 to 1.569 ns   0.840 to 1.886 ns   0.563 to 1.607 ns
Flat insertion, the flow's   2.444 ns            2.823 ns            2.509 ns
parasitics
===========================  ==================  ==================  ==================

Figures against release 3.0
---------------------------

Sign-off figures from the clean runs of each release; insertion, scan and
spares from the own checks, on sign-off's extraction.

===========================  ==============  ==============
Figure                       Release 3.0     Release 4.0
===========================  ==============  ==============
Cells of the top (DEF)       78,958          78,832
Cell area, top               320,229 um2     321,110 um2
Cell area, partition         369,680 um2     370,484 um2
Setup, top, 100 / 125 MHz    +2.516 /        +2.464 /
                             +0.516 ns       +0.464 ns
Hold, top                    +0.056 ns       +0.053 ns
Wire length, top             1.328 m         1.353 m
Power, 100 / 125 MHz         24.16 /         24.48 /
                             26.82 mW        27.20 mW
Insertion, flat              2.446 ns        2.516 ns
Flat setup at 8 ns           +0.483 ns       +0.216 ns
Partition scan chains        813 and 812     814
Spares, farthest cell        145.9 /         147.6 /
(partition / top)            123.9 um        126.2 um
===========================  ==============  ==============

Release 3.0's own targets for the top's wire length (1.35 m), power (24.29
and 26.97 mW) and insertion (2.45 ns) are missed by 2.8 mm, 0.19 and 0.23 mW,
and 66 ps; the specification's limits are met. The insertion is the
ingress table's capture registers, behind the read skew, as in 3.0, and the
partitions' clock pins come 0.12 ns later than in 3.0, because the new
partition's timing model gives a mean internal latency 0.13 ns shorter (1.001
against 1.135 ns at the slow corner) and the top's tree balances against it.
The flat setup at 8 ns is the partition's configuration read above. No cause
of the wire length and power was traced beyond that.

Sign-off
--------

Both tops pass every check but the mutant score, at both grades: bench and
gate simulation with ``source_wait`` in the bench, coverage, equivalence,
frozen against the 3.0 outline DEF, placement, routing, grid, antennas, power,
drop, DRC and LVS, and timing in both modes at every corner, the shift mode's
``scan_en`` paths included. Both partitions pass every check. The bench gives
100 and 125 M/s, 7 cycles of tag latency and 2 of mesh hop.

The mutant draw is release 3.0's, since sign-off draws none in the new wait
logic. Both tops catch 24 of 30 (80%, bar 85%) with release 3.0's survivors
16, 17, 20, 23, 26 and 28, and 18 of 20 in control logic, where 101 is set
aside by the command's rule for RAM pins and 90 and 104 survive. Six of the
survivors leave a root clock gate open while idle, which the own clock-gate
closing check sees, and the rest change no output of their units, which
``make own-mutant-proofs`` proves. The two ``tool:`` rows of signoff/pending
keep their reason. In the first clean run, of d418804, the 100 MHz top's
mutant stage stopped on an error of the command's own runner ("the bench did
not start: ... Text file busy") and was open for that reason; the run of
f97c536 scored it in full.

Own checks of the same run, on sign-off's extraction:

.. code-block:: text

   insertion_delay: 15648 sinks of clk, longest 2.516 ns at u_ingress_lookup.read_data[30]$_DFF_P_/CLK
   insertion_delay: u_core0: 0.606 ns to its first clock loads, 1.618 ns more inside
   flat_timing: 125 MHz func slow setup worst slack 0.216 ns
   flat_timing: 125 MHz func fast hold worst slack 0.053 ns
   scan_en_timing: 100 MHz shift slow, 87 SCE pins of the reg_clk chain held at 1
   scan_en_timing: 100 MHz shift slow setup: 15656 of 15743 SCE pins timed from scan_en, worst slack 14.759 ns at u_core2/u_tag_queue.link_tag_credit$_DFF_PN0_/SCE
   scan_en_timing: 100 MHz shift fast hold: 15656 of 15743 SCE pins timed from scan_en, worst slack 0.368 ns at u_ingress_lookup.read_data[7]$_DFF_P_/SCE
   gated_flops: pleione_er with 4 x core_router: 15631 of 15722 flops gated (99.4 %)
   idle_power: 125 MHz: idle over workload 2.9 %, limit 15 %
   scan_chains: pleione_er chain 20: 87 flops (87 own), clock reg_clk, ends at scan_out[20]
   macro_skew: u_ingress_lookup.u_table.u_macro group (RM_IHPSG13_1P_1024x32_c2_bm_bist) of 32 registers: target 0.700 ns, skew 1.004 ns (A_CLK 1.484 ns, registers 2.489 ns on average), 9 delay cells and 9 other skew cells
   mutant_proofs: PASS 3 PROVED, 6 CAUGHT
   antenna_strict: 0 markers in pleione_er

The ingress table's capture registers, the latest sinks, average 2.489 ns,
70 ps later than in release 3.0 (2.419 ns): the memory's clock arrives 42 ps
later (1.484 against 1.442 ns) and the built skew is 1.004 ns against
0.977 ns, for a target of 0.70 ns.

Hand-off and the records
------------------------

``make handoff`` passed on the clean build in 62 s. The view check held every
arc of the three models to the flat routed cluster within 8.8 ps, with
``test_mode`` held and without an arc on either side; both abstracts keep the
pins of release 1.1; the partition cell of the merged stream equals the
partition's final GDS on all 34 layers, placed four times; and the mask list
against release 3.0 names 21 of 38 layers, 8 of them base or marker layers,
with the partition changed on 19 of its 34::

   check_views: slow setup                 249 arcs, worst difference    8.8 ps at mesh_w_in_flit[25] against clk (routed 0.796 ns, model 0.805 ns)
   check_views: PASS with 0 faults
   partition stream: PASS layers: all 34 layer digests of core_router equal the record
   release 4.0: PASS 21 layers listed, 8 of them base or marker layers, on a full mask set

eco/release_4.0/ was written from that hand-off by ``make
release-records-4.0-write``: both levels' cells, registers, places,
connectivity and layer digests, their outline DEFs and the RTL's sums. The
working build, laid out stage by stage in the same session, equals it on every
record (``make release-records-4.0``), and the first clean run's layouts equal
it in every DEF.

Not checked
-----------

* The ``reg_clk`` chain's 87 scan enables are held at 1 in shift, so
  ``scan_en`` into that chain is not timed (specification, Timing
  exceptions, and signoff/pending).
* Four hand-made mutants of the source-table wait pass every bench run; that
  they change no reachable output rests on reading, not on a proof.
* The bench shows the wait only to a ``reg_clk`` period at ``reg_ack``, and
  the exact cycle at ``spike_ready`` once the spike FIFO has filled.
* The flow's hold repair left ``scan_en`` a trunk of delay cells about 8 ns
  deep, since its setup is not timed in the flow; the shift mode meets it
  with 14.8 ns to spare.
* The partition's ``a22oi_1`` and ``nand4_1`` on long wires in the
  configuration read are the limit at 8 ns (+0.219 ns).
* Release 3.0's targets for wire length, power and insertion are missed, and
  their causes were not traced in full.
* Metal fill and density are left to the chip.
