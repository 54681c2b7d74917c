====================================
Reference-frame compressor interface
====================================

Each slice K of ``rfc_top`` (K = 0 to 3) owns one group of north ports (``northK_*``) towards the transcoder and one
group of south ports (``southK_*``) towards its x16 channel of the memory controller. The groups are independent.
A write or read on one slice is never seen on another, and nothing is ordered between slices. The block shares only
its clocks, resets, test pins and the register port. Below, a rule for one group is written with the slice's own
port names (``north_wr_valid``), which are also the names on ``rfc_slice``. Where the block's pins behave differently
from the slice's ports, because of the pin station between them, the rule says so and names the pins
(``northK_rd_ready``).

This document covers release 1.1 and ECO 1, the over-temperature hold, which makes release 1.2. A row or sentence
marked ECO 1 applies from release 1.2 on, and everything unmarked applies to both. ECO 1 adds the ``TEMP_LIMIT``
register and an over-temperature flag that holds every slice as the droop alarm does. It is made as patches to the
released sources (``eco/rtl.patch`` and ``eco/tb.patch``), so the release 1.1 RTL and testbench stay as they are.
Because ECO 1 maps address 0x0010, which release 1.1 leaves unmapped, the ECO's testbench drops 0x0010 from the
``csr`` run's list of unmapped addresses. That is its only change to what a released run expects.

Ports of the block
==================

North and south ports, repeated for each slice K. All are on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``northK_wr_valid``
     - in
     - 1
     - sample write beat offered
   * - ``northK_wr_ready``
     - out
     - 1
     - the slice can take a write beat
   * - ``northK_wr_data``
     - in
     - 64
     - eight consecutive samples of one row, sample m in bits [8m+7:8m]
   * - ``northK_wr_addr``
     - in
     - 32
     - segment address of the block holding samples 0 to 3 of the beat
   * - ``northK_wr_first``
     - in
     - 1
     - first beat of a stripe group
   * - ``northK_wr_last``
     - in
     - 1
     - last beat of a row
   * - ``northK_rd_valid``
     - in
     - 1
     - read request offered
   * - ``northK_rd_ready``
     - out
     - 1
     - the slice can take a read request
   * - ``northK_rd_addr``
     - in
     - 32
     - segment address
   * - ``northK_rd_tag``
     - in
     - 8
     - requester's tag, returned with the response
   * - ``northK_rsp_valid``
     - out
     - 1
     - response beat, no back-pressure
   * - ``northK_rsp_data``
     - out
     - 128
     - decoded block, sample (i, j) in bits [8(4i+j)+7:8(4i+j)], raster order
   * - ``northK_rsp_tag``
     - out
     - 8
     - the request's tag
   * - ``southK_wr_valid``
     - out
     - 1
     - compressed write beat offered
   * - ``southK_wr_ready``
     - in
     - 1
     - the channel can take the write beat
   * - ``southK_wr_data``
     - out
     - 64
     - segment
   * - ``southK_wr_addr``
     - out
     - 32
     - segment address
   * - ``southK_rd_valid``
     - out
     - 1
     - read request offered
   * - ``southK_rd_ready``
     - in
     - 1
     - the channel can take the read request
   * - ``southK_rd_addr``
     - out
     - 32
     - segment address, as received on the north side
   * - ``southK_rd_tag``
     - out
     - 7
     - reorder slot
   * - ``southK_ret_valid``
     - in
     - 1
     - return beat, no back-pressure
   * - ``southK_ret_data``
     - in
     - 64
     - segment
   * - ``southK_ret_tag``
     - in
     - 7
     - slot of the read being returned

