Runs
====

Slow-corner setup (WNS, TNS), worst hold at the fast corner, global-route
overflow, router DRC count and cell area without macros, from the flow's own
reports unless the stage says sign-off.

=====  =============================  ========  =========  =========  ========  =====  ==========  ========================================
run    level, stage                   WNS (ns)  TNS (ns)   hold (ns)  overflow  DRC    area (um2)  note
=====  =============================  ========  =========  =========  ========  =====  ==========  ========================================
1      dqm_port, place                -0.23     -0.23      --         --        --     --          expiry compare from the time pins; RTL fixed
1      dqm_top, place                 +0.03     0          --         --        --     --          top utilization 36.8% of its own area
2      dqm_port, route (trial)        +0.126    0          0.064      0         7,510  425,555     TopVia1 shorts of the Metal5 grid; fixed
2      dqm_top, eco (trial)           -1.098    -56.3      0.057      0         64     395,991     clk to tck bound and rows at macros; fixed
3      dqm_port, route                +0.220    0          0.089      0         0      --          first run through the Makefile
3      dqm_top, eco                   -0.142    -1.42      0.067      0         0      --          deq_ready budget, SRAM read enable mux
4      dqm_top, route                 +0.191    0          0.076      0         0      --          read words into plain flops
5      dqm_port, sign-off             -0.302    --         -0.283     --        --     454,700     9,519 nets without parasitics ($ names)
6      dqm_port, route                +0.113    0          0.056      0         0      --          registers renamed, ports buffered
6      dqm_top, route                 +0.117    0          0.092      0         0      --          scan_en bound at the APB flops
6      dqm_port, sign-off             -0.311    --         -0.338     --        --     457,410     FAIL; logic checks regressed after rename
7      dqm_port, route                +0.093    0          0.090      0         0      --          names NAME_BIT_reg, test-mode reset tree
7      dqm_port, sign-off             +0.086    --         +0.068     --        0      458,691     all pass but mutants (83.3%) and record
7      dqm_top, route                 +0.186    0          0.089      0         0      --          shift sequencer off the chains
7      dqm_top, sign-off (partial)    --        --         -0.049     --        --     --          grid in pieces, crossings, scan_in hold
8      dqm_top, route                 +0.087    0          0.095      0         0      --          partition joints, clock root at the tap
9      dqm_port, route                +0.049    0          0.091      0         0      --          Metal5 every 12 um over the SRAMs
9      dqm_top, route                 +0.096    0          0.078      0         0      --          same
9      dqm_port, sign-off             +0.030    --         +0.065     --        0      455,536     all pass but mutants (83.3%)
10     dqm_top, route                 +0.112    0          0.095      0         0      --          partition diodes, fixed scan_in delays
10     dqm_top, sign-off              +0.101    --         +0.016     --        --     --          slack passes; slew at tie net, open net
11     dqm_top, route                 +0.106    0          0.083      0         0      --          root's enable gates and tie moved
11     dqm_top, sign-off (no DRC)     +0.101    --         +0.016     --        --     403,510     all pass but lvs and levels (partition)
14     dqm_port, sign-off             +0.030    --         +0.065     --        0      455,536     PASS (dqm_port_full7), rebuilt from empty
14     dqm_top, sign-off              +0.116    --         +0.068     --        0      405,678     PASS with DRC (dqm_top_full8)
17     dqm_top, global route          --        --         --         12%       --     --          5.0:1, admit SRAM on the corridor entrance
17     dqm_top, global route          --        --         --         6%        --     --          5.09:1, 437 nets over 253 tracks at port 0
17     dqm_top, route                 +0.142    0          0.053      0         0      --          5.27:1, first arrangement, bands blocked
17     dqm_top, route                 +0.039    0          0.050      0         0      --          5.27:1, second arrangement (committed)
17     dqm_top, sign-off (layout)     +0.078    --         +0.049     --        --     406,070     slack, electrical, antenna, grid pass
17     dqm_port, sign-off             +0.030    --         +0.065     --        0      455,536     PASS (dqm_port_full13), bench of 146b7df
17     dqm_top, sign-off              +0.078    --         +0.049     --        0      406,070     PASS with DRC (dqm_top_full9), 5.33 mm2
=====  =============================  ========  =========  =========  ========  =====  ==========  ========================================


Run 7: register names and the test-mode reset tree
---------------------------------------------------

