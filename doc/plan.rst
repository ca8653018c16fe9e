Uelzen-DQM plan
===============

Uelzen-DQM keeps the egress queues of a four-port TSN router in deadline
order. The buffer manager hands us one descriptor at a time, we police it
against its flow's token bucket and queue it at its egress port by latest
departure time, and each port's MAC pulls the earliest descriptor when it has
room for a frame. A descriptor whose deadline passes while it waits is
dropped, and its buffer handle goes back to the buffer manager. The block is
in IHP SG13G2 at 156.25 MHz (6.4 ns) and is built as one port partition,
``dqm_port``, placed four times (``u_port0`` to ``u_port3``) under the top
level ``dqm_top``.

This is the specification of the structure, clocking and floorplan. What is
seen at the pins and registers is in the Uelzen-DQM interface, and the
findings of the plan's review are in the Uelzen-DQM design review.

======== ========= ============================= ==========================================================
level    instances planned cells                 SRAMs
======== ========= ============================= ==========================================================
dqm_port 4         22,000 at ``HEAD_DEPTH`` = 40 link 256x48, skip 256x48, payload 256x32
dqm_top  1         24,000                        bucket state 256x64, bucket configuration 256x32,
                                                 admit counters 256x64, drop counters 256x32
======== ========= ============================= ==========================================================

All sixteen memories are the kit's single-port ``RM_IHPSG13_1P_256x48_c2_bm_bist``,
``_256x32_`` and ``_256x64_`` macros behind the wrappers ``dqm_sram_256x48``,
``dqm_sram_256x32`` and ``dqm_sram_256x64``. The wrappers tie ``A_DLY`` high
and bring the BIST port out. ``HEAD_DEPTH`` (16 to 48) is the only sizing
parameter. It is set once after the first synthesis to bring ``dqm_port``
nearest 22,000 cells. The first synthesis of the current RTL gave 20,569 logic
cells at 40, 21,780 at 44 and 22,139 at 45 (buffers and ties aside), so
``HEAD_DEPTH`` is 45. The top has none, so if it misses 24,000 cells we
correct the estimate and add nothing.

Normal operation
----------------

Ingress and the guaranteed-rate check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor ``{flow, deadline, handle, length}`` is taken into the
dispatcher's input register. The dispatcher reads the flow's configuration
word (``enable``, ``port``, ``rate``, ``burst``) and then its bucket word
``{tokens, last}``. Both SRAM outputs go straight into flops at the macro
pins, so a read costs two cycles from address to usable data. The bucket is
refilled by ``rate * (now - last)``, capped at ``burst * 1024``, tested
against ``length * 1024`` and written back. The product can reach 2^33 before
the cap (13-bit rate times an elapsed time of up to 2^20 ns), so it is formed
at 34 bits and saturated before the add.

The descriptor is policed when the flow is disabled, when its deadline lies
outside ``[now, now + 2^30)``, or when the bucket is short. A policed
descriptor moves into a police register of its own and goes from there to
the drop merger with its flow. An admitted one waits for a credit of its port
and is then sent east on the enqueue chain. The dispatcher holds up to four
credits per port. Credits start at zero after reset and come back on the
credit chain.

The input register takes the next descriptor only when the one in the engine
is sure to leave the output stage once its rate check is done. That is known
in the cycle it starts if the police register is empty and every port has a
credit, and otherwise once its configuration word names its port and that
port has a credit. Nothing spends a credit or fills the police register while
a descriptor is in the engine, so the condition holds until it leaves. A
descriptor that has been taken therefore never waits behind one that a low
``drop_ready`` or a stalled drop chain holds, and the block stops taking
descriptors instead. The engine operation stays at 13 cycles, and starts are
at least 14 cycles apart.

A background scrub visits every bucket at least once every 2^20 ns, one
bucket every 256 cycles, in cycles where the bucket memory is free. It keeps
the elapsed time small, so the unsigned difference ``now - last`` never
aliases across the 4.29 s wrap of the time of day, even for an idle flow.

The bucket, admit and drop memories are updated by read-modify-write. Each
update holds the word's address in an in-flight register from its read to its
write-back, and an APB access to a word that matches waits until the
write-back is done. An APB access is granted in a cycle where no update
starts on that memory.

Port partition
~~~~~~~~~~~~~~

Each partition keeps one port's list of at most 256 nodes, sorted by deadline
with equal deadlines in arrival order. Its first ``HEAD_DEPTH`` entries sit in
the head cache, and the rest form the tail in SRAM. Deadlines compare by
serial-number arithmetic (the sign of the 32-bit difference). Because the
dispatcher admits only deadlines within 2^30 ns of its time, live deadlines
are always within 2^31 of each other and the compare is a total order.

Node ``n`` owns one word in each of the three SRAMs:

=========== ===== ========================================================
memory      bits  word
=========== ===== ========================================================
link        48    ``{next[7:0], flow[7:0], deadline[31:0]}``
skip        48    ``{pointer[7:0], deadline[31:0], span[7:0]}``
payload     32    ``{handle[15:0], length[15:0]}``
=========== ===== ========================================================

