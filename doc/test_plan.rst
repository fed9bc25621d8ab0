Pleione-ER test plan
====================

The top-level testbench ``pleione_er_tb`` drives the cluster ``pleione_er``
(instance ``dut``) from bench models that obey the protocols of the interface
specification (Pleione-ER interface), and runs the reference model
``er_ref_model`` (instance ``reference``, since ``ref`` is a keyword) beside it
on the same inputs. The bench is written from the specification and the port
list only. It does not look inside the design, overrides no parameter, uses no
DPI and writes no files.

Testbench structure
-------------------

You run the bench through sign-off (``signoff run signoff/pleione_er.toml
--only design,bench``), which builds it from ``design.json`` and runs each
entry of its plusargs list with ``+period_ns=10`` added. An entry may name
several runs separated by commas (``+test=wrap,regreset_stall``). They run in
turn in one simulation, each after its own reset and from the random state in
which the first one began, so a run draws the same numbers in a list as
alone. Sign-off takes at most twelve entries, so wrap, regreset_stall,
source_wait and tag_wait share one entry and the four fence runs share
another. The
entries take about 21 seconds of simulation together in the two-state
simulator that sign-off uses,
of which the fence entry takes 3.9 s for 68,633 cycles (sign-off bench check
``build/bench_22/signoff_bench_1``, bench of commit 2432f77 on the RTL of
commit 714fc25, on a machine shared with other runs). The runs also
pass in the four-state simulator from an unknown start state, with the SRAM
models' timing checks off. The source_wait run adds 5,441 cycles and 0.2 s to
its entry (sign-off bench check ``build/signoff_hb/pleione_er_bench`` on the
RTL of commit 34f6303, its simulation timed alone). The tag_wait run adds
18,240 cycles at 10 ns and 19,685 cycles at 8 ns, and took 0.5 to 0.8 s alone.
With it the twelve entries took 11.1 and 14.1 s together at 10 ns, and 14.8
and 16.2 s at 8 ns, in two sets of runs, inside sign-off's limit of 40 s
(each entry alone, in the two-state simulator built outside sign-off with a
plain model of the gate cell, on the RTL of commit 59c6084 and a machine
shared with other runs).

======================  ================  ===================================================================
Part                    File              Job
======================  ================  ===================================================================
Bench top               pleione_er_tb.sv  Clocks, resets, scoreboard, expected traffic, the runs
Register host           er_host.sv        Four-phase accesses on ``reg_clk``, dropped at ``reg_rst_n``
Mesh partner (x4)       er_mesh_partner   Sends only against credits, buffers ``MESH_BUFFER_DEPTH`` flits and
                                          returns a credit per flit it drains, has its own reset synchronizer,
                                          and can register each credit and count it a cycle later
Neuron array (x4)       er_array.sv       Holds a spike valid until taken, drives ``syn_ready`` high, low,
                                          at random, low in the first cycle of a new word, or high in one
                                          cycle of every 64. The bench top can also choose high or low for
                                          each cycle
Shared helpers          er_tb_pkg.sv      Formats, register map, routing, match words, random numbers
======================  ================  ===================================================================

``clk`` runs at the period given by ``+period_ns`` (10 ns). ``reg_clk`` runs
at 40 ns with its rising edge placed, from the seed, between 2 ns and 8 ns
after a ``clk`` edge, so that no edge of one clock meets an edge of the other.
Every model drives its inputs 1 ns after its clock edge and reads the
design's outputs then. The scoreboard samples 2 ns after each edge.

Both resets are always applied at their minimum lengths (``rst_n`` for 20 ns,
``reg_rst_n`` for 80 ns) and start between clock edges. After a core-domain
reset the bench waits 1,040 cycles for the clears, or lets a register access
wait for them.

Checks
------

The scoreboard compares the design with the reference model in every cycle
after the first reset of each domain. A mismatch prints the time, the signal
and both values, then ``BENCH FAIL``, and ends the run.

===========================  ===========  =====================================================
Signal                       Clock        Compared
===========================  ===========  =====================================================
``arrayC_syn_valid``         ``clk``      Every cycle
``arrayC_syn_word``          ``clk``      Every cycle in which the design's valid is 1
``arrayC_spike_ready``       ``clk``      Every cycle
``mesh_D_out_valid``         ``clk``      Every cycle
``mesh_D_out_flit``          ``clk``      Every cycle in which the design's valid is 1
``mesh_D_in_credit``         ``clk``      Every cycle
``reg_ack``                  ``reg_clk``  Every cycle
``reg_rdata``                ``reg_clk``  Every cycle, because the interface fixes its value
                                          between reads and clears it with ``reg_rst_n``
===========================  ===========  =====================================================

The bench also checks the design on its own, so that a fault shared by the
design and the model is still seen:

* Each phase of a run keeps the expected outcome of every spike and flit it
  sends, worked out from the bench's copy of the tables: synapse words per
  core (count and sum), flits per mesh output (count and sum), spikes taken,
  and the counter deltas (``SPIKE_COUNT``, ``EVENT_COUNT``, ``TAG_COUNT``,
  ``WORD_COUNT``, ``DROP_COUNT``, ``FLITS_INJECTED``, ``FLITS_EJECTED``). The
  phase ends when the cluster has been quiet for 64 cycles.
* Register reads are checked against the bench's copy of the tables and the
  status bits that the interface gives. A checked read drives all ones on
  ``reg_wdata``, and every core's ``STATUS`` is read twice after a reset
  before it is cleared, so that a read taken as a write to a sticky bit
  shows.
* The array model fails a synapse word that is withdrawn or changes while
  ``syn_ready`` is 0. The mesh partner fails a flit sent into its full buffer
  and a credit returned beyond its depth.
* The host fails an access that is not acknowledged within 2,000 ``reg_clk``
  cycles, and every run has a watchdog of 2 ms of simulated time.

A run passes when its last line is ``BENCH PASS``.

Runs
----

The runs are chosen with ``+test=NAME``, or with a comma-separated list of
names. ``+seed=N`` seeds the bench's own
random numbers (default 1), so each run repeats exactly for a seed. The
resets and crossing runs start from a random state of the design
(``+verilator+rand+reset+2 +verilator+seed+N``). The findings are those of the
design review (Pleione-ER design review).

==================  =======================================================================  ===================
Run                 What it does                                                             Findings
==================  =======================================================================  ===================
workload            All four cores busy at one tag per four cycles, fed by zero-offset       throughput target
                    flits from all four sides (ingress mask 0xF) and local events from
                    spikes. ``syn_ready`` is high 95% of cycles at random, and held high
                    over a 2,400-cycle measuring window. Then a 2,000-cycle quiet stretch.
latency             One flit from each side to all four cores, with nothing else in the      latency targets
                    cluster, then one hop in each direction and one local spike. Then
                    sparse spikes on every core with the host idle, on rows that make
                    one event (in entry 0 or in entry 1) or two flits, all with even
                    tags, so that single events fill every event queue slot. The
                    counters are read afterwards.
resets              Both resets together from the random start state, then ``rst_n``         R6, F3
                    alone, ``reg_rst_n`` alone and both together in mid-traffic. A spike
                    on every array, a flit from every side and a register read are
                    offered in the first cycle after each reset ends. Traffic after each
                    reset is checked in full. After each of the three resets in
                    mid-traffic, every port is held quiet for 300 cycles, and after a
                    reset of ``rst_n`` that stretch ends no earlier than 1,400 cycles
                    after ``rst_n`` rose.
crossing            ``reg_rst_n`` started every 5 ns across an ingress-table write and       R6
                    across a read at two phases of ``reg_clk``, then across low-half
                    writes of a core row and ``MESH_CONNECT`` writes at a third phase.
                    ``rst_n`` is started once in every ``clk`` cycle of an ingress
                    write or read. Each access must complete as issued or not at all,
                    no row may take mixed data, and the next access must be correct.
backpressure        Traffic with four words a tag (one word a cycle) under random            R1, R2, S1
                    ``syn_ready``, then with ``syn_ready`` falling in the cycle a word
                    first appears (at least 100 such words), then spikes at full rate so
                    that the design holds ``spike_ready`` low (at least 64 cycles) while
                    the arrays still take words at 60%.
slots               Writes and reads of each of a lookup's four buckets, swept over 22       R3, R5, R8
                    cycle offsets against two back-to-back lookups whose windows overlap,
                    so that one bank is read two cycles running. Then whole-row writes
                    back to back in one bank and across banks with no lookup between
                    them, read back and looked up. Then a row written in each bank just
                    before a stall, a low half staged during it, and reads of both
                    banks while the array stalls the lookup, which must wait for the
                    stall.
ingress             All four sides send zero-offset flits for full ejection while the        R4, F1
                    host writes and reads ingress rows. Each access must take at most its
                    idle time plus 16 cycles plus one ``reg_clk`` period, and at least one
                    must wait.
offmesh             North and south connected only, with events and flits bound east,        R7, S3
                    west and off the mesh, and checked drops. Then the east neighbor is
                    filled, east is disconnected with its five credits outstanding, the
                    credits come back while disconnected, east is reconnected, and 40
                    flits must leave in 40 consecutive cycles.
rowreset            ``rst_n`` alone between the two halves of a bucket write, and between    R9
                    the halves of a source row with traffic running. Checks the half
                    error and core reset seen bits, the table content and the lookup.
                    Then buckets and source rows that set and clear each address bit
                    are loaded, ``rst_n`` is pulsed, and they must read cleared, their
                    tags must make no words and spikes on all 256 neuron IDs of every
                    core must make no events. Source rows one address bit apart then
                    hold different flits. Last, the halves of row writes to two cores
                    are interleaved and all four cores are written back to back.
wrap                Tags with home buckets 1022 and 1023, with entries on both sides of      F2
                    the window, broadcast by ingress masks and by a local event. Words
                    must come in bucket order. Tag 2047 over cleared buckets makes none.
regreset_stall      The array holds ``syn_ready`` low so the lookup stalls, write A waits,    S2
                    ``reg_rst_n`` is pulsed, then write B and a read follow and the stall
                    ends. B must be acknowledged only after A, A must commit once with its
                    own low half, and the read must return its own data.
model               Directed cases from the mesh router and link models: three inputs        S3, R2 (links
                    turning south under slow credits with round-robin order and per-input    model cases)
                    order checked, two-hop offsets, four sides into the local output, the
                    order of one source's tags at every core, masks of zero, and credits
                    returned late around a disconnect. Then the four counterexample
                    cases below, each after its own reset.
fence               Array 2 holds ``syn_ready`` low under full traffic (flits from every     core fence
                    side for all four cores, local events from cores 0, 1 and 3, flits east
                    from core 2, and a lone tag for core 2 alone), so every core stalls on
                    core 2's credits. The host finds the core as the interface's "Finding a
                    stopped core" says. Every ``TAG_COUNT`` must stand still over 200
                    cycles, and of one table read of each core only core 2's may time out,
                    reading 0 after at least 4,096 cycles with ``TOP_STATUS`` 0x2 after it.
                    The host writes ``CORE_ENABLE`` 0xB and clears ``TOP_STATUS``. Core 2
                    still owes the read's acknowledge, so a table read and a row write to
                    it must then complete in the time of a top register access, the read
                    returning 0, with no time-out. Cores 0, 1 and
                    3 must each run at 25 million tags per second or more over 1,200
                    cycles. A ``STATUS`` read of core 2 must wait behind the owed
                    acknowledge and time out. Before each time-out ``reg_clk`` is moved so
                    that one of its edges falls 5 ns before (table read) or after
                    (``STATUS`` read) the end of the time-out cycle, so that a time-out a
                    cycle early or late moves ``reg_ack``. After draining, cores 0, 1 and 3
                    must match their totals and counters in full. The events missing at the
                    east side are core 2's discarded ones, and ``FENCE_DROPS`` less those
                    must leave core 2 with its 48 credits plus at most 4 lookups. Last,
                    core 2, still fenced, takes eight spikes on a row that was written
                    before the fence with a local event for every core. No array may take
                    a word, and ``FENCE_DROPS`` must rise by eight.
fence_change        Core 1's array and the east neighbor stop, so a broadcast waits in the   core fence
                    delivery register for core 1's credits and core 1's link FIFO fills
                    with flits bound east. Then 28 times, array 1 resumes at clk cycle n
                    after a ``reg_clk`` edge (n = 0 to 27) and the east side at cycle 11n
                    modulo 28, and the write of ``CORE_ENABLE`` 0xD starts three
                    ``reg_clk`` edges after that edge, so its cycle w meets the returning
                    credits and events at every offset. Core 1 is enabled again while its
                    events are still being discarded and tags are being loaded. Each case
                    under Fence cases must be met at least once, and the scoreboard
                    compares every cycle. After draining, every core's totals and counters
                    must match, with core 1's ``TAG_COUNT`` equal to its tags less the tag
                    drops that ``FENCE_DROPS`` gives.
