Uelzen-DQM interface
====================

Uelzen-DQM keeps the egress queues of a four-port TSN router in deadline
order. The buffer manager sends descriptors in on the south edge, each MAC
pulls the earliest descriptor of its port on the north edge, and every
descriptor that is not sent returns its buffer handle on the drop port. This
page gives what is seen at the ports and registers of ``dqm_top``, and at the
ports of the ``dqm_port`` partition. The plan (Uelzen-DQM plan) gives the
structure, clocks and floorplan.

Conventions
-----------

Every functional interface except APB is valid/ready. A transfer happens on a
rising ``clk`` edge where both are high. Once valid is high, the data must
hold and valid must stay high until the transfer. Ready may change in any
cycle and may depend on valid only where the table says so.

Deadlines and times are 32-bit nanosecond counts that wrap every 4.29 s. Two
times compare by serial-number arithmetic: ``a`` is before ``b`` when the
32-bit difference ``b - a``, read as a signed number, is positive. Deadlines
that the block keeps always lie within 2^30 ns of the time of day, so this
order is total over the live entries.

Ports of ``dqm_top``
--------------------

=================  ===  =====  ========  =================================================
port               dir  width  clock     meaning
=================  ===  =====  ========  =================================================
``clk``            in   1      --        core clock, 156.25 MHz
``rst_n``          in   1      --        core reset, asserted low, asynchronous assert
``pclk``           in   1      --        APB clock, 50 MHz, asynchronous to ``clk``
``presetn``        in   1      --        APB reset, asserted low
``tck``            in   1      --        TAP clock, 10 MHz, asynchronous to both
``trst_n``         in   1      --        TAP reset, asserted low
``tms``            in   1      ``tck``   TAP mode select
``tdi``            in   1      ``tck``   TAP data in
``tdo``            out  1      ``tck``   TAP data out, changes on the falling edge
``test_clk``       in   1      --        test clock, 100 MHz, used in scan modes only
``scan_en``        in   1      test      scan shift enable
``scan_in``        in   20     test      scan chain inputs, four per shift group
``scan_out``       out  20     test      scan chain outputs
``in_valid``       in   1      ``clk``   ingress descriptor valid
``in_ready``       out  1      ``clk``   ingress ready
``in_data``        in   72     ``clk``   ``{flow[7:0], deadline[31:0], handle[15:0], length[15:0]}``
``drop_valid``     out  1      ``clk``   drop handle valid
``drop_ready``     in   1      ``clk``   buffer manager ready for a drop
``drop_handle``    out  16     ``clk``   handle of the dropped buffer
``tod_valid``      in   1      ``clk``   time of day valid
``tod_ready``      out  1      ``clk``   high whenever the core is out of reset
``tod_time``       in   32     ``clk``   time of day in ns
``deq_valid``      in   4      ``clk``   dequeue request of port ``p`` on bit ``p``
``deq_ready``      out  4      ``clk``   dequeue request accepted when high
``eg_valid``       out  4      ``clk``   egress descriptor valid, bit ``p``
``eg_ready``       in   4      ``clk``   MAC ready for the descriptor, bit ``p``
``eg_data``        out  128    ``clk``   ``{handle[15:0], length[15:0]}`` of port ``p`` on bits ``32p+31:32p``
``apb_psel``       in   1      ``pclk``  APB3 select
``apb_penable``    in   1      ``pclk``  APB3 enable
``apb_pwrite``     in   1      ``pclk``  APB3 write
``apb_paddr``      in   14     ``pclk``  APB3 byte address, word aligned
``apb_pwdata``     in   32     ``pclk``  APB3 write data
``apb_prdata``     out  32     ``pclk``  APB3 read data
``apb_pready``     out  1      ``pclk``  APB3 ready
``apb_pslverr``    out  1      ``pclk``  APB3 error, for an address outside the map
=================  ===  =====  ========  =================================================

``tod_valid`` is normally high in every cycle with the current time. The block
keeps the last time that it took and ignores ``tod_time`` while ``tod_valid``
is low.

Ingress
-------