**Head cache.** The cache is an array of ``HEAD_DEPTH`` flop entries
``{valid, deadline, node, flow}``. An insert broadcasts the key, compares it
with every entry at once and shifts every entry later than the key down by
one, all in one cycle. An entry with a deadline equal to the key stays ahead
of it. Entry 0 is the earliest.

**Tail and skip pointers.** An insert whose key is not earlier than the
cache's last entry, while the tail holds nodes, walks the tail from its front. One walk step takes two
cycles. In the first the link and skip words of the current node are read
together, and in the second the compare picks the next address. If the skip
target's deadline is not later than the key, the walk jumps there, otherwise
it follows ``next``. The walk stops at the last node whose deadline is not
later than the key and links the new node behind it. Nodes leave the tail only
at its front, so a skip pointer never points at a freed node: its target is
further from the front than its source and leaves after it.

**Renewal pass.** A background pass walks the tail from the front by ``next``
in the SRAM's free cycles. It remembers the last 16 nodes it has visited, and
on reaching a node it writes the skip word of the node 16 places behind
(pointer, deadline, span 16). New nodes carry span 0, which the walk treats as
no skip, until the pass reaches them. The pass reads the next node in the
cycle a node's word arrives, so it visits a node every two cycles when the
SRAMs are otherwise free, and a pass over a full tail of 240 nodes takes under
800 cycles even while inserts walk back to back with a dequeue for each. A
skip word written without a read (one held for want of a slot, and the
last ones at the tail's end) needs only the skip SRAM free, so it does not
wait for the link SRAM or a quiet boundary.
Between two visits of the pass an insert can only lengthen the spans that
cross it, so spans stay near 16. The bound is derived below.

**Cache and tail boundary.** The first tail node's
``{node, deadline, flow, next}`` is held in front registers. Refill, spill and
a walk's insert commit go through one boundary arbiter, one grant per cycle.
A commit is granted first, then refills, then the next insert, except that
a waiting insert goes ahead of a third refill in a row, so requests
accepted back to back cannot keep an insert out of the list. After two
dequeues the walk therefore starts behind both refills, whose SRAM accesses
then fall outside its reads, where each costs the renewal pass one slot
rather than two. A refill waits while the walk's insert point is the front
node. A spill that lands ahead of the insert point is seen at commit, so
the new node links behind it. At a port's rate the cache still has at least
``HEAD_DEPTH - 1`` entries while the arbiter holds a refill, so dequeues do
not starve. Under requests every 5 cycles a refill takes as long as the gap
between two of them, so the cache does not catch up, and the arbiter probe
of ``make test`` finds inserts granted ahead of a refill with the cache
up to 15 entries short at ``HEAD_DEPTH`` 16, where it is empty, and 39 at
45 (listed misses). RTL assertions check
that every allocated node is in exactly one of the cache, the tail and the
free list.

**Spill and refill.** When a key goes into a full cache the last entry spills
to the tail front with no walk. Its link word gets ``next`` from the front
registers and its skip word span 0, and the front registers take the spilled
entry. When an entry leaves the cache the front node moves into the cache's
last place, and the link word of its ``next`` is read into the front
registers.

**Free nodes.** Nodes never used since reset come from a counter (0 to 255),
and freed nodes are pushed on a free list threaded through the ``next``
field of the link memory. Reset therefore needs no SRAM initialisation.

**Dequeue.** A request accepted at an edge reads the payload word of entry 0
and returns ``{handle, length}`` on ``eg_data`` within five cycles. The entry
leaves the cache at the same edge, its node is freed, and a refill is
requested if the tail is not empty.

**Expiry.** Entry 0 is compared in every cycle with the partition's time of
day. An expired entry is evicted to the drop chain with its handle and flow,
and its node is freed as for a dequeue.

**Accept and place.** The insert sequencer has two stages. The accept stage
takes the oldest entry of the input buffer as soon as a node is free, writes
the payload word and returns the credit, whatever the walker is doing. The
place stage puts one key at a time into the cache, ahead of the front or by a
walk, in the order the accept stage took them. When the place stage is idle
and nothing waits, the accept stage hands the key straight over, which is the
normal case for a port at or below its rate. Otherwise the node joins the
pending list. Its link word is written with ``{next = 0, flow, deadline}``
and the ``next`` field of the previous pending node is set to it, so the list
is threaded through the nodes that the descriptors already own. The first and
last node and the count are kept in registers. When the place stage is free
it reads the first node's link word, which gives the key and the next pending
node.

For example, three inputs send minimum frames to port 0, one every 35 cycles,
while each of its inserts walks for about 70 cycles. Port 0 accepts each one
within a few cycles and its pending list grows by about one node per 100
cycles, so its credits keep coming back and port 1's descriptors behind it on
the single ingress stream are never held.

A port keeps at most 64 descriptors pending. One that arrives with 64
waiting is dropped like a full-list drop, so a port that stays overloaded
loses its excess rather than its order: nothing waits for more than 64
placements, about 7,000 cycles (45 us). Short bursts above the rate fit,
since a port at its rate places one descriptor every 100 cycles or less
and 64 pending descriptors are the excess of four inputs sending to one
port for over 2,000 cycles.

Pending descriptors are not yet in the list, so a dequeue can return a later
deadline ahead of one that waits, just as it could ahead of one in the input
buffer. At or below the rate nothing waits for longer than one placement. The
interface states the placement bound that holds in every case, and the bench
checks the order against it.

**Full list.** A descriptor that finds 256 nodes in use, counting pending
ones, or 64 descriptors pending, is not accepted. It goes to the drop chain, is counted, and its credit
is returned (see Special cases for when).

Chains between partitions
~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions are identical and read their index from ``port_id``, which the top
ties. Everything between the top and the partitions passes partition to
partition through one register per hop. No functional path is longer than
one partition and one channel.

========== ============== ======================== ==============================================
chain      direction      content                  flow control
========== ============== ======================== ==============================================
enqueue    east           ``{port, descriptor}``   four credits per port in the dispatcher
credit     west           one bit per port         none, each partition ORs in its own bit
time       east           ``{valid, time}``        none, one cycle later per hop
drop       west           ``{flow, handle}``       valid and ready, two-entry skid buffer per hop
BIST       east and west  command, and status      none
========== ============== ======================== ==============================================

The time chain starts at the top's input register on ``tod_time``. Port
``p`` decides expiry on the time ``p + 3`` cycles after the pins, which is derived with
its consequence for expiry under Derived sizes and margins.

A partition takes an enqueue whose ``port`` matches ``port_id`` into its
four-entry input buffer. A credit goes back when the accept stage takes an
input buffer entry, or for a drop once the drop chain has its handle. On the drop chain each hop alternates between its own drop and one
from the east when both wait.

Top level
~~~~~~~~~

**TAP** (``tck``). The IEEE 1149.1 controller has the 16-state machine, a
4-bit instruction register, the bypass register, a 32-bit identification
register, an 18-bit BIST status register and a boundary-scan register of 353
cells over every functional port. Instructions and codes are in the interface.
``SCAN`` sets test mode while it is current, and ``BIST_START`` starts BIST at
Run-Test/Idle. The egress ports' boundary cells sit in the north strip above
each partition, and the rest in the west region.

**APB** (``pclk``). The APB3 slave passes each access to the core with a
four-phase request and acknowledge handshake. It holds ``apb_pready`` low
until the acknowledge comes back.

**BIST controller** (``clk``). It runs March C- on the top's four SRAMs
directly and on the twelve partition SRAMs through the BIST chain. It first
drains the datapath (see Special cases), keeps every ``A_MEN`` low in the
cycle before and after ``A_BIST_EN`` changes, as the macro datasheet asks,
and resets the core logic when it ends. The result stays in sticky fail bits.

**Counters.** The admit memory holds frames and bytes per flow in one 64-bit
word, and the drop memory the dropped frames per flow. Both are
read-modify-write, with the interlock described above.

**Drop merger.** It merges policing drops with the drop chain onto
``drop_*``, alternating when both wait, and counts every drop for its flow.

Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

============ ======= =========== ======================================
clock        period  entry       domain
============ ======= =========== ======================================
``clk``      6.4 ns  west edge   core, all partitions
``pclk``     20 ns   west edge   APB slave
``tck``      100 ns  west edge   TAP, never scanned
``test_clk`` 10 ns   west edge   every scanned flop in capture and shift
============ ======= =========== ======================================

``clk``, ``pclk`` and ``tck`` are asynchronous to each other. Every crossing
goes through a two-flop synchroniser (``dqm_sync``) or the four-phase
handshake of APB. The core clock tree has at
most 5.1 ns of insertion and 0.7 ns of skew over all flops. The far partition
is over 3 mm from the clock entry, so the trunk runs in the corridor and
each partition has its own balanced tree from its south edge. The clock root
(the mode mux, the five group gates and the shift sequencer) stands at the
centre of the west region, beside the chip grid's tap there. Its current is
the largest in shift, and at the clock pins on the west edge it gave the top
its worst IR drop, about 570 um from the tap.

Each reset (``rst_n``, ``presetn``, ``trst_n``) is asserted asynchronously
and released through a ``dqm_reset_sync`` of its own clock. Each partition
re-synchronises ``rst_n`` locally, so partitions can leave reset one cycle
apart. In test mode the synchronisers pass the pin straight through.

The top's core logic is the exception. It drives the enables of the top's
SRAMs, and an enable that falls between clock edges breaks the macro's setup
or hold and leaves the word being written undefined. So the core reset of the
top is synchronised at its assertion too, and reaches the core logic at the
second ``clk`` edge after ``rst_n`` falls. The dispatcher's engine and the
counter memories' sequencers, which hold the enables, take it as a
synchronous reset. A second synchroniser, which asserts at once, clears the
partitions' reset hops and holds ``in_ready``, ``drop_valid`` and
``tod_ready`` low, so the pins see the reset at its assertion. The partitions'
SRAMs need no such care, because their contents are unused after a reset.

============ ======================== ===============================
mode         clocks                   case analysis
============ ======================== ===============================
func         clk, pclk, tck           test mode 0, BIST enable 0
bist         clk, pclk, tck           test mode 0, BIST enable 1
capture      test_clk, tck            test mode 1, ``scan_en`` 0
shift        test_clk, tck            test mode 1, ``scan_en`` 1
============ ======================== ===============================

In the test modes ``clk`` and ``pclk`` flops are muxed to ``test_clk``. The
mode muxes (``dqm_clock_mux``) are not glitch-free, so test mode must only
change while ``clk``, ``pclk`` and ``test_clk`` are stopped.

There are five shift groups: the top (group 0) and partitions 0 to 3 (groups
1 to 4). Each has its own clock gate at the clock root. In shift a one-hot
sequencer on ``test_clk`` opens one gate per cycle, so the groups take one
edge in turn and each shifts every fifth cycle. In capture every gate is
open. Every chain stays inside its group, four chains a group, 20 in all. A
chain that crossed into a later group would take its edge 10 ns after the
value had moved on and lose a bit each round. The only paths between groups
are the functional hop paths. In shift their D inputs are not selected, and
in capture all groups take the same edge.

Floorplan
~~~~~~~~~

The block lies between the buffer manager (south) and the MAC column (north).
The top owns the west region, a corridor 46.6 um high along the south edge
under the partitions, a strip 22.5 um high along the north edge above them,
and the channels. Partitions 0 to 3 sit in a row east of the west region,
all in R0, with channels of 14.4 um.

The corridor carries the clock trunks, the resets, the test controls and the
partitions' scan chains. The north strip holds the egress boundary cells of
each port above its partition. Every partition has its hop pins at the same
heights on its west and east edges, so the hop chains cross each channel as
straight wires. Its clock, reset, test and scan pins are on its south edge,
facing the corridor.

============================ ==========================================
pins                         edge
============================ ==========================================
``in_*``                     south edge of the west region, under the
                             upright SRAMs
``drop_*``, ``tod_*``        south edge of the west region, under the
                             configuration SRAM
``deq_*`` and ``eg_*`` of    north edge above partition ``p``
port ``p``
``apb_*``, ``pclk``,         west edge, under the bucket state SRAM
``presetn``, TAP, ``clk``,
``rst_n``, ``test_clk``,
``scan_*``
============================ ==========================================

In a partition the skip SRAM is placed along the north edge with its pins
facing south, the link SRAM along the south edge flipped to face north, and
the head cache and walker between them. The payload SRAM sits beside the skip
SRAM near the north edge, above the egress logic, with the egress pins in the
gap between the two.

The west region holds the top's four SRAMs, each with its pins facing its
logic. The two 784 um SRAMs stand upright (rotated by 90 degrees) against the
north edge at the region's west side, facing each other across a channel of
logic 145 um wide: the bucket state at the west edge and the admit counters
east of it. The configuration SRAM and the drop counters lie flat east of
them, facing each other across the middle of the region: the drop counters
along the north edge, and the configuration SRAM flipped to face north and
lifted by the corridor's height plus a halo, so that the corridor's trunks
and chains enter beneath it. The region's east side, next to partition 0's
hop pins, is left to logic with no macro in between. In the routed top the
placer put the rate check and the drop merger there, the dispatcher, the
counters, the BIST controller and the TAP across the middle, and the APB
slave in the south pocket under the upright SRAMs (medians of each unit's
cell positions). Every SRAM has a halo of at least 20 um and
at least 40 um to the next SRAM, because closer stacks of these macros failed
global routing.

The first arrangement tried put the admit counters upright at the region's
east side, between the logic and partition 0's hop pins. The placer then
drew the dispatcher's output stage, the drop merger's skid registers and
the rate check's adder rows around that wall into the corridor and the strip
at partition 0, and global routing had to take several hundred nets across
bands that have about 120 to 400 tracks there. Placement blockages in the
bands only moved the spill further east. With the east side left to logic,
the corridor and the strip take only what serves there: each partition's
clock, reset and test buffers and the chains' repeaters in the corridor, and
each port's egress boundary cells in the strip.

Partitions route on Metal1 to Metal5 and the top also on TopMetal1.

Power
~~~~~

Each level's grid has Metal1 rails, horizontal Metal5 straps (also across
every SRAM that lies flat, whose supply pins are vertical Metal4) and
vertical TopMetal1 straps. A partition's supply pins are its TopMetal1
straps, and its abstract obstructs only the gaps between them on that layer.
TopMetal2 belongs to the chip grid and the block draws nothing on it.

