Pleione-ER design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and the plan was fixed. Later findings from reading
the plan and from the models are added below. Each serious or moderate finding
has a test or run that covers it. A run named ``bench:NAME`` is a run of the
top-level testbench, given with ``+test=NAME``.

Plan review
-----------

=====  ===========================================================  ========  ============================================================  =============================================
ID     Failing case                                                 Severity  Fix or reason for none                                        Covered by
=====  ===========================================================  ========  ============================================================  =============================================
R1     With ``syn_ready`` registered on both sides, a one-cycle     serious   Array ports keep valid/ready, pass the top with port          bench:backpressure
       drop at full rate loses two words in flight. A handshake               buffers only, and are registered in the partition.
       without a buffer needs four cycles per word.                           ``synapse_output`` has a two-entry skid buffer, and the
                                                                              lookup stalls on its fill level.
R2     An array that holds ``syn_ready`` low while a spike waits    serious   The array must accept every synapse word within a bounded     bench:backpressure, links model
       closes a loop through the queues and the mesh.                         time whatever ``spike_ready`` does (integration notes).
R3     A write committed in a free bank slot lands where the        moderate  Slot rule: a write takes its bank in the first cycle at or    bench:slots
       single-table reference is busy, so words or cycles differ.             after arrival without a lookup read. The model applies
                                                                              writes by that rule.
R4     The ingress table has no free cycle at full ejection, so     moderate  A waiting access takes the table after 16 cycles at the       bench:ingress
       register accesses to it starve.                                        latest, at the cost of one ejection cycle.
R5     "Each bank idle every other cycle" is false at a tag         minor     Restated: one bank free every cycle, at most two reads in a   bench:slots
       boundary.                                                              row.
R6     A reset of one domain clears held data that the other        serious   Held request and read data have no reset and are captured     bench:crossing, bench:resets
       domain samples, giving a phantom, mixed or torn access.                once. The ``reg_clk`` side waits for acknowledge low.
R7     An off-mesh offset sends flits to an unconnected edge port   serious   Connected-port register. A flit routed to an unconnected      bench:offmesh
       until its credits run out and every core hangs.                        output is dropped and counted.
R8     A register read takes a bank whose outputs hold a stalled    moderate  A bank is busy while the pipeline is stalled or about to      bench:slots
       lookup's bucket, and that bucket is lost.                              stall, since its outputs may hold a needed read.
R9     A core reset between the two halves of a row write commits   moderate  "Low half loaded" flag cleared by reset, sticky half error,   bench:rowreset
       a torn row.                                                            sticky "core reset seen".
R10    A partition ``rst_n`` registered at the boundary is a scan   moderate  ``rst_n``, ``clk``, scan and array ports are exempt from the  make own-scan-shift, own-reset-unknowns,
       flop that clears the partition in shift.                               boundary rule. The reset is timed flat.                       own-flat-timing
R11    Routed utilization lands near 55% because the outline came   serious   Trial outline from a synthesis with scan flops plus 8%.       make own-floorplan-figures on the routed
       from a synthesis without scan, hold, tree and repair cells.            Frozen outline from the first full pass's routed area.        partition (52.51% trial, 51.71% frozen)
R12    Insertion delay against the mesh output budget (partly       moderate  Cap split as 2.0 ns to a partition pin and 3.1 ns inside.     make own-insertion-delay (1.774 ns), sign-off
       rejected: budgets count from the mean arrival).                        Port registers within 500 ps of the mean.                     clocks check
R13    Three top ``clk`` chains cannot hold 2,600 to 3,700 flops.   moderate  Chains per domain: flops x 1.25 / 1000, rounded up. Four      make own-scan-chains after stitching
                                                                              top ``clk`` chains and one ``reg_clk`` chain.
R14    68 mesh pins do not fit one vertical layer in 40 um.         minor     Pins on Metal2 and Metal4 alternately.                        Floorplan check (pin sides and layers)
R15    The cluster center lies inside the ingress table.            minor     Ingress table just west of the center.                        Top layout picture
=====  ===========================================================  ========  ============================================================  =============================================

