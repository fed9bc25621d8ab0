Release 5.0, the tag-bank wait
==============================

Release 5.0 makes one repair. A configuration access to a core's tag bank
took the bank only in a cycle in which the lookup did not read that bank and
the pipeline was stalled neither in that cycle nor in the next. While the
array took every word, that cost at most two cycles. When it took a word in
one cycle of three, the pipeline settled into a period of six cycles with two
unstalled in a row, and the lookup read the same bank in the first of them
while the second was followed by a stall, so no cycle ever allowed the access.
The register port then reported a working core as stuck after 4,096 cycles.
The repair changes the partition's RTL, so both levels are laid out anew, in
the outline and pins of release 4.0.

The clean ``make signoff SIGNOFF_FLAGS=--record`` of commit 0716ebc, from an
empty folder with an empty home, laid out both levels, ran the four
configurations and the own checks (49 min), and ``make handoff`` (69 s) and
``make signoff-release`` (32 min) ran on the same build. Under the release
bars both partitions pass (31 passed) and both tops fail on the mutant score
alone (31 passed). The working build, laid out stage by stage in the same
session, equals it in every DEF.

===================  ==================  ======================  ==================
Configuration        Sign-off            Setup / hold, power     Release 4.0
===================  ==================  ======================  ==================
``core_router``      PASS, 30 passed     +2.331 / +0.057 ns,     +2.219 / +0.134 ns,
                                         4.75 mW                 4.84 mW
``core_router_125``  PASS, 30 passed     +0.331 / +0.057 ns,     +0.219 / +0.134 ns,
                                         5.20 mW                 5.30 mW
``pleione_er``       OPEN on mutants     +2.460 / +0.090 ns,     +2.464 / +0.053 ns,
                     alone, 30 passed    24.01 mW                24.48 mW
``pleione_er_125``   OPEN on mutants     +0.460 / +0.090 ns,     +0.464 / +0.053 ns,
                     alone, 30 passed    26.69 mW                27.20 mW
===================  ==================  ======================  ==================

Every own check passed at both grades. ``--record`` rewrote runs/signoff.csv.

The tag-bank wait
-----------------

An access now takes its bank in any cycle in which the lookup does not read
that bank and the pipeline is not stalled. The next-cycle term stood for "the
bank's outputs hold a read that a stalled pipeline still needs" (design review
R8), and it is replaced by the rule that the lookup's reads already follow: the
grant loads the bank's address register, which a stall freezes, so the bank
performs the access in the first unstalled cycle after the grant, once any
stalled read of that bank has been captured. A configuration read is captured
in the cycle after it is performed, as before, and the lookup reports it to
the configuration unit with ``table_read_done``, which replaces the fixed
three-cycle count for tag reads. Any three reads that the lookup issues in a
row read both banks, so an access takes its bank by the third unstalled cycle
and a read is performed by the fourth. The interface states the rule, the
read's completion and the bound in the time-out section, and the reference
model takes the same rule.

The requests in ``core_config``, ``tag_lookup``, ``source_lookup`` and
``ingress_lookup`` were read again for other places where configuration waits
on traffic. The source and ingress tables take their table within 16 cycles,
the registers do not wait, and nothing else changed.

=========================================  ============================  ==============
Tag-bank read under traffic, 10 ns         Release 4.0 RTL               Release 5.0
=========================================  ============================  ==============
Bucket 563, ready in one cycle of three    no ``reg_ack`` within the     320 ns
                                           560 ns bound, the reference
                                           model's 280 ns passed
Longest read, any pattern of the run       not reached                   400 ns (bound
                                                                         720 ns)
=========================================  ============================  ==============