fence_return        Array 2 stops under traffic, its table read times out (with ``reg_clk``  core fence
                    moved as in the fence run, edge after), and the host fences core 2 and
                    writes a row of it through the fence. Core 2 has a word in all four
                    buckets of each tag, so its ``WORD_COUNT`` moves in every cycle while
                    it works off its backlog. A ``WORD_COUNT`` read of core 2 must wait
                    behind the owed acknowledge until array 2 takes words again 400 cycles
                    later, and then complete without a time-out, and the scoreboard
                    compares the count it returns. The host sees ``WORD_COUNT`` move and
                    enables core 2 again in mid-traffic. From then on ``FENCE_DROPS`` must
                    not move, every core's totals and counters must match with core 2's
                    tags less its tag drops, the row written through the fence and
                    ``STATUS`` must read as before, and a further phase with every core
                    must match in full.
fence_reload        Array 3 takes words in 15% of cycles at random under full traffic        core fence
                    (flits from every side for all four cores, local events from cores 0,
                    1 and 2), so its 48 credits run out. The host fences core 3 and
                    follows the interface's "Reloading a fenced core's tables": it reads
                    ``TAG_COUNT`` and ``WORD_COUNT`` twice, 1,050 cycles apart, until
                    neither moves, rewrites 20 buckets and four source rows and reads
                    every word back through the fence, and sets the bit again in
                    mid-traffic. The run fails if array 3 takes a word from the first
                    table write to cycle w of the enable. Cores 0 to 2 must run at one tag
                    per four cycles while core 3 is reloaded. Every word that array 3
                    takes after the enable must come from the new tables (neurons from
                    0x80 up in slot 1, four words a tag), and ``WORD_COUNT`` must rise by
                    exactly those words. A further phase with spikes on every core must
                    match in full on the new source rows. Then, three times, array 3
                    stops under a lone tag and core 3 is fenced before any time-out. A
                    table read is sent and times out (``reg_clk`` edge before), the next
                    table read completes at the top, and a source-row read is planned to
                    issue in cycle u-1, u or u+1, where u is the cycle in which the owed
                    acknowledge is in the top's input register. The read in u-1 must
                    return 0 at the top, and those in u and u+1 the row, with ``reg_clk``
                    moved so that a completion one cycle late moves ``reg_ack``.
                    At 8 ns no legal ``reg_clk`` shows the u-1 read's completion cycle at
                    ``reg_ack``, so its read data and the model alone check it, and a
                    completion one cycle late with the right data is not seen there
                    (``make bench-fence-early-ack-bad``).
source_wait         After ``rst_n`` alone, every array offers a spike in every cycle from    source-table wait
                    the first cycle after its clear and takes every word, and every source
                    row reads 0. The host writes rows 200 and 201 of each core in turn (low
                    word, then high word) and reads both words back. Each high-word write
                    and read must have ``reg_ack`` no later than the same access on the
                    idle cluster plus 16 ``clk`` cycles rounded up to whole ``reg_clk``
                    periods (160 ns at both grades, far inside the 4,096-cycle time-out),
                    seen 1 ns after each ``reg_clk`` edge and so ahead of the scoreboard,
                    and no earlier than plus 16 cycles rounded down, because a spike read
                    issues in every cycle. Every read must return the data written, and
                    after each core ``TOP_STATUS`` must read 0 and ``STATUS`` 0x2. Once row
                    200 of a core is written, one spike in eight of that array hits it and
                    sends a flit to the core's own side, so row 201 is written while rows
                    make events, fewer than the event link drains. No array may miss a
                    spike in any cycle, and the totals and counters since the reset must
                    match.
tag_wait            After both resets every core holds tag 8 in slot 0 of buckets 8 to 11    tag-bank wait
                    and tag 9 in slot 1 of buckets 9 to 12, so each lookup makes four
                    words. For each core C in turn, ingress row 4 sends both tags to C
                    alone, the four neighbors send zero-offset flits of tag 8 in every
                    cycle in which they hold a credit, and array C holds ``syn_ready`` at
                    1 in one cycle of three (core 0), four (core 1) or five (core 2), or
                    in two of five (core 3), and at 0 in the others. Each pattern runs
                    from three shifts against the first flit, and every other array
                    takes every word. After 300 cycles the host reads a word of odd
                    bucket 563 and of even bucket 200, in an order and a half that
                    change with the shift. In the last shift it also writes bucket
                    600+C (low word, then high word) and reads both words back. Core 0
                    then runs three more shifts at one in three with flits of tags 8
                    and 9 at random. Each tag-bank read and high-word write must have
                    ``reg_ack`` within the idle time plus the bound under Tag-bank wait,
                    seen 1 ns after each ``reg_clk`` edge and so ahead of the
                    scoreboard, and every read must return the data written. Array C
                    must be offered a word in every cycle from 150 cycles after the
                    first flit to the last access, ``TOP_STATUS`` must read 0 and
                    ``STATUS`` of C 0 after each core, at least one access must wait
                    longer than on the idle cluster, and the totals and counters of the
                    run must match.
==================  =======================================================================  ===================

R10 to R15 concern scan, utilization, clock insertion, chain counts and the
floorplan, and no bench run covers them.

Model counterexample cases
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every counterexample of the model checks (Pleione-ER model checking, Directed
tests) is a directed case at the end of the model run. Each case resets the
cluster, loads only the table rows that its case file names and drives the
stimulus that the file gives, while the scoreboard compares every cycle with
the reference model. Where the file's west partner registers each credit and
counts it a cycle later, the bench's west partner does the same. A case runs
all of its own checks and prints each one that fails, so that one faulty input
shows every check it trips, and then ends the run with ``BENCH FAIL`` if any
failed. Otherwise the phase totals and counters are checked as in the other
runs. To run one case alone, add ``+model_case=NAME`` to ``+test=model``, where
NAME is the case file's name without ``.txt``.

============================================  ==============================  ====================================================
Case                                          Stimulus                        Checks
============================================  ==============================  ====================================================
``tests/cases/model_ingress_full.txt``        80 flits of tag 9 from the      The west input is full, with flits waiting and no
                                              west for core 0 only, with      credit for at least 200 cycles, before cycle 600.
                                              ``array0_syn_ready`` low for    Array 0 then takes exactly 80 words, each with slot
                                              600 cycles                      0 valid for neuron 1, arrays 1 to 3 take none, and
                                                                              ``FLITS_EJECTED``, core 0 ``TAG_COUNT`` and
                                                                              ``WORD_COUNT`` each rise by 80. The west partner
                                                                              fails a credit beyond its depth.
``tests/cases/model_disconnect_credits.txt``  Six steps on core 0's spike 2   Step 1 puts one flit on ``mesh_e_out``, step 3 puts
                                              (a flit east): a flit, a        none and ``DROP_COUNT`` reads 1, and step 4 returns
                                              disconnect, a dropped flit, a   one credit. In step 6 exactly five flits leave with
                                              credit returned while           ``mesh_e_out_credit`` held at 0, and the sixth
                                              disconnected, a reconnect and   leaves only after the partner's next credit. In all,
                                              six more flits                  7 flits leave east, ``DROP_COUNT`` rises by 1 and
                                                                              ``FLITS_INJECTED`` by 8.
``tests/cases/model_array_rule.txt``          Spikes at full rate on arrays   The sources still offer at cycle 4000, and
                                              0 and 1 (local broadcasts to    ``spike_ready`` of both arrays is low for at least
                                              both cores) and west flits      64 cycles running. Each array takes a word in every
                                              broadcast to both, for 4,000    256-cycle window before cycle 4000. The cluster is
                                              cycles with ``syn_ready`` high  quiet within 2,000 cycles after it, and
                                              one cycle in 64                 ``TAG_COUNT`` and ``WORD_COUNT`` of cores 0 and 1
                                                                              each equal the spikes of both cores plus the flits
                                                                              sent.
``tests/cases/model_link_rate.txt``           200 flits west to east (dx      Every flit is valid at east two cycles after it was
                                              +1), with the east partner      valid at west, with dx 0 and its own tag, in order.
                                              returning each credit two       ``mesh_w_in_valid`` and ``mesh_e_out_valid`` are 1
                                              cycles after the flit           in 200 consecutive cycles. The east partner fails a
                                                                              flit into its full buffer.
============================================  ==============================  ====================================================

In the array rule case the spike that is on the port at cycle 4000 stays valid
until it is taken, as the spike handshake requires, and the expected words are
worked out from the spikes and flits that were accepted.

Fence cases
~~~~~~~~~~~

The fence_change run tells which case of the write timing (Pleione-ER
interface, Core fence) each fence met from the reference model's state, read
2 ns after each ``clk`` edge, and fails if a case is never met. Cycle w is the
write's top register cycle, so w+1 is the first cycle with core 1's bit at 0.
The interface's "C's last credit returns in cycle w" is read as a credit
counted in cycle w that would have let a waiting tag go in cycle w+1. The
counts are those of the run under Fence runs on the RTL.

==================================  ==========================================================  =====
Case                                Seen when                                                   Met
==================================  ==========================================================  =====
Tag sent in cycle w (delivered)     A tag is on core 1's ``link_tag`` in cycle w+1              5
Core in the set in cycle w+1        The delivery register's set holds core 1                    27
Core the last of its set            The set is core 1 alone, so the register loads again at     25
                                    the end of w+1
Entry loaded at the end of w+1      A load drop is counted in cycle w+1                         26
without the core
Entry with no enabled core          An entry with a mask other than 0 loads with an empty set   21
                                    while core 1 is fenced
Credit returns in cycle w+1         A credit pulse of core 1 is counted in cycle w+1            4
Last credit returns in cycle w      A credit pulse is counted in cycle w, with core 1's         4
                                    counter at 0 in w and core 1 still in the set in w+1
Link FIFO holds events at the       Core 1's link FIFO is not empty at the start of w+1         24
fence
Link FIFO full at the fence         It holds ``EVENT_LINK_CREDITS`` events                      12
Event arrives in cycle w            ``link_event_valid`` of core 1 is 1 in cycle w              9
Event granted in cycle w            Core 1's ``link_event_credit`` is 1 in cycle w+1            10
Link FIFO head at the re-enable     The FIFO is not empty in the first cycle with the bit at 1  24
Entry loaded with the core at the   An entry loaded at the end of that cycle has core 1 in its  20
re-enable                           set
==================================  ==========================================================  =====

Source-table wait
~~~~~~~~~~~~~~~~~

The source_wait run takes its bound from the interface (Where requests meet,
Source table, and Configuration bus timing). On the idle cluster a table access
takes the source table in its arrival cycle a. With a spike read issued in every
cycle it takes the table in cycle a+16, since no cycle before that is free. A
high-word write completes in the cycle in which it takes the table and a read
three cycles later, so either completes exactly 16 cycles later than on the
idle cluster, and so does the ``clk`` side's acknowledge level. The ``reg_clk``
side samples that level on edges whose phase against ``clk`` is the same for
every access of the run (``reg_clk`` is 40 ns, four ``clk`` periods at 10 ns
and five at 8 ns). The host therefore sees ``reg_ack`` at least 16 ``clk``
cycles rounded down to whole ``reg_clk`` periods later than on the idle
cluster, and at most 16 cycles rounded up: exactly 160 ns later at 10 ns, and
120 or 160 ns later at 8 ns. The run measures the idle times on row 200 of
core 0 after its first reset (a 200 ns high-word write and a 240 ns read at
10 ns) and checks each access under spikes against them.

Through ``reg_ack`` the bench sees the wait only to a ``reg_clk`` period. The
cycle in which the access takes the table also shows at ``arrayC_spike_ready``
once the spike FIFO has filled: each table access costs one spike read, so the
FIFO, which holds one spike between accesses, holds four after the third table
access to a core, and ``spike_ready`` falls for one cycle after that access and
after each further one. The scoreboard compares that cycle with the reference
model.

Sign-off's bench check passed every entry with the run in place at both
levels and both grades, on the RTL of commit 34f6303 (``build/signoff_hb``:
``pleione_er`` and ``core_router`` in 350 and 347 s, ``pleione_er_125`` and
``core_router_125`` in 172 and 175 s, two runs at a time with four threads
each). At 8 ns every high-word write under spikes took 320 ns against 200 ns
idle, and at 10 ns 360 ns.

Tag-bank wait
~~~~~~~~~~~~~

