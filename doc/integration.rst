Uelzen-DQM integration notes
============================

Uelzen-DQM is delivered as one hard block, ``dqm_top``, in IHP SG13G2 at
1.2 V. The four ``dqm_port`` partitions and the sixteen SRAMs are placed
inside it, so the chip integrates ``dqm_top`` only. The partition's views
come with it for checking the block's own timing and power. The routed die is
5,296.8 x 1,005.5 um (5,325,826 um2), with the west region, the row of four
partitions, a corridor along the south edge and a strip along the north edge.
The buffer manager connects on the south edge under the west region, the four
MACs on the north edge above their partitions, and clocks, resets, APB and
test on the west edge.

Both levels of release 1.1 end on SIGNOFF PASS under the release bars, in
the runs of ``make signoff RELEASE=1`` on a clean checkout (Uelzen-DQM
release 1.1), and the project's own checks (``make checks``) were run on the
same routed levels. Below, a figure marked as a requirement comes from the
specification or the locked limits, and every measured figure names the run
or check that produced it.

Views
-----

The views of both levels are written by ``make handoff`` into
``build/handoff/dqm_top/`` and ``build/handoff/dqm_port/``, and
``build/handoff/MANIFEST`` lists every file with its size and SHA-256 and
the commit it was built from. The manifest is the record of what was handed
over. Before it is written, ``check_handoff_pins`` holds each LEF's pins to
the routed DEF (names, directions, layers, shapes and sides, written to
``build/handoff/pins.csv``) and ``check_handoff_sdc`` reads each mode's SDC
alone on the routed block.

=================== ======================================= =====================================
view                dqm_top                                 dqm_port
=================== ======================================= =====================================
GDS                 merged with the SRAMs and partitions    merged with its three SRAMs
LEF                 abstract with pins and obstructions     abstract, TopMetal1 supply straps as
                                                            pins, obstructions between them
Liberty             slow (1.08 V, 125 C), typical           the same three corners, from the
                    (1.20 V, 25 C) and fast (1.32 V,        routed partition in the func mode
                    -40 C), from the routed block
netlist             routed Verilog, partitions as           routed Verilog, and a copy with
                    instances, and a copy with supply pins  supply pins
                    (not run through LVS here)
SPEF                slow, typical and fast                  slow, typical and fast
SDC                 one per mode: func, bist, capture,      the same four modes
                    shift
DEF                 routed                                  routed
=================== ======================================= =====================================

The SPEF files come from one extraction with the kit's nominal rules. The
slow and fast files scale its capacitance by 1.12 and 0.88, as sign-off does,
and every via takes its resistance from the technology LEF. The Liberty views
of both levels are timed on the same SPEF files, one corner at a time.

A Liberty view cannot hold a ``set_max_delay -ignore_clock_latency``. The
arcs of a port path under such a bound (the resets, the scan inputs into
``pclk`` and the boundary-scan captures on ``tck``) still count the clock
latency that the bound leaves out, and at the slow corner the top's view
shows 0.5 to 4.7 ns more slack on them than the routed block. These paths
must be timed on the routed block with its SPEF.

``check_timing_model`` times the routed top and a wrapper around its
Liberty view with the same constraints and compares the worst slack of
every port and clock pair, setup at slow and hold at fast, within 25 ps.
The pairs under such a bound are listed by it and not compared.

Pins
----

.. include:: pin_table.rst

The table is written from the routed top by a script and checked against it
by ``make check_pin_table``. Every functional input and output has a budget
in every mode. The clock and reset pins have none (their timing is in
Clocks and modes and in Resets), and ``scan_en`` is held constant in capture
and shift. The boundary-scan cells of the egress ports
stand in the north strip above each partition, and the others in the west
region.

Clocks and modes
----------------

The chip supplies every clock at the block's west-edge pins. The block has no
PLL or divider of its own, and ``clk``, ``pclk`` and ``tck`` are asynchronous
to each other.

============ ========== ========= ====================================================
clock        frequency  period    drives
============ ========== ========= ====================================================
``clk``      156.25 MHz 6.4 ns    the core and all four partitions, in func and bist
``pclk``     50 MHz     20 ns     the APB slave, in func and bist
``tck``      10 MHz     100 ns    the TAP and the boundary-scan register, in every mode
``test_clk`` 100 MHz    10 ns     every ``clk`` and ``pclk`` flop, in capture and shift
============ ========== ========= ====================================================

These periods are requirements. The block is timed with 0.2 ns of setup and
0.05 ns of hold uncertainty on every clock and 5% on-chip variation, so the
chip's jitter on each clock must stay within that uncertainty. Port budgets
count from the mean clock arrival at the block's port registers, which
sign-off measured in the release run of the top:

============ ============ ============ ============
clock        slow (ns)    typical (ns) fast (ns)
============ ============ ============ ============
``clk``      3.87         2.40         1.57
``pclk``     0.63         0.40         0.27
``tck``      5.11         3.21         2.16
``test_clk`` 3.83         2.36         1.53
============ ============ ============ ============

Over all 18,777 ``clk`` flops of both levels the insertion is at most 4.52 ns
and the skew 0.33 ns at the slow corner (``check_clock_tree``, func), against
the plan's 5.1 ns and 0.7 ns.

The block has four modes:

========= =================== ===================================================
mode      clocks              entered by
========= =================== ===================================================
func      clk, pclk, tck      the default after the resets
bist      clk, pclk, tck      a write of 1 to bit 0 of ``BIST_CTRL``, or the TAP's
                              ``BIST_START``; it ends by itself with a core reset
capture   test_clk, tck       the TAP's ``SCAN`` instruction, with ``scan_en`` low
shift     test_clk, tck       the TAP's ``SCAN`` instruction, with ``scan_en`` high
========= =================== ===================================================

The clock muxes switch on test mode and are not glitch-free. ``clk``,
``pclk`` and ``test_clk`` must therefore be stopped while test mode changes.
In every mode the clocks that the mode leaves out are held low.

Entering test mode
~~~~~~~~~~~~~~~~~~

Test mode lasts while ``SCAN`` (code ``1000``) is the current instruction.
The instruction register shifts in bit 0 first.

1. Hold ``trst_n`` high and stop ``clk``, ``pclk`` and ``test_clk``.
2. From Test-Logic-Reset, clock ``tms`` 0, 1, 1, 0, 0 to reach Shift-IR.
3. Shift ``1000`` in bit 0 first, that is ``tdi`` 0, 0, 0, 1, with ``tms``
   high on the last bit, then clock ``tms`` 1 (Update-IR) and 0
   (Run-Test/Idle). Test mode is set on the falling ``tck`` edge in
   Update-IR.
4. Start ``test_clk``. In test mode the reset synchronisers are bypassed, so
   ``rst_n`` and ``presetn`` reach the flops directly. Hold them high except
   where a pattern drives them, and change them only between ``test_clk``
   edges.
5. Give at least one ``test_clk`` edge with ``scan_en`` low before the first
   shift, then shift with ``scan_en`` high and capture with it low (see Scan
   chains).
6. To leave, stop ``test_clk`` and then load another instruction, pulse
   ``trst_n`` low, or hold ``tms`` high for five ``tck`` cycles.

Resets
------

Each reset is asserted low and asynchronously, and released through a
synchroniser on its own clock. Each partition synchronises ``rst_n`` once
more, so the partitions may leave reset a cycle apart. The ready and valid
outputs fall at the assertion of ``rst_n``, and the top's own core logic,
which drives its SRAMs' enables, is reset at the second ``clk`` edge after
it, so that no enable changes between clock edges.

=========== ======= ========= ================================================================
reset       clock   minimum   what it does when asserted alone
=========== ======= ========= ================================================================
``rst_n``   clk     200 ns    resets the core: dispatcher, lists, counter pipelines, drop path
                              and BIST controller. Lists become empty and the handles queued
                              at that moment are not returned. ``CONTROL.ingress_enable``
                              clears. An APB access in flight completes with
                              ``apb_pslverr``. A running BIST is abandoned, and the SRAMs'
                              contents are then undefined. It also clears the BIST result
                              (``STATUS`` bits 8 and 9, ``BIST_FAIL`` and ``BIST_STATUS``).
``presetn`` pclk    200 ns    resets the APB slave only. An access in flight is abandoned, and
                              a write that had reached the core may or may not have been made.
                              The core keeps queueing.
``trst_n``  tck     200 ns    puts the TAP in Test-Logic-Reset, which ends test mode and selects
                              ``IDCODE``. The core and a running BIST are not touched.
=========== ======= ========= ================================================================

The 200 ns is a requirement and holds with all three clocks running. It is
two ``tck`` periods, ten ``pclk`` periods and 31 ``clk`` periods. A shorter
pulse is not supported. Memories are not cleared by any reset.

After ``rst_n`` rises, ``tod_ready`` rises within 4 ``clk`` cycles, and
``in_ready`` within 40 cycles once ``CONTROL.ingress_enable`` is set. These
are specified figures. Software must write the flow configuration and the
buckets before it sets ``CONTROL.ingress_enable``. After ``presetn`` rises an
access may start at once.