A descriptor on ``in_data`` is taken when ``in_valid`` and ``in_ready`` are
high. ``in_ready`` is low while the core is in reset, while
``CONTROL.ingress_enable`` is 0, during BIST, while the dispatcher is busy
with the descriptor before, and while it waits for a credit of the port that
the descriptor's flow selects. It does not depend on ``in_valid``.

The dispatcher reads the flow's configuration word and its token bucket. A
descriptor is policed, and its handle sent to the drop port, when any of these
holds:

* the flow's configuration has ``enable`` at 0;
* its deadline lies outside ``[now, now + 2^30)``, where ``now`` is the
  dispatcher's time of day;
* the bucket holds fewer tokens than ``length`` bytes.

Otherwise the bucket is charged ``length`` bytes and the descriptor is
admitted to its port. Both outcomes are counted for the flow: admitted frames
and bytes in the admit counters, policed ones in the drop counters. A
descriptor that is admitted and later dropped (its list was full, it expired
or BIST drained it) counts once in the admit counters and once in the drop
counters.

Token bucket
~~~~~~~~~~~~

A bucket word holds ``tokens`` (32 bits, in units of 1/1024 byte) and
``last`` (32 bits, the time of its last update). At an update at time
``now`` the bucket gains ``rate * (now - last)`` tokens, with the elapsed time
taken as an unsigned 32-bit difference, is capped at ``burst * 1024``, and
``last`` becomes ``now``. ``rate`` is in bytes per 1024 ns. A background scrub
updates every bucket at least once every 2^20 ns, so the elapsed time is never
more than a few hundred microseconds and never aliases across the wrap, even
for a flow that sends nothing for longer than a wrap.

Egress ports
------------

Port ``p`` has its request pair ``deq_valid[p]``/``deq_ready[p]`` and its
descriptor pair ``eg_valid[p]``/``eg_ready[p]``. A request is accepted in a
cycle where both ``deq_valid[p]`` and ``deq_ready[p]`` are high. The
descriptor of the earliest entry of the list at that edge appears on
``eg_data`` with ``eg_valid[p]`` high at most five cycles after the accepting
edge, and stays until ``eg_ready[p]``.

``deq_ready[p]`` is high only when all of these hold:

* the port's list holds at least one entry in its head cache;
* the earliest entry has not expired (see below);
* no descriptor is waiting on ``eg_*`` and no request is in flight;
* the port is out of reset and not being drained for BIST.

``deq_ready[p]`` does not depend on ``deq_valid[p]``. A request that is not
accepted is simply held by the MAC.

Expiry and drops
----------------

Entry 0 of each port (its earliest entry) expires when the port's time of
day is after its deadline, that is when ``time - deadline`` as a signed 32-bit
number is positive. An expired entry is evicted: its handle goes to the drop
port and its node is freed. While entry 0 is expired, including while its
eviction waits for the drop path, ``deq_ready[p]`` is low, so an expired
descriptor is never handed to a MAC. A request accepted at an edge owns entry 0
at that edge. Expiry looks at the new entry 0 from the next cycle on.

Port ``p`` decides expiry on the time of day ``p + 3`` cycles after
``tod_time`` is taken at the pins. Expiry can therefore happen up to 6 cycles
(38.4 ns) after the deadline at the pins, or after the descriptor is placed
in its list (see Ordering within a port), whichever is later.

A list holds at most 256 descriptors, counting those admitted and not yet
placed. A descriptor admitted to a full list, or to a port with 64
descriptors not yet placed, is dropped with its handle. Drops of all causes (policing, full list, expiry and
drain for BIST) are merged onto ``drop_*``, in no fixed order between causes,
and each is counted in the drop counter of its flow. No handle is lost
however long ``drop_ready`` stays low: the block stops taking descriptors
instead, because a port returns the credit of a full-list drop only once the
drop chain has taken its handle.

Ordering within a port
----------------------

