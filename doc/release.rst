Uelzen-DQM release 1.0
======================

Release 1.0 is the egress deadline queue manager as one hard block,
``dqm_top``, with its four ``dqm_port`` partitions and sixteen SRAMs, laid
out in IHP SG13G2 for 156.25 MHz. It is built from commit 67fb3f9 of the
repository (RTL frozen at d81a352, layout scripts of b93b31b). Later commits
change documents, the pending list and the printout of one self-test only.

It is not signed off as a whole. Both levels end on SIGNOFF PASS under the
release bars, but two of the project's own checks fail and one requirement
is not met, as listed under Known limitations. The requirements let the
hand-off and the release go on from the best routed database with those
misses listed.

Sign-off runs
-------------

================ ==================== ============================================
level            run                  verdict
================ ==================== ============================================
dqm_port         release, clean build SIGNOFF PASS, 29 checks passed
dqm_top          release, clean build SIGNOFF PASS, 30 checks passed
================ ==================== ============================================

Both runs come from ``make signoff RELEASE=1`` on a clean checkout of
67fb3f9 into an empty build folder, which laid out both levels, ran
sign-off with the release bars at each (the kit's extra DRC rules are left
out at that size) and then every project check. Their printed reports are
runs/excerpts/dqm_port_release.txt and dqm_top_release.txt. The lock check
had no locked copy beside the clean checkout and was not applicable there.
On the work's build folder, where it passed, the partition's release run
``dqm_port_rel1`` ended on SIGNOFF PASS, and the top's ``dqm_top_rel2``, on
the layout before the last clock-tree change, failed only ``record``, whose
figures run ``dqm_top_record3`` then wrote again.

=====================================  ============  =============================
figure                                 limit         measured
=====================================  ============  =============================
dqm_port setup / hold                  >= 0          +0.030 / +0.065 ns
dqm_top setup / hold                   >= 0          +0.083 / +0.065 ns
flat setup / hold across the levels    >= 0          +0.091 / +0.065 ns
core clock insertion / skew (flat)     5.1 / 0.7 ns  4.521 / 0.330 ns
shift group edge separation            >= 1.5 ns     9.28 ns
IR, project check (1.25x power)        1.2% / 0.8%   dqm_port 0.92%, dqm_top 0.75%
IR, sign-off (workload power)          0.96% / 0.64% dqm_port 0.47%, dqm_top 0.11%
die area                               5.34 mm2      5.326 mm2 (5,296.8 x 1,005.5 um)
utilization of the top's own area      62%           55.9% (not met)
outline                                5:1           5.27:1 (not met)
power at the workload (typical)        --            162.9 mW
mutants caught, all / control          85% / 70%     dqm_port 86.7% / 95%,
                                                     dqm_top 93.3% / 95%
coverage, lines / branches             90% / 90%     dqm_port 100% / 99.2%,
                                                     dqm_top 99.4% / 97.7%
=====================================  ============  =============================

The project's checks (``make checks`` in the same build) pass but the top's
utilization: netlist simulations delay-free and timed at slow and fast (the
20 chains, the TAP with every instruction against the BSDL, BIST, the
four-state reset), flat timing, clock tree, shift edges, IR in both modes,
the floorplan rules with the outline as a listed miss, the BSDL against the
RTL, the pin table, and the top's timing model against the routed top.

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
the manifest lists 31 files, 451 MB in all, for commit 67fb3f9, and
``make handoff`` took 6 s after ``make signoff`` (89.6 minutes at eight
threads, which ended on the utilization check's failure alone).

Known limitations
-----------------

- The outline is 5.27:1 against 5:1 and the top's own area is 55.9% used
  against 62% (``check_utilization`` fails, listed in signoff/pending). Four
  floorplans were tried, and the die takes the die-area goal at the height
  that the partitions need (design review R3a, F1, F2).
- A burst of minimum frames to one port holds the other ports below rate
  (design review S6): the ``burst`` run measures 108 cycles per enqueue on
  port 1 against 105. The fix changes the architecture and was not made,
  and the bench's figure of cycles per pair does not yet take the worst
  port.
- An earlier layout's timed BIST run at slow showed four setup violations
  after reset, two at the APB request synchroniser and two at partition
  registers (17 and 38 ps). The released layout shows none, and their cause
  was not traced.
- The timed netlist runs do not annotate the top's wires into the
  partitions' pins (728 nets, up to 157 ps at slow), and the SDF carries no
  on-chip derate.
- A timing model cannot hold ``set_max_delay -ignore_clock_latency``. The
  port paths under such a bound (the resets, ``scan_in`` into ``pclk`` and
  the boundary-scan captures on ``tck``) must be timed on the routed block.
- Faults that survive the mutant runs: #9, #20, #29, #31 and #104 in the
  partition, #23, #24 and #106 at the top. The partition's bar rests on the
  proof of one equivalent fault, which finishes close to sign-off's CPU
  limit.
- The netlist with supply pins has not been through LVS here, and the BSDL
  has not been read by an independent BSDL checker.
- The release runs leave out the kit's extra DRC rules at this size. The
  released top passed them in run ``dqm_top_drc_extra`` (main and extra
  rules, 3,728 s), and the partition, whose layout is unchanged, in run
  ``dqm_port_full13``.

Rebuilding
----------

From a clean checkout, ``make signoff RELEASE=1 THREADS=8`` builds and signs
off both levels and runs the project's checks, and ``make handoff`` then
writes the views. The layout is repeatable: the routed databases and DEF of
the clean build equal those of the work's build bit for bit.