After ``trst_n`` rises the TAP stays in Test-Logic-Reset through the second
rising ``tck`` edge, so ``tms`` must be high at those two edges. It follows
``tms`` from the third.

Power
-----

The block routes on Metal1 to TopMetal1 and draws nothing on TopMetal2
(no net above TopMetal1 in the release run of the top, and no TopMetal2
shape in the routed DEF). TopMetal2 belongs to the chip. Over the block the
chip's TopMetal2 keeps the kit's rules, at least 2.00 um of space (TM2.b)
and, as the kit recommends, 5.00 um between lines of which one is wider than
5 um where they run side by side for over 50 um (TM2.bR). The block adds no
TopMetal2 density towards the kit's global minimum of 25% (TM2.c).

The chip grid feeds each rail at five taps on the block's centerline, one
over the centre of the west region and one over the centre of each
partition, from TopMetal2 by TopVia2 onto the block's TopMetal1 straps. The
taps are 10 um square TopMetal1 pin shapes, and the coordinates below are
their centres in the routed top, from its south-west corner.

===== ================ ============ ============ =========
tap   over             VDD x (um)   VSS x (um)   y (um)
===== ================ ============ ============ =========
0     west region      464.8        424.8        502.7
1     partition 0      1,430.4      1,390.4      502.7
2     partition 1      2,532.0      2,492.0      502.7
3     partition 2      3,633.6      3,593.6      502.7
4     partition 3      4,735.2      4,695.2      502.7
===== ================ ============ ============ =========

The supply pins also contain the west region's TopMetal1 straps (13 shapes of
VDD and 12 of VSS, 10 um wide), which the chip grid may take as well.

The static IR limit is 2% of 1.2 V per rail from the chip grid to any cell,
at 1.25 times the larger of full-load and shift power. It is split between
the levels, because a cell in a partition sees the top's drop at the
partition's pins plus its own. Sign-off measures at the workload's own power,
so its locked figure is each share divided by 1.25.

========= ============== ================== ========================
level     share          at 1.2 V           locked sign-off figure
========= ============== ================== ========================
dqm_port  1.2%           14.4 mV            0.96%
dqm_top   0.8%           9.6 mV             0.64%
========= ============== ================== ========================

The shares are requirements. The project's check (``check_ir``) feeds each
level at its taps only, at 1.25 times the larger power, with the shift
activity from the chain simulation. Sign-off feeds every TopMetal1 shape of
the supply pins at the workload's power. Measured:

========================================= ============= ============= ============= =============
run                                       func VDD      func VSS      shift VDD     shift VSS
========================================= ============= ============= ============= =============
dqm_port, ``check_ir``                    10.63 mV      11.20 mV      10.39 mV      10.92 mV
                                          0.89%         0.93%         0.87%         0.91%
dqm_top, ``check_ir``                     6.21 mV       7.59 mV       7.59 mV       5.44 mV
                                          0.52%         0.63%         0.63%         0.45%
dqm_port, sign-off (release run)          5.54 mV       5.82 mV       --            --
                                          0.46%         0.49%
dqm_top, sign-off (release run)           1.43 mV       1.16 mV       --            --
                                          0.12%         0.10%
========================================= ============= ============= ============= =============

Both levels hold their shares in both runs. Within the west region the
chip grid's one tap feeds the logic between the upright SRAMs over Metal5
bridges across the SRAM columns, and the corridor's VSS feeder runs under the
whole region. The workload's power is 167.4 mW for the whole block and
34.2 mW for one partition (sign-off, typical corner, func). The project's
check analysed the top at 1.25 times the func power of its own logic and a
partition at 33.7 mW.

Test interface
--------------

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0001``. ``tdo`` changes on the falling edge of ``tck``. The board
drives ``tms`` and ``tdi`` on the falling edge and samples ``tdo`` on the
rising one (budgets in the pin table).

================ ====== ===================================================
instruction      code   data register
================ ====== ===================================================
``EXTEST``       0000   boundary scan, drives the outputs from its cells
``IDCODE``       0001   identification, 32 bits, 0x0D0A_0001
``SAMPLE``       0010   boundary scan (SAMPLE/PRELOAD)
``SCAN``         1000   bypass, and test mode while it is current
``BIST_START``   1001   bypass, and BIST starts at Run-Test/Idle
``BIST_STATUS``  1010   18 bits, ``{done, running, fail[15:0]}``, ``fail[0]`` first
``BYPASS``       1111   bypass, as is every unused code
================ ====== ===================================================

The identification code 0x0D0A_0001 has version 0, part number 0xD0A0 and a
manufacturer field of zero.