The list is ordered by deadline, and descriptors with equal deadlines leave
in the order in which they were admitted. A port places its admitted
descriptors into its list one at a time, in the order admitted, and a request
returns the earliest descriptor of the list. A descriptor that is admitted but
not yet placed can therefore be overtaken by a later deadline. Descriptor
``k`` of a port is in the list no later than ``max(a(k) + 40, l(k-1)) + 110``
cycles, where ``a(k)`` is the cycle in which it was taken at the ingress pins
and ``l(k-1)`` the cycle by which the descriptor admitted to the same port
before it was in the list. For a descriptor dropped at a full list or with 64
pending, ``l(k-1)`` is the later of ``l(k-2)`` and the cycle in which its
handle is transferred on ``drop_*``, so a stalled drop port can hold back the
later descriptors of that port. A port whose descriptors are admitted at least
110 cycles apart thus places each within 150 cycles of its admission. A port
holds at most 64 descriptors admitted and not yet placed, and drops one that
arrives while 64 wait. Where a dequeue, an insert and an
expiry meet in one cycle, the outcome is as if the request were taken first,
then the insert, then expiry in the next cycle. A descriptor admitted at the
same edge at which a request is accepted is never the one returned by that
request.

Registers
---------

APB3 accesses are word accesses. ``apb_pready`` is low while the access
crosses into the core domain and back, so every access takes several
``pclk`` cycles, except one to a memory window during BIST (see BIST). An
address outside the map completes with ``apb_pslverr`` high; a write there
changes nothing and a read returns zero. A write to a
read-only register is ignored without an error. ``apb_paddr[1:0]`` is
ignored.