Ports common to all slices.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 16 43

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - 0.9375 ns
   * - ``reg_clk``
     - in
     - 1
     -
     - 5.0 ns, asynchronous to ``core_clk``. May stop while no register access is in progress (``csr_req`` and
       ``csr_ack`` both low). Must run during a register-port reset
   * - ``sensor_clk``
     - in
     - 1
     -
     - 20.0 ns sensor reference, asynchronous to both. May stop, and ``TEMPERATURE`` then keeps its last code.
       Must run during a sensor reset
   * - ``core_rst_n``
     - in
     - 1
     - (asynchronous)
     - reset of the ``core_clk`` domain, active low
   * - ``reg_rst_n``
     - in
     - 1
     - (asynchronous)
     - reset of the ``reg_clk`` domain, active low
   * - ``sensor_rst_n``
     - in
     - 1
     - (asynchronous)
     - reset of the ``sensor_clk`` domain, active low
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - register request, four-phase
   * - ``csr_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable
   * - ``scan_in``
     - in
     - 40
     - per chain
     - bits [8K+7:8K] feed slice K's chains, bits [39:32] the top's
   * - ``scan_out``
     - out
     - 40
     - per chain
     - same split. Tied to 0 in the RTL, driven by the chains once they are stitched

Ports of the slice
==================

All ports of ``rfc_slice`` are on ``core_clk``, and every input and output is registered at the slice edge.

.. list-table::
   :header-rows: 1
   :widths: 34 7 8 51

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized by the top on the same edge as the slice's stations
   * - ``hold``
     - in
     - 1
     - from the spine. Taken by the flop ``hold_q``, which stops new pair reads and new head reads
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the slice's 8 chains (``scan_out`` tied to 0 in the RTL)
   * - ``north_wr_valid``, ``north_wr_ready``
     - in, out
     - 1, 1
     - sample write handshake
   * - ``north_wr_data``, ``north_wr_addr``
     - in
     - 64, 32
     - as ``northK_wr_data``, ``northK_wr_addr``
   * - ``north_wr_first``, ``north_wr_last``
     - in
     - 1, 1
     - framing flags
   * - ``north_rd_valid``, ``north_rd_ready``
     - in, out
     - 1, 1
     - read request handshake
   * - ``north_rd_addr``, ``north_rd_tag``
     - in
     - 32, 8
     - address and requester tag
   * - ``north_rsp_valid``
     - out
     - 1
     - response, no back-pressure
   * - ``north_rsp_data``, ``north_rsp_tag``
     - out
     - 128, 8
     - decoded block and tag
   * - ``south_wr_valid``, ``south_wr_ready``
     - out, in
     - 1, 1
     - compressed write handshake
   * - ``south_wr_data``, ``south_wr_addr``
     - out
     - 64, 32
     - segment and address
   * - ``south_rd_valid``, ``south_rd_ready``
     - out, in
     - 1, 1
     - read request handshake
   * - ``south_rd_addr``, ``south_rd_tag``
     - out
     - 32, 7
     - address and slot
   * - ``south_ret_valid``
     - in
     - 1
     - return, no back-pressure
   * - ``south_ret_data``, ``south_ret_tag``
     - in
     - 64, 7
     - segment and slot
   * - ``event_block``
     - out
     - 1
     - pulse for every segment entering the write queue
   * - ``event_fallback``
     - out
     - 1
     - pulse for every format 7 segment entering the write queue
   * - ``event_address_error``
     - out
     - 1
     - pulse for every write beat that fails a framing check
   * - ``event_dropped_return``
     - out
     - 1
     - pulse for every return that is not written
   * - ``event_dropped_beat``
     - out
     - 1
     - pulse for every write beat dropped while no group is open

Each event output is a registered one-cycle pulse, one per event, so a slice gives at most one event of each kind a
cycle.

Handshakes
==========

On a channel with valid and ready, a beat transfers at a rising edge of ``core_clk`` at which valid and ready are both
high. Valid never depends on ready. The block's valid outputs are flop outputs, and once a valid output is high it
stays high with its data unchanged until the beat transfers or a core reset clears it. The block makes no such demand
of its inputs, and a beat whose valid falls before ready was high has simply not transferred. On the south ports the
station's output register advances on the ready pin itself, so the controller may lower ready at any edge, even while
a beat is on the port.

``north_rsp`` and ``south_ret`` have no ready. A beat is taken at every edge at which valid is high. The requester
must take every response, and it bounds its outstanding reads through ``north_rd_ready``. The block takes every
return, since a slot was reserved for it.