Second review of the plan
-------------------------

=====  ==========================================================  ========  ============================================================  =========================================
ID     Failing case                                                Severity  Fix or reason for none                                        Covered by
=====  ==========================================================  ========  ============================================================  =========================================
S1     With ``array_syn_ready`` registered at the pin, the output  serious   ``array_syn_ready`` drives the output register's load enable  bench:backpressure (ready falling in the
       register loads the next word while the array refuses the              and the skid buffer's pop directly. The stall is registered   cycle a word is presented)
       current one, and a word is lost, then another duplicated.             from the fill level. It is the one array input used before
                                                                             a register.
S2     After a register-port reset, a stalled access that was      serious   If the synchronized request falls during an access, the       bench:regreset_stall
       already captured acknowledges the host's next access,                 access completes without acknowledge and the next request
       which was never captured. A stall has no time bound.                  is captured after it. ``reg_rst_n`` is at least 80 ns.
S3     A mesh output disconnected with credits outstanding         serious   Returned credits are counted whether or not the output is     bench:offmesh (disconnect and reconnect),
       ignores the returned credits, and after reconnection the              connected, and the counter saturates at full.                 links model
       link hangs or loses bandwidth for good.
=====  ==========================================================  ========  ============================================================  =========================================

Further findings
----------------

=====  ==========================================================  ========  ===========================================================  ========================================
ID     Failing case                                                Severity  Fix or reason for none                                       Covered by
=====  ==========================================================  ========  ===========================================================  ========================================
F1     With a delivery FIFO of four and three ingress lookups in   moderate  ``DELIVERY_FIFO_DEPTH`` is 6.                                bench:ingress (full ejection)
       flight, the in-flight rule lets the table be read only
       three cycles in four, so full ejection is never reached.
F2     An all-ones entry marks an empty slot, so a lookup of tag   minor     Empty entries never match. The entry (tag 2047, neuron 255,  bench:wrap (tag 2047 on a cleared table)
       2047 on a cleared table would match every empty entry.                type 3) cannot be stored, which the interface states.
F3     A core's clear ends 512 cycles before the top's, so spikes  minor     None needed: the top's units start after its own clear and   bench:resets (access in the first cycle
       accepted in between wait at the top.                                  the events wait in the event FIFOs under credits.            after reset)
F4     A broadcast waits in the delivery register until every      minor     None: it cannot deadlock, and each core's credits return     links model (make model), bench:wrap
       core of its mask has a credit, so one slow core delays the            within the array's bounded time. The interface states it.
       tags of the others.
=====  ==========================================================  ========  ===========================================================  ========================================


Review of the edge ECO
----------------------

These findings on the plan for release 1.1 each name the run that answers it,
in the run record "Release 1.1 edge ECO".

=====  ==========================================================  ========  ==========================================================  ==========================================
ID     Failing case                                                Severity  Fix or reason for none                                      Covered by
=====  ==========================================================  ========  ==========================================================  ==========================================
E1     A full rebuild from edited floorplan scripts is a new       serious   The release 1.0 scripts are unchanged and ``make`` builds   Sign-off ``frozen`` on the top: logic,
       placement, so the cluster would no longer be the one that             the release 1.0 database first. The ECO is a stage of its   ports, pins, pin order and outline with
       was signed off, and ``logic`` would fail.                             own on that database.                                       0 changes
E2     The kit's cells draw rails, NWell and implants past their   serious   No cell in the outermost north and south rows or the first  ``make own-outline`` and ``make handoff``:
       boundary, so trimming metal alone cannot clear the                    west site, under hard placement blockages. 164 cells        0 of 38 layers past the outline
       outermost rows.                                                       moved, and fill was removed and placed again.               (release 1.0: 16 layers)
E3     The TopMetal2 supply pins count their offset from the core  serious   The core area stays. The grid is cut back in place, never   The ECO's own check (148 pin shapes as
       edge, so a moved core moves the pins off the chip grid.               regenerated.                                                in release 1.0), ``frozen`` outline