An upright SRAM's Metal4 supply bars run across the column, along the Metal5
straps, so it gets upright TopMetal1 straps of its own (4 um wide, 20 um
apart) that reach the bars by stacked vias. The core grid stays off the
column, and each of those straps runs on past the column's inner end to the
nearest Metal5 strap of its net, with a via there unless a core strap of the
same net already lands on it.

Because the columns cut the core's Metal5 straps, the logic between the two
upright SRAMs was at first fed only from below the columns, and the project's
IR check read 18 to 22 mV there against the top's 9.6 mV. Metal5 bridges
(4 um, about one every 40 um of each net) now cross each column from a core
TopMetal1 strap on one side to one on the other, or from the die's edge.
Each runs along a row of the column's stacked vias of its own net, whose
pads join it to the column's straps, and the other net's rows leave 6.6 um
between them for it. One more VDD strap on Metal4 stands at the west
region's east end, where the regular straps stopped 45 um short of the
partition channel.

The chip grid taps each rail five times on the block's centerline: at the
centre of the west region and at the centre of each partition, on the
TopMetal1 straps nearest that point. Every partition copy is fed at the same
point of its own grid. The corridor and the north strip are fed from the west
region by a pair of wide horizontal TopMetal1 straps each, in the corridor
20 um a rail (about 4.5 ohm over 4.4 mm), in the strip about 10 um, and their
load counts in the top's share. The corridor's outer (VSS) feeder runs on
under the whole west region, where the region's VSS straps drop into it and
its VDD straps end above it, so it takes its supply from the west tap over
TopMetal1 rather than through the region's Metal5. The drop counters along the west region's
north edge cut the strip's core Metal5 straps, so the strip's feeders start
over the SRAM's east end and take their supply through its own Metal5
straps.