The tag_wait run takes its bound from the interface (sections Tag banks,
Output and stall, and Configuration bus timing). When ``syn_ready`` is 1 at
least once in every N cycles, a word on the array port is taken within N
cycles. The skid buffer holds two words at most, so a stall
lasts at most 2N+1 cycles. An access takes its bank by the third cycle at or
after its arrival that is not stalled, and a read is performed by the fourth
and completes two cycles after it. On the idle cluster a high-word write takes
its bank in its arrival cycle a and completes there, and a read completes in
a+3. Under the pattern a write can therefore complete at most 3(2N+1)+2
cycles later than on the idle cluster, and a read at most 4(2N+1)+2 cycles
later. The run adds that many ``clk`` cycles, rounded up to whole ``reg_clk``
periods, to the idle times that it measures on core 0 after its reset (a
200 ns high-word write and a 240 ns read at both grades). N is 3, 4 and 5 for
one in three, four and five, and 4 for two in five, where the two cycles at 1
are adjacent.

The table gives the bounds and the longest ``reg_ack`` time that the run saw
for each pattern, seed 1, on the RTL of commit 59c6084. The figures are the
same in the four-state and the two-state simulator. With tags 8 and 9 the
run uses the bounds of one in three.

==========  ===  =================  ==================  =================  ==================
Pattern     N    Write, 10 ns       Read, 10 ns         Write, 8 ns        Read, 8 ns
                 (seen / bound)     (seen / bound)      (seen / bound)     (seen / bound)
==========  ===  =================  ==================  =================  ==================
1 in 3      3    240 / 440 ns       320 / 560 ns        200 / 400 ns       280 / 480 ns
1 in 4      4    280 / 520 ns       360 / 640 ns        240 / 440 ns       320 / 560 ns
1 in 5      5    240 / 560 ns       400 / 720 ns        240 / 480 ns       320 / 640 ns
2 in 5      4    200 / 520 ns       320 / 640 ns        200 / 440 ns       280 / 560 ns
Tags 8, 9   3                       320 / 560 ns                           320 / 480 ns
==========  ===  =================  ==================  =================  ==================

Of the accesses under traffic, 36 at 10 ns and 25 at 8 ns took longer than on
the idle cluster. Every bound is far inside the 4,096-cycle time-out. The
bound is a worst case, and the scoreboard compares the exact cycle through
``reg_ack`` with the reference model, which keeps the rule and the read's
completion as the interface gives them (Pleione-ER reference model, How it
differs from the design).

Figures
-------

The workload run prints ``FIGURE tag_rate_mps``. It counts lookups from their
first synapse words: every workload tag has one entry in slot 0 of its home
bucket and one in slot 2 of the bucket two further on, so a word with slot 0
valid marks exactly one lookup. The rate is the number of such words taken by
the four arrays in the measuring window, divided by the window's length in
microseconds. The window is a multiple of four cycles, so a steady stream of
one lookup per four cycles per core gives exactly 100. It also prints
``busy_start_ns`` and ``busy_end_ns`` for the window, and ``idle_start_ns``
and ``idle_end_ns`` for the quiet stretch, which the power analysis uses.

The latency run prints ``FIGURE tag_latency_cycles``. The bench cannot see
the partition port, so the figure is the port-to-port latency, from a flit
valid at a mesh input to the first synapse word valid at an array, less the
top's delivery latency. By the top timing of the interface specification that
delivery latency is 8 cycles: the flit is written into the input FIFO at the
end of cycle n, is allocated to the local output and written into the ingress
FIFO in cycle n+1, issues its lookup in cycle n+2, reaches the ingress
delivery FIFO at the end of cycle n+5, loads the delivery register at the end
of cycle n+6, loads the tag output register at the end of cycle n+7 and is on
``link_tag`` in cycle n+8. The figure is the worst over the four sides and four
cores, and must be at most 7.

``FIGURE mesh_hop_cycles`` is the worst over the four straight hops of the
cycles from a flit valid at an input to the forwarded flit valid at the
opposite output, and must be at most 4. ``FIGURE spike_latency_cycles`` (a
local spike to its first synapse word) is printed for the record and has no
limit. Every run prints ``FIGURE cycles`` with the ``clk`` cycles it ran.

Results
-------

These figures come from the runs above on the RTL of this repository with the
reference model beside it, seed 1.

========================  ==================  ========  ======
Figure                    Run                 Value     Limit
========================  ==================  ========  ======
``tag_rate_mps``          test=workload       100.0     >= 100
``tag_latency_cycles``    test=latency        7         <= 7
``mesh_hop_cycles``       test=latency        2         <= 4
``spike_latency_cycles``  test=latency        17
========================  ==================  ========  ======

Fence runs on the RTL
~~~~~~~~~~~~~~~~~~~~~

The bench of commit beaf23e passes every run on the RTL of commit 93c964e,
seed 1, in sign-off's bench check and in the four-state simulator. Cores 0, 1
and 3 run at 25.0 million tags per second each once core 2 is fenced, both
time-outs of the fence run complete in cycle t+4096 as the interface gives
it, seen to the cycle through the moved ``reg_clk`` edges, and the fence run's
``FENCE_DROPS`` rises by 559 (16 events and 543 of the 594 tags of core 2).
fence_change meets every case above, with ``FENCE_DROPS`` rising by 1,118.

On the first fence RTL (commit 5e19aea) every run passed except
fence_return. Core 2's table read had timed out before the fence, so the top
held the next access to core 2, a ``WORD_COUNT`` read, until core 2's owed
``cfg_ack`` reached the top's input register, which it did in the ``clk``
cycle that ends at 353,705 ns. The model sent the held read in that cycle,
reading "holds the next access to that core in its issue cycle, without
``cfg_req``, until that ``cfg_ack`` has reached the top's input register" as
the issue of a new access. The RTL sent it one cycle later, so the core
counted one more word, and at the ``reg_clk`` sample of 353,852 ns
``reg_rdata`` was 0xB in the design and 0xA in the model. The interface now
gives that cycle, and the time-out of a held access that is never sent
(Pleione-ER interface, Register accesses and the time-out), and commit
93c964e changed the RTL to match.

Release 2.2
~~~~~~~~~~~

Release 2.2 changes one outcome of the fence (Pleione-ER interface, Register
accesses and the time-out). An access to a table word of a fenced core
completes at the top only while the core owes the ``cfg_ack`` of a timed-out
access and that ``cfg_ack`` is not in the top's input register in the access's
issue cycle. Any other table access to a fenced core is sent on ``cfg_req`` and
waits as an access to an enabled core does, time-out included. The reference
model takes the rule as one more condition at issue (Pleione-ER reference
model, Core fence).

No run of release 2.1 changes its outcome, so every run keeps its
expectations. Only the fence runs clear a ``CORE_ENABLE`` bit, and the others
run a cluster that is cycle-equal to release 2.1. In the fence runs every
table access to a fenced core is issued while that core owes the ``cfg_ack``
of a timed-out table read that is not yet in the input register, which gives
the same outcome in both releases, and no table access is issued in a cycle u.
This was read from a copy of the model that prints the state of the core in
the issue cycle of every access to a fenced core, at the ``clk`` edge that ends
that cycle (seed 1, RTL of commit 714fc25, each run alone). fence_change issues no access to a fenced core.

============  ==========  ===========================  ==================================  ============================
Run           Issue (ns)  Access to core 2             State of core 2 in the issue cycle  Outcome in 2.1 and 2.2
============  ==========  ===========================  ==================================  ============================
fence         105,505     Bucket 3, high word, read    Owes, ``cfg_ack`` not in register   Completes at the top, 0
fence         105,825     Bucket 700, low word write   Owes, ``cfg_ack`` not in register   Completes at the top
fence         106,145     Bucket 700, high word write  Owes, ``cfg_ack`` not in register   Completes at the top
fence         120,625     ``STATUS`` read              Owes, ``cfg_ack`` not in register   Held, times out (other word)
fence_return  99,195      Bucket 700, low word write   Owes, ``cfg_ack`` not in register   Completes at the top
fence_return  99,515      Bucket 700, high word write  Owes, ``cfg_ack`` not in register   Completes at the top
fence_return  102,675     ``WORD_COUNT`` read          Owes, ``cfg_ack`` not in register   Held until u, then sent
fence_return  107,635     ``WORD_COUNT`` read          Owes nothing                        Sent (other word)
============  ==========  ===========================  ==================================  ============================

The outcomes that release 2.2 changes are met only by fence_reload: table
accesses to a fenced core that owes nothing (the 48 table writes and 48 reads
of the reload, and each round's table read that times out), and the read
issued in cycle u. The bench of commit 2432f77 passes every
run on the RTL of commit 714fc25, seed 1, in sign-off's bench check
(``build/bench_22/signoff_bench_1``) and in the four-state simulator. In the
fence entry, fence_reload gives:

===================================================  ==================================================
Step                                                 Result
===================================================  ==================================================
Drain                                                ``TAG_COUNT`` 43 to 86 in the first pass, 86 to 86
                                                     and ``WORD_COUNT`` 86 to 86 in the second
Cores 0 to 2 during the 3,680 cycles of the reload   25.00 million tags per second each
Words of array 3 from the first write to cycle w     0
Core 3 after the enable                              150 tags, 600 words, all from the new tables
``FENCE_DROPS``                                      1,564 of core 3's 1,800 tags, no event
Owed ``cfg_ack`` arrival                             8 cycles after the array's release in each round
Read issued in u-1, u and u+1                        Met once each in three rounds, ``reg_clk`` edge
                                                     5.0 ns after the end of each completion cycle
===================================================  ==================================================

These runs were made for release 2.2. Sign-off's bench check ran as
``signoff run signoff/pleione_er.toml --only bench -j 4 --out
build/bench_22/signoff_bench_1`` and passed all twelve entries in 400 s of
wall time, 20.8 s of it simulation. The fence entry also ran once in the
four-state simulator through the wrapper in tools/, where it passed in 5.7 s.
The table above and the runs against release 2.1 below used the two-state
simulator with sign-off's build options on copies of the sources, each run
alone. No other sign-off group was run.

The same bench fails fence_reload on release 2.1 in every combination. With
the RTL of release 2.1 (this RTL with ``eco/access.patch`` taken back out) the
scoreboard sees ``reg_ack`` at 1 in the design and 0 in the model at 70,695 ns,
when the first table write of the reload completes at the top. With release
2.1's rule in the model and this RTL it sees the opposite. With both at
release 2.1 the bench's own read-back fails (``fence_reload: low word read back
through the fence: read 00000000 from 3006, expected c01fffff``).

Checks seen to fail
-------------------

Each kind of check was run once against a faulty copy of the reference model
and failed as it should. For the scoreboard the faulty copy took the place of
the design. For the bench's own checks it took the place of both instances, so
that the scoreboard saw no difference.

===============================================  ==============  ======================================================
Fault                                            Run             Failure
===============================================  ==============  ======================================================
Empty entries match tag 2047 (design only)       test=wrap       Mismatch on ``array2_syn_word`` (scoreboard)
Slot 2 of a bucket never matches (both)          test=workload   Core 0 synapse words 963 seen, 1,926 expected
Credits ignored while disconnected (both)        test=offmesh    East traffic did not drain after reconnecting
``DROP_COUNT`` never counts (both)               test=offmesh    ``DROP_COUNT`` 0 seen, 106 expected
``reg_rdata`` bit 8 inverted (both)              test=rowreset   Core 0 ``STATUS`` read 0x102, expected 0x2
===============================================  ==============  ======================================================

The checks added for the surviving mutants (the second ``STATUS`` read, the
even-tag events, the reads after the clear and the rows one address bit apart)
were seen to fail on the mutants that they answer, as listed under Mutants.
The back-to-back and interleaved row writes in the slots and rowreset runs
have not been seen to fail. They are register reads and phase totals, kinds of
check that did fail above.

Model case checks
~~~~~~~~~~~~~~~~~

The checks of the four model counterexample cases were run in the same way,
each case alone (``+model_case``), with a faulty copy of the reference model
in place of both instances. For the array rule case the bad input was a copy
of the array model that drives ``syn_ready`` low while a spike waits, which is
the array without its rule, with the correct reference model. Every check
that failed is listed.

===================================================  ==========================  ================================================
Fault                                                Case                        Checks that failed
===================================================  ==========================  ================================================
Local output grants into a full ingress FIFO, which  model_ingress_full          West input not held full, 62 words of 80, core
drops the flit                                                                   0 ``TAG_COUNT`` and ``WORD_COUNT`` 62
Ingress lookup ignores the delivery FIFO's room      model_ingress_full          West input not held full
Core 1's synapse port carries core 0's words         model_ingress_full          664 words at arrays 1 to 3
Neuron bit 0 of every match inverted                 model_ingress_full          80 words differ from 0x404
``FLITS_EJECTED`` skips grants into a FIFO holding   model_ingress_full          ``FLITS_EJECTED`` rose by 61, expected 80
3 or more, ``FLITS_INJECTED`` counts only while      model_disconnect_credits    ``FLITS_INJECTED`` rose by 7, expected 8
east is connected
``TAG_COUNT`` skips loads through the fall-through   model_ingress_full          Core 0 ``TAG_COUNT`` rose by 79, expected 80
path                                                 model_array_rule            ``TAG_COUNT`` 246 and ``WORD_COUNT`` 247 on
                                                                                 cores 0 and 1, expected 174 spikes plus 73
                                                                                 flits