E4     The timing model derates its check arcs but leaves its      minor     None needed: this is the usual split, stated as a rule in   ``make handoff`` view check, with the
       delay arcs to the chip's cell-delay derate.                           the integration notes (Timing models).                      SDC's derates on both sides
E5     The port delays count from a register chosen at the slow    moderate  The hand-off gives each clock's mean register arrival and   ``make handoff``, one corner per session
       corner, whose arrival differs at the others, so hold at               the reference's arrival at every corner.                    (fast: mean 0.664 ns, reference
       the ports cannot be judged from the fast model alone.                                                                             0.657 ns)
=====  ==========================================================  ========  ==========================================================  ==========================================

Review of the 125 MHz grade
---------------------------

These findings on the plan for release 2.0, the 125 MHz grade, each name the
run that answers it, in the run record "Release 2.0, the 125 MHz grade". G6
was found later, by the own flat timing check on the first build of the top.

=====  ==========================================================  ========  ==========================================================  ==========================================
ID     Failing case                                                Severity  Fix or reason for none                                      Covered by
=====  ==========================================================  ========  ==========================================================  ==========================================
G1     A two-cycle ingress read would be a false path, since the   serious   No multicycle path. The ingress table's capture registers   Sign-off ``slack`` of ``pleione_er_125``
       table is read in every cycle at full ejection.                        are clocked 0.7 ns after the table by a delay cell and      (setup +0.534 ns), ``make own-macro-skew``
                                                                             an edge buffer on each of their leaf nets.
G2     Placement cannot judge skew or repair at this top: at       moderate  Ideas are judged after the tree and at global route, with   Stage table of the run record (placed
       10 ns it read -0.288 ns placed and +1.565 ns at sign-off.             sign-off's timing runs where its view is needed.            -1.917 ns, tree +0.533 ns, sign-off
                                                                                                                                         +0.534 ns)
G3     A trial from a netlist mapped for 10 ns overstates the      moderate  Both levels are synthesized against 8 ns. The mesh loop     Trial of the run record: mesh loop
       misses, and the mesh router's loop gains nothing from                 met 8 ns after the tree with synthesis and repair alone,    +0.259 ns after the tree; no RTL change
       skew.                                                                 so it has no skew and the RTL is unchanged.
G4     Four configurations and four release runs in sequence       moderate  Each level is built once and its two configurations run     Clean ``make signoff`` of the run record
       leave no room for a repeat.                                           side by side on that build, the second once the first has   and ``make signoff-release``
                                                                             finished its DRC, since two top DRC runs need more memory
                                                                             than the machine has.
G5     Skewing only part of what a tag bank's output reaches       serious   Each group is every register that the memory's output       ``make own-macro-skew``: skew built per
       leaves the rest on a path that misses, and a delayed                  reaches, found by query: 63 ``bank_read_data`` and 64       group, setup out of the groups, hold into
       capture register can miss hold from its scan neighbour.               ``config_read_data`` registers per bank. Hold into every    them at the fast corner in ``func`` and
                                                                             group is repaired and checked at the fast corner in both    ``shift``
                                                                             modes.
G6     The partition's model gives the top's tree the latency of   serious   The top flow reads a tree copy of each model whose          Own flat timing of the clean run: hold
       its latest register, a delayed bank register, so the top's            ``max_clock_tree_path`` is the mean latency of the          +0.210 ns slow, +0.076 ns fast (first
       registers are clocked 0.5 ns after the partitions' bulk               partition's registers outside the skew groups; every        build -0.091 and -0.047 ns); section
       and flat hold at the mesh inputs misses.                              timing arc is the model's own.                              The top's tree and the partitions'
                                                                                                                                         latency
=====  ==========================================================  ========  ==========================================================  ==========================================

Review of release 2.1, the core fence ECO
-----------------------------------------

These findings on the plan for release 2.1 each name the run that answers
it, in the run record "Release 2.1, the core fence ECO".

