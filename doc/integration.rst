Uelzen-DQM integration notes
============================

Uelzen-DQM is delivered as one hard block, ``dqm_top``, with the four
``dqm_port`` partitions placed inside it. The chip integrates ``dqm_top``
only. The partition's views come with it for checking the block's own timing
and power.

Views
-----

Every view is built by ``make`` from the repository. ``make handoff-views``
gathers both levels' views from the routed build into ``build/handoff``,
checks each LEF's pins against the routed DEF and writes a manifest with the
size and SHA-256 sum of every file.

=============== ===================================== =====================================
view            dqm_top                               dqm_port
=============== ===================================== =====================================
GDS             merged with SRAMs and partitions      merged with its three SRAMs
LEF             abstract, pins and obstructions       abstract, TopMetal1 supply straps
Liberty         slow (1.08 V, 125 C), typical         same corners
                (1.20 V, 25 C), fast (1.32 V), from
                the routed block in the func mode
netlist         Verilog, routed, partitions as        Verilog, routed
                instances
SPEF            per corner, from the routed block     per corner
SDC             one per mode: func, bist, capture,    func, bist, capture, shift
                shift
=============== ===================================== =====================================

The block's routing stops at TopMetal1. TopMetal2 over the block is free for
the chip grid, which must keep 5 um between TopMetal2 lines wider than 5 um
that run side by side for over 50 um.

Supply taps
-----------

The chip grid feeds each rail of the block at five taps on its centerline,
from TopMetal2 down to the block's TopMetal1 straps: one at the centre of the
west region and one at the centre of each partition. The coordinates below
are those of the routed top (die 5,296.8 um by 1,005.5 um), each the centre
of the 10 um square pin on the TopMetal1 strap nearest the point.

===== ================ ============ ============ =========
tap   over             VDD x (um)   VSS x (um)   y (um)
===== ================ ============ ============ =========
0     west region      464.8        424.8        502.7
1     partition 0      1,430.4      1,390.4      502.7
2     partition 1      2,532.0      2,492.0      502.7
3     partition 2      3,633.6      3,593.6      502.7
4     partition 3      4,735.2      4,695.2      502.7
===== ================ ============ ============ =========

Origin is the block's south-west corner.

Boundary scan
-------------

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
pins, ``test_clk`` and the scan pins have no cells. The instruction register
is 4 bits and captures ``0001``.

Scan chains
-----------

There are 20 chains, four per shift group, on ``scan_in[19:0]`` and
``scan_out[19:0]`` at the west edge. Group ``g`` uses bits ``4g`` to
``4g + 3``.

===== ============ ===========================
group logic        ``scan_in``/``scan_out`` bits
===== ============ ===========================
0     top          3:0
1     partition 0  7:4
2     partition 1  11:8
3     partition 2  15:12
4     partition 3  19:16
===== ============ ===========================

In shift the groups take one ``test_clk`` edge in turn, top first, so every
chain moves one bit per five ``test_clk`` cycles. A chain of ``L`` flops
needs ``5 L`` cycles to load, and the tester applies ``scan_in`` and reads
``scan_out`` of group ``g`` around that group's edge. In capture every group
takes every edge.

Entering test mode
------------------

Test mode is set by the TAP's ``SCAN`` instruction (code ``1000``) and lasts
while it is the current instruction. The clock muxes are switched by test
mode and are not glitch-free, so ``clk``, ``pclk`` and ``test_clk`` must be
stopped while it changes.

1. Hold ``trst_n`` high and stop ``clk``, ``pclk`` and ``test_clk``.
2. From Test-Logic-Reset, clock ``tms`` 0, 1, 1, 0, 0 to reach Shift-IR.
3. Shift ``0001`` into ``tdi``, bit 0 first, with ``tms`` high on the last
   bit, then ``tms`` 1 (Update-IR) and 0 (Run-Test/Idle). Test mode is set
   at Update-IR.
4. Start ``test_clk``. In test mode ``rst_n`` and ``presetn`` reach the flops
   directly, so hold them high except where a pattern drives them.
5. Shift with ``scan_en`` high and capture with it low.
6. To leave, stop ``test_clk`` and then load another instruction, pulse
   ``trst_n``, or hold ``tms`` high for five ``tck`` cycles.

Software sequence after BIST
----------------------------

BIST is started by writing 1 to bit 0 of ``BIST_CTRL`` or by the TAP's
``BIST_START``. The block stops ingress, drains every list to the drop port
and tests all sixteen SRAMs. At the end it resets the core, and the memories
then hold test patterns. Software then:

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