Boundary scan
~~~~~~~~~~~~~

The boundary-scan register has 353 cells, 164 input cells followed by 189
output cells. Cell 0 is next to ``tdi`` and cell 352 next to ``tdo``. Within
a bus the order runs from bit 0, so ``in_data[0]`` is cell 1 and
``in_data[71]`` cell 72.

======= ===================== =========
cells   port                  direction
======= ===================== =========
0       ``in_valid``          in
1-72    ``in_data[71:0]``     in
73      ``drop_ready``        in
74      ``tod_valid``         in
75-106  ``tod_time[31:0]``    in
107-110 ``deq_valid[3:0]``    in
111-114 ``eg_ready[3:0]``     in
115     ``apb_psel``          in
116     ``apb_penable``       in
117     ``apb_pwrite``        in
118-131 ``apb_paddr[13:0]``   in
132-163 ``apb_pwdata[31:0]``  in
164     ``in_ready``          out
165     ``drop_valid``        out
166-181 ``drop_handle[15:0]`` out
182     ``tod_ready``         out
183-186 ``deq_ready[3:0]``    out
187-190 ``eg_valid[3:0]``     out
191-318 ``eg_data[127:0]``    out
319-350 ``apb_prdata[31:0]``  out
351     ``apb_pready``        out
352     ``apb_pslverr``       out
======= ===================== =========

In Shift-DR the first bit out on ``tdo`` is cell 352, and to load a pattern
the value for cell 352 is shifted in first. The clocks, the resets, the TAP
pins, ``test_clk`` and the scan pins have no cells.

The BSDL description of the block is doc/dqm_top.bsd, generated from the RTL
by tests/bsdl/bsdl.py (``make check_bsdl`` fails when the two differ). It
numbers the cells from ``tdo``, as the standard does, so its cell ``n`` is
cell ``352 - n`` of the table above: ``apb_pslverr`` is its cell 0 and
``in_valid`` its cell 352. Input cells are BC_4 and output cells BC_1
(``output2``). PRELOAD shares SAMPLE's code ``0010``, and the ten unused
codes act as BYPASS. The ports without cells are declared ``linkage``. The
chip's own BSDL must map the block's ports to package pins and account for
those ports, and the manufacturer field of the IDCODE is zero, not a JEDEC
code.

``check_tap_netlist`` holds the routed netlists to the BSDL: the instruction
register's length and capture, the register and length of each of the 16
codes, the IDCODE after reset, and the order of every cell (each input bit
driven alone and found under SAMPLE at the BSDL's position, and a one walked
through the output cells under PRELOAD and EXTEST). It reads the BSDL, not
the RTL, and its self-test (``check_tap_bsdl_selftest``) fails it with two
cells swapped and with a wrong opcode.

Scan chains
~~~~~~~~~~~

There are 20 chains, four per shift group, on ``scan_in[19:0]`` and
``scan_out[19:0]`` at the west edge. Group ``g`` uses bits ``4g`` to
``4g + 3``. The lengths were traced in the routed netlists by
``check_scan_shift``, 18,860 flops in all.

===== ============ ======= ================================ ====================
group logic        bits    flops per chain                  load (test_clk)
===== ============ ======= ================================ ====================
0     top          3:0     850, 850, 850, 850               4,250 cycles
1     partition 0  7:4     966, 966, 966, 967               4,835 cycles
2     partition 1  11:8    966, 966, 966, 967               4,835 cycles
3     partition 2  15:12   966, 966, 966, 967               4,835 cycles
4     partition 3  19:16   966, 966, 966, 967               4,835 cycles
===== ============ ======= ================================ ====================

In shift the groups take one ``test_clk`` edge in turn, top first, so every
chain moves one bit per five cycles and a chain of ``L`` flops needs ``5 L``
cycles to load. A full load takes 967 rounds, 4,835 cycles or 48.35 us at
100 MHz. A one-hot ring on ``test_clk`` opens the groups' clock gates. It has
no reset, and every edge with ``scan_en`` low loads it so that group 0 takes
the first edge after ``scan_en`` rises. The sequence per pattern is then:

1. With ``scan_en`` low, give at least one ``test_clk`` edge.
2. Raise ``scan_en``. Edge ``5k + 1`` of the shift clocks group 0, edge
   ``5k + 2`` group 1, and so on to group 4 at edge ``5k + 5``.
3. Apply ``scan_in`` of group ``g`` before that group's edge and read its
   ``scan_out`` after it, within the budgets of the pin table.
4. Lower ``scan_en`` for the capture edges, where every group takes every
   edge.