The first version of the fix kept the configuration unit's clock on through
the whole wait with a flag of its own. The own proof that sign-off's survivor
28 (``event_sent_last`` taken out of that unit's clock enable) changes no
output then ended undecided: 300 s in the check, 30 minutes of the same
engine and 10 minutes of property-directed reachability by hand, on the whole
partition and on two smaller units. The flag duplicated the lookup's own
state, and nothing in the unit moves while a read waits, so the unit's clock
enable now takes ``table_read_done`` itself, the cycle in which the read ends.
The proof then closes in 67 s.

The bench run ``tag_wait`` puts zero-offset flits of tag 8 on one core from all
four neighbors while its array takes words in one cycle of three, four or
five, or in two of five, reads an odd and an even bucket at three phases of
each pattern, writes and reads back one bucket, and repeats one in three with
tags of both home parities. Each access is held to a bound from the interface
(the idle time plus 3(2N+1)+2 cycles for a write and 4(2N+1)+2 for a read,
with ready at 1 once in every N cycles) and checked for its data, and the
scoreboard compares every ``reg_ack`` with the reference model. The longest
reads under traffic took 320 to 400 ns against bounds of 480 to 720 ns.
``make bench-tag-wait-before`` runs it on release 4.0's RTL (rtl/ with
eco/tag_wait.patch taken out), where the model acknowledges the starved read
and the design does not::

   48495.0 ns  mismatch on reg_ack: dut 0000000000000000, reference 0000000000000001
   BENCH FAIL
   bench case tag_wait_before: failed on the named check, as it must
   bench case tag_wait_before: the failure came at the read under traffic (tag_wait: core 0 bucket 563 low-word read under ready 1 in 3 from shift 0)

With the scoreboard's register compare taken out of a scratch copy, the run's
own bound fails at the same read (no ``reg_ack`` 560 ns after the request).
No mutant of sign-off's draw lies in the new logic, so eleven faulty copies of
it were made by hand (test plan, Tag-bank wait checks). Ten fail tag_wait. One,
a committing write that also raises the read flag, passes it and fails
regreset_stall in the same bench entry.

The partition
-------------

The partition runs release 4.0's stages on the new RTL: release 2.0's flow, a
repair timed as sign-off, the spare groups and an incremental route::

   signoff repair: routed, slow corner, setup 0.174 ns, hold 0.195 ns
   signoff repair: repaired, before routing, slow corner, setup 0.381 ns, hold 0.370 ns
   signoff repair: repaired, before routing, fast corner, setup 2.140 ns, hold 0.137 ns
   spares: 21057 standard cells, farthest 145.6 um from a group, 0 beyond 150.0 um
   eco route: 0 routing violations, 0 antenna violations after 0 rounds of repair, 0 nets unrouted

Sign-off then gives +2.331 ns at 100 MHz and +0.331 ns at 125 MHz, 0.11 ns
more than release 4.0, and +0.057 ns of hold, 0.077 ns less. The spare stage
kept 37 groups of 518 cells, with every standard cell within 145.6 um of one.
The frozen check holds the partition to release 4.0's outline, rows and pins
(eco/release_4.0/core_router_outline.def).

The top
-------

The top is release 4.0's flow on the new partition. Its first layout failed
sign-off's crossing check in the shift mode: the scan stitch, which orders
flops by place, had put the register port's request synchronizer ahead of an
ingress-table register, so the first stage fed two flops when ``scan_en`` is 1.
Release 4.0's chain went on from it to a register of the register port, which
the check passed. The stitch now puts each synchronizer's first stage directly
ahead of its own second stage, so the first stage feeds that flop alone::

   scan stitch: u_reg_port.u_request_sync.first_stage$_DFF_PP0_ placed ahead of u_reg_port.u_request_sync.data_out$_DFF_PP0_ in chain 16
   scan stitch: u_core_reset.first_stage$_DFF_PN0_ placed ahead of u_core_reset.second_stage$_DFF_PN0_ in chain 16
   scan stitch: u_register_reset.first_stage$_DFF_PN0_ placed ahead of u_register_reset.second_stage$_DFF_PN0_ in chain 20
   scan stitch: u_reg_port.u_acknowledge_sync.first_stage$_DFF_PP0_ placed ahead of u_reg_port.u_acknowledge_sync.data_out$_DFF_PP0_ in chain 20