The partitions' grids also join the top's, so that each supply is one net
inside the block and not only at the chip grid. The corridor's VDD feeder
lies next to the partitions' south edge and the strip's VSS feeder next to
their north edge, so every VDD strap of a partition drops to the corridor
feeder and every VSS strap rises to the strip feeder, each by a short
TopMetal1 joint that crosses no strap of the other net.

Special cases
-------------

These rules close the hazards that a second reading of the plan found. Each
one is also stated at the pins in the Uelzen-DQM interface.

**A full-list drop while the drop port stalls.** The partition moves the
dropped handle from its input buffer into its drop register, keeps it there
until the drop chain has taken it, and only then returns the credit. A
further drop of the port waits in the input buffer meanwhile. While
``drop_ready`` stays low the dispatcher runs out of credits and ``in_ready``
falls, so no handle is lost.

**An insert after a refill.** A refill moves the front node into the cache,
and the new front word arrives from the link SRAM two cycles later. After a
refill grant the boundary arbiter grants no commit, spill or refill until the
new front word is in the front registers. Without that, a commit in between
would link behind the old front and the new node would be lost.

**Initial credits.** Each partition returns its four initial credits 16
cycles after its own synchroniser releases. That is longer than any
difference between the release of the partitions and of the dispatcher, so no
credit arrives at a dispatcher that is still in reset.

