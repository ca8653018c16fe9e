Uelzen-DQM design review
========================

This table records the result of reviewing the plan against the requirements
before design work began. Each finding came with a concrete failing case,
worked through the plan step by step. Rows R1 to R11 are from the review of
the architecture, rows S1 to S6 from a second reading of the specification
(Uelzen-DQM plan), rows F1 to F6 from the review of the top's second
floorplan (upright SRAMs in a narrower west region), and rows P1 to P11 from
the review of the accept and place stages that fix S6, which was made on the
written change before the RTL was changed. Row P12 was found after release
1.1 by the renewal probe of ``make test``, rows P13 to P15 after it
against the interface's placement bound and its reset rules, and rows P16
and P17 after P14's repair, by the renewal and arbiter probes. The fixes are in the specification and,
where they show at the pins, in the Uelzen-DQM interface.

The "covered by" column names what tests each case in the tree as it is now.
Most rows are covered by tests of the dqm_top testbench, which is selected by
``+test=NAME`` (``workload``, ``throughput``, ``random``, ``apb``, ``tap``,
``bist``, ``reset``, ``boundary``, ``full``, ``time``, ``rmw``,
``burst``, ``dropstall`` and ``backtoback``). Sign-off takes twelve runs at
most, so ``tap_boundary`` runs ``tap`` and then ``boundary``, and
``placement`` runs ``dropstall`` and then ``backtoback``, each second test
from a core reset. Every run checks each descriptor against the bench's model for
order, fate and counters, and the RTL assertions of the partition stop a run
when they fail. The layout rows are covered by the project's netlist and
layout checks (``check_scan_shift``, ``check_tap_netlist``,
``check_bist_netlist``, ``check_shift_edges``, ``check_utilization``,
``check_ir``) and by the floorplan check on the placed levels.