The group edges reach their flops at least 9.28 ns apart at the slow corner
(``check_shift_edges``, group 4 to group 0 of the next round), against the
required 1.5 ns. ``check_scan_shift`` shifted a pattern through all 20 chains
with the real sequencer on the routed netlists, 1,031 rounds, and passed.

BIST
~~~~

BIST runs March C- over all sixteen SRAMs. It is started by writing 1 to bit
0 of ``BIST_CTRL``, or by loading ``BIST_START`` and going to
Run-Test/Idle. The controller starts on the rising edge of that request, so
staying in Run-Test/Idle does not start it again. Each entry into
Run-Test/Idle with ``BIST_START`` current is a new request. A start while
BIST runs is ignored.

The controller stops ingress, holds every ``deq_ready`` low and drains every
list to the drop port, each descriptor counted as a drop. Once the datapath
has been idle for 32 cycles it tests the memories, and at the end it resets
the core as ``rst_n`` does, except for the result. The result stays readable
in ``STATUS`` (bit 8 running, bit 9 done) and ``BIST_FAIL`` over APB, and in
``BIST_STATUS`` through the TAP.

With empty lists BIST takes 2,663 ``clk`` cycles (17.0 us) from
``BIST_START`` at Run-Test/Idle to the core reset, measured on the routed
netlists by ``check_bist_netlist``, which passed with no fail bit. The March
elements themselves take 2,560 of those cycles, ten operations on each of
the 256 addresses. With descriptors queued the
drain adds time, which depends on the lists and on ``drop_ready``.

Software sequence after BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories hold test patterns after BIST, so software then:

1. Polls ``STATUS`` until bit 9 (BIST done) is set. An access that meets the
   core reset at the end of BIST completes with ``apb_pslverr`` and is
   repeated.
2. Reads ``BIST_FAIL``.
3. Writes every ``FLOW_CFG`` word.
4. Writes every ``BUCKET`` entry, ``tokens`` as ``burst * 1024`` and
   ``last`` as the value read from ``TIME``.
5. Clears every ``ADMIT`` and ``DROPS`` counter by writing zero.
6. Sets ``CONTROL.ingress_enable``.

``CONTROL.ingress_enable`` comes out of every core reset clear, including the
reset at the end of BIST, so ``in_ready`` stays low until software has
rewritten the configuration and opened ingress.

Known limitations
-----------------

- The outline is 5.27:1 against 5:1, and the top's own area is 55.38% used
  against 62% (``check_utilization`` fails, listed as a known miss). The die
  takes the die-area goal (5,325,826 of 5,340,000 um2) at the height that
  the partitions, corridor and strip need. A 5:1 outline within that area
  leaves the west region too narrow for its SRAMs and logic, and three such
  floorplans failed global routing.
- A port offered more than it can place keeps up to 64 descriptors that
  are admitted but not yet in its sorted list, and drops the next one like
  a full-list drop. A dequeue can return a later deadline ahead of such a
  descriptor. The placement bound is in the interface (Ordering within a
  port). The other ports are not held by it.
- Faults that survive the mutant runs, numbered as sign-off draws them on
  this RTL: in the partition #9 (the link SRAM's read enable held high),
  #20 and #106 (the renewal pass's held write) and #32 (bit 8 of the tail
  count where a new first node's span flag is set, which differs only with
  256 nodes in the tail, a case that ``make formal`` excludes). At the top
  #23 and #24 (the shift group enables, which only the gate probe of
  ``make test`` catches), #28 (the reset mux's scan clock input) and #110
  (the TAP's test-mode flop without reset, which ends test mode at the next
  falling ``tck`` edge instead of at the fall of ``trst_n``, and no pin
  shows that while every clock is stopped during a test-mode change, as
  required above).
- The timed netlist simulations take the cells' and the wires' delays from
  SDF at slow and fast, each partition copy annotated at its own scope, but
  not the top's wires into the partitions' pins (728 nets, up to 157 ps at
  slow), and no on-chip derate. The timed TAP run checks the boundary order
  at every sixteenth cell, the delay-free run at every cell. At slow, the
  timed TAP and BIST runs each show six setup events, 17 to 97 ps short, at
  partition flops during the core reset at the end of BIST, each inside its
  flop's reset window, where the flop is cleared from ``rst_n`` whatever it
  captured, so the runs' verdict excuses them.
- The top's Liberty view cannot hold the latency-free bounds (see Views).
- The netlists with supply pins have not been through LVS here, and the
  BSDL has not been read by an independent BSDL checker.
- The testbench's own weak points (checks that reach inside the design and
  so run in ``make test`` only, and the renewal pass at ``HEAD_DEPTH`` 16)
  are listed in the README under Open.