Credits ignored while disconnected                   model_disconnect_credits    4 flits left east with the credit held, not 5
Flits for a disconnected output are forwarded        model_disconnect_credits    Flit left east while disconnected,
                                                                                 ``DROP_COUNT`` 0 after step 3, 2 credits in
                                                                                 step 4, 8 flits east in all, ``DROP_COUNT``
                                                                                 rose by 0
Forwarded flit keeps its dx                          model_disconnect_credits    Step 1 flit has the wrong offsets
                                                     model_link_rate             200 flits out of order or with wrong offsets
Array takes no word while a spike waits (array       model_array_rule            Arrays 0 and 1 took no word for 3,999 cycles
model)
Spike FIFO 1,000 deep                                model_array_rule            Sources ran dry, ``spike_ready`` not low for 64
                                                                                 cycles, not quiet within 2,000 cycles
Mesh output credit counters reset and saturate at 4  model_link_rate             196 flits late at east, ``mesh_w_in_valid``
                                                                                 fell 48 times, ``mesh_e_out_valid`` 49 times
Input credit pulses one cycle late                   model_link_rate             ``mesh_w_in_valid`` and ``mesh_e_out_valid``
                                                                                 each fell 39 times
===================================================  ==========================  ================================================

Six of the case checks have not been seen to fail: the flit count of step 1
and of step 6 and the rule that the sixth flit of step 6 waits for a credit
(model_disconnect_credits), the 200-flit count of model_link_rate, and the
drain limits of model_ingress_full and model_disconnect_credits. A fault that
lets the sixth flit go early trips the partner's full-buffer check first,
which ends the run. The drain limits use the same wait as the array rule
case's quiet check, which did fail.

Fence checks
~~~~~~~~~~~~

The checks of the fence runs were run in the same way in the project
simulator, each fault in a copy of the reference model placed as the design
alone or as both instances, or as the reference beside the RTL of commit
5e19aea, and the case coverage with a copy of the bench whose sweep was cut
short.

===============================================  ==================  ======================================================
Fault                                            Run                 Failure
===============================================  ==================  ======================================================
Fenced core kept in the delivery set (both)      test=fence          Core 0 at 0.0 million tags per second
Discarded events not counted in ``FENCE_DROPS``  test=fence          Core 2 took 67 tags by ``FENCE_DROPS``, expected 48
(both)                                                               credits and at most 4 lookups
Fenced core's events kept in its link FIFO       test=fence          Core 2 took 67 tags by ``FENCE_DROPS``
(both)
Fenced core's events kept in its link FIFO       test=fence_change   Mismatch on ``mesh_e_out_flit`` (scoreboard)
(design only)
Entry loaded with its fenced cores, dropped a    test=fence          ``FENCE_DROPS`` counts more tags than the 594 sent
cycle later (both)                                                   toward core 2
Entry loaded with its fenced cores, dropped a    test=fence_change   Mismatch on ``array1_syn_word`` (scoreboard)
cycle later (design only)
Table words of a fenced core sent to the core    test=fence          A table read of the fenced core took 41,120 ns, a top
(both)                                                               register 160 ns
Time-out leaves ``TOP_STATUS`` bit 1 at 0        test=fence          Core 2 bucket 3 read 0, expected 0xFFE00C08 (no core
(both)                                                               found)
Access sent while its core owes an acknowledge   test=fence_return   The held read timed out
(both)
Time-out one cycle late, in t+4097 (reference    test=fence          Mismatch on ``reg_ack`` after the held ``STATUS`` read
only)                                                                (scoreboard)
Time-out one cycle early, in t+4095 (reference   test=fence          Mismatch on ``reg_ack`` after the table read of core 2
only)                                                                (scoreboard)
Sweep cut to 6 steps (bench)                     test=fence_change   1 case of the write timing never met (link FIFO full)
===============================================  ==================  ======================================================

The checks that release 2.2 adds, and the local-event count of the fence run,
were run against a faulty copy of the bench, the RTL or the model, the first
row in the four-state simulator and the others in the two-state simulator.

===============================================  ==================  ======================================================
Fault                                            Run                 Failure
===============================================  ==================  ======================================================
Discarded local events of a fenced core not      test=fence          ``FENCE_DROPS`` for the local events of core 2: 0 seen,
counted (RTL, ``make bench-fence-drops-bad``)                        8 expected
RTL of release 2.1                               test=fence_reload   Mismatch on ``reg_ack`` (scoreboard)
Release 2.1's rule in the model                  test=fence_reload   Mismatch on ``reg_ack`` (scoreboard)
RTL and model of release 2.1                     test=fence_reload   Low word read back through the fence read 0
Drain skipped, and its own check that the core   test=fence_reload   Array 3 took 45 words between the first table write
offers no word removed (bench)                                       and the enable
Enable written before the table writes, with     test=fence_reload   200 words after the enable are not from the new
the check of words until the enable removed                          tables
(bench)
===============================================  ==================  ======================================================

``make bench-fence-drops-bad`` patches a copy of the RTL with
``tests/cases/bench_fence_drops/local_drops.patch``, so that the event inject
unit leaves discarded local events out of its drop count, and runs the fence
run in the four-state simulator. It passes only when the run ends with
``BENCH FAIL`` on the count above and no scoreboard mismatch comes first. The
bench reads ``FENCE_DROPS`` 1 ns after the ``reg_clk`` edge at which
``reg_ack`` rises, before the scoreboard samples ``reg_rdata``, so its own count
is the check that fails. Set ``BENCH_CASES_BUILD`` to choose its work folder
(``build/bench_cases`` by default). The run took 3 s.