**Expiry against a request.** While entry 0 is expired, and also while its
eviction waits for the drop chain, ``deq_ready`` is low. A request accepted at
an edge owns entry 0 at that edge, and expiry looks at the new entry 0 from
the next cycle. An expired descriptor is therefore never handed to a MAC, and
no handle goes both to a MAC and to the drop port.

**BIST with frames queued.** The BIST controller first stops ingress and
holds every ``deq_ready`` low, and then drives ``drain`` on the BIST chain.
Each partition evicts its whole list to the drop chain. The test starts once
the dispatcher, every list and input buffer and the drop path are empty and
every descriptor on ``eg_*`` has been taken, so every queued buffer is
returned before the SRAMs are overwritten.

**A burst to one port.** A port that is offered more than it can place
fills its pending list and then drops, but it never holds its credits for
longer than an accept takes. Its own descriptors wait in the pending list up
to 64 placements, and one whose deadline passes there is evicted once it is
placed, since it is then the earliest of the list. While BIST drains the
lists the renewal pass stops, so the placements of up to 64 pending
descriptors can walk longer than at the rate. The drain waits for them, and
BIST starts later by that much. A port offered at
most its rate is not affected by what the others are offered. The ``burst``
run measures port 1's enqueue rate while three inputs send to port 0.

**A pending read and an append.** The place stage reads the first pending
node's word for its ``next``. If an append links a new node behind that node
after the read has left for the SRAM, the word returned holds the old
``next``. The accept stage therefore never writes behind a node whose read is
in flight. It records the appended node in a register, which becomes the new
first node in place of the word's ``next``. Appends are taken one at a time,
both writes done before the next, and the pending read waits for them, so a
pending word is never read before it is written.

Derived sizes and margins
-------------------------

Area and outline
~~~~~~~~~~~~~~~~

Utilization is cells and macros over the core of each level, and for the top
over its own area, which is the core less the partitions' footprints. The
SRAM areas come from the LEF sizes:

=========== ================== =========== ===========
macro       size (um)          area (um2)  count
=========== ================== =========== ===========
256x48      596.48 x 118.78    70,850      8
256x32      416.64 x 118.78    49,488      6
256x64      784.48 x 118.78    93,181      2
=========== ================== =========== ===========

A partition holds 191,188 um2 of SRAM and the top 285,338 um2. For the cells
we assume 16 to 20 um2 a cell after synthesis, scan and repair. These are
estimates, and the measured figures replace them at RTL freeze.