Every ready output is the AND of a flop and the domain's synchronized reset, so no port accepts a transfer while the
logic behind it is in reset.

Writes
======

A slice receives its frame in stripe groups, each four rows of a stripe of up to 512 samples. A beat carries eight
consecutive samples of one row. Samples 0 to 3 belong to the left block of a column and samples 4 to 7 to the right
block. The group's first beat carries ``first`` and the segment address B of the group's first block, and the group's
blocks take consecutive addresses.

1. Row 0 is sent from column 0 upwards. Its beat with ``last`` sets the group's width W (beats a row) to that
   column + 1. If row 0 reaches column 63 without ``last``, the row ends there and W = 64.
2. Rows 1, 2 and 3 follow with W beats each. A row always ends after W beats, whatever its ``last`` flags say.
3. The beat at column c of any row must carry address B + 2c. Addresses wrap at 2^32.
4. When row 3's last beat is taken the group is complete. The slice then writes 2W segments south, column by column
   with the left block first, so the addresses run from B to B + 2W - 1 in that order.

For example, a 128-sample stripe (W = 16) starting at segment address 0x100 is sent as four rows of 16 beats with
addresses 0x100, 0x102 and so on to 0x11E, with ``last`` on the sixteenth beat of each row. It comes out on the south
port as 32 segments at 0x100 to 0x11F.

A beat that breaks rule 2 (``last`` on a row 1 to 3 beat whose column is not W - 1, or missing on the one that is)
or rule 3 is counted once in ``ADDRESS_ERRORS_K`` and written anyway, so the group keeps its shape. A beat taken
while no group is open (after a reset, or after a group completed, until the next ``first``) is dropped and counted
in ``DROPPED_BEATS_K``, one count per beat. A beat with ``first`` while a group is partly filled starts a new group in
the same half. The partial group is discarded and not counted.

The slice takes one beat a cycle while a line-buffer half is free to fill. Its ``north_wr_ready`` falls once both
halves hold complete groups, one being read and one waiting, and the slice's skid buffer holds two more beats. This
happens when the south channel is slower than the north side or while ``hold`` is high. At the block's pins the
station takes two beats beyond that, so with 64-beat rows and the south channel stalled the block takes 516 beats
(2 x 256 + 2 + 2) before ``northK_wr_ready`` falls. Segments are written south in group order. They are produced at
one every 2 cycles, and after a south stall the write queue drains at up to one a cycle.

Reads
=====

Every north read the slice takes gets the next of 128 reorder slots. Slots are used in order, from 0 after a core
reset and wrapping after 127. The slice sends a south read with the same address and the slot as ``south_rd_tag``,
so south reads leave in the order the north reads were taken.

A slot is outstanding from the moment it is allocated until its return is written. It is freed when it is read for
decoding (or its return bypasses the memory), 8 edges before its response is taken at the slice's ports. The read
tracker takes no read while the next slot is still in use, and it sees a freed slot one edge late, so the slot takes
a new read 2 edges after it is freed at the earliest. The slice's ``north_rd_ready`` is the registered ready of its
skid buffer, which takes two reads beyond the tracker. It is also low during a core reset and during the drain
window after one.

Counted from the edge at which a read is taken to the edge at which its response is taken, both included, a slice
holds at most 136 reads at its own ports. That is the 128 slots, the 2 reads in the skid buffer and the 9 reads whose
slots were freed at that edge or in the 8 before it, less 3, because the last 2 slots freed are not yet allocated
again and the slot freed 2 edges earlier took its read from the skid buffer. At the block's pins the north read
station holds 2 more reads and the response takes 1 edge more, and the station too has passed a read on, so the bound
is 128 + 4 + 10 - 4 = 138. Before the first return arrives the block takes 132 reads (128 + 2 + 2).

The channel may return reads in any order, each exactly once, with the slot on ``south_ret_tag``. A return to a slot
that is outstanding is written. Any other return is dropped and counted in ``DROPPED_RETURNS_K``, and the slot is left
as it was. That covers a slot that is not allocated, a slot whose return has already arrived and a slot already read
for decoding, even while its response is still in the decoder. The slice cannot tell a late return from the right one
once its slot has been allocated again, which is why the bound below is needed.