=====  ==========================================================  ========  ==========================================================  ==========================================
ID     Failing case                                                Severity  Fix or reason for none                                      Covered by
=====  ==========================================================  ========  ==========================================================  ==========================================
H1     An ECO start rebuilt from main's RTL would already hold     serious   The release 2.0 databases are built from the 2.0 sources,   ``eco start`` of the clean ``make
       the fence, so ``frozen`` would pass on nothing.                       rtl/ with eco/fence.patch taken back out and held to the    signoff`` (cell count, registers and
                                                                             release's sums. The ECO stage stops on a fence register     placement equal to the 2.0 record) and
                                                                             or on a start that differs from the 2.0 record in cell      ``frozen`` of all four configurations
                                                                             count, register list or placement.
H2     The bench was locked, and changing it for the fence could   serious   The bench is unlocked for this change only. Every           Sign-off ``bench`` on the RTL and
       lose what it checked before.                                          existing run keeps its expectations; three runs are         ``gatesim`` of the clean run; the bench's
                                                                             added, written from the interface text, and the record      diff in the record
                                                                             lists the bench's diff against release 2.0.
H3     An access to a stuck core's table hangs the register port,  serious   A core access completes at the top after 4,096 cycles       Bench runs ``fence`` and ``fence_return``
       and only ``rst_n`` frees it, which clears the fence.                  with a sticky ``TOP_STATUS`` flag, and a fenced core's      (time-outs seen to the cycle); interface
                                                                             table words complete at the top, so the ``CORE_ENABLE``     specification, Core fence
                                                                             write always gets through.
H4     Copying register cones alone misses clock-gate enables,     serious   The patch compares every sequential input, gate enables     Sign-off ``equiv``, ``rtl`` and
       and new flops need scan, a gate and a leaf.                           included (four root gates changed), builds anew all logic   ``clocks``; ``make own-gate-closing``,
                                                                             that a new register reaches, puts new registers on scan     ``own-scan-chains`` and ``own-scan-shift``
                                                                             flops of a ``clk`` chain and on leaf buffers of their       of the clean run
                                                                             gate's tree, eight sinks at most.
H5     The mutant row's own cases are keyed to 2.0 lines, and the  moderate  The gate-closing and mutant-proof cases are rebuilt         ``make own-gate-closing-bad`` and
       top stays open on that row.                                           against the 2.1 draw, and the ``tool:`` rows are            ``own-mutant-proofs`` of the clean run;
                                                                             rewritten with its score and survivors. The top is not      signoff/pending
                                                                             signed off while the row is open.
=====  ==========================================================  ========  ==========================================================  ==========================================

Review of release 2.2, table access through the fence
-----------------------------------------------------

These findings on the plan for release 2.2 each name the run that answers
it, in the run record "Release 2.2, table access through the fence".

=====  ==========================================================  ========  ==========================================================  ==========================================
ID     Failing case                                                Severity  Fix or reason for none                                      Covered by
=====  ==========================================================  ========  ==========================================================  ==========================================
J1     The ECO route destroys the wires of touched nets, reroutes  serious   Only the patch's nets are routed, in a scratch layout       ``metal compare`` of the clean run (only
       neighbours and inserts diodes, so Metal5 and TopMetal1 and            where every other wire of the window is a blockage, on      the patch's nets changed, on Metal1 to
       the base layers change.                                               Metal2 to Metal4. Wires that moved pins leave are trimmed,  Metal4 only); sign-off ``frozen`` with
                                                                             branches are added, and the rest of each net stays. No      ``base_layers`` and the six upper layers
                                                                             cell is inserted, and antennas are checked on the whole     kept; the hand-off's mask list
                                                                             layout.