The partition's width is set by its north row: 20 um halo, skip (596.48 um),
a 60 um gap for the egress pins, payload (416.64 um) and 20 um halo, which
makes 1,113 um. At 62% its height follows from its area. The west region's
width is set by its south row: admit counters (784.48 um), an 80 um gap for
the 126 ingress, drop and time pins, drop counters (416.64 um) and a 20 um
halo, which makes 1,301 um. The outline width is then
1,301 + 4 x 30 + 4 x 1,113 = 5,874 um, and the height is the partition's plus
70 um for the corridor and the strip.

============================ ============ ============ ============
figure                       16 um2/cell  18 um2/cell  20 um2/cell
============================ ============ ============ ============
partition cells and macros   543,188      587,188      631,188
partition core at 62%        876,110      947,078      1,018,046
partition height (um)        787          851          915
outline (um)                 5,874 x 857  5,874 x 921  5,874 x 985
aspect ratio                 6.9 : 1      6.4 : 1      6.0 : 1
top cells and macros         669,338      717,338      765,338
top own area                 1,529,682    1,620,286    1,710,891
top utilization              43.8%        44.3%        44.7%
============================ ============ ============ ============

The estimate showed two misses that no placement of these rows removes. The
macro rows fixed the width near 5.9 mm, so the first floorplan came out
5,872.8 x 1,005.5 um (5.8:1), with the top's own area at 38%.

At RTL freeze the partition measured 455,536 um2 of cells and 191,188 um2 of
SRAM, and its floorplan gives 1,087.2 x 928.8 um (65.6%). The top's cells
measure about 400,000 um2 after placement and repair. The specification's
die-area limit (5.34 mm2, a 5:1 outline at 62% of every level) then leaves
the second floorplan little freedom. The height is the partition's plus the
corridor (46.6 um, the partition's bottom on the 50.4 um grid of router cells
and Metal3 tracks) and the strip (22.5 um, room for one Metal5 strap of each
net), 997.9 um of core. The row of partitions with five 14.4 um channels
takes 4,420.8 um. The die takes the limit less a margin of 14,174 um2, less
than one row (one more row gives 5,345,848 um2), so it is 5,296.8 x 1,005.5
um (5,325,826 um2, 5.27:1), and the west region is 866.4 um wide.

The west region must hold the two upright SRAMs with their 145 um channel of
logic and, east of them, one of the flat SRAMs with a 40 um channel to each
side: 2 x 118.78 + 145 + 40 + 416.64 + 20 = 859.2 um. Its own area then
budgets as follows (cells measured on the routed top):

============================ ============ ============ ============
region                       area (um2)   SRAMs (um2)  cells (um2)
============================ ============ ============ ============
west region, 866.4 um wide   864,598      285,338      354,251
corridor, 46.6 um high       206,098                   14,693
strip, 22.5 um high          99,468                    31,014
five channels, 14.4 um       66,874                    1,807
own area                     1,237,037    285,338      401,764
============================ ============ ============ ============

That is 55% of the top's own area, against 62%, and the logic fills about
80% of the west region left beside the SRAMs and their halos. A 5:1 outline
of the same area is 5,160 x 1,032 um and leaves a west region of 690 to 750
um. There the SRAMs and halos take about 350,000 um2 of 710,000, and the
placer spread the rest of the logic into the corridor and strip at partition
0, where global routing failed with several hundred nets over bands of 120
to 400 tracks. 62% would need a west region 734.5 um wide, narrower than its
SRAMs need. At this height a 5:1 outline is 5,611,218 um2, 5.1% over the
limit. So 5:1, 62% and the die-area limit cannot all hold with these
partitions, and the outline keeps the die-area limit.

SRAM timing at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM output goes into a flop at the macro pins with no logic in
between. The figures below are read from the macros' slow Liberty (1.08 V,
125 C) at 0.192 ns clock slew and 5.1 fF load, the worst entry of each table
in brackets. The capturing scan flop (``sg13g2_sdfrbp_1``) needs 0.31 ns of
setup at 0.08 ns data slew and 0.2 ns clock slew. With 0.2 ns uncertainty,
5% OCV on the macro's delay and 0.05 ns for the wire:

=========== ================= ============= ============
macro       clock-to-output   slack         slack
            (rise, ns)        without OCV   with OCV
=========== ================= ============= ============
256x48      5.334 (5.568)     0.51 ns       0.24 ns
256x32      5.202 (5.435)     0.64 ns       0.38 ns
256x64      5.226 (5.460)     0.61 ns       0.35 ns
=========== ================= ============= ============

At the table's worst entry (0.595 ns clock slew, 64 fF) the 256x48 slack is
gone, so the clock slew at every macro must stay at or below 0.2 ns and the
capturing flop must sit within a short wire of the pins. The macro's clock
pin and its capturing flops share one clock leaf.

The macro's inputs need long hold at slow. At 0.0616 ns clock and data slew
``A_ADDR`` needs 0.845 ns (up to 1.380 ns in the table), ``A_DIN`` and
``A_BM`` of the 256x48 1.048 ns (1.246 ns), of the 256x64 1.017 ns and of the
256x32 0.878 ns, and ``A_MEN``, ``A_WEN`` and ``A_REN`` 0.37 to 0.41 ns. At
the fast corner the same pins need 0.34 to 0.40 ns. A scan flop's
clock-to-output at slow is about 0.4 ns, so every address, data and mask net
needs about 0.6 to 0.9 ns of added delay, which the flow places at the macro
pins and sizes on the slow corner.