Responses leave in the order the north reads were taken, at most one a cycle. Each carries the request's
``north_rd_tag`` unchanged and the decoded block of the returned segment. The tag is not interpreted, so several reads
may carry the same tag. While ``hold`` is high no new response starts, and returns keep being written.

**Drain window.** For 256 ``core_clk`` cycles after a core reset ends, counted from the first cycle in which the slice
is out of reset, the slice's ``north_rd_ready`` stays low and every return that reaches the read tracker is dropped
and counted. The channel controller must therefore present every return at ``southK_ret`` within 240 cycles of the
edge at which it took the read request on ``southK_rd``. A read taken before the reset then always returns inside the
window, including the two cycles from the pins to the read tracker, with margin. A return arriving after the window
is treated as the return of a read issued after the reset.

At the pins the window's edges are counted from edge r, the first ``core_clk`` edge that samples ``core_rst_n`` high
(Fixed latencies, core reset delay). Returns taken at ``southK_ret`` up to edge r + 2 are ignored and not counted.
The window drops and counts every return taken from edge r + 3 to edge r + 256, and from edge r + 257 on a return is
written or dropped by its slot. The first read goes south on ``southK_rd`` at edge r + 263 at the earliest. The north
read station at the pins is reset only by the core reset, so ``northK_rd_ready`` is high from edge r + 4, through the
window. The station takes up to two reads during the window, and they wait there until it ends. They are then
allocated and answered like any other read.

Performance
===========

The testbench prints each figure as the worst over the four slices.

.. list-table::
   :header-rows: 1
   :widths: 28 58 14

   * - Figure
     - Measured as
     - Limit
   * - ``write_cycles_per_block``
     - cycles per segment on ``southK_wr`` in the sustained workload, with the south channel ready always and also
       ready one beat in two
     - 2
   * - ``read_cycles_per_block``
     - cycles per response on ``northK_rsp`` in the sustained workload
     - 1
   * - ``read_latency_cycles``
     - from the edge at which a return is taken at ``southK_ret`` to the edge at which ``northK_rsp_valid`` is
       launched for it, with no other read outstanding in that slice and ``hold`` low
     - 15
   * - ``alarm_stop_cycles``
     - from the ``core_clk`` edge from which the sensor launches ``alarm`` to the last edge at which any slice issues
       a pair's row 0 read or a slot read, over both transforms
     - 4
   * - ``over_temperature_stop_cycles`` (ECO 1)
     - from the ``core_clk`` edge k at which the code or the ``TEMP_LIMIT`` write that makes over-temperature true is
       stored to the last edge at which any slice issues a pair's row 0 read or a slot read, over both transforms
     - 4

Register port
=============

The register port uses a four-phase handshake on ``reg_clk``.

1. The requester drives ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``. It keeps them stable
   while ``csr_req`` is high.
2. The block carries out the access on ``core_clk`` and raises ``csr_ack``. For a read, ``csr_rdata`` is valid and
   stable while ``csr_ack`` is high.
3. The requester drops ``csr_req``.
4. The block drops ``csr_ack``. The requester may start the next access once it has seen ``csr_ack`` low.

An access takes a few cycles of each clock for the two crossings. Its length is not fixed, so a requester waits for
``csr_ack``.

Register map
------------