Sign-off of the clean run gives the top +2.460 ns at 100 MHz and +0.460 ns at
125 MHz, and +0.090 ns of hold. The partition's worst path at 8 ns is now the
event queue's read multiplexer, from ``u_event_queue.read_pointer[0]`` to
``link_event[25]`` (+0.331 ns), and its worst hold is the scan input of chain
1 at the fast corner (+0.057 ns).

Figures against release 4.0
---------------------------

Sign-off figures from the clean runs of each release; insertion, scan and
spares from the own checks, on sign-off's extraction.

===========================  ==============  ==============
Figure                       Release 4.0     Release 5.0
===========================  ==============  ==============
Cells of the top (DEF)       78,832          78,949
Cells of the partition       76,408          76,682
(DEF)
Cell area, top               321,110 um2     321,552 um2
Cell area, partition         370,484 um2     373,260 um2
Setup, partition, 100 /      +2.219 /        +2.331 /
125 MHz                      +0.219 ns       +0.331 ns
Hold, partition              +0.134 ns       +0.057 ns
Setup, top, 100 / 125 MHz    +2.464 /        +2.460 /
                             +0.464 ns       +0.460 ns
Hold, top                    +0.053 ns       +0.090 ns
Wire length, top             1.353 m         1.332 m
Wire length, partition       1.528 m         1.455 m
Power, top, 100 / 125 MHz    24.48 /         24.01 /
                             27.20 mW        26.69 mW
Insertion, flat              2.516 ns        2.655 ns
Flat setup at 8 ns           +0.216 ns       +0.330 ns
Partition scan chains        814             815, 812
Spares, farthest cell        147.6 /         145.6 /
(partition / top)            126.2 um        126.4 um
===========================  ==============  ==============

The top now meets release 3.0's own targets for wire length (1.35 m) and
power (24.29 and 26.97 mW), which release 4.0 missed. Their causes were not
traced in either release; both move with the layout of a partition whose
logic changed by a few flops. The flat insertion misses release 3.0's target
of 2.45 ns by 205 ps, against 66 ps in release 4.0, and the specification's
limit of 5.1 ns is met. The latest sinks are the ingress table's capture
registers, as before: the memory's clock arrives at 1.668 ns against
1.484 ns, and the built skew is 0.974 ns. The new partition's timing model
gives a mean internal latency of 1.144 ns at the slow corner, 143 ps longer
than release 4.0's 1.001 ns, and the top's tree clocks its own registers and
the memory that much later to balance against it.

Sign-off
--------

Both tops pass every check but the mutant score, at both grades: bench and
gate simulation with ``tag_wait`` in the bench, coverage, equivalence, frozen
against the 4.0 outline DEF, crossings, placement, routing, grid, antennas,
power, drop, DRC and LVS, and timing in both modes at every corner. Both
partitions pass every check. The bench gives 100 and 125 M/s, 7 cycles of
tag latency and 2 of mesh hop.

The mutant draw is release 4.0's, under the same numbers and verdicts, and
none of it lies in the new logic. Both tops catch 24 of 30 (80%, bar 85%),
with survivors 16, 17, 20, 23, 26 and 28, and 90 and 104 in control logic,
where 101 is set aside by the command's rule for RAM pins. Six survivors leave
a root clock gate open while idle, which the own clock-gate closing check
sees, and 23, 28 and 101 change no output of their units, which ``make
own-mutant-proofs`` proves. The command's own proofs again reported a
difference for the gate survivors and ended without a verdict for 23 and 28. The two
``tool:`` rows of signoff/pending keep their reason.

The partition's RTL changed, so its draw did. Both partition grades pass
with 28 of 30 and 17 of 20. One control survivor, 92, lies in the new logic:
it drops the reset of ``bank_config_read``, which loads 0 in every edge of
reset because the clock runs and the configuration unit's request is held in
reset, so it changes no output. That rests on reading: the own proof ended
undecided on the whole partition (600 s) and on a unit with the configuration
unit (300 s), and it found a difference on a unit without it, whose free
request can take a bank during reset (test plan, Surviving mutants).

Own checks of the same run, on sign-off's extraction:

.. code-block:: text

   insertion_delay: 15652 sinks of clk, longest 2.655 ns at u_ingress_lookup.read_data[21]$_DFF_P_/CLK
   insertion_delay: u_core0: 0.638 ns to its first clock loads, 1.667 ns more inside
   flat_timing: 125 MHz func slow setup worst slack 0.330 ns
   flat_timing: 125 MHz func fast hold worst slack 0.090 ns
   scan_en_timing: 100 MHz shift slow, 87 SCE pins of the reg_clk chain held at 1
   scan_en_timing: 100 MHz shift slow setup: 15660 of 15747 SCE pins timed from scan_en, worst slack 11.966 ns at u_core0/u_event_queue.storage[8][14]$_DFFE_PP_/SCE
   scan_en_timing: 100 MHz shift fast hold: 15660 of 15747 SCE pins timed from scan_en, worst slack 0.284 ns at u_mesh_router.g_input[3].u_buffer.storage[2][12]$_DFFE_PP_/SCE
   gated_flops: pleione_er with 4 x core_router: 15635 of 15726 flops gated (99.4 %)
   idle_power: 100 MHz: idle over workload 3.1 %, limit 15 %
   scan_chains: core_router: 3257 of 3257 scan flops on 4 chains, 0 scan flops and 0 plain flops on no chain, 74 unused spare flops (spare_*) left out
   macro_skew: u_ingress_lookup.u_table.u_macro group (RM_IHPSG13_1P_1024x32_c2_bm_bist) of 32 registers: target 0.700 ns, skew 0.974 ns (A_CLK 1.668 ns, registers 2.642 ns on average), 8 delay cells and 8 other skew cells
   mutant_proofs: PASS 3 PROVED, 6 CAUGHT
   antenna_strict: 0 markers in pleione_er

Hand-off and the records
------------------------

``make handoff`` passed on the clean build in 69 s. The view check held every
arc of the three models to the flat routed cluster within 7.6 ps; both
abstracts keep the pins of release 1.1; the partition cell of the merged
stream equals the partition's final GDS on all 34 layers, placed four times;
and the mask list against release 4.0 names 21 of 38 layers, 8 of them base
or marker layers, with the partition changed on 19 of its 34::

   check_views: slow setup                 249 arcs, worst difference    7.6 ps at mesh_w_in_flit[30] against clk (routed 0.654 ns, model 0.662 ns)
   check_views: PASS with 0 faults
   partition stream: PASS layers: all 34 layer digests of core_router equal the record
   release 5.0: PASS 21 layers listed, 8 of them base or marker layers, on a full mask set

eco/release_5.0/ was written from that hand-off by ``make
release-records-5.0-write``. The working build, laid out stage by stage in the
same session, equals it on every record (``make release-records-5.0``).

Not checked
-----------

* The ``reg_clk`` chain's 87 scan enables are held at 1 in shift, so
  ``scan_en`` into that chain is not timed (specification, Timing
  exceptions, and signoff/pending).
* The tag_wait bound is a worst case, so a wait that is too long but inside
  it is seen only by the scoreboard against the reference model. The run
  uses seed 1, one ``reg_clk`` phase, one busy core at a time, and no spikes
  or source-table accesses at the same time.
* A committing write that also raised the read flag would pass tag_wait; only
  regreset_stall, in the same bench entry, sees it.
* Partition control survivor 92, the read flag without its reset, is judged
  to change no output by reading; its proof ended undecided.
* The interface's statement that an array taking each synapse word within
  1,000 cycles never holds an access to the time-out rests on the derivation
  in Register accesses and the time-out, not on a run. As released, that
  section gave 500 cycles and said that an array using all 1,000 could reach
  the time-out. Because the lookup runs for at least two cycles after each
  stall, an access waits through two stalls at most (about 4,000 cycles with
  such an array, against the 4,093 that the time-out leaves from ``cfg_req``),
  so the section was corrected after the release. The RTL and the layouts
  did not change.
* Four hand-made mutants of the source-table wait pass every bench run; that
  they change no reachable output rests on reading, not on a proof.
* The flat insertion misses release 3.0's target; the top's tree was not
  built again against a lower partition latency.
* Metal fill and density are left to the chip.