Walk bound and SRAM budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

A minimum frame at 1 Gb/s gives each port one enqueue and one dequeue per
105 cycles. With a full list the tail holds ``256 - HEAD_DEPTH`` nodes. The
renewal pass sets every span to 16, and a full pass of the tail fits in eight
frames (below), so at most eight inserts lengthen a span before it is renewed
and a span stays at or below 24. A walk is then at most one skip step per 16
nodes and at most 24 link steps, two cycles a step:

============== ========== =========== =========== ==============
``HEAD_DEPTH`` tail nodes skip steps  link steps  walk (cycles)
============== ========== =========== =========== ==============
16             240        15          24          78
48             208        13          24          74
============== ========== =========== =========== ==============

A walk reads the link and skip SRAMs in one cycle of each two, which leaves
the other cycle and the rest of the frame for everything else. The worst
frame, at ``HEAD_DEPTH`` 16, needs these accesses on the single-port macros:

=============================== ====== ====== =======
access per frame                link   skip   payload
=============================== ====== ====== =======
walk reads                      39     39
insert: new node, predecessor   2      1
alloc (free-list pop), payload  1             1
free (free-list push)           1
refill (new front word)         1
dequeue payload read                          1
renewal: 240 nodes in 8 frames  30     30
total of 105                    74     70     2
=============================== ====== ====== =======

A spill replaces the insert's writes with one link and one skip write. An
extra expiry in a frame adds one free and one refill. The throughput run
measures the bound with full lists and every insert walking to the tail's
end, at ``HEAD_DEPTH`` 16 and 48, against the limit of 105.

A pending descriptor costs two more link writes at accept and one link read
at placement. A port at its rate hands most keys straight over, but
descriptors that bunch on the shared ingress stream go through the pending
list. At the dispatcher's fastest pace to one port (one accept every 13
cycles, eight a frame) the pending accesses take 24 of the 66 slots that the
walk leaves, and the renewal pass then gets fewer than the 30 a frame that
the table gives it. Its pass over a full tail then takes longer, up to ten
placements lengthen a span before it is renewed, and a walk can reach about
82 cycles at ``HEAD_DEPTH`` 16. At the rate, with no more than one accept a
frame, the table above holds.

One placement from the pending list takes the pending read (up to 8 cycles
with the SRAM's two cycles of latency behind the boundary's writes and a
queued append), the boundary grant (up to 13, with two refills ahead of
it), the walk (up to 82) and the commit grant (up to 6), about 109 cycles in
the worst case. A dequeue or expiry meanwhile puts no third refill ahead,
because the insert is granted next. The interface states 110 cycles a
placement. A descriptor that finds nothing ahead of it also waits for the
dispatcher (up to two engine operations of 13 cycles each), the enqueue
chain (up to 5), the accept stage (up to 14 when its node comes from the
free list) and its own placement, for which the interface adds 40 cycles.
These are counts from the RTL, not a proof; the bench checks every dequeue's
order against the bound and fails a run where a descriptor that the bound
says is placed is overtaken.

Time lag and expiry
~~~~~~~~~~~~~~~~~~~

``tod_time`` is registered at the pins (one cycle) and passes one hop register
into each partition in turn. A partition computes the expiry of its next
entry 0 from its own hop register, not from its input pins, so that the
compare starts at a flop, and the flag is registered once more. Port ``p``
therefore decides expiry on the time ``p + 3`` cycles late. The dispatcher
uses the time of its input register.

==== =========== ==========
port lag         lag (ns)
==== =========== ==========
0    3 cycles    19.2
1    4 cycles    25.6
2    5 cycles    32.0
3    6 cycles    38.4
==== =========== ==========

A port therefore sees an entry expire up to its lag after the deadline at the
pins, 38.4 ns at most, and a MAC can still receive a descriptor whose deadline
passed at the pins within that lag. The order within a port is unaffected,
because it compares deadlines only with each other. The lag is far smaller
than the 2^30 ns admission window.

Taps and IR shares
~~~~~~~~~~~~~~~~~~

The five taps per rail sit on the block's centerline (half the outline
height) at the x centre of the west region and of each partition: y = 502.7
um and x = 438.0, 1,429.2, 2,530.8, 3,632.4 and 4,734.0 um, on the nearest
TopMetal1 strap of each net. In the partition's own coordinates the tap is
452.3 um above its south edge. The integration notes list the pins as drawn.

A cell in a partition sees the top's drop at the partition's pins plus the
partition's own drop, so the 2% per rail is split between the levels. The
requirement holds at 1.25 times the larger of full-load and shift power. The
sign-off measures static IR at the functional workload's power. The workload
run is therefore the full load (about 30 mW a partition, against about 8 mW in
shift, both estimates), and the locked figure is each share divided by 1.25.