J2     With no record of 2.1 as delivered, a metal-only fix is     serious   eco/release_2.1/ records both levels from the hand-off of   The start checks of the clean run (every
       judged against a rebuild that may differ in a filler or a             the clean build of fc06b1e: cells, registers, every cell's  record, layer digests included); the
       buffer.                                                               master and place, every net's pins and a digest of each     second rebuild of 2.1 at 4 threads; ``make
                                                                             GDS layer. The 2.2 stage starts only from a 2.1 equal to    eco22-start-check-bad``
                                                                             them, and the check fails on the patched top.
J3     The access issued in the cycle in which the owed            moderate  The interface gives the outcome at u-1, u and u+1, and      Bench run ``fence_reload`` (accesses at
       acknowledge arrives changes outcome, and ``CORE_ENABLE``              says that ``CORE_ENABLE`` cannot change during an access,   u-1, u and u+1 in three rounds); interface
       cannot change during an access.                                       since the port serves one access at a time.                 specification, Core fence
J4     A table reload while the fenced core drains gives its       moderate  The integration notes and the interface give the reload     Bench run ``fence_reload`` (no word taken
       array words of mixed tables.                                          procedure: fence, wait for both counts to stand still over  between the first table write and the
                                                                             1,000 cycles, check ``TOP_STATUS`` bit 1, write and read    enable, and every word after it from the
                                                                             back, enable.                                               new tables)
J5     The included 2.1 exception list would excuse the spares     serious   The 2.2 configurations include none of it and name no       Sign-off ``frozen`` of both tops; ``make
       that 2.2 rewires.                                                     exception. signoff/pleione_er.frozen.toml serves the 2.1    eco22-frozen-bad`` (one spare resized)
                                                                             stage alone.
=====  ==========================================================  ========  ==========================================================  ==========================================

Review of release 3.0, the top laid out anew
--------------------------------------------

These findings on the plan for release 3.0 each name the run that answers
it, in the run record "Release 3.0, the top laid out anew".

=====  ==========================================================  ========  ==========================================================  ==========================================
ID     Failing case                                                Severity  Fix or reason for none                                      Covered by
=====  ==========================================================  ========  ==========================================================  ==========================================
K1     The hand-off's mask list and several bad-input cases need   serious   The mask list compares the 3.0 stream's layer digests with  ``make handoff`` of the clean run (mask
       a rebuilt 2.1 or 2.2 top, and the Metal1-to-Metal4 bar                eco/release_2.2/ alone and lists every changed layer; the   list); ``make mask-list-bad-layer`` and
       fails a full mask set.                                                bar applies with ``MASK_LIST_FLAGS=--metal-only`` alone.    ``release-records-bad``; no 3.0 target
                                                                             The bad inputs come from the hand-off stream and the        builds a 2.1 or 2.2 top
                                                                             partition, and the cases that need a 2.1 or 2.2 top run at
                                                                             those releases' commits.
K2     The spare check holds 3.0 to the 2.2 spares in use.         serious   The spare map restarts at 3.0 with no spare in use. The     ``make own-spares`` of the clean run;
                                                                             2.1 and 2.2 rows move to a history that the check does not  ``make own-spares-bad`` (a 3.0 spare input
                                                                             read, and the check takes 3.0 and its final DEF.            moved onto a signal net)
K3     The top's flow reads the 2.0 partition, so 3.0 would merge  serious   The 3.0 flow reads the partition's release 2.1 views and    ``make handoff`` of the clean run (partition
       a partition without the 2.1 spares while every check                  GDS from the carry-over folder, held to the 2.1 record,     stream); ``make handoff-partition-stream-bad``
       passes.                                                               and the hand-off holds the partition cell of the merged     (the 2.0 partition swapped in)
                                                                             stream to the 2.1 record.
K4     An RTL edit breaks the rebuild of the older sources from    moderate  rtl/ is unchanged: the new top meets 8 ns without a         The clean ``make signoff`` (2.1 and 2.0
       rtl/, and with it the partition's build.                              restructure, so no patch is added.                          sources rebuilt and held to their sums)
K5     Moving the register port toward the west pins lengthens     moderate  Placement keeps the port's ``clk`` side beside the          ``make port-paths`` of the clean run; the
       the 316 core nets and the 2.2 critical paths.                         partitions' configuration pins at the center, and only its  layout picture of the band
                                                                             ``reg_clk`` side at the west pins.
=====  ==========================================================  ========  ==========================================================  ==========================================

Review of release 4.0, both levels laid out anew
------------------------------------------------

These findings on release 4.0 each name the run that answers it, in the run
record "Release 4.0, both levels laid out anew".

=====  ==========================================================  ========  ==========================================================  ==========================================
ID     Failing case                                                Severity  Fix or reason for none                                      Covered by
=====  ==========================================================  ========  ==========================================================  ==========================================
L1     A source-table access waits without bound while the array   serious   The source lookup holds the spike read off once the access  Bench run ``source_wait``; ``make
       presents a spike in every cycle, and a working core times             has waited 16 cycles, and the interface and the reference   bench-source-wait-before`` (fails on
       out.                                                                  model state the bound.                                      release 3.0's RTL)
L2     Another place where configuration yields to traffic has no  serious   The requests in ``core_config``, ``tag_lookup`` and         Bench runs ``ingress`` and
       bound.                                                                ``ingress_lookup`` were read: the tag banks wait at most    ``source_wait``
                                                                             two cycles while the array takes every word, the ingress
                                                                             table 16, and the registers none.
L3     No run of the top times a path from ``scan_en``.            serious   Sign-off's shift mode times ``scan_en`` as a 16 ns input,   ``make own-scan-en-timing`` (15,656 of
                                                                             and the flow repairs its hold. The ``reg_clk`` chain's 87   15,743 scan enables timed, the 87 held);
                                                                             scan enables stay held at 1, because the crossing limit of  ``own-scan-en-timing-bad``; sign-off
                                                                             P cannot hold a path behind a 16 ns input (a miss).         shift mode of both tops
L4     Timing the test controls at the functional budget in the    moderate  The flow holds ``test_mode`` at 0 and keeps setup from      The flow's routed report of the 4.0 top
       flow fails on ``test_mode`` and buries ``scan_en`` under              ``scan_en`` out, and both stand in the exception table.
       a tree of 600 buffers.
L5     The new partition's configuration read misses 8 ns at       serious   The partition is repaired as sign-off times it, before its  Sign-off of ``core_router_125`` in the
       sign-off while the flow reads +0.57 ns.                               spare groups.                                               clean run
L6     The top's tree builder keeps to buffers on the new          moderate  The 4.0 flow names the cells of release 3.0's tree.         ``make own-insertion-delay`` of the clean
       placement, 0.32 ns later.                                                                                                         run
=====  ==========================================================  ========  ==========================================================  ==========================================

Review of release 5.0, the tag-bank wait
----------------------------------------

These findings on release 5.0 each name the run that answers it, in the run
record "Release 5.0, the tag-bank wait".

=====  ==========================================================  ========  ==========================================================  ==========================================
ID     Failing case                                                Severity  Fix or reason for none                                      Covered by
=====  ==========================================================  ========  ==========================================================  ==========================================
M1     A tag-bank access waits without bound while the array       serious   The access takes its bank in any unstalled cycle in which   Bench run ``tag_wait``; ``make
       takes a word in one cycle of three, and a working core                the lookup does not read it, and the bank performs it in    bench-tag-wait-before`` (fails on
       times out.                                                            the next unstalled cycle, as it performs the lookup's       release 4.0's RTL)
                                                                             reads. The interface and the reference model state the
                                                                             bound: the third and fourth unstalled cycles.
M2     Finding L2 read the tag banks' bound for an array that      serious   The requests in ``core_config``, ``tag_lookup``,            Bench runs ``ingress``, ``source_wait``
       takes every word only.                                                ``source_lookup`` and ``ingress_lookup`` were read again.   and ``tag_wait``
                                                                             The tag banks now wait a bounded number of unstalled
                                                                             cycles, the source and ingress tables 16 cycles, and the
                                                                             registers none.
M3     A read performed after a stall must not change the outputs  serious   A read that took the bank is held in the bank's address     Bench runs ``slots``, ``backpressure``
       that a stalled lookup read still needs (finding R8).                  register with the lookup's, so it is performed only in an   and ``tag_wait`` against the reference
                                                                             unstalled cycle, after the stalled read has been captured.  model
=====  ==========================================================  ========  ==========================================================  ==========================================
