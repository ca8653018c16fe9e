Uelzen-DQM release 1.1
======================

Release 1.1 is the egress deadline queue manager as one hard block,
``dqm_top``, with its four ``dqm_port`` partitions and sixteen SRAMs, laid
out in IHP SG13G2 for 156.25 MHz. It is built from commit 06ff8ba of the
repository (layout scripts of 2933290). Later commits change documents,
records and excerpts, and add a probe of the renewal pass to the project's
own bench (``make test``); the design, the layout and sign-off's bench are
unchanged.

Since release 1.0 each partition accepts a descriptor as soon as it has a
free node and returns its credit then. Accepted descriptors that the place
stage cannot take yet wait in a pending list threaded through the link
SRAM, and are placed one at a time in the order they were accepted
(Uelzen-DQM plan, Accept and place). A port offered more than its rate
therefore no longer holds the ingress stream of the other ports, which was
design review S6. A port drops a descriptor that arrives while 64 are
pending, as for a full list. Software sees one change at the pins: a
returned credit no longer says that the descriptor is in the list, and the
interface gives the placement bound instead (Uelzen-DQM interface, Ordering
within a port).

It is not signed off as a whole. Both levels end on SIGNOFF PASS under the
release bars, but the top's utilization check fails and the outline is not
met, as listed under Known limitations.

Sign-off runs
-------------

================ ==================== ============================================
level            run                  verdict
================ ==================== ============================================
dqm_port         release, clean build SIGNOFF PASS, 29 checks passed
dqm_top          release, clean build SIGNOFF PASS, 30 checks passed
================ ==================== ============================================

Both runs come from ``make signoff RELEASE=1 THREADS=8`` on a clean
checkout of 06ff8ba into an empty build folder, which laid out both levels,
ran sign-off with the release bars at each and then every project check.
The routed databases came out equal bit for bit to those of the work's
build. Their printed reports are runs/excerpts/dqm_port_release11.txt and
dqm_top_release11.txt. The lock check had no locked copy beside the clean
checkout and was not applicable there; it passed on the work's build.

=====================================  ============  =============================
figure                                 limit         measured
=====================================  ============  =============================
cycles per enqueue/dequeue pair        105           105, the largest over every
                                                     port offered its rate
dqm_port setup / hold                  >= 0          +0.232 / +0.044 ns
dqm_top setup / hold                   >= 0          +0.200 / +0.035 ns
flat setup / hold across the levels    >= 0          +0.165 / +0.045 ns
core clock insertion / skew (flat)     5.1 / 0.7 ns  4.394 / 0.477 ns
shift group edge separation            >= 1.5 ns     9.23 ns
IR, project check (1.25x power)        1.2% / 0.8%   dqm_port 0.93%, dqm_top 0.63%
IR, sign-off (workload power)          0.96% / 0.64% dqm_port 0.49%, dqm_top 0.12%
die area                               5.34 mm2      5.326 mm2 (5,296.8 x 1,005.5 um)
utilization of the top's own area      62%           55.3% (not met)
outline                                5:1           5.27:1 (not met)
power at the workload (typical)        --            167.4 mW
mutants caught, all / control          85% / 70%     dqm_port 86.7% / 90%,
                                                     dqm_top 93.3% / 90%
coverage, lines / branches             90% / 90%     dqm_port 100% / 99.0%,
                                                     dqm_top 99.5% / 97.7%
=====================================  ============  =============================