A row is fixed when a test exercises its case and passes, fixed in the
specification only when the rule is written but no test shows it, and open
otherwise. The bench statuses rest on one run of all twelve runs on the RTL
in Verilator, with the ``throughput`` run repeated at ``HEAD_DEPTH`` 16 and
48, and every run ended on ``BENCH PASS``. The floorplan check was run on both
placed levels, and the other layout checks were read from their last run on
the current routed levels. The bench was not run on the netlists for this
table.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 30 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A walk picks the tail front F as its insert point while a dequeue
       refills the cache from F, so the new node is linked behind a node
       that has left the tail and is never reached.
     - high
     - Front node in registers, one boundary arbiter for refill, spill and
       commit, refill waits while the insert point is the front, RTL
       assertions on node ownership.
     - ``boundary`` run: inserts at ranks around the cache and tail boundary
       with a dequeue 0 to 75 cycles after each, and heads expiring during
       walks. ``throughput`` run at ``HEAD_DEPTH`` 16, 45 and 48, and
       ``random``. The arbiter and node-count assertions of the partition are
       live in every run.
     - fixed
   * - R2
     - Equal slots of a fifth of the width (1,060 um) cannot hold the west
       region's SRAM row (1,201 um) or the partition's skip and payload row
       with halos and pins.
     - high
     - Each area is sized from its own macros and area, taps at the centre
       of each area.
     - floorplan check on both placed levels: macros inside the core, 20 um
       SRAM halos, 40 um channels, one row of partitions, a corridor of 46.6 um
       and a north strip of 22.5 um, no unplaced cell
     - fixed
   * - R3
     - Square partitions of 1.03 mm reach only 52 to 59% with the estimated
       cell area.
     - high
     - Utilization is cells and macros over each level's core, the outline
       is set at RTL freeze from measured areas.
     - ``check_utilization`` after routing (dqm_port 67.65%, within 61.5 to
       70%) and the floorplan check at placement (66.8%, over its 58 to 66%,
       a listed miss)
     - fixed for dqm_port, see R3a
   * - R3a
     - Worked with the derived sizes, the macro rows give an outline near
       6:1 and the top about 45%, against 5:1 and 62%.
     - high
     - Second floorplan: the two 784 um SRAMs stand upright, and the outline
       takes the largest die area that the specification allows (5.33 mm2)
       at the height that the partitions, corridor and strip need. The
       outline is 5,296.8 x 1,005.5 um (5.27:1, from 5.8:1), and the top's
       own area is at 53% after placement (from 36%). At 5:1 within that
       area the west region is 690 to 750 um wide, too narrow for its SRAMs
       and logic, and global routing failed (see F1, F2).
     - ``check_floorplan`` outline and ``utilization_dqm_top``, both listed
       misses; the die-area goal in sign-off
     - open, 5:1 and 62% not met
   * - R4
     - A port whose list is full holds the single ingress for every port
       until its MAC frees a node, one per 1,900 cycles with long frames.
     - high
     - A full list drops the descriptor to the drop chain and counts it,
       the enqueue chain never stalls.
     - ``full`` run: port 0 full and dropping, ports 1 to 3 paced at one pair
       per 105 cycles must complete 49 of 50 pairs in 5,250 cycles (108 cycles
       per pair at worst, 261 full-list drops). ``throughput`` run: no
       full-list drop at 59 cycles per pair.
     - fixed
   * - R5
     - BIST started in traffic accesses an SRAM next to an ``A_BIST_EN``
       change and leaves the lists pointing into test patterns, so the next
       walk loops and ingress stops.
     - high
     - BIST starts only from an idle datapath with ``A_MEN`` low around each
       ``A_BIST_EN`` change, and the core is reset when it ends.
     - ``bist`` run: BIST started from APB and from the TAP with dequeues
       running, descriptors queued and ingress offered across the start, no
       ingress or accepted request while it runs, no fail bits, traffic again
       after the core reset. A bench assertion at all 16 SRAMs requires
       ``A_MEN`` low in the cycles before and after each ``A_BIST_EN``
       change (32 rises and 32 falls seen). ``check_bist_netlist`` on the
       routed netlists.
     - fixed
   * - R6
     - In the top's IR run the corridor can only be fed from the west over
       4.2 mm of lower metal, 0.9 to 1.4% against the top's 0.8%.
     - medium
     - Wide horizontal TopMetal1 straps feed the corridor and the strip from
       the west region, and their load counts in the top's share. The
       partitions' straps join those feeders, the clock root stands beside
       the west tap, and the SRAMs' supply pins take a Metal5 strap every
       12 um.
     - ``check_ir`` at dqm_top in both modes. The full load drops 0.72% and
       shift 0.53%, within the top's 0.80% (it was 0.94% in shift with the
       clock root at the clock pins).
     - fixed
   * - R7
     - Chain pins at matching heights on both side edges stitch partition 0's
       chains into partition 1's, which shifts 10 ns later and loses a bit
       per hop, while the same-edge shift constraints report it clean.
     - medium
     - Chains stay inside their group, a partition's chain pins are on its
       south edge and run to the west edge.
     - ``check_scan_shift`` (all 20 chains of the routed netlists through the
       shift sequencer), ``check_shift_edges`` (hold across group crossings),
       floorplan check (chain pins on the partition's south edge and the top's
       west edge, each chain straight to its partition). The floorplan
       check's trace of the top's own chains fails at placement (chain 2 does
       not reach its scan output), which the shift of the routed netlists
       does not show.
     - fixed
   * - R8
     - A conformance sequence that loads SAMPLE/PRELOAD reads a one-bit
       register, because the plan had no boundary-scan register.
     - medium
     - Boundary-scan register over every functional port, mandatory
       instructions plus IDCODE, SCAN, BIST_START and BIST_STATUS.
     - ``tap`` run: IDCODE, IR capture, BYPASS, unused codes, the 353-cell
       register with every pin's cell located in order, EXTEST with random
       data, SAMPLE with Pause-DR, SCAN. ``check_tap_netlist`` on the routed
       netlists.
     - fixed
   * - R9
     - Live deadlines spanning 2^31 make the serial compare intransitive and
       an insert overwrites an entry, and an idle flow loses refill across
       the wrap.
     - medium
     - Deadlines outside ``[now, now + 2^30)`` are policed, and a scrub
       updates every bucket at least once every 2^20 ns.
     - ``time`` run: deadlines at the window's edges with the time of day held,
       a flow idle for longer than a wrap, a bucket 100,000 ns old. ``random``
       run across the wrap of the time of day, with deadlines late, past and
       beyond 2^30.
     - fixed
   * - R10
     - The head expires in the cycle a request is accepted, so the handle goes
       to the MAC and to the drop port.
     - medium
     - An accepted request owns entry 0 at its edge, expiry looks again in
       the next cycle.
     - ``time`` run: a request in each cycle from 6 before to 6 after the
       head's expiry on every port, each head leaving once (24 by egress and 28
       by expiry), with the egress assertions live
     - fixed
   * - R11
     - An APB write between the read and the write-back of a bucket update is
       overwritten by the update.
     - medium
     - An APB access waits while an update of the same word is in flight.
     - ``rmw`` run: an APB write in each cycle from 60 before to 10 after an
       update of the same ADMIT, DROPS or BUCKET word, which must read as one
       of the two orders, and an update taken after the write must survive it
     - fixed
   * - S1
     - A full-list drop returns its credit while ``drop_ready`` is low, so
       the input buffer entry is reused and the handle is lost.
     - high
     - The credit returns only once the drop chain has taken the handle, and
       ingress stalls instead.
     - ``full`` run: ``drop_ready`` held low with port 0 full, once in traffic
       and once after the core resets, takes no descriptor for 2,500 and 1,500
       cycles and loses no handle. ``random`` holds ``drop_ready`` low in one
       cycle of ten.
     - fixed
   * - S2
     - A commit granted in the two cycles after a refill links behind the old
       front, which is now in the cache, and the new node is lost.
     - high
     - After a refill grant the arbiter grants nothing until the new front
       word is in its registers.
     - ``throughput`` run at full lists, where a commit waits in the two cycles
       after a refill about 20 times a port (counted once with a monitor
       outside the bench), and ``boundary``. No check names the case, and a
       lost node fails the order checks and the node-count assertion.
     - fixed
   * - S3
     - A partition leaves reset a cycle before the dispatcher and returns its
       initial credits into a dispatcher still in reset, so that port never
       gets a credit.
     - high
     - Initial credits are returned 16 cycles after the partition's own
       release.
     - ``reset`` run: the partitions and the dispatcher are held in reset at
       their synchronisers' outputs and released one and two cycles apart in
       each order, and 15 cycles apart, after which every port takes and
       delivers traffic and holds exactly its credits. ``bist`` run: the same
       after each reset that ends BIST.
     - fixed
   * - S4
     - While an expired head waits for the drop chain, a request takes it and
       the MAC sends a frame past its deadline.
     - medium
     - ``deq_ready`` is low while entry 0 is expired, also while its eviction
       waits.
     - ``full`` run: 24 heads expire while ``drop_ready`` is held low and port
       1 requests in every cycle, and the model fails any expired handle at a
       MAC. The request sweep of the ``time`` run and the egress assertions add
       to it.
     - fixed
   * - S5
     - BIST started with frames queued overwrites the lists, and the queued
       buffers are never returned.
     - high
     - BIST first drains every list to the drop port and counts each drop.
     - ``bist`` run: ingress stays offered across each start, so the
       controller's own stop is exercised, and every handle taken before the
       stop must come back exactly once, to a MAC or through the drain
     - fixed
   * - S6
     - Three inputs burst minimum frames to port 0, which walks about 70
       cycles an insert, so port 0 runs out of credits and holds port 1 to
       one enqueue per about 210 cycles.
     - medium
     - The partition accepts a descriptor as soon as a node is free and
       returns its credit then. Descriptors that the place stage cannot take
       yet wait in a pending list threaded through the link SRAM (plan,
       Accept and place).
     - ``burst`` run and the burst case of the ``throughput`` run, which
       hold port 1 to 105 cycles per pair while port 0 is offered three
       times its rate (111 and 112 before the change)
     - fixed
   * - F1
     - In the second floorplan the top's own area is at 55% of 1,237,037 um2
       (685,338 um2 of cells and SRAMs), 6.6 points under 62%. 62% would need
       a west region 734.5 um wide, and its SRAM arrangement alone needs
       864 um. The logic sits at about 80% of the west region left after the
       SRAM halos.
     - medium
     - None within the die-area limit. The miss and the west region's local
       density are stated in the plan (Area and outline).
     - ``check_floorplan`` utilization_dqm_top and ``check_utilization``,
       listed misses
     - open
   * - F2
     - The outline is 5.27:1. At this width a 5:1 outline needs a height of
       1,059 um and 5.61 mm2, 5.1% over the die-area limit, and within the
       limit 5:1 needs the block 130 um narrower, which neither the west
       region nor the partitions can give. 5:1, 62% and the die-area limit
       cannot all hold.
     - medium
     - None. The arithmetic stands in the plan (Area and outline).
     - ``check_floorplan`` outline, a listed miss; the die-area goal
     - open
   * - F3
     - The die-area margin (14,174 um2) is less than one row: one more row in
       the corridor or strip gives 5,345,848 um2, over the limit.
     - low
     - The margin is stated in the plan, and the die area is judged by
       sign-off on every layout.
     - die-area goal in every top sign-off run
     - fixed
   * - F4
     - The tap coordinates in the plan were those of the estimated outline.
       On the new outline they are y = 502.7 um and x = 438.0, 1,429.2,
       2,530.8, 3,632.4 and 4,734.0 um, 452.3 um up in the partition.
     - low
     - The plan and the integration notes give the floorplan's coordinates.
     - ``check_ir`` at both levels, from the taps as placed
     - fixed
   * - F5
     - The corridor's VSS feeder (about 4 ohm) is fed from the west end only,
       and its drop at 1.25 times the load was not added to the west region's
       drop, on a west region with 10 TopMetal1 straps a net instead of 17.
     - medium
     - ``check_ir`` repeats the analysis on the new outline in both modes at
       1.25 times the larger power, with the feeders as drawn.
     - ``check_ir`` at dqm_top, after Metal5 bridges across the SRAM
       columns, a VDD strap at the west region's east end and the corridor's
       VSS feeder run on under the region: 6.55 / 9.01 mV (func VDD / VSS)
       and 8.31 / 6.18 mV (shift) against 9.6 mV (it read 18.2 and 22.5 mV
       before)
     - fixed
   * - F6
     - The shift-stagger rule counts rising edges only. With a 50% test clock
       a group's falling edge comes within 1.5 ns of the next group's rising
       edge once their insertion delays differ by 3.5 ns. The trees as built
       differ by far less.
     - low
     - None in this revision. The gap stays far above the limit while the
       group trees are balanced, and ``check_shift_edges`` reports the
       insertion delays.
     - ``check_shift_edges`` (rising edges only)
     - open
   * - P1
     - The pending list holds one node X and its word is being read. An
       append then writes ``link[X].next``, and that write can land after
       X has been placed and its word rewritten, or after X was dequeued and
       pushed on the free list, which links the tail or the free list into
       the pending list.
     - high
     - The accept stage never writes behind a node whose read is chosen or
       in flight, from the cycle the read is chosen to the cycle its word
       arrives. It records the appended node in a register, which becomes
       the next first node.
     - ``burst`` run: each port in turn, with a full cache and a short
       tail, takes a key that walks, a key that waits for it ahead of the
       front and a third swept one cycle further behind each trial, so that
       one trial appends while the second key is read. A partition that
       writes behind the read was seen to hang the drain there (watchdog),
       and one whose record of the appended node is held off leaves a key
       unexpired on port 0.
     - fixed
   * - P2
     - The bench's model took a descriptor as placed once four later ones
       of its port were admitted, or after 2,000 cycles. Credits now come
       back at accept, so both rules would report false order errors.
     - high
     - The model uses the placement bound of the interface (Ordering within
       a port) and allows a drop at the backlog limit.
     - every run's order checks
     - fixed
   * - P3
     - The first placement bound left out the walk of a descriptor handed
       straight over, and the refills that rank ahead of a placement.
     - high
     - The plan counts each step from the RTL (Walk bound and SRAM budget)
       and the interface states 40 cycles to the accept stage and 110 a
       placement. These are counts, not a proof.
     - every run's order checks, which fail where a descriptor that the
       bound says is placed is overtaken. The bench does not print the
       largest placement time it sees.
     - fixed in the specification
   * - P4
     - Without a limit, a port offered three times its rate holds some 190
       descriptors pending, and each waits about 19,000 cycles unsorted, for
       milliseconds after the overload ends.
     - high
     - A port drops a descriptor that arrives while 64 are pending, as for
       a full list, so no descriptor waits more than 64 placements.
     - the model allows such drops. The ``walk13`` run of ``make test``
       drives port 0 to 64 pending and checks by a probe that each drop
       comes while 64 are pending.
     - fixed in the specification
   * - P5
     - Appends and pending reads take SRAM slots from the renewal pass, so
       spans grow and the walk bound of 78 cycles does not hold when one
       port takes a descriptor every 13 cycles.
     - medium
     - The plan gives the pending accesses and a walk of up to 82 cycles
       at ``HEAD_DEPTH`` 16 in that case, and 110 cycles a placement.
     - ``walk13`` run of ``make test`` (probes): walks of at most 60
       cycles at ``HEAD_DEPTH`` 16 and 56 at 45, placements of at most 72,
       with a list of 184 placed nodes, not a full tail. The renewal probe
       of ``make test`` finds the pass over 800 cycles in two rate runs at
       ``HEAD_DEPTH`` 16 (P16), and under the plan's own load at most 829
       cycles at 16
     - open
   * - P6
     - A placement from the pending list takes up to about 109 cycles, so a
       backlog at a port at its rate drains only slowly.
     - medium
     - None in this revision. Reading the next pending word during the walk
       would save the read's latency.
     - none
     - open
   * - P7
     - A key handed over before its payload write could reach entry 0 and
       be dequeued with a stale handle.
     - medium
     - The accept stage hands over or appends only after the payload write
       is granted.
     - every run's handle checks
     - fixed
   * - P8
     - A hand-over in the cycle a pending read is chosen or returns would
       place a later descriptor ahead of a pending one.
     - medium
     - A hand-over needs the place stage idle and the pending list empty.
       An RTL assertion checks it.
     - RTL assertion ``insert_no_handover_past_pending`` in every run
     - fixed
   * - P9
     - BIST could start with descriptors pending. Renewal stops while the
       lists drain, so pending placements walk unrenewed spans.
     - medium
     - The port's idle status needs both stages idle, the pending list
       empty and no append queued. The drain waits for the placements.
     - ``bist`` run, which offers traffic across each start. Whether a
       backlog stood at a start was not counted.
     - fixed
   * - P10
     - An expired pending descriptor is not seen by expiry until placed.
     - low
     - It is the earliest of the list once placed and is evicted then. The
       interface gives the later of the two bounds.
     - ``full`` and ``time`` runs' expiry checks
     - fixed in the specification
   * - P11
     - The RTL was frozen, and the change adds about 190 flops to a
       partition at 65.6%.
     - low
     - The partition stays at the height that the top's die area allows and
       runs at 67% after routing (plan, Area and outline).
     - ``check_utilization``
     - fixed
   * - P12
     - A renewal pass that has read its whole tail writes its last skip
       words (up to 15) only in a slot that needs the link SRAM free, the
       boundary quiet and no refill, although those writes go to the skip
       SRAM alone. Under back-to-back dequeues (a refill every 5 cycles)
       that slot never comes, and the pass ends only when the front has
       taken its ring nodes, with their words unwritten.
     - low
     - A held write and the flush's writes take any cycle with the skip
       SRAM free and no refill (plan, Renewal pass).
     - renewal probe of ``make test``: ``full`` at 16, 45 and 48 (at most
       498 cycles) and ``burst`` at 45 and 48 (550 and 551 cycles) within
       the plan's 800, and no pass of the ``throughput`` run stalls in its
       flush
     - fixed
   * - P13
     - With ``drop_ready`` low, the dispatcher's input register takes a
       descriptor while the one in the engine turns out policed, or
       admitted to a port whose credits a stalled drop chain holds. That
       one waits in the output stage, and the descriptor taken behind it
       waits too, past its placement bound, and can expire there and be
       policed although it could have been sent.
     - high
     - The input register takes the next descriptor only when the one in
       the engine is sure to leave, and a policed descriptor moves into a
       police register of its own (plan, Ingress and the guaranteed-rate
       check).
     - ``dropstall`` test of the ``placement`` run at ``HEAD_DEPTH`` 45 and
       16: policed descriptors and a full port's drops ahead of a
       descriptor with ``drop_ready`` low, a request after its bound
     - fixed
   * - P14
     - Every MAC requests every 5 cycles. Each request wants a refill, the
       refill ranks above the place stage's insert at the boundary, and
       the next refill is wanted in the cycle that the last one frees it,
       so no insert into the tail is granted while the tail holds nodes,
       and descriptors are overtaken long past their bound.
     - high
     - A waiting insert goes ahead of a third refill in a row (plan, Cache
       and tail boundary, and P16).
     - ``backtoback`` test of the ``placement`` run at ``HEAD_DEPTH`` 45
       and 16
     - fixed
   * - P15
     - ``rst_n`` falls just before the edge at which a bucket, counter or
       configuration word is written. The top's SRAM enables are flops on
       the asynchronous core reset and drive the macros directly, so the
       enable falls inside the macro's setup or hold window and the word
       is undefined, where only the old or the new word is allowed.
     - high
     - The top's core reset is synchronised at its assertion too, and the
       flops that hold the enables take it as a synchronous reset (plan,
       Clocks, resets and modes).
     - ``check_sram_enables`` on the synthesized and the routed top
     - fixed
   * - P16
     - With P14's repair a waiting insert went ahead of the refill that
       follows any refill. Under two dequeues a walk (the ``throughput``
       run's markers) the second refill then fell inside the walk, where
       each of its SRAM accesses costs the renewal pass two slots rather
       than one, so a pass over a full tail took 870 cycles at
       ``HEAD_DEPTH`` 45 and 863 at 48 (804 and 809 in release 1.1), and
       the marker check at 16 read 964 cycles between falls (884).
     - medium
     - A waiting insert goes ahead of a third refill in a row only, so
       the walk starts behind both refills again (plan, Cache and tail
       boundary), and P12's repair.
     - ``throughput`` run of ``make test`` with the probes:
       ``renew_longest_full_pass_cycles`` and
       ``renew_longest_marker_pass_cycles`` 784 cycles at ``HEAD_DEPTH``
       45 and 773 at 48, within 800; at 16 871 (release 1.1 870, listed)
       and the marker check 872 cycles against 878. ``burst`` at 16 now
       times a pass that starts before the drain and reads on through it,
       983 cycles over 197 nodes (listed)
     - open at ``HEAD_DEPTH`` 16
   * - P17
     - The plan says that the cache still has ``HEAD_DEPTH - 1`` entries
       while the arbiter holds a refill. Under requests every 5 cycles a
       refill takes as long as the gap between two requests, so the cache
       does not catch up, and an insert granted ahead of a refill finds it
       shorter, down to an empty cache. Found by the arbiter probe of
       ``make test``.
     - low
     - None in this revision. A trial gate that let an insert ahead of a
       refill only with ``HEAD_DEPTH - 1`` entries in the cache kept
       inserts out again under P14's case (``backtoback`` failed at 16, 45
       and 48).
     - arbiter probe of ``make test``: up to 15 entries short at
       ``HEAD_DEPTH`` 16 (an empty cache) in the ``backtoback`` test and in
       the drains of the ``throughput`` and ``burst`` runs, 39 at 45 and
       35 at 48 (listed); the RTL of P14's repair gave 15, 40 and 39
     - open