``make bench-fence-early-ack-bad`` patches a copy of the RTL with
``tests/cases/bench_fence_drops/early_ack.patch``, in which ``fenced_table``
looks at the ``cfg_ack`` input ahead of its register. The read issued in u-1
then waits and completes one cycle later, on the owed ``cfg_ack``, with the same
read data of 0, and the read issued in u completes at the top with 0. The case
runs fence_reload alone at both grades. At 10 ns the run must fail at the u-1
read on the scoreboard (``mismatch on reg_ack: dut 0000000000000000, reference
0000000000000001`` at 240,252 ns). At 8 ns the bench skips the u-1 read's
``reg_ack`` guard, and the read passes on its data; the case requires the note
of that skip and of the u-1 read, and the failure at the u read (``read issued 0
cycles after u returned 00000000, expected the row's f0800083`` at 248,970 ns).
So at 8 ns the bench does not see a u-1 read that completes one cycle late with
the right data, and this mutant is caught one read later. Both runs took 3 s.

The check that the drained core offers no word, the rate of cores 0 to 2
during the reload, the count of four words a tag and the outcome checks of the
reads around u have not been seen to fail on their own, other than as above. The reads around u
are also compared by the scoreboard in every ``reg_clk`` cycle, which the runs
against release 2.1 show failing.

Source-table wait checks
~~~~~~~~~~~~~~~~~~~~~~~~

The checks of the source_wait run were run against faulty copies of the RTL,
the reference model or the bench, at 10 ns in the four-state simulator, on the
RTL of commit 34f6303 unless the row says otherwise. A model fault stands
beside the unchanged RTL, and a bench fault runs the unchanged RTL and model.

================================================  ======================================================
Fault                                             Failure
================================================  ======================================================
RTL of release 3.0, by the make case below        Core 0 row 200 high-word write: no ``reg_ack`` 360 ns
                                                  after the request, bound 360 ns (29,214 ns)
Model without the bound, as before this run       Mismatch on ``reg_ack`` at the same write (29,215 ns,
                                                  scoreboard)
Model bound at 15 cycles                          Mismatch on ``array0_spike_ready`` after the third
                                                  table access to core 0 (30,177 ns, scoreboard; 25,934
                                                  ns at 8 ns)
Model bound at 17 cycles                          Mismatch on ``reg_ack`` at the first high-word write
                                                  (29,215 ns; at 8 ns on ``array0_spike_ready`` at
                                                  25,942 ns, scoreboard)
Array 0 left without a spike while the queue      Core 0 row 200 high-word write acknowledged after 240
refills, which frees a cycle for the access       ns, so the spikes held it less than 160 ns (lower
(bench)                                           bound)
RTL and model of release 3.0, and the bound       The high-word write times out in cycle t+4,096 (69,875
check taken out of the bench                      ns, ``reg_ack`` 41,120 ns after the request), and the
                                                  read of the row after it returns 0 (``word 0 read
                                                  00000000 under spikes``)
================================================  ======================================================

The last row shows the failure as it was reported, with nothing of the bound
in place. The count of cycles without a spike has not been seen to fail on its
own, because a pause of the array frees a cycle for the waiting access and the
lower bound fails first.

Because no sign-off mutant lies in the wait logic, twelve mutants of
``source_lookup`` were made by hand and run through source_wait at both
grades in the four-state simulator. Eight fail the run, and the four that
survive change no output in any state that the cluster reaches.

=================================================  =====================================================
Mutant of the wait logic                           Outcome
=================================================  =====================================================
Spike read never held off (release 3.0)            Bound at 10 ns, ``reg_ack`` mismatch at 8 ns
Spike read held off whenever an access waits       Lower bound: the write ends with the idle time
Limit 15                                           ``array0_spike_ready`` mismatch at both grades
Limit 17                                           Bound at 10 ns, ``array0_spike_ready`` mismatch at 8
                                                   ns
Count cleared only by a grant                      Lower bound at 10 ns, ``reg_ack`` mismatch at 8 ns
Count bit 4 held at 0, or bit 0 held at 1          Bound at 10 ns, ``reg_ack`` mismatch at 8 ns
Hold-off term taken out of the spike read          Bound at 10 ns, ``reg_ack`` mismatch at 8 ns
Limit compared without the waiting access          Survives: the count is 0 whenever no access waits
Count compared with >= instead of ==               Survives: the count never passes 16, since the
                                                   access is granted there
Count cleared only when no access waits            Survives: it differs only in the cycle after a
                                                   grant, when the access has left, and the top sends
                                                   the next access to a core only after its ``cfg_ack``
Count without its reset                            Survives: the clear starts with no access waiting
                                                   and the source path's clock running, so the count
                                                   is cleared at its first edge
=================================================  =====================================================

The four survivors pass every entry of the bench at 10 ns. That they change
no output rests on the reasoning above, and was not proved.

``make bench-source-wait-before`` copies rtl/ and tb/ under
``build/bench_cases/source_wait_before``, takes ``eco/source_wait.patch`` back
out of the copy and runs source_wait in the four-state simulator. The patch is
the change of rtl/ since release 3.0 (commit a71a549), and ``make
eco-source-wait-patch`` writes it again. The case passes only when the run ends
with ``BENCH FAIL`` on the bound of core 0's first high-word write and no
scoreboard mismatch comes first, as in the first row above, which is its
result. The run took under a second. ``make bench-source-wait-before-bad``
runs the same case without taking the patch out, so that source_wait passes,
and it passes only when the case then fails on that passing run, which it did.

Tag-bank wait checks
~~~~~~~~~~~~~~~~~~~~

The checks of the tag_wait run were run against the RTL of release 4.0 and
against faulty copies of the tag-bank logic, made by hand in a scratch copy of
the RTL of commit 59c6084. That RTL kept the configuration unit's clock on
through the whole wait of a tag read, and release 5.0 runs it only in the
cycle in which the lookup reports the read, so the fault of that clock was
made again on the release's RTL, with the scoreboard in place. Each ran through tag_wait alone at 10 ns and 8 ns
in the four-state simulator, seed 1, with the bench and model that add the
run. Where the scoreboard failed first, the fault was run again with a bench
copy whose scoreboard leaves out ``reg_ack`` and ``reg_rdata``, so that the
run's own checks are seen. The table gives the first failure at 10 ns, and
the 8 ns run failed at the same access on the same check unless the row says
otherwise.

================================================  =========================================================
Fault                                             Failure
================================================  =========================================================
RTL of release 4.0, by the make case below        Mismatch on ``reg_ack`` at the first read under traffic,
                                                  core 0 bucket 563 low word, one in three from shift 0
                                                  (48,495 ns, scoreboard; 45,812 ns at 8 ns). Without the
                                                  scoreboard's register compare, the bound of that read:
                                                  no ``reg_ack`` 560 ns after the request (48,774 ns; 480
                                                  ns at 8 ns)
Grant only when the next cycle is not stalled     As release 4.0, on both checks
either, with the new read completion
Grant in a cycle in which the lookup reads the    Read data of the first read under traffic at 8 ns (read
same bank                                         82202041, the low word of bucket 9), and of the
                                                  high-word read of bucket 563 in shift 1 at 10 ns (read
                                                  7ffffc04)
Grant in a stalled cycle                          Mismatch on ``array0_syn_word`` (48,877 ns, scoreboard),
                                                  because the grant reloads the bank address under the
                                                  stall. At 8 ns a ``reg_ack`` mismatch at the first read
                                                  under traffic, and without it the bound
Completion reported one cycle early, from the     Read data of the idle read of bucket 563 (X, 37,694 ns)
bank's read flag ahead of the read data register
Capture of a configuration read without its       Read data of the first read under traffic
stall term
Read flag loaded in stalled cycles too            As release 4.0, on both checks
Tag read completed three cycles after its grant,  Mismatch on ``reg_ack``, the design early (48,455 ns).
as a source-table read                            Without it, the read data of bucket 600 after its write
                                                  (the word of an earlier read)
Grant without the check of its bank, so both      Mismatch on ``array0_syn_word`` at the first lookups
banks take each access                            (45,337 ns): the table load wrote both banks
Grant checked against the other bank's read       Read data of the first read under traffic
Configuration clock not run in the cycle in       Mismatch on ``reg_ack`` at the idle read (37,695 ns;
which the lookup reports a tag read               35,612 ns at 8 ns)
A committing write also raises the read flag      Survives tag_wait at both grades. regreset_stall, in the
                                                  same bench entry, fails it on ``reg_ack`` (72,815 ns at
                                                  10 ns, 67,372 ns at 8 ns)
================================================  =========================================================

The last fault adds a completion two cycles after each committing write, which
tag_wait cannot see because no access is waiting at the top then. It can show
only when the next access is already on its way: after a register-port reset,
as in regreset_stall, or, by reasoning, after a write that timed out and is
then performed, which no run makes.

On release 4.0 the starved bank depends on the shift. The scratch bench copy
above was also made to report each failure without ending the run, which
gives the access that first went past its bound in each phase. Once an access
has timed out, the top holds the rest of that phase's accesses to the core,
so only the first one is listed. Both grades give the same table.

========  ================  ================  ================
Pattern   Shift 0           Shift 1           Shift 2
========  ================  ================  ================
1 in 3    Odd (563)         Odd (563)         Even (200)
1 in 4    Even (200)        Odd (563)         Odd (563)
1 in 5    Odd (563)         Odd (563)         Odd (563)
2 in 5    Even (200)        Odd (563)         Odd (563)
========  ================  ================  ================

Each of these reads timed out at the top in cycle t+4,096. With tags 8 and 9
at random every release 4.0 read completed. At 10 ns one took 1,160 ns
against 240 ns idle, some 90 cycles longer, which is past its bound of 560 ns.
At 8 ns the longest took 400 ns, inside its bound of 480 ns, so there the bound
alone does not catch release 4.0 with mixed tags.

``make bench-tag-wait-before`` copies rtl/ and tb/ under
``build/bench_cases/tag_wait_before``, takes ``eco/tag_wait.patch`` back out
of the copy and runs tag_wait in the four-state simulator. The patch is the
change of rtl/ since release 4.0 (commit f97c536), and ``make
eco-tag-wait-patch`` writes it again. The reference model acknowledges the
starved read 280 ns after its request, within the new rule's wait, and the
run's own bound would fail only at 560 ns, so the scoreboard fails first. The
case passes only when the run ends with ``BENCH FAIL`` on a ``reg_ack``
mismatch with no other mismatch, and the line before it names the read under
traffic (``tag_wait: core 0 bucket 563 low-word read under ready 1 in 3 from
shift 0``), which shows that the run had reached the starved access. That is
its result, at 48,495 ns, and the run took under a second. ``make
bench-tag-wait-before-bad`` runs the same case without taking the patch out,
so that tag_wait passes, and it passes only when the case then fails on that
passing run, which it did.

The run does not check:

* The cycle in which an access takes its bank or completes, other than through
  the scoreboard. The run's own bound is the worst case of the rule and is
  seen only to a ``reg_clk`` period, so a wait longer than the rule gives but
  inside the bound passes its own checks.
* ``syn_ready`` held at 0 for more than four cycles running, at random or
  falling on a new word, or the other patterns with tags of both home
  parities.
* Traffic on more than one core at a time, or spikes and source-table
  accesses beside the tag-bank accesses.
* A tag-bank access around a time-out or a core fence, or one cut by a reset.
* Other seeds, and other phases of ``reg_clk``.

The clean ``make signoff`` of commit 0716ebc ran sign-off's mutants with
tag_wait in the bench (Surviving mutants).

Mutants
-------

Sign-off runs the twelve run entries against mutants of the RTL (``signoff run
signoff/pleione_er.toml --only mutants`` for the cluster and ``signoff run
signoff/core_router.toml --only mutants`` for the partition). Partition mutants
sit in ``u_core0`` and are run through this cluster bench. A surviving mutant
gets a better test, and the design is never changed to remove one.

The first runs of both levels on the release 2.0 RTL left the survivors below,
numbered as in that release's draw. Each was answered by a check added to an
existing run, or found to change no output that the cluster ports can show. The
run named for a caught mutant is the one that the second sign-off mutant run
records, and the failure is that run's message.

=============  ===================================================  ===========================================
Mutant         Change                                               Outcome
=============  ===================================================  ===========================================
cluster 0      Core 1 ``STATUS`` sticky bits cleared by a read      Caught by test=regreset_stall: core 1
               whose ``reg_wdata`` has the bit set                  ``STATUS`` reads 0 on the second read after
                                                                    reset
cluster 15,    Source-path gate of core 1 open after reset and      No output changes (power only), see below
cluster 103    shut during it, or open in every cycle
cluster 16     Configuration gate's test enable inverted            No output changes (power only)
cluster 17     Top counter gate held open                           No output changes (power only)
cluster 20     Mesh gate held open                                  No output changes (power only)
cluster 26     Mesh router's gate enable held at 1                  No output changes (power only)
cluster 90     Mesh gate open after reset and shut during it        No output changes (power only)
cluster 100    Tag bank enables of core 1 not reset                 No output changes, see below
cluster 23     Register-request synchronizer not reset by           No output changes, see below
               ``rst_n``
cluster 28     Configuration gate of core 2 without its term for    No output changes, see below
               the cycle in which an event is counted
partition 4    Source-table clear writes in the second half of      No output changes, see below
               the clear instead of the first
partition 11   Source-table address bit 6 stuck at 1                Caught by test=rowreset: row 0x2D reads the
                                                                    entry written to row 0x6D
partition 12   Event queue entry 1 bit 18 (reserved) stuck at 1     Not observable at the cluster ports
partition 13   Event queue first-event tag bit 0 stuck at 1         Caught by test=latency: a word missing at
                                                                    core 0 for an even tag
partition 30   Tag bank enables held at 1 in every unstalled cycle  No output changes found, see below. Set
                                                                    aside by sign-off in the second run
partition 95   Configuration input register loads ``cfg_wdata``     No output changes found, see below
               in every cycle
partition 100  Tag-path gate term for a set bank enable inverted    No output changes (power only), see below
partition 105  Source-path gate held open                           No output changes (power only)
partition 111  Tag bank clear address constant inverted             Caught by test=rowreset: bucket 0 reads
                                                                    0xFFE00000 after the clear
=============  ===================================================  ===========================================

The outcomes marked "see below" rest on reasoning from the specification and
on all twelve runs passing with the mutant in place. The cluster survivors of the
second run are proved where "Surviving mutants" says so, and the partition ones are
not proved.

The second sign-off mutant runs, with these checks in place, gave the counts
below. The cluster's bar over all modules is still missed, because seven of
its thirty mutants only change clock gating or reset behaviour that no
output shows, and sign-off did not prove them equivalent.

=========  ============  ========  ====================================  ======================
Level      Draw          Bar       First run                             Second run
=========  ============  ========  ====================================  ======================
Cluster    All modules   85%       22 of 30 (73%)                        23 of 30 (77%)
Cluster    Control       70%       18 of 20 (90%), 1 set aside           17 of 20 (85%)
Partition  All modules   85%       25 of 30 (83%), 1 set aside           28 of 30 (93%),
                                                                         2 set aside
Partition  Control       70%       16 of 20 (80%), 1 equivalent,         17 of 20 (85%),
                                   2 set aside                           1 equivalent,
                                                                         2 set aside
=========  ============  ========  ====================================  ======================

In the cluster's control draw, cluster 100 moved from set aside to survivor
between the runs, which is why that count fell by one although no check was
removed.

Clock gates
~~~~~~~~~~~

The specification makes the clock gates a power measure. Each gate is enabled
in every cycle in which its unit has work, the interface specification defines
every output without them, and a reset asserts without a clock. A mutant that
holds an enable at 1, or inverts a test enable so that the gate is open in the
``func`` mode, adds edges only in cycles in which the unit is idle. Cluster 15
and 90 also shut a gate during reset, but every register that must be
cleared is reset asynchronously, and after reset the gate is open in every
cycle. These mutants change no output as long as every register behind a
gate keeps its value by its own enable while its unit is idle. That is a rule
of the design, and the bench cannot see it.

Partition 100 opens the tag-path gate whenever no bank is enabled, and shuts
it in a cycle in which a bank is enabled and the unit has nothing else to do.
The bank access of that cycle then waits for the next edge of the gate. Every
lookup opens the gate in its own terms before it reads a bank, so the waiting
access lands before any lookup read. The slots and rowreset runs read tag
banks with the cluster otherwise idle, and every read returned its data with
this mutant in place.

Register-request synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is asserted the ``clk`` side of the register port is held in
reset and does not read its synchronized request. After release it captures no
request before the top's clear has ended, 1,024 cycles later, and by then two
``clk`` edges have loaded the request level into both stages, with or without
a reset. The first capture and everything after it are therefore the same. The
crossing run starts ``rst_n`` in every ``clk`` cycle of an access while the
host holds its request, and it passes with this mutant.

Event counter gate
~~~~~~~~~~~~~~~~~~

``EVENT_COUNT`` counts an event in the cycle after the event output register
loads. Cluster 28 removes the term that keeps core 2's configuration gate open
in that cycle, so the count of a lone event waits for the next edge of the
gate. The next event or the next access to the core brings that edge, and an
access opens the gate in its ``cfg_req`` cycle, one cycle before it arrives.
A read of ``EVENT_COUNT`` therefore includes every event sent before its
arrival, as the specification's counter rule requires. The latency run sends
lone events from every core with the host idle and then reads the counters,
and it passes with this mutant. Only the core's configuration bus outside
the cycles of an access could show the late count, and the top does not pass
it on.

Reserved event bits
~~~~~~~~~~~~~~~~~~~

Bits 22 to 15 of a fan-out entry are reserved. They are carried on the event
link, never put into a flit, and a local event uses only its mask and tag. A
register read of a source row reads the table, not the event queue. No cluster
output depends on them, so partition 12 is not observable at the cluster ports,
and only a bench of the partition's event link could catch it.

Source-table clear
~~~~~~~~~~~~~~~~~~

The source table has 256 rows and the clear lasts 512 cycles. Partition 4
writes the rows while bit 8 of the clear counter is 1 instead of 0, so in the
last 256 cycles instead of the first, with the same zeros. Nothing reads the
table before the clear has ended, so the end state is the same. The rowreset
run checks that rows loaded before a reset read zero after it and that spikes
on all 256 neuron IDs make no events, and it passes with this mutant.

Tag bank enable
~~~~~~~~~~~~~~~

Cluster 100 leaves the tag bank enables of core 1 without reset, so a bank
can stay enabled while ``rst_n`` is asserted and repeat its last access. The
table clear that follows writes every row of both banks before any port
accepts a transfer, and the enables are loaded in every cycle of it. The first
cluster run set this mutant aside as changing only SRAM pins, and the second
left it as a survivor.

Partition 30 enables both tag banks in every unstalled cycle, so each bank
repeats its last access. The slots run writes whole rows back to back in one
bank and across banks with no lookup between them, stages a low half during a
stall that follows writes to both banks, reads both banks under the stall and
looks up every row written. All of it passes with this mutant in place, which
fits a repeated access that keeps the address, write enable and data of the
one before it. Repeating a read, or writing the same data to the same row
again, changes no table content and no output.

Configuration input register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition 95 makes the core's input register take ``cfg_wdata`` in every
cycle. The core uses the write data in the access's arrival cycle, in which it
holds the data sent with the request either way, and a high-half write that
waits for its bank uses it until it takes the bank. The top sends one
configuration access at a time and waits for its acknowledge, so no other
access reaches ``cfg_wdata`` before then. The rowreset run interleaves the
halves of row writes to two cores and writes all four cores back to back, and
the regreset_stall run keeps a high-half write waiting on a stall across a
register-port reset. Both pass with this mutant in place.

Surviving mutants
~~~~~~~~~~~~~~~~~

Release 2.2 changes one statement of the register port, the condition under
which a fenced core's table word completes at the top (Pleione-ER interface,
Register accesses and the time-out), and the statement gains a line. Sign-off
draws each mutant from the text of its own expression, so the cluster's draw of
release 2.2 holds the same mutants as release 2.1's under the same numbers. Only
three caught mutants of ``reg_port.sv`` moved down by two lines: 7 (line 187),
92 (line 230) and 102 (line 268). No mutant is drawn from the changed statement,
and no line that the case files name has moved, so every case keeps its edit.
The partition's RTL, and with it the partition's draw, is unchanged. You run the
cluster's check with ``signoff run signoff/pleione_er.toml --only mutants -j 4``
and the same for ``signoff/pleione_er_125.toml``. At four cores a run takes 10
to 16 minutes.