Run 6's partition sign-off failed equiv, rtl, structure and crossings because
registers had been renamed to the name of their own output net, which netlist
readers refuse (``Cannot add cell `\enq_out_valid'``). Run 5's escaped
synthesis names had left 9,519 nets without parasitics, and run 6's bracketed
names still left 9,701: sign-off's timer matched ``bist_cmd_out[11]`` to the
register, not the port's net. Registers are now named ``NAME_BIT_reg``, with
no brackets, escapes or tag. In the partition's capture and shift modes,
``rst_n`` reaches every flop through the bypassed synchroniser, and sign-off
found -0.31 ns of recovery there; the flow now frees ``test_mode`` and bounds
that path at 3.6 ns. With parasitics on every net, the hold misses into the
SRAMs' ``A_DIN`` (-0.34 ns) were gone too: they came from nets without
parasitics.

========================  ==============  ==============
dqm_port sign-off         run 6           run 7
========================  ==============  ==============
nets without parasitics   9,701           0
setup, func, slow         +0.076 ns       +0.086 ns
hold, worst corner        -0.338 ns       +0.068 ns
recovery, capture, slow   -0.311 ns       met
logic checks              4 failed        pass
========================  ==============  ==============

All of the partition's checks then passed but mutants (83.3%, 85% needed)
and record. The top's first sign-off (``dqm_top_full1``, stopped during DRC
once the layout had moved on) found the supply nets in five pieces (grid,
LVS and macros), 27 crossings without an entry, hold misses of up to 0.05 ns
at the chains' first flops in capture and shift, and RTL assertions of the
partition that fired on the random start state of the netlist simulation.

Run 8: one supply net, scan off in func, clock root at the tap
---------------------------------------------------------------

Each partition's VDD straps now drop to the corridor's VDD feeder and its
VSS straps rise to the strip's VSS feeder (112 TopMetal1 joints), and the
router's grid check passes both nets. ``scan_en`` is held low in func and
bist, the TAP's bounds start at its registers, and a delay cell at each
``scan_in`` covers the chains' first flops. The partition's assertions arm
at the first reset. The project's IR check then put the top over its share
in shift (0.94%) at the clock root, which sat beside the clock pins 570 um
from the west tap. Moving the root to the tap left 0.93%, now at an SRAM's
supply pin.

Run 9: denser Metal5 over the SRAMs
-----------------------------------

The SRAMs' supply pins are Metal4 bars about 39 um long, and at the core's
52.9 um pitch one Metal5 strap crossed each. The SRAM macro grid now has a
strap every 12 um.

=====================  ===========  ===========  ===========
IR, project check      share        run 8        run 9
=====================  ===========  ===========  ===========
dqm_top, func          0.80%        0.74%        0.68%
dqm_top, shift         0.80%        0.93%        0.54%
dqm_port, func         1.20%        1.06%        0.92%
dqm_port, shift        1.20%        1.05%        0.87%
=====================  ===========  ===========  ===========

Flat timing of the two levels (``make checks``) passes register to register
(+0.089 ns setup, +0.064 ns hold) but misses at two top-level ports in func:
``scan_out[12]`` by 0.046 ns of setup and ``scan_out[0]`` by 0.015 ns of
hold. Flat, the SDC's mean clock arrival counts the partitions' 15,460
registers, so the port budgets move against the top's own view, in which
sign-off judges them. An earlier layout of this run missed by up to 0.18 ns
at ``deq_valid[1]`` and ``tod_valid`` in the same way. The top's utilization
stays at 38% of its own area (design review R3a).

Run 10: antennas at the partitions, hold at the chains' first flops
--------------------------------------------------------------------

Sign-off of the top found one net into a partition pin over the antenna
ratio (231 against 200), the two chains whose ``scan_in`` delay cells setup
repair had sized back to buffers still short of hold in capture and shift
(-0.075 ns), and a qualified APB word that ended a chain. Partition inputs
on nets over 300 um now get a diode beside the pin before global routing
(104 at the top), the delay cells are fixed, and chains no longer end on a
register that another domain reads. The top's run ``dqm_top_full4`` then
passed slack in every mode and corner, and failed only on 5 pins over the
slew limit (2.54 ns against 2.51) and on one net without parasitics: the
gates that make the group gates' enables had stayed 2 mm away when the
clock root moved, and the sequencer's new tie cell had the same name as its
net.

Run 11: the clock root's cone
-----------------------------

Gates whose only loads are clock root cells now move with them, and the tie
cell is renamed. Run ``dqm_top_full5`` (every check but DRC, which run
``dqm_top_full4`` judged on the previous layout) passed all but LVS of the
partition's inside and ``levels``, both of which wait for a passing run of
the partition, which is open on its mutants.

===================  ===============  ===============
dqm_top sign-off     dqm_top_full4    dqm_top_full5
===================  ===============  ===============
setup, func, slow    +0.101 ns        +0.101 ns
hold, worst          +0.016 ns        +0.016 ns
slew over limit      5 pins           0
nets without RC      1                0
===================  ===============  ===============

``make checks`` on this build: the shift through all 20 chains, TAP, BIST
and the four-state reset pass, clock insertion is 4.16 ns and skew 0.58 ns
(flat, slow), shift group edges are at least 9.12 ns apart, and IR holds
both shares in both modes (top 0.72% and 0.53%, partition 0.92% and 0.87%).
Flat timing misses at four port paths (up to 0.23 ns setup at the scan_out
pins of partitions 2 and 3 in func, 0.04 ns hold at ``deq_valid[2]`` into
partition 2), which the top's sign-off, timing the partition by its views,
passes. Utilization of the top stays at 38%.

Run 12: partition views with their wires
----------------------------------------

Flat timing had kept failing where the top's sign-off passed, by up to
0.23 ns at the partitions' ``scan_out`` pins. Timed inside the routed
partition, ``clk`` to ``scan_out[0]`` takes 2.49 ns, but the view gave 1.36
ns: the abstract script extracted the partition without ``-for_timing``,
so the extraction reached only the SPEF writer and every arc of the three
views came out without wires. The top's sign-off and clock tree therefore
took the partitions' insertion as 0.82 ns where it is 1.19 ns. With the
views written from the extracted partition, the top's tree balances to the
real insertion and the flat clock numbers improve on their own.

Against the new views the top's run then missed at its own ports: scan
data into the APB flops in func (-0.20 ns, a path that scan_en deselects,
now a false path with that reason), ``tod_valid`` into the time-of-day
register (-0.08 ns, padded by hold buffers that a 0.1 ns hold margin had
asked for), APB inputs in capture and shift (-0.007 ns of hold, the APB
flops take ``test_clk`` behind the pclk tree) and ``trst_n`` without a port
buffer. The ECO now keeps 0.15 ns of setup in hand, repairs capture-mode
hold in a second pass, the top's hold margin is 0.05 ns, and port buffers
are kept after the tree.

======================================  =================  =================
flat and sign-off figures (slow, func)  before (d76ca4a)   after (a0856a4)
======================================  =================  =================
flat setup, worst                       -0.230 ns          +0.086 ns
flat hold, fast, worst                  -0.036 ns          +0.067 ns
clock insertion, flat                   4.16 ns            4.32 ns
clock skew, flat, all 18,777 flops      0.58 ns            0.20 ns
sign-off setup (views)                  +0.101 ns          +0.081 ns
sign-off hold (views)                   +0.016 ns          +0.066 ns
======================================  =================  =================

``make checks`` on this build passes everything but the top's utilization
(38%): shift through all 20 chains, TAP, BIST and the four-state reset on
the netlists, shift group edges at least 9.41 ns apart at slow, and IR
within both shares (top 0.77% of 0.8% in func on VSS, partition 0.92% of
1.2%). The routed netlists of both levels are proven equal to the RTL
(``make equiv-final``).

Run 13: the renewal pass timed, and the partition signed off
-------------------------------------------------------------

Five mutants of the partition had survived, three of them in the skip
renewal pass, because no run depended on how quickly the pass comes round.
The throughput run now ends with a renewal measurement: port 0's list is
held full and takes 90 inserts at its tail's end with a dequeue each, and
since every insert adds a span-0 node, the walks lengthen by a step each
until the pass passes the end. The run requires a fall in walk length at
least every 800 cycles plus one insert (the pass time that the plan now
states). The RTL shows at most 612 to 650 cycles over eight seeds; a pass
that waits a cycle after each word arrives shows 1058 to 1132 and fails.
The measurement is part of the throughput run because sign-off takes at
most twelve runs.

Run ``dqm_port_full5`` (layout of ee0b218, bench of 1bd038f)
ends on SIGNOFF PASS: mutants 86.7% of the full draw (26 of 30) and 95% in
control logic, setup +0.030 ns, hold +0.065 ns, every other check as in
run ``dqm_port_full4``. Survivors #29, #20 and #104 of the renewal pass and
#9 and #31 remain, with the reasons given in the README.

Run 14: both levels rebuilt from the committed files and signed off
---------------------------------------------------------------------

Every result was rebuilt by ``make final THREADS=8`` into an empty build
folder at commit 6f4f754 (layout inputs as at bfabbc3). Both levels came out
with the same figures as before: the partition's ECO stage starts at +0.049
ns of setup and 0.091 ns of hold and keeps the routed database; the top's
router leaves the same 112 same-net TopMetal1 notes at the partitions'
supply pins. ``make checks`` on this build gives flat timing +0.111 ns setup
and +0.068 ns hold (fast), clock insertion 4.68 ns and skew 0.25 ns over
18,777 flops (slow), shift group gaps of 9.36 ns at least, both IR checks
within their shares, the shift through all 20 chains, TAP, BIST and the
four-state reset on the netlists; it fails only the top's utilization
(38.1%, listed). From an empty build, the chain tracer had no folder to
write into; its rule now makes it.

The partition's run with threefold time-outs (``dqm_port_full6``) failed
mutants at 83.3%: mutant #28 (bit 25 of the deadline difference, of which
only the sign bit is read) is equivalent, but its proof on the whole
partition ran out of time and it counted as a survivor, as it had in CI.
With time-outs stretched tenfold, run ``dqm_port_full7`` ends on SIGNOFF
PASS (run 16 found that the stretch did not reach the proof's limit, and
that the proof simply finished in time here): mutants 86.7% (26 of 30, four proved equivalent) and 95% in control
logic, setup +0.030 ns, hold +0.065 ns.

The top's run ``dqm_top_full8``, in full with its DRC, ends on SIGNOFF
PASS: setup +0.116 ns (func, slow), hold +0.068 ns (fast), 162.7 mW at the
workload, static IR 0.06% on VDD and 0.07% on VSS, coverage 99.3% of lines
and 97.5% of branches, mutants 90% (27 of 30) and 80% in control logic,
LVS over 284,639 instances, and the levels check reads the partition's
run ``dqm_port_full7`` as PASS. The DRC took 8,759 s, most of it in the
two single-threaded extra-rule decks; every deck ends without a marker.
Excerpts of both runs' reports are in runs/excerpts/. CI on a clean clone
of 76044b5 with an empty HOME passed every step.

A stricter copy of the kit's antenna deck, which counts no diode that only
a higher metal joins, was run on the top's merged GDS outside the project
(it is not a project check and was not seen to fail on a bad input): it
reports no marker in any of its 31 rules.

Run 15: equal deadlines in admission order
------------------------------------------

The scoreboard now requires, on every port, that descriptors with equal
deadlines leave in the order in which they were admitted, and the
``boundary`` run ends with phases that give each port equal deadlines in its
head cache, around the cache's end and in the tail (669 us simulated, from
572). On a copy of the RTL whose deadline comparison puts an equal deadline
first, the run fails on all four ports with order errors; the bench before
this change already failed that copy, on its older order check.

=========================  ==================  ==================
mutants (all / control)    before (e632326)    after (b95614a)
=========================  ==================  ==================
dqm_port                   86.7% / 95%         86.7% / 95%
dqm_top                    90% / 80%           90% / 85%
=========================  ==================  ==================

At the top (run ``dqm_top_bench9``, with bench, coverage, power, IR and
gate-level simulation, all passing), #96 (a partition's input buffer
start-up count) is now caught by ``boundary``. #110, which changes only
where port 3's head cache inserts an equal deadline, still survives, and
the reason has not been traced. The partition's full run
``dqm_port_full9`` on this bench ends on SIGNOFF PASS with the figures of
``dqm_port_full7``. The top's layout checks, DRC included, were not rerun,
because only the testbench changed.

Run 16: CI's partition mutants, neighbouring deadlines and credits after reset
------------------------------------------------------------------------------

CI on 256c0c9 failed the partition's mutants at 83.3% (25 of 30): the
proof of the equivalent mutant #28 did not finish, and #28 counted as a
survivor. Sign-off runs each survivor's proofs under fixed CPU-time limits
(15 s for the step that decides #28, 20 s for the other), which read the
same in the logs of runs made with patience 3 and 10, so the tenfold
stretch of run 14 did nothing for it. The step itself prints 10.5 to 12.4 s
for #28 in the runs that finished, close to the limit, and the figure grows
with the machine's load. CI now runs the partition's design, bench and
mutants first, with nothing beside it, and the top's beside the layout
steps as before; the partition's configuration is back to the standard
time-outs. A clean clone of e46b0b3 run with an empty HOME passed every
step in 30 minutes, with #28 proved in 12.35 s while other builds shared
the machine. The partition's remaining survivors (#9, #20, #29, #31, #104)
look equivalent or nearly so at the pins, as the README explains, so the
partition's mutant bar still rests on the proof of #28.

Run ``dqm_port_full10`` (configuration of e46b0b3, bench of b95614a) ends
on SIGNOFF PASS with the figures of ``dqm_port_full9``.

Mutant #110 of the top, read from the mutated netlist, compares a signed
32-bit difference against a one-bit constant of 1, which is -1. It makes
entry 11 of port 3's head cache treat a key one nanosecond before the
entry's deadline as later, and has nothing to do with equal deadlines. The
``boundary`` run now ends with keys one nanosecond apart: lists of 16, 44,
45, 47 and 160 keys two nanoseconds apart take a key one nanosecond before
every cache entry, after the cache's end and at tail ranks where renewed
skips land, and a key one nanosecond before an 80-key run of equal
deadlines in the tail. The run fails on copies of the RTL with the same
change at cache entries 0, 11 and 44, and in the walk's node and skip
compares; the walk cases show only through the run of equal keys, because
the head cache sorts each node that it takes from the tail.

Mutant #95 leaves one port's credit count in the dispatcher without its
reset. At a core reset with all four credits home the count becomes 8,
which wraps to 0, and the port starves until the next core reset restores
it. The ``reset`` run now requires every port to take and deliver a
descriptor within 200 cycles after each core reset. That fails copies of
the RTL without the reset on port 0 and on port 3, started from zero (the
port 3 copy passes with one of six seeds of the traffic).

=========================  ==================  ==================
mutants (all / control)    before (b95614a)    after (37e3ba5)
=========================  ==================  ==================
dqm_port                   86.7% / 95%         86.7% / 95%
dqm_top                    90% / 85%           90% / 90%
=========================  ==================  ==================

In run ``dqm_top_bench11`` (bench, mutants, coverage, power, IR and
gate-level simulation, all passing) #110 is caught by ``boundary``; #95
still survives. It starts from a random value in sign-off's runs, and from
a start that leaves the count nonzero after every reset the port keeps a
wrong but working number of credits, which the new check does not see.
Coverage is 99.3% of lines and 97.5% of branches. The partition's full run
``dqm_port_full11`` on this bench ends on SIGNOFF PASS with the figures of
``dqm_port_full10``; its survivors are unchanged. The top's layout checks,
DRC included, were not rerun, because only the testbench changed since
run ``dqm_top_full8``.

The ``full`` run's step 9e, which held every list full with drop_ready low,
checked only that ingress stopped, so a port with a wrong nonzero number of
credits passed. It now tries the ports one at a time and requires port p
to take exactly 2p + 10 descriptors: its four credits, the credits that the
drop chain returns as it fills (two per hop down to port 0 and two in the
drop merger) and the two descriptors that then wait in the dispatcher. The
``reset`` run makes the same check after its last core reset. Copies of the
RTL whose credit count for port 0 or port 3 rst_n does not clear, started
from each of the eight values, fail both runs.

Run ``dqm_top_bench12`` (bench of 5d8608b) passes every check it ran and
catches #95: mutants 90% of the full draw (27 of 30) and 95% in control
logic (19 of 20), coverage 99.3% / 97.5%, 162.7 mW. The survivors are #10,
#23, #24 and #106.

A CI run on a clean clone of 5d8608b failed the partition's mutants at
83.3%, again on #28, whose proof step was stopped at 9.2 s of its own clock
(frame 11) while ``dqm_top_bench12`` ran beside it at six jobs. Clones of
e46b0b3 and 37e3ba5, run while only builds shared the machine, passed
every step (#28 in 12.35 s and 11.00 s). The partition's mutant result
therefore depends on the load of the machine while its proofs run.

The partition's full run ``dqm_port_full12`` on the bench of 5d8608b,
started after ``dqm_top_bench12`` had finished, while that clone's CI ran
its last step (the top's mutants), ends on
SIGNOFF PASS with the figures of ``dqm_port_full10`` (#28 proved, its step
at 9.8 s); the survivors are #9, #20, #29, #31 and #104.

Run 17: the second top floorplan, at the die-area limit
--------------------------------------------------------

The locked limits gained a die-area goal of 5,340,000 um2 for the top, the
5:1 outline at 62% of every level. The first floorplan (5,904,983 um2,
5.8:1) held the two 784 um SRAMs flat, side by side with the short ones, in
a west region 1,406 um wide. In the second the long SRAMs stand upright
(R90 and R270), which the LEF's symmetry allows. Their Metal4 supply bars
then run across the column, parallel to the Metal5 straps, so each upright
SRAM gets TopMetal1 straps of its own with stacked vias to the bars, and
those straps run on to the nearest Metal5 strap of their net beyond the
column. Layouts were built at eight threads and judged at global route and
by sign-off's layout and timing checks.

=====  =====================  ================================  ============================================
try    outline                arrangement                       result
=====  =====================  ================================  ============================================
A      5,160 x 1,032, 5.0:1   bucket upright at the west edge,  global route fails, 12% of the die over
                              admit upright at the east side    capacity, 673% at the corridor's entrance
                              on the corridor                   under the admit SRAM
B      5,218 x 1,024, 5.09:1  A with the admit SRAM lifted,     global route fails: 437 nets must cross
                              14.4 um channels, density 0.85    253 tracks out of the west region
C      5,297 x 1,005, 5.27:1  A lifted, at the die-area limit   routes only with the bands next to
                                                                partition 0 blocked; two to three antenna
                                                                misses at partition 0 and 3 inputs
D      5,297 x 1,005, 5.27:1  both long SRAMs upright at the    routes with no violation; committed
                              west side, facing each other,
                              short SRAMs flat east of them
=====  =====================  ================================  ============================================

In A to C the admit SRAM stood between the logic and partition 0's hop
pins. The placer drew the dispatcher's enqueue registers, the drop merger's
skid registers and the rate check's adder rows around it into the corridor
and the strip (about 1,200 cells under partition 0 in C), and their wires
then crossed bands of 120 to 400 tracks. Blocking the bands only moved the
spill further east, and fencing the logic into the west region pushed the
placer's and repairs' own buffers out by the thousand, since they join no
fence. D leaves the region's east side to logic and needs no blockage.

The rest were fixes found on the way, each at its cause:

* The partition's abstract covered TopMetal1 with one obstruction over its
  own supply-strap pins, which the router counted as 112 shorts at the top.
  The abstract now obstructs only the gaps between the straps.
* pdngen joined the corridor's and the strip's Metal5 straps, cut off until
  the feeders are drawn, to TopMetal1 straps of its own, and one of them
  crossed a VSS joint of partition 1 (a VDD-VSS short). Those straps and pins
  are removed before the feeders.
* The drop-counter SRAM at the region's north edge cut the strip's Metal5
  straps from the west region, which left 2,000 pins of the strip cut off
  (sign-off's grid check). The strip's feeders now start over the SRAM's
  east end and take vias onto its own straps.
* Tie cells that the route stage's repairs re-split left the partition
  diodes on old nets, and three tied inputs of partition 3 broke the antenna
  rule (ratio up to 337 against 200). The diodes now go in after the repairs.
* A reset net along the strip, 1.9 mm between two buffers, read 2.509 ns of
  slew against 2.507 in sign-off while the flow saw it within the limit. The
  placement bounds unbuffered wires at 1 mm.
* The time input ``tod_valid`` missed setup by up to 0.022 ns in sign-off
  (two hold buffers on a 500 um path). Drop and time pins moved under the
  configuration SRAM, nearer the time register, and the ECO keeps 0.35 ns
  of setup in hand.

With D, sign-off's layout and timing checks on the top (a run with
``--only`` placement, grid, antenna, routing, macros, parasitics,
electrical, slack, clocks and goals) pass: die 5,325,826 um2 within the
goal, setup +0.078 ns, hold +0.049 ns. The outline is 5.27:1 and the top's
own area 55% used, both listed as misses (design review R3a, F1, F2).

Sign-off's design check then failed the bench: the checks added this round
for the SRAMs' ``A_MEN``, the shift group gates, the skewed reset releases
and the walk bound reached inside the design, which sign-off's bench may
not. They moved to ``tests/probes``, which ``make test`` builds in and
sign-off's build leaves out. The faults that only they catch (the shift
group enables, a partition's credit delay, a dropped ``A_MEN`` guard)
therefore count as survivors in sign-off's mutant draw.

``make checks`` on this layout passes the chain, TAP, BIST and reset
simulations, flat timing, the clock tree and the shift edges, and fails the
top's utilization (55.9%) and IR: 18.2 mV (func VDD) and 22.5 mV (shift
VDD) against the top's 9.6 mV share, worst in the logic channel between the
upright SRAMs and at the bucket SRAM (design review F5). A trial layout
with Metal5 straps across the upright SRAMs in line with the core grid's
left the drop at 20.6 mV (func VDD) and 20.3 mV (shift VDD), so that is not
the cure. The feed of the west region from its one tap is the likelier
cause, and was not tried. The trial was not kept.

The full runs on the committed layout and bench both end on SIGNOFF PASS:
``dqm_port_full13`` with the figures of ``dqm_port_full12``, and
``dqm_top_full9`` (die 5,325,826 um2 within its goal, setup +0.078 ns, hold
+0.049 ns, DRC in 5,107 s, mutants 93.3% / 95% with #23, #24 and #106
surviving, coverage 99.4% / 97.7%, 163.3 mW, IR 0.16% at the workload's
power). A CI run on a clean clone of a77e483 passed every step in 39
minutes and rebuilt the top's routed database bit for bit.

Run 18: the west region's power grid, the partition views and release 1.0
-------------------------------------------------------------------------

The project's IR check of the top read 18.2 mV (func VDD) and 22.5 mV
(shift VDD) against its 9.6 mV share. A map of the drop by 100 um bins
showed where: the logic channel between the upright SRAMs sat at a flat
21 mV, so its own grid was sound but its feed was not. The columns cut the
core's Metal5 straps, and the channel and the bucket SRAM were fed only from
below the columns through two 4 um straps. Metal5 bridges now cross each
column along a row of its own stacked vias (the other net's rows leave
6.6 um for a 4 um bridge), from a core TopMetal1 strap on one side to one on
the other. That left two smaller spots: the cells at the region's east end
hung on up to 58 um of Metal1 rail, since the regular VDD straps on Metal4
stopped 45 um short of the partition channel, and the corridor's VSS feeder
took its supply through the region's Metal5. One more VDD strap stands at
the region's end, and the corridor's VSS feeder runs on under the whole
region, where the VSS straps drop into it and the VDD straps end above it.

=====================  ============  ============  ============  ============
check_ir, dqm_top      func VDD      func VSS      shift VDD     shift VSS
=====================  ============  ============  ============  ============
before (56da073)       18.20 mV      17.09 mV      22.47 mV      18.19 mV
bridges only           13.66 mV      12.72 mV       8.35 mV       8.66 mV
all three (b93b31b)     6.55 mV       9.01 mV       8.31 mV       6.18 mV
=====================  ============  ============  ============  ============

On that layout flat timing missed ``deq_ready[3]`` by 0.100 ns at slow while
the top's own view passed. The partition's views for the top were timed on
an extraction of their own session, with other rules and no corner scaling,
which read the partition's outputs early. Written from the routed
partition's sign-off SPEF, they show its clock tree 0.07 ns later, and the
top's ECO then closed the path (flat +0.023 ns). The partition's layout
rebuilt bit for bit.

The tree builder then gave the top 5.295 ns of flat insertion against the
5.1 ns limit: the chain of six single-load inverters from the ``clk`` pin to
the root mux had one inv_1 on 0.07 pF of wire, 0.36 ns alone, and the root
mux was reached at 1.26 ns against 0.75 ns before. A hook after the tree
sizes that chain at inv_8. Since every register hangs below it, the skew
does not change.

=====================================  =============  =============
flat checks, slow corner               before         after (b93b31b)
=====================================  =============  =============
clock insertion / skew                 5.295 / 0.368  4.521 / 0.330
setup (flat)                           +0.023 ns      +0.091 ns
hold (flat, fast)                      +0.051 ns      +0.065 ns
=====================================  =============  =============

The first release run of the top on the bridged layout (``dqm_top_rel2``,
before the clock-chain hook) passed every check but ``record``, whose
``excepted_endpoints`` read 5,038 against 5,054 recorded. The figures were
written again by run ``dqm_top_record3`` on the final layout. The
partition's release run ``dqm_port_rel1`` ended on SIGNOFF PASS.

``make signoff RELEASE=1 THREADS=8`` on a clean checkout of 67fb3f9 into an
empty build folder then took 89.6 minutes: it laid out both levels (the
routed databases and DEF equal the work's bit for bit), ended on SIGNOFF
PASS at both levels under the release bars, and ran every project check, of
which only the top's utilization failed (55.87%). ``make handoff`` wrote the
31 views and the manifest in 6 s. A CI run on a clean clone of 8730298
passed every step in 35.5 minutes, beside other work.
The kit's extra DRC rules, which release runs leave out at this size, passed
on the released top in run ``dqm_top_drc_extra`` (``--only drc``, 3,728 s).

Run 19: accept and place, the fix of design review S6
------------------------------------------------------

A credit came back only when the insert sequencer took the next input
buffer entry, which it did at the pace of its walks. Three inputs sending
minimum frames to port 0 therefore held the single ingress stream, and port
1 got one enqueue in about 210 cycles until port 0's list filled (108 cycles
an enqueue over the ``burst`` run). The partition now accepts a descriptor
as soon as a node is free and returns its credit then. Descriptors that the
place stage cannot take yet wait in a pending list threaded through the link
SRAM, and a port drops at a backlog of 64 (plan, Accept and place). The
change was written into the plan first and worked through by two reviews
that had no part in it; their findings are rows P1 to P11 of the design
review. Both found the same hazard, a write of the pending ``next`` field
landing after its node had left the list, which the RTL avoids by never
writing behind a node whose read is in flight.

The bench's rate figure is now the largest over every port offered its rate,
over three cases inside the ``throughput`` run (each port in turn back to
back with the others on a 105-cycle grid, port 0 full and flooded, a burst
to port 0). The back-to-back port is paced by its own walks, the walk time
to the end of a full tail is timed at the pins, and the ``full`` run has no
allowance left. The model places each descriptor by the interface's
placement bound instead of the credit rule, and the renewal pass is timed at
egress by marker descriptors.

=====================================  ==================  ==================
bench (``make test``)                  before (e63834b)    after
=====================================  ==================  ==================
``cycles_per_pair`` (goal, 105)        59 (throughput      105, largest over
                                       run only)           the three cases
port 1 in the ``burst`` run            108                 105
``insert_cycles_at_tail_end``          17 (acceptances)    47 (timed walks)
``full`` run                           49 of 50 pairs      every pair on pace
=====================================  ==================  ==================

At ``HEAD_DEPTH`` 16 the renewal pass measured by the markers takes 884
cycles against the 878 that the plan's 800-cycle pass allows. The markers
add a second insert and a second dequeue to each walk, a heavier load than
the plan's bound states, so the run stays in ``make test`` as a listed miss
(tests/listed_misses.txt) and design review P5 stays open.

The pending list's registers took the partition's cells from 418,758 to
434,632 um2 at the floorplan, and at 62% the partition asked for six more
rows, which left the top's west region 751 um wide against the 859 um its
SRAMs need. The partition is now held at the 243 rows that the top's die
area allows and routes at 67.1%. Three layout faults then showed on the new
layout and were fixed at their cause:

- The ECO's slew repair split the constant net into ``u_port3``'s chain
  inputs, and the new 265 um net to ``drop_in_data[12]`` had no diode:
  sign-off's antenna check read 301 against 200 on Metal4. The diode step
  runs again after the ECO's repairs.
- The west region's rows ran on into the channel before partition 0, where
  no TopMetal1 strap reaches, and a clock leaf buffer there gave the top's
  func VSS drop 9.60 mV against its 9.60 mV share. A placement blockage
  keeps that channel free: 7.59 mV.
- The tree's hold repair put a 0.39 ns delay cell on ``deq_valid[1]``, and
  flat timing missed by 6 ps at the partition's payload address register,
  which the partition's view read as met. The top's hold repairs keep 0.1 ns
  of setup in hand: flat setup +0.165 ns.

The first sign-off mutant run of the partition on the new RTL caught 25 of
30 in the full draw, one short of the bar. One survivor was the hazard both
reviews had found: an append that writes the ``next`` field of the pending
node being read. The burst run now ends with 40 trials on port 2, a key
that walks, a key that waits for it ahead of the tail's front and a third
swept one cycle further behind each trial, so that one trial appends during
the pending read; a copy of the RTL with that write let in hangs the drain
there. CI's partition run then caught 26 of 30 and 18 of 20.

Release runs on the work's build (``dqm_port_rel2`` on 6be5a1b,
``dqm_top_rel3`` on 1234e66, both with the layout scripts of 2933290; a CI
run on a clean clone of c742b44 rebuilt both routed databases bit for bit):

=====================================  =============  =============  =============  =============
sign-off                               dqm_port 1.0   dqm_port now   dqm_top 1.0    dqm_top now
=====================================  =============  =============  =============  =============
verdict (release bars)                 PASS           PASS           PASS           PASS
logic cells                            22,234         22,810         13,777         13,777
setup (func, slow)                     +0.030 ns      +0.232 ns      +0.083 ns      +0.200 ns
hold (fast)                            +0.065 ns      +0.044 ns      +0.065 ns      +0.035 ns
power (workload)                       32.8 mW        34.2 mW        162.9 mW       167.4 mW
static IR                              0.47%          0.49%          0.11%          0.12%
coverage, lines / branches             100 / 99.2%    100 / 99.0%    99.4 / 97.7%   99.5 / 97.7%
mutants, all / control                 86.7 / 95%     86.7 / 90%     93.3 / 95%     90 / 85%
=====================================  =============  =============  =============  =============

``make checks`` on the same build passed everything but the top's
utilization (55.3%) and the timed TAP and BIST runs at slow, which each show
one setup event 66 ps short at ``u_port2/u_cache/flow_31__5__reg`` late in
the run, where static timing gives that endpoint +0.658 ns flat. Both runs
end with BIST, whose end resets the core asynchronously; whether the event
falls at that reset was not checked, and both stand in signoff/pending.
Flat timing: setup +0.165 ns, hold +0.045 ns; clock insertion 4.394 ns and
skew 0.477 ns at slow; IR at 1.25 times the larger power 0.93% (partition)
and 0.63% (top). CI passed every step in 43.9 minutes. The kit's extra DRC
rules were not run on this layout, and no clean-checkout ``make signoff``
was run for it.
Run 20: the timed runs' reset rule, the walk at a 13-cycle pace, and a clean sign-off
------------------------------------------------------------------------------------

The timed TAP and BIST runs at slow each showed one setup event after the
first 200 ns, 66 ps short at ``u_port2/u_cache/flow_31__5__reg``. Probes in
a scratch copy of the testbench placed it in the core reset that ends BIST:

============================================  ==============  ================
event (slow corner)                           BIST run (ns)   TAP run (ns)
============================================  ==============  ================
``u_port2`` ``rst_n`` falls                   22,700.620      1,888,601.420
synchroniser ``stage2`` cleared               22,701.073      1,888,601.873
the flop's scan data (SCD) falls              22,701.207      1,888,602.007
clock edge at the flop                        22,701.464      1,888,602.264
the flop's own ``RESET_B`` falls              22,702.845      1,888,603.645
``u_port2`` ``rst_n`` rises                   22,741.854      1,888,642.654
============================================  ==============  ================

The scan chain runs from the partition's reset synchroniser into that flop,
so the synchroniser's clear moved its scan data 257 ps before an edge, against
the cell's 323 ps. Clear-to-Q arcs are not timed statically, and the kit's
cell models check SCD whatever the scan enable. The flop captured D (0, as
before) and was cleared 1.4 ns later. The verdict now passes a late row at a
partition flop whose reset is traced from ``rst_n`` in the routed netlist
(3,687 of 4,023 flops; 336 in ``u_inbuf`` and ``u_drop`` get it through
inverter pairs and stay out), if its reference edge lies inside that copy's
reset window as the testbench records it: such a flop is cleared before the
pin rises, whatever it captured. A self-test sees the verdict fail on rows
outside the window, at an untraced flop and at a top-level flop, and on
missing or unreadable inputs. All four timed TAP and BIST runs pass, each
slow run with the one row excused.

The ``walk13`` run (``make test`` only, since it reads the walker and the
place stage inside the design) offers port 0 a key every 13 cycles with a
request a frame, four rounds of 8,000 cycles, every key walking. The
longest walk was 62 cycles at ``HEAD_DEPTH`` 16 and 60 at 45, against the
plan's 82 and 78, and the longest placement 72 cycles against 110. The
backlog reached 64 and each drop came while 64 were pending. The list held
184 placed nodes, not a full tail, since the list and a full backlog must
fit in 256 nodes.

The ``burst`` run's trials of an append during a pending read now run on
every port, and each port ends with a key that is read from the pending
list and then expires, whose flow shows in the drop counters. Scratch
copies of the RTL with the pending list's successor record held off on
port 0, or with the pending key's flow not loaded, fail the run; an
inverted append grant on port 1 still passes, since no run backs up a
port's input buffer so that the next descriptor starts while an append
waits for its link SRAM slot.

CI now starts the top's design, bench and mutant run first, at six jobs
beside the partition's: 29.4 minutes on a clean clone of e529fd5 and 31.4 on
one of 06ff8ba, both beside other runs, against 43.9 before.

The router's 112 same-net TopMetal1 notes at the partitions' supply pins
were fixed in run record 17 (the abstract obstructs only the gaps between
the straps). On this layout the top's detailed route shows TopMetal1 shorts
in its first iterations only and ends with no violation.

Release sign-off: ``make signoff RELEASE=1 THREADS=8`` on a clean checkout
of 06ff8ba into an empty build folder. Both routed databases came out equal
bit for bit to those of the work's build. The tests changed since run 19,
the layout did not:

=====================================  =============  =============  =============  =============
sign-off                               dqm_port 19    dqm_port 20    dqm_top 19     dqm_top 20
=====================================  =============  =============  =============  =============
verdict (release bars)                 PASS           PASS           PASS           PASS
setup (func, slow)                     +0.232 ns      +0.232 ns      +0.200 ns      +0.200 ns
hold (fast)                            +0.044 ns      +0.044 ns      +0.035 ns      +0.035 ns
power (workload)                       34.2 mW        34.2 mW        167.4 mW       167.4 mW
coverage, lines / branches             100 / 99.0%    100 / 99.0%    99.5 / 97.7%   99.5 / 97.7%
mutants, all / control                 86.7 / 90%     86.7 / 90%     90 / 85%       93.3 / 90%
=====================================  =============  =============  =============  =============

The kit's extra DRC rules, which release runs leave out at this size (862
rules against 590), passed on this layout at both levels: runs
``dqm_port_drc_extra`` (875 s) and ``dqm_top_drc_extra2`` (4,179 s), on the
work's build (runs/excerpts).

``make checks`` in the same build then passed everything but the top's
utilization (55.3%): flat timing +0.165 ns setup (slow) and +0.045 ns hold
(fast), clock insertion 4.394 ns and skew 0.477 ns at slow, shift gaps of
9.23 ns at least, IR at 1.25 times the larger power 0.93% (partition) and
0.63% (top), the 20 chains, TAP, BIST and four-state reset on the netlists,
and the timed runs at both corners, the TAP and BIST runs at slow with the
one event excused. ``make signoff`` took 110.6 minutes beside other runs,
and ``make handoff`` after it wrote 31 files (452 MB) in 11 s, with the
hand-off checks passing.