All registers are 32 bits on ``core_clk`` and reset by the core reset. They sit at the addresses below, and every
other address is unmapped, including one whose bits [1:0] are not 0. Address 0x0010 is unmapped in release 1.1 and
holds ``TEMP_LIMIT`` from ECO 1. An unmapped address reads 0, and a write to it is ignored, as is a write to a
read-only register. A counter marked "write clears" goes to 0 on any write, whatever the data. Counters wrap at 2^32.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 14 34

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x52464301
     - block identifier
   * - 0x0004
     - ``HOLDOFF``
     - RW
     - 0
     - [15:0] cycles that ``hold`` stays high after the alarm falls. Bits [31:16] read 0
   * - 0x0008
     - ``ALARM_COUNT``
     - RO, write clears
     - 0
     - rising edges of the captured alarm
   * - 0x000C
     - ``TEMPERATURE``
     - RO
     - 0
     - [9:0] last temperature code, [31] set once a code has arrived since the last core reset. Other bits 0.
       ECO 1 adds [30], over-temperature
   * - 0x0010
     - ``TEMP_LIMIT`` (ECO 1)
     - RW
     - 0
     - [9:0] threshold code, [15] enable. Other bits read 0 and ignore writes
   * - 0x0100 + 0x20K
     - ``BLOCKS_K``
     - RO, write clears
     - 0
     - segments written into slice K's queue
   * - 0x0104 + 0x20K
     - ``FALLBACKS_K``
     - RO, write clears
     - 0
     - format 7 segments of slice K
   * - 0x0108 + 0x20K
     - ``ADDRESS_ERRORS_K``
     - RO, write clears
     - 0
     - write beats of slice K that failed a framing check
   * - 0x010C + 0x20K
     - ``DROPPED_RETURNS_K``
     - RO, write clears
     - 0
     - returns of slice K that were not written
   * - 0x0110 + 0x20K
     - ``DROPPED_BEATS_K``
     - RO, write clears
     - 0
     - write beats of slice K dropped while no group was open

Slice 1's counters therefore start at 0x0120, slice 2's at 0x0140 and slice 3's at 0x0160. An event reaches its
counter a few cycles after it happens, through the slice's pulse flop and one register stage in the spine, so a
testbench compares counters once traffic has stopped.

In release 1.1 ``hold`` is high while the captured alarm is high and for ``HOLDOFF`` cycles after it falls, so
``HOLDOFF`` = 0 makes it follow the alarm alone.

ECO 1 adds over-temperature as a second cause. Over-temperature is true while the enable in ``TEMP_LIMIT`` is set, a
code has arrived since the last core reset (``TEMPERATURE[31]``) and the last code is at or above the threshold,
compared unsigned. It is a register, read as ``TEMPERATURE[30]``, one core cycle behind the code and ``TEMP_LIMIT``.
``hold`` is high while the captured alarm or over-temperature is high and for ``HOLDOFF`` cycles after the later of
the two falls, because the hold-off counter reloads in every cycle in which either is high. ``ALARM_COUNT`` still
counts droop alarms only. No register keeps write data bits [31:16], which is why the enable is bit 15.

Resets
======