The release 2.2 runs used the RTL of commit 714fc25 and the bench as it grew.
At 10 ns every run caught the same 24 of 30. The first two, on the bench of
commit 2432f77 (the first with the bench list of commit e5a7581, before
fence_reload joined the fence entry), also left control 101, so they gave the
verdicts of the second release 2.1 runs, mutant for mutant. In the later runs
sign-off set 101 aside by its rule for RAM pins and drew a caught mutant (110)
in its place, which gives 18 of 20 in control logic. At 8 ns the check first
stopped before any mutant, because with no mutant on the fence entry failed in
fence_reload. On the bench of commit 2432f77 the other cores ran out of queued
traffic during the reload (``fence_reload: core 0 below one tag per four cycles
while core 3 was reloaded``), and on the bench of commit e38a86e no ``reg_clk``
edge fell within one ``clk`` period of a completion (``fence_reload: a
completion one cycle late would not move reg_ack``). The bench of commit 19ae580
passes at both grades, and with it the runs at 10 ns and 8 ns give the same
verdicts, mutant for mutant.

In release 2.1 the first runs used the bench of commit d75513c. The 125 MHz
design file still listed the twelve entries of release 2.0 then, without the
fence runs, so its run also left mutants 13 (the ``CORE_ENABLE`` select) and 92
(bit 3 of the access time-out counter), which the fence runs catch at 10 ns. The
second runs used the bench of commit 9ac0871, which adds the fence run's
local-event check below and gives every configuration the bench list of
``design.json``. With it, sign-off's lock, design, bench and coverage checks
pass in all four configurations (output folders ``mut21_fn_pleione_er``,
``mut21_fn_pleione_er_125``, ``mut21_fn_core_router`` and
``mut21_fn_core_router_125``). Line coverage is 737 of 737 at the top and 341 of
341 in the partition, and branch coverage 355 of 356 and 182 of 182. The branch
not reached is the ``test_mode`` bypass of the reset synchronizer.

================================  =====  ==============  ==============  ===========================
Run (output folder)               clk    All modules     Control         Survivors
================================  =====  ==============  ==============  ===========================
2.1 first (``mut21_top_1``)       10 ns  23 of 30 (77%)  17 of 20 (85%)  14, 16, 17, 20, 23, 26, 28,
                                                                         90, 101, 104
2.1 first (``mut21_top125_1``)    8 ns   22 of 30 (73%)  16 of 20 (80%)  the same and 13, 92
2.1 second (``mut21_top_2``)      10 ns  24 of 30 (80%)  17 of 20 (85%)  16, 17, 20, 23, 26, 28,
                                                                         90, 101, 104
2.1 second (``mut21_top125_2``)   8 ns   24 of 30 (80%)  17 of 20 (85%)  the same
2.2, 2432f77 (``prelim/top``)     10 ns  24 of 30 (80%)  17 of 20 (85%)  the same
2.2, e38a86e (``top_3``)          10 ns  24 of 30 (80%)  18 of 20 (90%)  16, 17, 20, 23, 26, 28,
                                                                         90, 104
2.2, 19ae580 (``top``)            10 ns  24 of 30 (80%)  18 of 20 (90%)  the same
2.2, 19ae580 (``top125``)         8 ns   24 of 30 (80%)  18 of 20 (90%)  the same
3.0 (``pleione_er``)              10 ns  24 of 30 (80%)  17 of 20 (85%)  16, 17, 20, 23, 26, 28,
                                                                         90, 101, 104
3.0 (``pleione_er_125``)          8 ns   24 of 30 (80%)  18 of 20 (90%)  16, 17, 20, 23, 26, 28,
                                                                         90, 104
Wait bound (``pleione_er``)       10 ns  24 of 30 (80%)  18 of 20 (90%)  the same
5.0 (``pleione_er``)              10 ns  24 of 30 (80%)  18 of 20 (90%)  the same
5.0 (``pleione_er_125``)          8 ns   24 of 30 (80%)  18 of 20 (90%)  the same
================================  =====  ==============  ==============  ===========================

Release 3.0 lays the top out anew from the unchanged RTL of release 2.2, so
its draw is release 2.2's. Its rows are the clean ``make signoff`` of commit
2b7df63, with output folders under ``build/signoff``. The output folders of
release 2.1 are under ``build/signoff`` and those of release 2.2 under
``build/mut22``. A second run on the bench of commit 2432f77
gave the same as the first, and its folder was reused. Every run that judged
mutants also proved mutant 27 equivalent, which is not counted. The bar over all
modules (85%, 26 of 30) is missed by two. Each survivor that is left either
leaves a root clock gate open while its unit is idle or changes no output of its
unit, and sign-off can judge neither kind, so the bar stays open in
``signoff/pending`` as a ``tool:`` row at both grades.

The wait bound row is the sign-off bench and mutant run ``signoff run
signoff/pleione_er.toml --only bench,mutants -j 4 --out
build/signoff_hb/pleione_er`` on the RTL of commit 34f6303 with the source_wait
run in the bench (594 s). It left the survivors of release 3.0's run at 8 ns,
and none of its 50 mutants lies in the wait logic. The partition's run of the same kind
(``build/signoff_hb/core_router``, 440 s) caught 28 of 30 (93%) and 17 of 20
(85%), with survivors 4 and 12 and control 95, 100 and 105, control 91 proved
equivalent, and 29, 30, 94 and 97 set aside, as on release 2.2, and none of its
mutants lies in the wait logic either.

The 5.0 rows are the clean ``make signoff`` of commit 0716ebc. The cluster's
draw and verdicts equal release 4.0's, number for number, and none of its
mutants lies in the new tag-bank logic. The partition's RTL changed, so its
draw did. Both partition grades caught 28 of 30 (93%) and 17 of 20 (85%), with
survivors 4 and 12, control 91 proved equivalent, 95 and 98 set aside, and
control survivors 92, 96 and 107:

* 92 drops the reset of ``bank_config_read``, the flag that marks a
  configuration read held in a tag bank's address register. The flag loads
  in every unstalled edge, and the clock runs during reset while the
  configuration unit's request is held in reset, so the flag is 0 before
  reset ends and the mutant changes no output. This rests on reading. The own
  proof ended undecided in 300 s on a unit of the lookup, the output stage and
  the configuration unit, and in 600 s on the whole partition, and it found a
  difference on a unit without the configuration unit, whose free request can
  take a bank during reset.
* 96 loads the configuration input register in every cycle, which is
  partition 95 under a new number, and the reasoning under Partition 95 below
  holds unchanged.
* 107 holds the source-path gate open, release 4.0's control 105 under a new
  number, and changes power only.

=======  =====  ====================================================  ==================  =============================
Mutant   2.0    Change                                                Kind                Shown by
=======  =====  ====================================================  ==================  =============================
14       none   A fenced core's local event at the head of its link   Untested behaviour  Fence run, second sign-off
                FIFO can be granted as well as discarded                                  runs
16       15     Source-path gate of core 1 open out of reset          Gate left open      ``make own-gate-closing-bad``
17       16     Register-port gate's test enable inverted             Gate left open      ``make own-gate-closing-bad``
20       20     Mesh gate's enable held at 1                          Gate left open      ``make own-gate-closing-bad``
23       23     Register-request synchronizer's second stage not      No output changes   ``make own-mutant-proofs``
                reset by ``rst_n``
26       26     Mesh router's gate enable held at 1                   Gate left open      ``make own-gate-closing-bad``
28       28     Configuration gate of core 2 without its term for     No output changes   ``make own-mutant-proofs``
                the cycle in which an event is counted
90       90     Top gates open out of reset and following their       Gate left open      ``make own-gate-closing-bad``
                enables in reset
101      100    Tag bank enables of core 1 not reset                  No output changes   ``make own-mutant-proofs``
104      103    Source-path gate of core 1 open in every cycle        Gate left open      ``make own-gate-closing-bad``
=======  =====  ====================================================  ==================  =============================

Control 101 was a survivor in the first two release 2.2 runs and set aside in
the last three, as cluster 100 moved between the release 2.0 runs, so its proof
stays. Cluster 17 of release 2.0, the top register gate's enable held at 1, is
not drawn from release 2.1 or 2.2, and its cases were removed.

The partition's check was run once on release 2.1 with the bench list of commit
9ac0871 (``signoff run signoff/core_router.toml --only mutants -j 8``, output
``mut21_core_1``). It passed with 27 of 30 (90%) over all modules and 17 of 20
(85%) in control logic, with the partition's own survivors 4, 12 and 29 and
control 95, 100 and 105, and control 94 and 97 set aside by sign-off's rule. The
second release 2.0 run in the table above had 28 of 30, because sign-off set
partition 29 and 30 aside there. Sign-off's setting aside differs between runs of
the same partition RTL. Two other runs with the partition's earlier bench list
(``release_core_11`` at 10 ns and ``try_core125_whole`` at 8 ns) set nothing aside
and gave 27 of 30 and 15 of 20, with 94 and 97 as survivors, and both bars still
met. The fence runs caught no partition mutant that those runs left.

On release 2.2 the partition's check ran last with the bench of commit 19ae580
(``signoff run signoff/core_router.toml --only mutants -j 4``, output
``mut22/core``, and the same for ``signoff/core_router_125.toml``, output
``mut22/core125``, under 8 minutes each). Both grades passed with 28 of 30 (93%)
over all modules and 17 of 20 (85%) in control logic, with survivors 4 and 12
and control 95, 100 and 105, and 29, 30, 94 and 97 set aside by sign-off's rule.
The first run at 10 ns, with the bench list of commit af09957, set only 94
aside and passed with 27 of 30 and 16 of 20, with 29 and control 97 as
survivors besides. The partition's RTL is unchanged, so the difference is
sign-off's setting aside alone. The first run at 8 ns stopped at fence_reload,
as the cluster's did.

Mutant 14 holds the first term of ``can_go`` at 1 for a local event, so a
fenced core's local event takes part in the round robin while it is also
discarded. When it is granted, its tag goes to the enabled cores of its mask.
The interface specification says that a fenced core sends nothing (Pleione-ER
interface, Core fence), but the fence runs gave the fenced core only events
bound east, so no run offered a local event from a fenced core. The fence run
now writes source row 4 of core 2 before the fence, with one local event of tag
3 for mask 0xF. At its end, with core 2 still fenced and the other cores
drained, it sends eight spikes on that row. No array may take a word,
``FENCE_DROPS`` must rise by exactly eight, and the scoreboard compares every
cycle. The check was seen to fail on the mutant in a copy of the RTL in the
two-state simulator, first on the scoreboard::

    169277.0 ns  mismatch on array0_syn_valid: dut 0000000000000001, reference 0000000000000000

and, in a copy of the bench with the scoreboard turned off for the check, on the
bench's own count::

    170385.0 ns  fence: core 0 synapse words from the local events of fenced core 2: 8 seen, 0 expected

The unmutated RTL passes it (``fence: 8 local events of fenced core 2 discarded,
no core took a word``), and both second sign-off runs record mutant 14 as caught
by the fence entry. The mutant still counts every discarded event, so the
``FENCE_DROPS`` count of the check was first seen to fail with ``make
bench-fence-drops-bad`` (Fence checks).

No mutant of the release 2.2 draw is in the changed statement
(``fenced_table``), so eight mutants of it were made by hand, each term held at
1 or 0 or inverted as sign-off does, in copies of the RTL of commit 714fc25.
Each copy was built with sign-off's simulator options and run on the fence entry
of the bench of commit 2432f77, seed 1, at 10 ns, which gives the table below.
At 8 ns that bench already fails with no mutant, as above, so no mutant was
judged there.

==============================  ========================================  ===================================
Edit                            Change                                    Result at 10 ns
==============================  ========================================  ===================================
``acknowledge_owed`` term at 1  Release 2.1's rule, every table word      Caught by fence_reload, ``reg_ack``
                                of a fenced core completes at the top     at 465,092 ns