The project's checks (``make checks`` in the same build) pass but the top's
utilization: netlist simulations delay-free and timed at slow and fast (the
20 chains, the TAP with every instruction against the BSDL, BIST, the
four-state reset), flat timing, clock tree, shift edges and group-crossing
hold, IR in both modes, the floorplan rules with the outline and both
levels' placement utilization as listed misses, the BSDL against the RTL,
the pin table, and the top's timing model against the routed top. The
timed TAP and BIST runs at slow each pass with one event excused by the
reset rule (Known limitations). The hand-off checks (each LEF's pins
against the routed DEF, each mode's SDC read alone) pass as well.

Hand-off files
--------------

``make handoff`` writes, for each level, into ``build/handoff/LEVEL/``:

================================ ==============================================
file                             content
================================ ==============================================
``LEVEL.gds``                    merged GDS with the SRAMs (and partitions)
``LEVEL.def``                    routed DEF
``LEVEL.lef``                    abstract: pins, obstructions, TopMetal1 supply
                                 pins
``LEVEL_slow.lib``,              timing model at each corner, written one
``LEVEL_typ.lib``,               corner a session from the sign-off SPEF
``LEVEL_fast.lib``
``LEVEL.v``                      routed netlist
``LEVEL_pg.v``                   routed netlist with supply pins
``LEVEL_slow.spef``,             parasitics at each corner
``LEVEL_typ.spef``,
``LEVEL_fast.spef``
``LEVEL_func.sdc``,              constraints of each mode, each readable alone
``LEVEL_bist.sdc``,
``LEVEL_capture.sdc``,
``LEVEL_shift.sdc``
================================ ==============================================

``build/handoff/MANIFEST`` names the commit and lists every file with its
size and SHA-256, and ``build/handoff/pins.csv`` gives each pin shape with
its side and layer. The BSDL, doc/dqm_top.bsd, and the integration notes
(Uelzen-DQM integration notes) are in the repository. In the clean build
the manifest lists 31 files, 452 MB in all, for commit 06ff8ba, and ``make
handoff`` took 11 s after ``make signoff`` (110.6 minutes at eight threads,
beside other runs, which ended on the utilization check's failure alone).

Known limitations
-----------------

- The outline is 5.27:1 against 5:1 and the top's own area is 55.3% used
  against 62% (``check_utilization`` fails, listed in signoff/pending). The
  die takes the die-area goal at the height that the partitions, corridor
  and strip need (design review R3a, F1, F2).
- Under a port that takes a descriptor every 13 cycles the pending list's
  accesses take SRAM slots from the renewal pass. The ``walk13`` run
  measured walks of at most 62 cycles against the plan's 82, but with a list
  of 184 placed nodes, not a full tail. A placement from the pending list can
  take up to about 104 cycles, so a backlog at a port at its rate drains
  slowly (design review P5, P6). The placement bound is counted from the
  RTL, not proved.
- The renewal pass, timed at egress by marker descriptors that add a second
  insert and dequeue to each walk, takes 884 cycles at ``HEAD_DEPTH`` 16
  against the 878 that the plan allows. Timed inside the design by a probe
  of ``make test``, it takes 814 to 849 cycles over a near-full tail at
  ``HEAD_DEPTH`` 16 under the plan's own load, against the plan's 800, and
  more in two other runs whose cause is not found. All are listed misses
  of ``make test``, and the rate figure is 105 in every run.
- The timed netlist runs pass with a rule that excuses events at partition
  flops inside their own reset window (one event in each of the TAP and BIST
  runs at slow). They do not annotate the top's wires into the partitions'
  pins (728 nets, up to 157 ps at slow), and the SDF carries no on-chip
  derate.
- A timing model cannot hold ``set_max_delay -ignore_clock_latency``. The
  port paths under such a bound (the resets, ``scan_in`` into ``pclk`` and
  the boundary-scan captures on ``tck``) must be timed on the routed block.
- Faults that survive the mutant runs: #9, #20, #31, #33, #98 and #105 in
  the partition, #23, #24, #94 and #111 at the top (the README gives each
  reason). The partition's bar is met with none to spare.
- The netlist with supply pins has not been through LVS here, and the BSDL
  has not been read by an independent BSDL checker.
- The release runs leave out the kit's extra DRC rules at this size. The
  released top passed them in run ``dqm_top_drc_extra2`` (862 rules,
  4,179 s) and the partition in run ``dqm_port_drc_extra``
  (862 rules, 875 s), both on the work's build, whose layout equals the
  clean build's.

Rebuilding
----------

From a clean checkout, ``make signoff RELEASE=1 THREADS=8`` builds and signs
off both levels and runs the project's checks, and ``make handoff`` then
writes the views. The layout is repeatable at a fixed thread count: the
routed databases of the clean build equal those of the work's build bit for
bit.
