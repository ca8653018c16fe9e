Uelzen-DQM design review
========================

This table records the result of reviewing the plan against the requirements
before design work began. Each finding came with a concrete failing case,
worked through the plan step by step. Rows R1 to R11 are from the review of
the architecture, and rows S1 to S6 from a second reading of the
specification (Uelzen-DQM plan). The fixes are in the specification and,
where they show at the pins, in the Uelzen-DQM interface.

The "covered by" column names what tests each case in the tree as it is now.
Most rows are covered by runs of the dqm_top testbench, which is selected by
``+test=NAME`` (``workload``, ``throughput``, ``random``, ``apb``, ``tap``,
``bist``, ``reset``, ``boundary``, ``full``, ``time``, ``rmw`` and
``burst``). Every run checks each descriptor against the bench's model for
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
     - ``check_utilization`` after routing (dqm_port 65.9%, within 61.5 to 70%)
       and the floorplan check at placement (64.7%)
     - fixed for dqm_port, see R3a
   * - R3a
     - Worked with the derived sizes, the macro rows give an outline near
       6:1 and the top about 45%, against 5:1 and 62%.
     - high
     - None yet. The corridor, strip and channels hold little logic and the
       west region cannot be narrower than its widest macro.
     - ``check_utilization`` at dqm_top, which fails at 38.1% of the top's own
       area. The floorplan check fails it at 36.3% after placement.
     - open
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
       running and up to 998 descriptors queued, no ingress or accepted request
       while it runs, no fail bits, traffic again after the core reset.
       ``check_bist_netlist`` on the routed netlists.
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
     - ``full`` run: ``rst_n`` released at five offsets around a ``clk`` edge,
       then every port must take four descriptors without a dequeue, and no
       more with its list full. In RTL every synchroniser releases in the same
       cycle, so the skew and the 16-cycle delay are not shown.
     - fixed in the specification only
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
     - ``bist`` run: every handle queued before the start must come back
       through the drain (957 in the run behind this table)
     - fixed
   * - S6
     - Three inputs burst minimum frames to port 0, which walks about 70
       cycles an insert, so port 0 runs out of credits and holds port 1 to
       one enqueue per about 210 cycles.
     - medium
     - None in this revision. A pending list in SRAM that returns credits on
       arrival would cure it.
     - ``burst`` run measures port 1's rate without a limit, 108 cycles an
       enqueue against 105 (``bench_port1_cycles_per_enqueue``)
     - open