``acknowledge_owed`` term at 0  No table word completes at the top        Caught by fence, ``reg_ack`` at
                                                                          105,592 ns
``!cfg_ack_in`` term at 1       A table read issued in cycle u            Caught by fence_reload's own check,
                                completes at the top                      the read in u returned 0
``!cfg_ack_in`` term inverted   Completes only with the owed              Caught by fence, ``reg_ack`` at
                                ``cfg_ack`` in the input register         105,592 ns
``!core_enable`` term at 1      A table word of an enabled core that      Not caught by any of the twelve
                                owes a ``cfg_ack`` completes at the top   entries
``!core_enable`` term inverted  Fenced cores lose the rule, and           Caught by fence, ``reg_ack`` at
                                enabled cores that owe take it            105,592 ns
``table_word`` term at 1        Other words of a fenced core that         Caught by fence, ``reg_ack`` at
                                owes a ``cfg_ack`` complete at the top    120,712 ns
``table_word`` term at 0        No table word completes at the top        Caught by fence, ``reg_ack`` at
                                                                          105,592 ns
==============================  ========================================  ===================================

The survivor changes an output. The interface holds a table access to an
enabled core that owes a ``cfg_ack`` until the cycle u in which that ``cfg_ack``
is in the input register, and sends it then (Pleione-ER interface, Register
accesses and the time-out). The mutant completes it at the top in its issue
cycle with a read of 0. No run of the bench makes that access, because every
time-out of the fence runs is followed by a fence before the next table access.
The mutant was run on all twelve entries at 10 ns and passed each of them.

The case that the bench needs is a time-out of an enabled core followed by a
table access to it. With every core enabled, stop array 3 under a lone tag, let
a tag-table read of core 3 time out, clear ``TOP_STATUS`` bit 1, then read
another tag-table word of core 3 and let the array take words again 300 cycles
later. The read must wait for the owed ``cfg_ack``, return the word, and leave
``TOP_STATUS`` at 0. A copy of the bench with this step ahead of fence_reload's
time-out rounds passed on the RTL of commit 714fc25 (``probe: held table read
returned 7ffffc21 after 3080.0 ns``) and failed on the mutant, on the
scoreboard::

    586792.0 ns  mismatch on reg_ack: dut 0000000000000001, reference 0000000000000000

The fence_reload entry now holds this case, as a step ahead of its time-out
rounds, so the row above stands for the bench of commit 2432f77 only. The
unmutated RTL passes the step in both bench sign-off runs, at 10 ns on the top
and at 8 ns on the core router partition's 125 MHz grade (``fence_reload: held
table read of the enabled core returned 7ffffc21 after 3080.0 ns`` at 10 ns).
``make bench-fence-enabled-owed-bad`` patches a copy of the RTL with the
``!core_enable`` term held at 1 and runs fence_reload alone at 10 ns. It passes
only when the run fails in that step, and the mutant fails it on the
scoreboard::

    192712.0 ns  mismatch on reg_ack: dut 0000000000000001, reference 0000000000000000

The eight copies were run again on the fence entry of the bench of commit
19ae580, seed 1, at 10 ns and at 8 ns. The unmutated RTL passes at both grades,
and every one of the eight fails at both. The ``!core_enable`` term at 1 now
fails in the new step, on the scoreboard's ``reg_ack`` at 587,112 ns at 10 ns
and at 525,282 ns at 8 ns. The other seven fail on the checks of the table, at
10 ns at the same times and at 8 ns earlier.

Sign-off tries to prove each survivor equivalent on the whole flattened cluster.
Over the four runs of release 2.1 it proved none of the nine. It ended without a
verdict, or reported a difference, and for 20, 26, 90, 101 and 104 the outcome
changed from one run to the next. It proved none in the release 2.2 runs either.
In the first two it reported a difference for 17, and for 20 in the second, and
ended without a verdict for the others. In the last three it reported a
difference for the six that leave a gate open (16, 17, 20, 26, 90 and 104) and
ended without a verdict for 23 and 28. The project runs its own proof of each
survivor instead, in the smallest unit that holds the mutant and everything it
drives. You run the proofs with ``make own-mutant-proofs``, and ``make
own-mutant-proofs-bad`` passes only when the same script fails on a mutant that
the bench catches and on a hold form with a wrong activity. The run record
"Mutant proofs" gives the last runs.

Six of the nine survivors (16, 17, 20, 26, 90 and 104) leave a root clock gate
open while its unit is idle. The clock-gate closing check fails on each of them
(section Clock-gate closing), so the cases file marks them as caught, and
``make own-mutant-proofs`` proves only 23, 28 and 101. The sign-off command's
mutant runs cannot count that check: its bench may not reach inside the design,
and its mutants are simulated as a flattened netlist, so no run of the bench can
see a gate. The cluster's score in sign-off therefore stays at 24 of 30. The
proofs of the six are kept in the cases file and run with ``--only``.

``scripts/signoff/mutant_proofs.py`` reads ``tests/cases/mutant_proofs/survivors.toml``,
which gives each mutant as a literal edit of one line of a copy of ``rtl/`` (the
script fails if the original text is not found exactly once on that line), its unit
and its reason. A unit is the cluster top or the partition with every instance that
it does not keep cut out at its ports: the outputs of a cut instance become free
inputs, and its inputs become outputs of the unit. Because every input is free in
every step, a proof on a unit covers every behaviour of the logic that was cut out,
except where a rule below holds a cut port to the specification.
Clock gates are modelled as they are built, a latch on ``GATE`` or ``SCE`` that is
transparent while the clock is low, ANDed with the clock, and every register keeps
its own clock and asynchronous reset. Each SRAM macro is a behavioural memory of two
words, selected by the lowest address bit, with the kit's pin behaviour: no access
without ``A_MEN``, outputs held between reads, and a write with ``A_REN`` passing
the written word through.

Most mutants are proved with a miter: the original and the mutated unit share every
input, and every output of the unit is compared in every step, half clock periods
included, from the first step on. ABC's sequential equivalence check proves every
comparison equal in every reachable state, or finds the step of a difference, which
is then replayed into a waveform. Cluster 16 and 104 are proved in the hold form,
on the mutated unit alone: at every ``clk`` edge that follows a cycle in which the
source path has no activity, every register behind its gate keeps its value, the
source table's words and outputs included, and for 16 the activity is 1 in every
cycle of reset. The original and the mutant then load the same values at every
edge.

Every proof runs in the same environment:

=====================  =======================================================================
Input                  Assumption
=====================  =======================================================================
Start                  Every register and memory word at 0, ``rst_n`` and ``reg_rst_n``
                       asserted in the first step
``clk``                Toggles in every step, so a period is two steps
``rst_n``              Held low for at least two ``clk`` periods whenever it is asserted
                       (Interface specification, Core-domain reset)
``reg_clk``            Free
``reg_rst_n``          Held low over at least two ``reg_clk`` edges whenever it is asserted
                       (Interface specification, Register-port reset)
``test_mode``          0, the ``func`` mode (Interface specification, Modes)
Every other input      Free in every step, ``scan_en`` included
=====================  =======================================================================

The register units of cluster 17 and 90 add two rules for the instances that they
cut out. Under the configuration bus rule (Interface specification, Partition ports
and Configuration bus timing), a partition acknowledges only an access that it has
received and not yet acknowledged, and its reset loses the access. Without it a free
acknowledge can end an access in its issue cycle and leave ``cfg_req`` set while the
register port's gate is shut. Under the top clear rule (Interface specification,
Core-domain reset), the ingress lookup's ``clear_busy`` is 1 while the synchronized
reset is asserted, and once it has fallen it stays 0 until the next reset, so the
register port starts only after the clear. The ingress lookup's own clear does the
same. The other proofs use no rule of this kind.

Each survivor, why it changes no output, and the proof. The results are those
of the release 2.2 RTL (commit 714fc25) with the edits of commit fc06b1e, which
release 2.2 keeps, 300 s for each unit: one run of ``make own-mutant-proofs``
for 23, 28 and 101, and one run of the same script with ``--only 16 17 20 26 90
104`` for the caught ones. The release 2.1 runs gave the same verdicts in
similar times. In the same round ``make own-mutant-proofs-bad`` passed, with
mutant 95 FAILED in 139 s and the hold form of mutant 15 FAILED in 5 s.
``make own-gate-closing-bad`` passed on the bench of commit 2432f77 in 17 s and
on that of commit 19ae580 in 14 s, each time naming the listed gate for each of
the six gate mutants.

=======  ==========================================================  ================  ==========================
Mutant   Why no output changes                                       Unit, form        Result
=======  ==========================================================  ================  ==========================
16       Source-path gate open in every cycle out of reset. In       Source, hold      Proved, 7 s
         reset it follows the path's activity, which holds
         ``clear_busy``, set at once by the reset. In a cycle with
         no activity no spike is accepted or taken, the table is
         not enabled and ``array_spike_ready`` already holds the
         value that it would load.
17       Register-port gate open in every cycle with ``scan_en``     Register, miter   Proved, 14 s
         at 0, and following its enable with ``scan_en`` at 1,
         where the original is open. Both add or drop edges only
         while the ``clk`` side is idle.
20, 26   Mesh gate open in every cycle. The router's registers       Mesh, miter       Proved, 46 s and 38 s
         hold while no flit, credit, drop or eject pulse is
         pending, which are the enable's terms.
23       Request synchronizer's second stage without reset. It is    Register, miter   Proved, 21 s
         loaded from the reset first stage at every ``clk`` edge,
         the ``clk`` side is in reset meanwhile with its gate held
         open by ``resetting``, and nothing is captured before the
         top's clear ends.
28       Configuration gate without its term for the cycle after     Partition, miter  Proved, 186 s
         an event. The count of a lone event waits for the gate's
         next edge, and a read adds the pending event.
90       Every top gate open in every cycle out of reset, and        Mesh, register,   Mesh, register and status
         following its own enable in reset, where every register     delivery and      proved (43 s, 11 s, 11 s),
         that a reset must clear has an asynchronous reset.          status, miters    delivery undecided (317 s)
101      Tag bank enables without reset. The bank write and read     Tag, miter        Proved, 17 s
         enables keep theirs, so an enable loaded in reset makes
         no access.
104      Source-path gate open in every cycle, as 16 out of reset.   Source, hold      Proved, 7 s
=======  ==========================================================  ================  ==========================

In release 2.1 the register port also takes ``CORE_ENABLE`` from the top
registers, which the register units cut out, so it is a free input there, and
the access time-out and the owed acknowledges are inside those units. The event
inject and delivery of cluster 90's delivery unit take ``CORE_ENABLE`` as a free
input in the same way, and its status unit takes the fence's drop counts and
time-out as free inputs.

The units keep these instances, with the rest of their top cut out:

==========  ============  ======================================================================
Unit        Top           Kept
==========  ============  ======================================================================
Source      core_router   ``u_source_gate``, ``u_spike_input``, ``u_source_lookup``,
                          ``u_config_gate``, ``u_core_config``
Tag         core_router   ``u_tag_gate``, ``u_tag_lookup``, ``u_synapse_output``
Partition   core_router   everything
Mesh        pleione_er    ``u_core_reset``, ``u_mesh_clock_gate``, ``u_mesh_router``
Status      pleione_er    ``u_core_reset``, ``u_status_clock_gate``, ``u_top_registers``
Register    pleione_er    both reset synchronizers, ``u_register_clock_gate``, ``u_reg_port``,
                          and for cluster 23 also ``u_ingress_clock_gate`` and ``u_ingress_lookup``
Delivery    pleione_er    ``u_core_reset``, ``u_inject_clock_gate``, ``u_event_inject``,
                          ``u_event_delivery``, ``u_ingress_clock_gate``, ``u_ingress_lookup``
==========  ============  ======================================================================

The delivery unit of cluster 90 is neither proved nor shown to differ. Cluster 90
needs no proof, because the clock-gate closing check fails on it at all five top
gates. The mutant opens the gates of the event inject and delivery and of the
ingress lookup together, and on release 2.0 the solver settled the unit neither in
300 s nor in 600 s or 2,400 s. The event inject and delivery alone were proved in
213 s on release 2.0, and the ingress lookup alone, with its FIFO pops held to the
delivery's rule, was undecided in 300 s. Sign-off mutates one instance of a shared
module, so cluster 17 is applied to a copy of ``clock_gate`` that only
``u_register_clock_gate`` uses, and cluster 23 to a copy of ``sync_2ff`` that only
``u_request_sync`` uses.