Each reset pin must stay low for at least 4 cycles of its own clock, with that clock running, because the reset is
sampled by plain flops. It acts inside the block after the reset delay given in the Fixed latencies table, and it
ends the same delay after the pin rises. A testbench may offer a transfer in every cycle around a reset. The first
transfer the block accepts after it is handled like any other.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While it lasts
     - After it ends
   * - ``core_rst_n``
     - Every north and south ready output is low, and every valid output is low from the cycle after the reset acts.
       A beat already on a valid output may still transfer at the edge where the reset acts. Returns are ignored and
       not counted. Write beats not yet written south as segments are lost, and reads not yet answered never get a
       response. A register access not yet carried out waits.
     - Every register holds its reset value. Write beats are dropped and counted until one with ``first``. The drain
       window runs, and slots start again at 0. A waiting register access is carried out and acknowledged.
       ECO 1: ``TEMP_LIMIT``, ``TEMPERATURE[31]`` and over-temperature are 0, so over-temperature's part of ``hold``
       falls with the reset, as the alarm's does. It stays 0 until the enable is written and a code has arrived
   * - ``reg_rst_n``
     - ``csr_ack`` is low. The access in progress is abandoned, so a write may or may not take effect, and it is
       never acknowledged. If it takes effect, it does so at its own address with its own data, whatever the pins
       carry during the reset, also when it was waiting out a core reset. ``csr_req`` must be low. Slice traffic and
       the registers are not affected. ECO 1: ``TEMP_LIMIT``, ``TEMPERATURE`` and over-temperature keep their values,
       and so does a hold that over-temperature causes
     - The first access may take longer than usual, because the bridge first waits for the core side to drop its
       acknowledge of the abandoned access.
   * - ``sensor_rst_n``
     - The temperature transfer stops. ``TEMPERATURE`` keeps its last code and its valid bit. The alarm path and all
       traffic are not affected. ECO 1: over-temperature follows the stored code, so it keeps its value, and so does
       a hold that it causes
     - Temperature codes cross again. No code taken before the reset is stored twice, and no false code is stored.
       ECO 1: over-temperature changes only once the first code after the reset is stored (Fixed latencies)

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A read and a write of the same segment address on one slice
     - The block does not order them. A read taken after the beats of a write may return the old or the new
       segment, depending on the write pipeline and on the controller. The block gives no write completion, so the
       system must order them itself, for example by reading a frame only after it has been written out.
   * - Writes of one address twice
     - Both segments are written south in group order. The block keeps no state per address.
   * - Two reads of one address outstanding
     - They take separate slots and get separate responses, in request order.
   * - A ``first`` beat during a partial group
     - A new group starts in the same half and the partial group is discarded without a count.
   * - A return to a slot that is not outstanding, including one whose return has already arrived
     - Dropped and counted in ``DROPPED_RETURNS_K``. The slot is unchanged, and an earlier return keeps its data.
   * - A return for the oldest slot in the cycle its neighbour is read from the reorder buffer
     - The bypass takes that cycle's single read turn, so the two segments enter the decoder on separate cycles and
       the responses stay in request order.
   * - The alarm while a block is being read out of the line buffer
     - A pair whose row 0 read has issued completes its four reads, and both of its blocks are coded and written.
       Only new pairs and new slot reads stop. Nothing is dropped. Work resumes in the cycle after ``hold_q``
       falls.
   * - The alarm during a core reset
     - ``ALARM_COUNT`` and the hold-off counter are held at 0. If the alarm is still high when the reset ends, it
       is captured as a new rising edge and counted once.
   * - ``HOLDOFF`` written while ``hold`` is high
     - The new value is used from the next cycle in which the alarm is high (ECO 1: the alarm or over-temperature).
       A count-down in progress continues from the old value.
   * - The alarm and over-temperature together (ECO 1)
     - ``hold`` stays high until ``HOLDOFF`` cycles after the later of the two falls. Only the alarm is counted in
       ``ALARM_COUNT``.
   * - A ``TEMP_LIMIT`` write and a new code stored at the same edge (ECO 1)
     - Both take effect at that edge, and over-temperature reflects both at the next edge. It never reflects one
       without the other.
   * - Over-temperature during a core reset (ECO 1)
     - It is held at 0. The reset also clears the enable and ``TEMPERATURE[31]``, so it stays 0 after the reset until
       ``TEMP_LIMIT`` is written with the enable and a new code has arrived.
   * - A counter incremented and cleared in the same cycle
     - The counter restarts from the event: it reads 1 afterwards, so no event is lost.
   * - A counter read while it is counting
     - The read returns the value before or after the increment. The order is free.
   * - ``TEMPERATURE`` read while a new code arrives
     - The read returns the old or the new code, both of them real samples. The order is free.
   * - ``TEMPERATURE`` read while a new code arrives (ECO 1)
     - Bit 30 follows the code one cycle later, so a read whose data is taken at the edge after the store returns the
       new code with bit 30 still at its old value. With ``TEMP_LIMIT`` at 0x8200 and the last code 0x1FF, code
       0x200 stored at edge k reads 0x8000_0200 when the read's data is taken at k + 1, and 0xC000_0200 from k + 2.
   * - A register access during a core reset
     - An access that the core side carried out before the reset acts is acknowledged and not repeated, and the
       reset then undoes its effect like that of any earlier write. An access not yet carried out waits, with
       ``csr_ack`` low, until the reset ends, and is then carried out on the reset state and acknowledged.
   * - A register access during a register-port reset
     - Abandoned, as in the reset table.
   * - A register access during a sensor reset
     - Carried out normally.
   * - A reset of one domain while the others run
     - As in the reset table. No other domain loses or repeats a transfer.