============  ==============  ===  ====================================================
address       name            acc  content
============  ==============  ===  ====================================================
0x0000        ``ID``          RO   0x4451_4D01
0x0004        ``CONTROL``     RW   bit 0 ``ingress_enable`` (reset 0 by every core reset)
0x0008        ``STATUS``      RO   bits 3:0 port ``p`` idle (list, input buffer, walk, egress and partition ``p``'s drop skid empty, where that skid also carries the drops of the ports above ``p``), bit 8 BIST running, bit 9 BIST done
0x000C        ``BIST_CTRL``   WO   write bit 0 as 1 to start BIST
0x0010        ``BIST_FAIL``   RO   bit ``3p + m`` SRAM ``m`` of port ``p`` failed (link, skip, payload), bits 15:12 top SRAMs (configuration, bucket, admit, drop)
0x0014        ``TIME``        RO   the dispatcher's time of day
0x0400        ``FLOW_CFG``    RW   256 words, flow ``f`` at ``0x400 + 4f``
0x0800        ``BUCKET``      RW   256 double words, ``tokens`` at ``0x800 + 8f``, ``last`` at ``+4``
0x1000        ``ADMIT``       RW   256 double words, frames at ``0x1000 + 8f``, bytes at ``+4``
0x1800        ``DROPS``       RW   256 words, dropped frames of flow ``f`` at ``0x1800 + 4f``
============  ==============  ===  ====================================================

Bits that the table does not name read as zero, and writes to them are
ignored.

A flow configuration word holds:

=======  ===========  =============================================
bits     field        meaning
=======  ===========  =============================================
31       ``enable``   the flow may send; 0 polices every descriptor
30:29    ``port``     egress port of the flow
28:16    ``rate``     bytes per 1024 ns
15:0     ``burst``    bucket depth in bytes
=======  ===========  =============================================

Writes to the counter windows set the counter, so software clears a counter
by writing zero. Counters wrap. Memories are not initialised at reset, so
software writes the configuration and the buckets before enabling ingress.

Where APB meets the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bucket, admit and drop memories are updated by read-modify-write. An APB
access to one of these memories waits while an update of the same word is in
flight, and no update starts on that memory in the cycle in which the APB
access is made. So an APB write is never overwritten by the write-back of an
update that read the old word: an update that starts after the APB write
reads the new value, and one that was in flight completes first. An APB read
returns the word after every update that started before it. A drop's update
starts at most 12 cycles after its transfer on ``drop_*``, and can start
before it. An admission's update starts at most 45 cycles after the
descriptor is taken, later by any wait for a credit of its port. A
configuration write takes effect for descriptors that reach the dispatcher's
read after the write completes.

BIST
----

BIST runs a March C- test over all sixteen SRAMs. It is started by writing
``BIST_CTRL``, or by the TAP instruction ``BIST_START`` at Run-Test/Idle.
Each entry into Run-Test/Idle with ``BIST_START`` current is a new request.
A start while BIST runs is ignored.

The controller first stops ingress, holds every ``deq_ready`` low and drains
every list: each queued descriptor is evicted to the drop port and counted,
as for expiry. Once the dispatcher, the lists and the drop path are empty,
and every descriptor on ``eg_*`` has been taken, the test runs on all
memories. At its end the core logic is reset, as by ``rst_n``, except the
BIST result, which stays readable in ``BIST_FAIL`` and ``STATUS`` and through
``BIST_STATUS``. The memories then hold test patterns, so software rewrites
the flow configuration and buckets and clears the counters.

Software must not access ``FLOW_CFG``, ``BUCKET``, ``ADMIT`` or ``DROPS``
while ``STATUS`` shows BIST running. Such an access waits until BIST ends and
completes with ``apb_pslverr``.

A core reset (``rst_n``) during BIST abandons the test at once. The SRAMs may
then see their BIST enable fall in a cycle next to an access, which the
datasheet forbids, so their contents are undefined after such a reset, as
they are after power-up.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``. ``tdo`` changes on the falling edge of ``tck``.

================  ======  ================================================
instruction       code    data register
================  ======  ================================================
``EXTEST``        0000    boundary scan, drives the outputs from its cells
``IDCODE``        0001    identification, 32 bits, 0x0D0A_0001
``SAMPLE``        0010    boundary scan (SAMPLE/PRELOAD)
``SCAN``          1000    bypass; sets test mode while it is current
``BIST_START``    1001    bypass; starts BIST at Run-Test/Idle
``BIST_STATUS``   1010    18 bits: ``{done, running, fail[15:0]}``, ``fail[0]`` first
``BYPASS``        1111    bypass; every unused code selects it
================  ======  ================================================

The boundary-scan register covers every functional port, without the clocks,
the resets, the TAP and the scan pins. Its order from ``tdi`` to ``tdo`` is
given in the integration notes. Input cells capture the pin. Output cells
capture the core's value and, under ``EXTEST``, drive the pin from their
update stage.

Test modes
----------

``SCAN`` sets test mode. In test mode every ``clk`` and ``pclk`` flop runs on
``test_clk``, the reset synchronisers are bypassed so that ``rst_n`` and
``presetn`` reach the flops directly, and the twenty chains shift while
``scan_en`` is high. In shift the five groups take one ``test_clk`` edge in
turn (top, then ports 0 to 3), so a chain shifts one bit every five
``test_clk`` cycles. In capture (``scan_en`` low) every group takes every edge.

Resets
------

Each reset is asserted asynchronously and released through a synchroniser of
its own clock. What each does when asserted alone:

``rst_n``
  resets the core: dispatcher, lists, counters' pipelines, drop path and BIST
  controller. Lists become empty, and handles queued at that moment are not
  returned. ``in_ready``, ``deq_ready``, ``tod_ready``, ``eg_valid`` and
  ``drop_valid`` are low from the assertion until the core is out of reset.
  An APB access that meets a core reset completes with ``apb_pslverr`` high.
  A write that had reached the core before the reset may or may not have
  been made. It also clears the BIST result (``STATUS`` bits 8 and 9,
  ``BIST_FAIL`` and ``BIST_STATUS``).

``presetn``
  resets the APB slave only. An access in flight is abandoned, and a write
  that had reached the core may or may not have been made.

``trst_n``
  resets the TAP to Test-Logic-Reset, which ends test mode and selects
  ``IDCODE``.

Every reset must be held low for at least 200 ns, which is two ``tck``
periods, ten ``pclk`` periods and 31 ``clk`` periods, measured with all three
clocks running. The plan derives this length. A shorter pulse is not
supported.

No port accepts a transfer while the logic behind it is in reset, and,
except on the TAP, an access may be presented in the first cycle after a
reset ends. After ``rst_n`` rises, ``tod_ready`` rises within 4 ``clk``
cycles, ``in_ready`` within 40 ``clk`` cycles (once the partitions have
returned their first credits and ``CONTROL.ingress_enable`` is set), and APB
accesses complete normally from the first ``pclk`` edge after the core
synchroniser has released. After ``presetn`` rises, the first access may
start at once and is held with ``apb_pready`` low until the core side is
idle.

After ``trst_n`` rises the TAP stays in Test-Logic-Reset through the second
rising ``tck`` edge, so ``tms`` must be high at those two edges. It follows
``tms`` from the third.

Ports of ``dqm_port``
---------------------

The partition is the same for all four ports and learns its index from
``port_id``. Its hop chains run east and west with one register per hop.

=====================  ===  =====  ==================================================
port                   dir  width  meaning
=====================  ===  =====  ==================================================
``clk``                in   1      core clock of the shift group
``rst_n``              in   1      core reset from the top, re-synchronised locally
``test_mode``          in   1      scan test mode, bypasses the local synchroniser
``scan_en``            in   1      scan shift enable
``scan_in``            in   4      chain inputs, south edge
``scan_out``           out  4      chain outputs, south edge
``port_id``            in   2      index of this partition, tied at the top
``enq_in_valid``       in   1      enqueue chain from the west
``enq_in_data``        in   74     ``{port[1:0], flow, deadline, handle, length}``
``enq_out_valid``      out  1      enqueue chain to the east
``enq_out_data``       out  74     as above
``credit_in``          in   4      credit chain from the east, bit per port
``credit_out``         out  4      credit chain to the west
``time_in_valid``      in   1      time chain from the west
``time_in``            in   32     time of day
``time_out_valid``     out  1      time chain to the east
``time_out``           out  32     time of day, one cycle later
``drop_in_valid``      in   1      drop chain from the east
``drop_in_ready``      out  1      ready towards the east
``drop_in_data``       in   24     ``{flow[7:0], handle[15:0]}``
``drop_out_valid``     out  1      drop chain to the west
``drop_out_ready``     in   1      ready from the west
``drop_out_data``      out  24     as above
``bist_cmd_in``        in   16     BIST command from the west
``bist_cmd_out``       out  16     BIST command to the east, one cycle later
``bist_stat_in``       in   16     BIST status from the east
``bist_stat_out``      out  16     BIST status to the west
``deq_valid``          in   1      dequeue request of this port
``deq_ready``          out  1      request accepted
``eg_valid``           out  1      egress descriptor valid
``eg_ready``           in   1      MAC ready
``eg_data``            out  32     ``{handle, length}``
=====================  ===  =====  ==================================================

A descriptor on the enqueue chain whose ``port`` equals ``port_id`` is taken
into the partition's input buffer and not passed on. Others pass east after
one register. The dispatcher holds four credits per port. Each partition
returns its four initial credits after reset, 16 cycles after its own
synchroniser releases, which is longer than any difference between the
release of the partitions and the dispatcher. After that it returns one
credit for each descriptor that it takes: as soon as a free node takes the
descriptor, whether or not the port is still placing earlier ones, or, for a
descriptor that it drops, once the drop chain has taken its handle. Nodes of
descriptors that are taken and not yet placed count as in use.

The credit chain is the OR of ``credit_in`` and the partition's own bit, one
register per hop. The drop chain has a two-entry skid buffer per hop and
alternates between its own drops and those from the east when both wait.

The BIST command is ``{drain, clear, bist_en, men, wen, ren, check, data,
addr[7:0]}``, from bit 15 down. With ``drain`` high the partition stops
accepting requests and evicts its list to the drop chain. Its idle bit is
high whenever its list, input buffer, walk, egress and drop skid are empty,
drain or not. The status is
``{idle[3:0], fail[11:0]}``: bit ``12 + p`` is port ``p`` idle, and bit
``3p + m`` is the sticky fail of its SRAM ``m`` (link, skip, payload). Each
partition ORs its own bits into the status from the east. ``clear`` clears
the fail bits. With ``bist_en`` high the SRAMs take ``men``, ``wen``, ``ren``,
``addr`` and ``data`` (replicated over the word) on their BIST ports, and a
command with ``check`` set compares the word read with ``data`` replicated.