Cluster 90 drives all five top gates, so its proof is split into four units that
together hold every top instance except the partitions: the mesh router, the
register port, the delivery unit (event inject and delivery and ingress lookup) and
the top registers. Each is proved for any values at its cut ports, and equal outputs of each
unit for any inputs give equal outputs of their composition. A unit's cut ports on
the gates that the other units keep are not compared, because each unit computes its
own gate's enable from ``resetting``. The ingress lookup shares a unit with the event
delivery, because its gate holds only while its delivery FIFO is empty, and a pop of
an empty FIFO, which the delivery never makes, would change it.

The proofs do not cover the following:

* Memories have two words, so rows that differ above the lowest address bit share a
  word. Both sides of a miter use the same model, and none of these mutants acts on
  an address.
* Every proof starts from zeros, as sign-off's does, with both resets asserted in
  its first step. A random power-up state is not covered.
* A reset shorter than the specification's minimum, and the ``shift`` mode, are not
  covered.
* ``clk`` runs at a fixed period. ``reg_clk`` is free, so every phase between the
  clocks is covered.
* The proofs are on the RTL. Netlists are held to the RTL by the equivalence check
  of the flow.
* The hold form checks the registers that the case file names by pattern
  (``u_spike_input.*``, ``u_source_lookup.*``), which are every register clocked by
  the source-path gate, against the activity wires that it names, which are the
  gate's enable terms besides ``!rst_n``. That these are the right registers and
  terms, and that holding them makes the original and the mutant equal, is read
  from the RTL, not proved.
* The configuration bus and top clear rules of the register units are assumptions
  about the instances that those units cut out, taken from the specification.
* In cluster 90, a unit's ports on the gates that other units keep are not compared,
  and the composition of the four units is an argument, not a proof.
* The partition's own survivors are not proved here.

Clock-gate closing
------------------

Every root clock gate must be closed once the cluster has been quiet at its
ports for 200 cycles, from 1,100 cycles after ``rst_n`` last rose, and every
gate must be open while ``rst_n`` is asserted (specification, Clock gating). No
output shows either rule, so the bench cannot check them. ``make
own-gate-closing`` checks both with a monitor that is bound into the unchanged
bench (``bind pleione_er_tb``), so the bench itself still never looks inside
``dut``. The monitor reads the cluster's ports and the output pin (``GCLK``) of
each gate cell, and it is generated for each form by
``scripts/signoff/gate_closing.py``.

The script finds the gates in the form that is simulated. In the RTL they are
the instances of the ``clock_gate`` wrapper, found by reading the sources from
the top down. In a netlist they are the sg13g2_slgcp_1 cells found the same way
in both netlists, named after their wrapper (``\u_mesh_clock_gate.u_cell``
becomes ``u_mesh_clock_gate``, and the partition's cells sit under
``u_core0`` to ``u_core3``). The RTL must hold 21 gates, five at the top and
four in each partition, and each netlist form must hold exactly the RTL's.

The monitor judges each ``clk`` cycle at its falling edge, after the bench has
driven its inputs (1 ns after the rising edge) and the design has settled. A
rising edge of a gated clock belongs to the cycle that it starts.

==========================  ===================================================================
Count or condition          How the monitor forms it
==========================  ===================================================================
Quiet cycle                 Every ``arrayN_spike_valid``, ``arrayN_syn_valid``,
                            ``mesh_D_in_valid``, ``mesh_D_out_valid``, ``reg_req`` and
                            ``reg_ack`` is 0 (an unknown value is not quiet), no flit taken at
                            a mesh input lacks its credit pulse, and every mesh output holds
                            all 5 credits. The two counts include the cycle's own pulses
                            and are restarted while ``rst_n`` is low.
Quiet run                   Quiet cycles in a row before the cycle judged
Cycles since reset          Rising edges of ``clk`` since ``rst_n`` last rose, the edge that
                            starts the cycle included. ``reg_rst_n`` does not restart it.
Closing rule applies        The cycle is quiet, the quiet run is at least 200, more than 1,100
                            cycles have passed since reset and ``scan_en`` is 0
Reset rule applies          ``rst_n`` was low at the previous falling edge and at the rising
                            edge that starts the cycle, and ``scan_en`` is 0
Reset and its kind          A stretch in which ``rst_n`` or ``reg_rst_n`` is not 1, named
                            ``rst_n``, ``reg_rst_n`` or ``both`` after the resets that it held.
                            Its window runs from its end to the start of the next reset.
==========================  ===================================================================

A run fails at any rising edge of a gated clock in a cycle under the closing
rule, and at any gate without a rising edge in a cycle under the reset rule.
Each failure names the gate, the form, the run, the time of the edge and the
rule (the first three of each gate and rule are printed, and the rest
counted). A run also fails when the bench or the simulator does not pass, when
a gate never opens at all, or when the rule holds in less than 90% of the
workload run's idle window (its ``idle_start_ns`` and ``idle_end_ns``
figures). A form fails when a gate is missing or extra, when no run gives the
idle window, and when the rule applies in no window of some kind of reset
(``rst_n``, ``reg_rst_n`` and ``both`` are each required).

A run whose ports are never quiet for 200 cycles in a row after the first
1,100 checks nothing, which is normal for most runs because the host keeps the
register port busy. Such a run does not fail. It is reported as not exercised,
with its longest all-ports-quiet stretch in cycles more than 1,100 cycles after
``rst_n`` rose, as in this line::

    gate_closing: rtl latency: not exercised, longest all-ports-quiet stretch 69 cycles, 200 needed, 1 s

For every gate the script prints the margin, which is 200 less the longest
quiet run after which the gate was still seen open, counted in quiet cycles
more than 1,100 cycles after ``rst_n`` rose. For each kind of reset it prints
how many resets were followed by a cycle under the rule and in how many cycles
the rule then applied. The last lines are a table with one row per form and
run (verdict ``PASS``, ``NOT_EXERCISED`` or ``FAIL``, cycles, cycles under the
rule, longest quiet run, idle window and seconds).

Forms and runs
~~~~~~~~~~~~~~

Each of the twelve runs of the bench is run on three forms of the cluster, two
runs at a time with four threads each, in the four-state simulator through the
wrapper in tools/. The netlists use the PDK's cell and SRAM models without
their timing and start from unknown values.

===========  ==========================================================================
Form         Design
===========  ==========================================================================
``rtl``      The sources of ``design.json``, with the PDK's model of the gate cell
``synth``    ``build/core_router/synth/core_router.v`` under each ``u_coreN`` and
             ``build/pleione_er/synth/pleione_er.v``
``final``    ``build/core_router/final/core_router.v`` and
             ``build/pleione_er/final/pleione_er.v``
===========  ==========================================================================

The rule is exercised in two runs. The workload run has a quiet stretch of
2,000 cycles after its traffic. The resets run holds every port quiet after
each of its three resets in mid-traffic, for 300 cycles and to at least 1,400
cycles after ``rst_n`` rose, which gives the rule at least 100 cycles after
each kind of reset. The bench only drives these stretches and checks nothing
about gates in them.

The bench's random-start plusargs of the resets and crossing runs are meant for
the two-state simulator of sign-off, and this simulator starts those runs from
unknown values instead. All 36 simulations took 90 s (run record, Clock-gate
closing run, second round).

Bad inputs
~~~~~~~~~~

``make own-gate-closing-bad`` applies each sign-off survivor that leaves a gate
open to a copy of the RTL (``tests/cases/gate_closing/mutants.toml``, applied
by ``run_mutants.py`` in the same folder) and runs the RTL form of the workload
run on it. The target passes only when the check exits with 1 and names the
gate listed below. Where sign-off mutated one instance of a shared module, the
instance gets a renamed copy of the module, so only that instance changes. The
mutants are those of the release 2.1 draw, and each edit names its line in the
release 2.1 RTL.

=======  ================================================  ==========================
Mutant   Change                                            Gate that must be named
=======  ================================================  ==========================
16       Source-path gate of core 1 open out of reset      ``u_core1.u_source_gate``
17       Register-port gate's test enable inverted         ``u_register_clock_gate``
20       Mesh gate's enable held at 1                      ``u_mesh_clock_gate``
26       Mesh router's gate enable held at 1               ``u_mesh_clock_gate``
90       Top gates open out of reset and following         ``u_mesh_clock_gate``
         their enables in reset
104      Source-path gate of core 1 open in every cycle    ``u_core1.u_source_gate``
=======  ================================================  ==========================

Mutant 90 also fails the reset rule at four of the top gates. The same target
runs survivors 23, 28 and 101, which need not leave a gate open, and reports
whether the check fails on them without requiring it. Because the workload
resets both domains together only, the mutant runs require the ``both`` kind
alone.

The target then runs the unmutated RTL twice on too few runs, and each must
fail. The workload run alone must fail because the rule was not exercised
after a reset of ``rst_n`` alone or of ``reg_rst_n`` alone. The resets run
alone must fail because no run gives the idle window.

What the check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Ten of the twelve runs are not exercised. In each of them the array and mesh
  ports are quiet for 1,500 cycles or more at a time, but a register access
  comes at least every 133 cycles (run record, Clock-gate closing run). The
  closing rule is checked in 2,526 cycles per form, all in the workload and
  resets runs.
* Of the 367 resets in the twelve runs, four are followed by cycles under the
  rule: one of each kind in the resets run and the workload's only reset. The
  after-reset windows of the resets run give the rule 152 to 230 cycles. A
  gate that stays open past 200 quiet cycles after one of these resets is
  seen, but one that is slow only after another reset, such as those of the
  crossing run, is not.
* ``scan_en`` is 0 in every run, so the exception for scan is not exercised.
* The simulations have no delays, so a glitch on a gated clock, or a race
  between an enable and the clock, is not seen.
* Each run uses one seed, and the netlists start from unknown values rather
  than the random values that sign-off's gate-level runs use.
* The source reader does not follow generate blocks. No gate sits in one now,
  and a gate given a wrong path stops the build of the monitor rather than
  passing.

Limits of the bench
-------------------

* The cycle of a register access at the core is not visible at the ports.
  The slots run sweeps the flit timing over 22 cycles so that the access lands
  at every offset around the bank reads, but which offsets were hit rests on
  the reference model's timing and on the scoreboard.
* ``reg_clk`` keeps a fixed phase against ``clk`` except where the crossing
  run moves it twice, so the synchronizers see three phases in that run and
  one in the others. The phases change with the seed.
* Line coverage of the RTL over the twelve runs is complete (692 of 692
  lines), and one branch arm of 333 was not reached: the ``test_mode`` bypass
  of the reset synchronizer, which these runs never select. This is the
  coverage of the sign-off run of commit ed15f90 (design, bench and coverage
  only). An arm of the register port that earlier runs missed is now reached,
  and what reaches it was not traced.
* The disconnect cases use a single output at a time.
* Scan and test mode are held at 0, and ``scan_out`` is not compared.
* The surviving mutants listed under Mutants are explained by reasoning, not
  caught by the bench. Those on clock gates break the specification's
  closing rule, which the bench cannot see and the clock-gate closing check
  tests, and partition 12 can only be caught by a bench of the partition's
  event link.
* Outputs are not compared in cycles in which their valid is 0, because the
  interface specification does not fix their value then.
* The tag links, the configuration bus and the completion cycle of a register
  access are not visible at the ports. The completion shows through
  ``reg_ack``, which the ``reg_clk`` side samples every 40 ns. With
  ``reg_clk`` at exactly four ``clk`` periods every access is captured at the
  same place in the ``reg_clk`` period, so a completion one cycle early or late
  either always or never moves ``reg_ack``, whatever the phase. A top register
  access, and so a fenced table word, completing one cycle early is never
  seen. The fence runs move ``reg_clk`` before each time-out for this reason,
  and fence_return reads a counter that moves in every cycle.
* Which fence case each write met is read from the reference model's state,
  so the case coverage holds for the design only as far as the scoreboard
  shows the two agree. fence_reload likewise plans its reads around u from the
  model's cycle count and its record of the owed acknowledge, and reads u and
  the completion cycle from the model.
* The reads around u are source-row reads, which the core serves in their
  arrival cycle when no spike is read. A tag-bank read issued in u or u+1 is
  not run.

Bench diff against release 2.1
------------------------------

``git diff --stat fc06b1e -- tb/ design.json`` gives::

     design.json            |   2 +-
     tb/pleione_er_tb.sv    | 392 +++++++++++++++++++++++++++++++++++++++++++++++++
     tb/ref/er_ref_model.sv |   6 +-
     3 files changed, 397 insertions(+), 3 deletions(-)

================================  ==============================================================
File                              Change
================================  ==============================================================
``design.json``                   fence_reload joins the fence entry of the bench list
``tb/pleione_er_tb.sv``           The fence_reload run and its helpers, no change to other runs
``tb/ref/er_ref_model.sv``        A table access to a fenced core completes at the top only
                                  while the core owes an acknowledge not in the input register
================================  ==============================================================
