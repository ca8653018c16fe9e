Uelzen-DQM design review
========================

This table records the result of reviewing the plan against the requirements
before design work began. Each finding came with a concrete failing case,
worked through the plan step by step. Rows R1 to R11 are from the review of
the architecture, and rows S1 to S6 from a second reading of the
specification (Uelzen-DQM plan). The fixes are in the specification and,
where they show at the pins, in the Uelzen-DQM interface.

The bench runs are ``workload`` and ``throughput``. The directed runs are
``random``, ``apb``, ``tap``, ``bist`` and ``resets``, and each case test
named below lives in tests/cases/. The floorplan check, the IR script and the
shift simulation are the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 7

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
     - case test ``boundary_race`` at ``HEAD_DEPTH`` 16 and 48, ``random``
     - fixed
   * - R2
     - Equal slots of a fifth of the width (1,060 um) cannot hold the west
       region's SRAM row (1,201 um) or the partition's skip and payload row
       with halos and pins.
     - high
     - Each area is sized from its own macros and area, taps at the centre
       of each area.
     - floorplan check, first placement with no overlap at the SRAMs
     - fixed
   * - R3
     - Square partitions of 1.03 mm reach only 52 to 59% with the estimated
       cell area.
     - high
     - Utilization is cells and macros over each level's core, the outline
       is set at RTL freeze from measured areas.
     - floorplan check (utilization per level, placed and final)
     - fixed, see R3a
   * - R3a
     - Worked with the derived sizes, the macro rows give an outline near
       6:1 and the top about 45%, against 5:1 and 62%.
     - high
     - None yet. The corridor, strip and channels hold little logic and the
       west region cannot be narrower than its widest macro.
     - floorplan check at RTL freeze
     - open
   * - R4
     - A port whose list is full holds the single ingress for every port
       until its MAC frees a node, one per 1,900 cycles with long frames.
     - high
     - A full list drops the descriptor to the drop chain and counts it,
       the enqueue chain never stalls.
     - case test ``full_port_rate``, ``throughput``
     - fixed
   * - R5
     - BIST started in traffic accesses an SRAM next to an ``A_BIST_EN``
       change and leaves the lists pointing into test patterns, so the next
       walk loops and ingress stops.
     - high
     - BIST starts only from an idle datapath with ``A_MEN`` low around each
       ``A_BIST_EN`` change, and the core is reset when it ends.
     - ``bist``, case test ``bist_mid_traffic``
     - fixed
   * - R6
     - In the top's IR run the corridor can only be fed from the west over
       4.2 mm of lower metal, 0.9 to 1.4% against the top's 0.8%.
     - medium
     - Wide horizontal TopMetal1 straps feed the corridor and the strip from
       the west region, and their load counts in the top's share.
     - top IR run with sources at the five taps, IR script in both modes
     - fixed
   * - R7
     - Chain pins at matching heights on both side edges stitch partition 0's
       chains into partition 1's, which shifts 10 ns later and loses a bit
       per hop, while the same-edge shift constraints report it clean.
     - medium
     - Chains stay inside their group, a partition's chain pins are on its
       south edge and run to the west edge.
     - shift simulation through all 20 chains, floorplan check (pin sides)
     - fixed
   * - R8
     - A conformance sequence that loads SAMPLE/PRELOAD reads a one-bit
       register, because the plan had no boundary-scan register.
     - medium
     - Boundary-scan register over every functional port, mandatory
       instructions plus IDCODE, SCAN, BIST_START and BIST_STATUS.
     - ``tap`` on RTL and netlist, EXTEST pattern at the ports
     - fixed
   * - R9
     - Live deadlines spanning 2^31 make the serial compare intransitive and
       an insert overwrites an entry, and an idle flow loses refill across
       the wrap.
     - medium
     - Deadlines outside ``[now, now + 2^30)`` are policed, and a scrub
       updates every bucket at least once every 2^20 ns.
     - case test ``time_wrap``, ``random``
     - fixed
   * - R10
     - The head expires in the cycle a request is accepted, so the handle goes
       to the MAC and to the drop port.
     - medium
     - An accepted request owns entry 0 at its edge, expiry looks again in
       the next cycle.
     - case test ``head_expiry_request`` on every port
     - fixed
   * - R11
     - An APB write between the read and the write-back of a bucket update is
       overwritten by the update.
     - medium
     - An APB access waits while an update of the same word is in flight.
     - ``apb``, case test ``apb_rmw_race`` in each cycle of the update
     - fixed
   * - S1
     - A full-list drop returns its credit while ``drop_ready`` is low, so
       the input buffer entry is reused and the handle is lost.
     - high
     - The credit returns only once the drop chain has taken the handle, and
       ingress stalls instead.
     - case test ``drop_stall_full``
     - fixed in the specification
   * - S2
     - A commit granted in the two cycles after a refill links behind the old
       front, which is now in the cache, and the new node is lost.
     - high
     - After a refill grant the arbiter grants nothing until the new front
       word is in its registers.
     - case test ``refill_commit``, ``random``
     - fixed in the specification
   * - S3
     - A partition leaves reset a cycle before the dispatcher and returns its
       initial credits into a dispatcher still in reset, so that port never
       gets a credit.
     - high
     - Initial credits are returned 16 cycles after the partition's own
       release.
     - ``resets`` with releases skewed by one cycle
     - fixed in the specification
   * - S4
     - While an expired head waits for the drop chain, a request takes it and
       the MAC sends a frame past its deadline.
     - medium
     - ``deq_ready`` is low while entry 0 is expired, also while its eviction
       waits.
     - case test ``expired_head``
     - fixed in the specification
   * - S5
     - BIST started with frames queued overwrites the lists, and the queued
       buffers are never returned.
     - high
     - BIST first drains every list to the drop port and counts each drop.
     - ``bist``, case test ``bist_drain``
     - fixed in the specification
   * - S6
     - Three inputs burst minimum frames to port 0, which walks about 70
       cycles an insert, so port 0 runs out of credits and holds port 1 to
       one enqueue per about 210 cycles.
     - medium
     - None in this revision. A pending list in SRAM that returns credits on
       arrival would cure it.
     - case test ``burst_one_port`` measures port 1's rate
     - open