========= ====== ============ ===============
level     share  at 1.2 V     locked figure
========= ====== ============ ===============
dqm_port  1.2%   14.4 mV      0.96%
dqm_top   0.8%   9.6 mV       0.64%
total     2.0%   24.0 mV
========= ====== ============ ===============

A partition's own run is fed only at its tap, and the top's only at the five
taps. The corridor straps carry about 1.25 mA of trunk buffers (an estimate)
over 4.5 ohm, about 2.8 mV at the far end with the load spread along it. A
project script repeats the analysis in both modes at 1.25 times the larger
power, with the shift activity from the chain simulation.

Reset lengths and the first cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Asserted alone, ``rst_n`` empties the lists and the chains and leaves the APB
slave and the TAP running. An APB access in flight completes with
``apb_pslverr``, and a ``BIST_START`` request from the TAP is dropped.
``presetn`` alone abandons the APB access in flight while the core keeps
queueing, and ``trst_n`` alone ends test mode and leaves the core and a
running BIST alone. The Uelzen-DQM interface (Resets) gives what each does at
the pins.

Every flop behind a reset is cleared at the assertion, except the top's core
logic, which is cleared two ``clk`` edges later (Clocks, resets and modes).
Every hop register that holds a valid or credit bit carries the reset, so the
chains are empty at once. What needs time is the other side of each crossing,
which must see the reset, or must return to idle, before the reset ends.

=========== ========================================================= ===========
reset       what it must clear                                        time
=========== ========================================================= ===========
``rst_n``   partition synchronisers, hop registers, ready outputs     at once
``rst_n``   top core logic                                            2 edges
``rst_n``   APB side copy of the core reset, a reset synchroniser     2 edges
            with an asynchronous clear
``presetn`` core side sees the request fall (three ``clk`` edges),    77 ns
            finishes the access in progress (up to eight cycles)
            and drops its acknowledge, four-phase return
``trst_n``  TAP state and instruction, test mode, ``BIST_START``      at once
            request
=========== ========================================================= ===========

The BIST controller runs on its own reset, taken from ``rst_n``. It ignores
the TAP's synchronised request for three cycles after that reset and starts
only on a rising edge of it, so a request that is still high when the core
leaves reset does not start BIST again. The 200 ns in the Uelzen-DQM
interface (Resets) covers every item and remains the required minimum of
every reset.

The reset that the BIST controller applies when it ends is held for 4 ``clk``
cycles, and ``tod_ready`` is low for 7. That is enough, because every crossing
that it meets is cleared at its assertion. The BIST controller and its result
sit outside that reset.

After ``rst_n`` rises, the top's synchroniser releases at the second ``clk``
edge and the partitions at the second or third. ``tod_ready`` rises within
four cycles. Partition ``p`` returns its credits 16 cycles after its release,
and they reach the dispatcher after ``p + 1`` hop registers, so port 3's
credits arrive by about cycle 24 and ``in_ready`` rises within 40 cycles if
``CONTROL.ingress_enable`` is set. ``deq_ready`` stays low until a list has
an entry. An APB access in the first ``pclk`` cycle after the core has left
reset completes normally. After ``presetn`` rises an access may start at once,
and the core side is already idle. ``trst_n`` is released through a two-flop
synchroniser on ``tck``. After it rises the TAP stays in Test-Logic-Reset,
with ``IDCODE`` selected, through the second rising ``tck`` edge, so ``tms``
must be high at those two edges. It follows ``tms`` from the third.

Shift sequencer and group edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer is a five-bit one-hot ring on ``test_clk`` in the west region.
Group ``g`` takes the ``test_clk`` edge of its turn, so its edge reaches its
flops at ``10 g + I(g)`` ns in each 50 ns round, where ``I(g)`` is the
group's insertion delay through the mux, its gate and its tree. Each group
shifts every 50 ns. The gap between two groups in turn is
``10 + I(g+1) - I(g)``, and from group 4 to group 0 of the next round
``10 + I(0) - I(4)``. Each must be at least 1.5 ns, so the insertion delays of
neighbours in turn may differ by at most 8.5 ns. The core trees have at most
5.1 ns of insertion, so the gap is at least 4.9 ns, and with balanced trees
(differences under 1 ns) about 9 ns. A script measures each group's edge at
its flops at each corner and checks the gaps over the round. A chain of
``L`` flops needs ``5 L`` ``test_clk`` cycles to load.

Open items
----------

* The outline ratio (5.27:1) and the top's utilization (55.38% after
  routing), as derived above.
* The walk bound while one port takes a descriptor every 13 cycles, and
  the slow drain of a backlog at a port at its rate (design review P5, P6).
* The renewal pass's 800 cycles over a full tail. Timed inside the design,
  a pass takes up to 829 cycles at ``HEAD_DEPTH`` 16 under the load stated
  above, within the eight frames of 105 cycles (840) that the walk bound
  assumes, and 871 cycles under the heavier load of the ``throughput``
  run's markers (design review P5, P16).
* The cache's ``HEAD_DEPTH - 1`` entries while the arbiter holds a refill,
  which requests every 5 cycles and drains do not keep (design review
  P17).