Fixed latencies
===============

These figures are set by the RTL and were measured by the slice and read-path unit benches and the top bench. The
testbench relies on the two latencies to see from the pins when a block enters a transform, and in ECO 1 on the
register and temperature counts to find edge k from the edges it drives.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Figure
     - Value
     - Definition
   * - ``WRITE_LATENCY``
     - 14
     - from the edge at which the line buffer issues a pair's row 0 read to the edge at which the pair's left segment
       is first valid on ``southK_wr`` at the pins, with the queue empty and the channel ready. The right segment
       follows 2 cycles later
   * - ``READ_ENTRY_LATENCY``
     - 8
     - from the edge at which a slot is read or bypassed to the edge at which ``northK_rsp_valid`` is launched at the
       pins
   * - Read latency, uncontended
     - 10
     - ``read_latency_cycles`` as defined under Performance. A return for the oldest slot bypasses the memory; one
       that waits in the memory takes 11
   * - Alarm stop
     - 2
     - ``alarm_stop_cycles`` as defined under Performance
   * - Over-temperature stop (ECO 1)
     - 2
     - ``over_temperature_stop_cycles`` as defined under Performance. Over-temperature is registered at edge k + 1,
       and every slice's ``hold_q`` takes it at k + 2
   * - Register access
     - 3
     - ``core_clk`` edges from the ``reg_clk`` edge at which the bridge samples ``csr_req`` to the edge at which a
       write takes effect or a read takes its data. An idle bridge samples ``csr_req`` at the first ``reg_clk`` edge
       after the edge that raised it
   * - Temperature store
     - 3
     - ``core_clk`` edges from the ``sensor_clk`` edge that samples ``temp_code`` to the edge at which ``TEMPERATURE``
       takes the code
   * - Temperature sampling
     - 2, then 6
     - ``sensor_clk`` edges from the first edge that samples ``sensor_rst_n`` high to the first sample of
       ``temp_code``, and then between samples while neither the core nor the sensor reset acts. The pin must have
       been low for at least 4 ``sensor_clk`` cycles with ``core_clk`` running
   * - Write queue depth
     - 16
     - entries. The minimum for full rate at the planned ``WRITE_LATENCY`` is 8, plus 2 when the channel takes one
       beat in two
   * - ``TRIAL_COUNT`` default
     - 3
     - trial encoders in each slice, and the value the model's segment vectors assume
   * - Core reset delay
     - 3
     - ``core_clk`` edges from ``core_rst_n`` to the slices and stations, in both directions (two synchronizer flops
       and one flop per slice group). With edge e the first ``core_clk`` edge that samples ``core_rst_n`` low, the
       reset acts at edge e + 3. No north or south ready output is high at that edge, and the valid outputs are low
       after it. With edge r the first edge that samples it high, the logic runs normally from edge r + 3
   * - Register-port reset delay
     - 2
     - ``reg_clk`` edges from ``reg_rst_n`` to the bridge
   * - Sensor reset delay
     - 2
     - sensor clock edges from ``sensor_rst_n`` to the sensor side of the temperature crossing

The register access and temperature counts describe release 1.1 as well, since ECO 1 changes neither the bridge nor
the crossing. They were confirmed in simulation of the ECO 1 RTL against the design's own store edges, with a probe
kept outside the testbench. They hold when a synchronizer's first stage resolves at its first edge, as it does in
simulation. In silicon a metastable first stage can add one ``core_clk`` edge before the store, which moves edge k
but not the stop bound, since the bound is counted from k. The sensor model presents a requested code 2 ns after a
``ref_clk`` edge, so a code requested before sensor edge p is sampled at the first sampling edge after p.

The edges in the core reset delay row, the drain window's edges at the pins (Reads), the bounds on reads held and the
write beat count (Writes) follow from the stages named there. They were checked in the same way, with a probe
simulation of the release 1.1 and ECO 1 RTL kept outside the testbench.
