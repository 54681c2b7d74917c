==========================
Reference-frame compressor
==========================

The reference-frame compressor (``rfc_top``) sits between the video transcoder and one 64-bit LPDDR5X-8533
interface. On the way to memory it codes every 4x4 block of 8-bit reference samples into a fixed 64-bit segment,
half the size of the block, and on the way back it turns segments into blocks again. Because every segment has the
same size, motion compensation can still fetch any block by its address. The transcoder holds two of these blocks,
one per interface.

The block contains four identical slices (``rfc_slice``), one per x16 channel, around a vertical spine. The spine holds
the pin stations, the register port and the thermal and droop sensor, whose alarm stops new work in every slice. From
ECO 1 (release 1.2) a temperature code at or above a programmed threshold stops it in the same way. The block is built
in ASAP7 and runs on the memory controller's clock, 1066.7 MHz (937.5 ps), an eighth of 8533 MT/s. Ports, registers and
ordering rules are given in the interface document.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - Partition
     - ``rfc_slice``
     - ``u_slice0`` to ``u_slice3`` in ``rfc_top``
     - ``signoff/rfc_slice.toml``
   * - Top (the block)
     - ``rfc_top``
     -
     - ``signoff/rfc_top.toml``
   * - Top, ECO 1
     - ``rfc_top`` with ``eco/rtl.patch``
     -
     - ``signoff/rfc_top_eco1.toml``
   * - Black box
     - ``thermal_droop_sensor``
     - ``u_sensor`` in ``rfc_top``
     - views written by the project

Slice 0 is north-west, 1 north-east, 2 south-west and 3 south-east. The slice is hardened once and placed four
times. The top is flat apart from the slices and the sensor, and the SRAMs all sit inside the slices. The limits
of each level are kept in ``signoff/rfc_slice.limits.toml`` and ``signoff/rfc_top.limits.toml``.

Release 1.1 is the block as described here without the parts marked ECO 1. ECO 1, the over-temperature hold, makes
release 1.2. It changes only the spine (``admission``, ``csr_file`` and their connection in ``rfc_top``), so the
slices stay as hardened. The released RTL and testbench stay as they are, and ``make eco-sources`` copies them to
``build/rfc_top_eco1/src`` and applies ``eco/rtl.patch`` and ``eco/tb.patch``. ``designs/rfc_top_eco1.json`` names
those copies, and the ECO's layout starts from the released top's final database.

Data flow
=========

On the write side the transcoder sends one row of eight samples a cycle on a slice's north write port. The slice
collects four rows of a stripe in a line buffer, then reads them back column by column, so every four reads give
two neighbouring 4x4 blocks. Each block goes through a forward Hadamard transform and then, in parallel, through
``TRIAL_COUNT`` trial encoders and the bit-plane fallback encoder. The selector keeps the fitting candidate with the
least error, or the fallback when none fits, and the packer lays out the segment. A write queue hands segments to
the south write port. A slice takes one beat a cycle on the north side, which is one block every 2 cycles, and
writes one segment every 2 cycles on the south side.

On the read side each north read gets a slot in a 128-entry reorder buffer and goes south with the slot number as
its tag. Returns come back in any order and are written at their slot. The oldest slot is read as soon as it is
valid, so responses leave in request order. The segment decoder parses the segment, dequantizes and runs the
inverse transform (or decodes the fallback) and drives a 128-bit response. The read side takes one request and
gives one response a cycle.

Segment format
==============

A segment is 64 bits. Bits [63:61] hold the format and bits [60:0] the payload. The encoder, the decoder, the RTL
package ``rfc_pkg`` and the Python model in ``model/`` all use the definitions below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Format
     - Meaning
   * - 0 to 5
     - transform candidate k (the encoder tries candidates 0 to ``TRIAL_COUNT`` - 1)
   * - 6
     - reserved, decodes to an all-zero block
   * - 7
     - bit-plane fallback

The decoder handles all six candidate formats whatever ``TRIAL_COUNT`` is, so segments written by a build with more
trial encoders still decode.

Forward transform
-----------------

The block is ``X[i][j]`` with row i and column j from 0 to 3. The Hadamard rows are H0 = (+1 +1 +1 +1),
H1 = (+1 +1 -1 -1), H2 = (+1 -1 -1 +1) and H3 = (+1 -1 +1 -1). Rows are transformed first,
``R[i][v] = sum_j H[v][j] * X[i][j]``, then columns, ``C[u][v] = sum_i H[u][i] * R[i][v]``. Row results need 11 bits
signed. The DC coefficient ``C[0][0]`` lies in 0 to 4080 and the AC coefficients in -2040 to 2040 (13 bits signed).
Coefficient n = 4u + v lies in zone u + v, from 0 (DC) to 6.

Transform candidates
--------------------

Each candidate has a DC step, an AC step and a field width for each zone. A step is a right shift s.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 10 9 9 9 9 9 9 10

   * - k
     - DC shift
     - DC width
     - AC shift
     - zone 1
     - zone 2
     - zone 3
     - zone 4
     - zone 5
     - zone 6
     - bits
   * - 0
     - 2
     - 10
     - 1
     - 5
     - 4
     - 3
     - 2
     - 2
     - 0
     - 54
   * - 1
     - 3
     - 9
     - 2
     - 6
     - 5
     - 3
     - 2
     - 2
     - 1
     - 59
   * - 2
     - 4
     - 8
     - 3
     - 7
     - 5
     - 3
     - 2
     - 2
     - 1
     - 60
   * - 3
     - 4
     - 8
     - 4
     - 7
     - 5
     - 4
     - 2
     - 1
     - 0
     - 61
   * - 4
     - 4
     - 8
     - 5
     - 7
     - 5
     - 4
     - 2
     - 0
     - 0
     - 59
   * - 5
     - 4
     - 8
     - 6
     - 6
     - 5
     - 4
     - 3
     - 0
     - 0
     - 60

Zones 1 to 6 hold 2, 3, 4, 3, 2 and 1 coefficients, so the total is the DC width plus 2, 3, 4, 3, 2 and 1 times the
zone widths. For candidate 0 that is 10 + 10 + 12 + 12 + 6 + 4 + 0 = 54. Every total fits the 61 payload bits.

A coefficient c is quantized with round half up, ``q = (c + 2^(s-1)) >>> s``, where ``>>>`` is an arithmetic
(floor) shift. The DC value always fits its unsigned field, since (4080 + 2) >> 2 = 1020 < 1024 for candidate 0 and
the other candidates scale the same way. An AC value with width w fits when -2^(w-1) <= q <= 2^(w-1) - 1, and a
zero-width field fits only q = 0. A candidate fits when all 15 AC values fit.

The error of a coefficient is ``|c - (q << s)|``, which is at most 2^(s-1). A candidate's error is the sum over all
16 coefficients, DC included. It cannot exceed 15 x 32 + 8 = 488, and the encoders carry it in 11 bits.

Among the candidates that fit, the selector takes the least error, and a tie goes to the lower k. When none fits,
the fallback is used. The payload holds the fields in coefficient order n = 0 to 15 from bit 0 upwards, each in its
own width, the DC unsigned and the AC in two's complement. Zero-width fields take no bits, and unused payload bits
are 0.

For example, a flat block of samples all 100 gives ``C[0][0]`` = 1600 and no AC energy. Every candidate fits with
error 0, so candidate 0 wins the tie, and its DC value (1600 + 2) >> 2 = 400 gives the segment
``0x0000_0000_0000_0190``.

Bit-plane fallback
------------------

The fallback follows the predefined bit-plane comparison coding of the reference document *A Predefined Bit-Plane
Comparison Coding for Mobile Video Applications*, Section II, with one departure. The reference codes a 4x2 block in
32 bits with its own mode and start plane. Two such codes would fill the whole segment and leave no room for the
format field (67 bits). Here the two 4x2 halves of the block share one mode and one start plane, which leaves 60
payload bits beside the format field and bit 60 reserved.

The top half is rows 0 and 1 and the bottom half rows 2 and 3. Each half has a left 2x2 block (columns 0 and 1) and a
right 2x2 block (columns 2 and 3). Coding takes four steps.

**Pixel truncation**, for each half of eight samples. With avg = floor(sum / 8) and diff = max - min:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Type
     - Condition
     - Change
   * - 1
     - avg <= 63 and diff < 32
     - samples >= 64 become 63
   * - 2
     - 64 <= avg <= 127 and diff < 64
     - samples < 64 become 64, samples >= 128 become 127
   * - 3
     - 128 <= avg <= 191 and diff < 64
     - samples < 128 become 128, samples >= 192 become 191
   * - 4
     - avg >= 192 and diff < 32
     - samples < 192 become 192
   * - 5
     - otherwise
     - none

**Start plane**, over all 16 truncated samples. Plane Bp is bit p of every sample. Each mode m expects constant values
for planes B7, B6 and B5, which are (0, 0, 0) for mode 0, (0, 1, 0) for mode 1, (1, 0, 0) for mode 2 and (1, 1, 0) for
mode 3. For each mode, SP(m) counts the planes from B7 downwards whose every bit equals the mode's constant, stopping
at the first plane that does not (0 to 3). The mode with the largest SP wins, and a tie goes to the lower mode. The
top plane kept is T = 7 - SP, so four planes T to T - 3 are coded, and T - 3 is never below plane 1.

**Pattern comparison**, for each 2x2 block. The pixels are p0 (top left), p1 (top right), p2 (bottom left) and p3
(bottom right), and a plane of the 2x2 block is a 4-bit pattern whose bit b is that plane's bit of pixel pb. Three
groups of eight patterns are used, indexed 0 to 7 in this order:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Group
     - Patterns, index 0 to 7
   * - A
     - 0x0, 0xF, 0x3, 0xC, 0x5, 0xA, 0x9, 0x6
   * - B
     - 0x0, 0xF, 0x1, 0x2, 0x4, 0x8, 0x3, 0xC
   * - C
     - 0x0, 0xF, 0xE, 0xD, 0xB, 0x7, 0x5, 0xA

The 2x2 block takes the first group, in the order A, B, C, that contains all four of its planes T to T - 3. Its
pattern field is 0, 1 or 2 for A, B or C, and its 12 data bits hold the four planes' 3-bit indices, plane T in
[2:0], T - 1 in [5:3], T - 2 in [8:6] and T - 3 in [11:9]. When no group contains all four, the pattern field is 3
(no comparison), and each pixel keeps the three bits T to T - 2 of its truncated value as k.

**Rounding.** In the no-comparison case the encoder rounds k up by one when bit T - 3 is 1 and k is not already 7.
The data bits then hold bit 2 of every pixel's k as a pattern in [3:0], bit 1 in [7:4] and bit 0 in [11:8]. The
pattern cases are rounded in the decoder instead, as below. The segment is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:61]
     - format, 7
   * - [60]
     - 0
   * - [59:58]
     - mode
   * - [57:56]
     - SP
   * - [55:54], [53:52]
     - top half, pattern field of the left and right 2x2 blocks
   * - [51:40], [39:28]
     - top half, data of the left and right 2x2 blocks
   * - [27:26], [25:24]
     - bottom half, pattern field of the left and right 2x2 blocks
   * - [23:12], [11:0]
     - bottom half, data of the left and right 2x2 blocks

The decoder sets the top SP bits of every sample to the mode's constants for B7, B6 and B5. In a pattern case it
takes planes T to T - 3 from the indexed patterns and fills the 4 - SP bits below plane T - 3 with a 1 followed by
zeros, the midpoint of what was dropped. In the no-comparison case it takes bits T to T - 2 from k and fills the
5 - SP bits below with zeros.

As an example, take a block of alternating dark and bright samples with rows (40, 200, 45, 210), (205, 38, 198, 44),
(42, 201, 47, 206) and (199, 41, 203, 39). Its ``C[3][3]`` is -1286, which no candidate can hold, so the fallback is
used. Neither half is truncated (diff is over 64), and B7 is mixed, so SP = 0 in every mode, mode 0 wins the tie, and
T = 7. The top-left 2x2 block (40, 200, 205, 38) has planes 7 to 4 equal to 0x6, 0x6, 0x9 and 0x0, all in group A at
indices 7, 7, 6 and 0, so its data is 0x1BF. It decodes to 40, 200, 200 and 40, since the four low bits are filled
with 1000. The top-right block (45, 210, 198, 44) has plane 4 equal to 0x2, which no group holds together with 0x6, so
it falls to the no-comparison case with k = 1, 7, 6, 1 and decodes to 32, 224, 192, 32. The whole segment is
``0xE031_BFB6_601B_F1BF``.

Decoding
--------

For a candidate format the decoder unpacks the fields by the table, sign-extends the AC values and restores each
coefficient as ``c' = q << s``. Payload bits outside the fields, bit 60 of format 7 included, are ignored. The
inverse transform is ``x[i][j] = clamp(0, 255, (sum_{u,v} H[u][i] * H[v][j] * c'[u][v] + 8) >>> 4)``. We keep its
intermediates at 18 bits signed so that any payload, including a corrupted one, decodes without overflow. Format 6
decodes to all zeros and format 7 as described above.

Slice
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``line_buffer``
     - Two ``sram_256x64`` halves in ping-pong, each holding four rows of a stripe of up to 512 samples (64 beats a
       row, word address = row x 64 + column). One half fills from the north while the other is read. The reader
       reads rows 0 to 3 of one column on four consecutive cycles, which gives a pair of blocks (left, then right),
       and pairs follow each other without gaps. Framing comes from the write port's ``first`` and ``last`` flags
       only, so a reset or a narrower stripe cannot misalign it.
   * - ``forward_transform``
     - Row transforms on each word as it leaves the SRAM, a transpose register, then column transforms. The raw
       samples travel beside the coefficients for the fallback.
   * - ``trial_encoder``
     - One per candidate, ``TRIAL_COUNT`` in all (3 to 6 accepted). Quantizes the 16 coefficients, flags whether all
       fit, and sums the error.
   * - ``bitplane_encoder``
     - The fallback. It runs on every block beside the trials and gives payload bits [59:0].
   * - ``selector``, ``packer``
     - Picks the candidate or the fallback and lays out the segment through a wide multiplexer. Raises
       ``event_block`` for every segment and ``event_fallback`` for every format 7 segment as it enters the queue.
   * - ``write_queue``
     - FIFO of segment and address towards the south write port, with the credit rule below.
   * - ``read_tracker``
     - Allocates reorder slots in order, keeps the north tag and an outstanding bit for each slot, checks every
       return, and runs the drain window after a reset.
   * - ``reorder_buffer``
     - The ``sram_128x64_2p``. Returns are written at their slot. The oldest slot is read once it is valid, one read
       a cycle. A return for the oldest slot may bypass the SRAM, but only by taking that cycle's single read turn
       and landing in the read-data stage, so at most one segment enters the decoder a cycle and order is kept.
   * - ``segment_decoder``
     - At most 5 stages from the read-data stage to the response output flop.

``TRIAL_COUNT`` is a parameter of ``rfc_slice`` with its default set in the RTL, since a hardened block takes no
override. Its value is chosen after the first synthesis to bring the slice nearest its cell estimate, and it does
not change throughput. The default is listed in the Fixed latencies table of the interface document.

Every slice input and output is registered at the slice edge. Handshake channels pass a ``skid_buffer`` there, whose
registered ready is the slice's ready output, and the other signals (``hold``, the response, the returns and the
event pulses) pass plain flops. ``hold`` is taken by one flop, ``hold_q``, and that flop alone stops new pair reads
in the line buffer and new head reads in the reorder buffer.

The forward pipeline never stalls. Once a pair starts, its two blocks reach the write queue a fixed number of cycles
later whatever happens on the south side, and the queue must already have room for them. A pair may therefore start
only when

    free entries (depth - occupancy) >= blocks in flight + 2

where blocks in flight are those of started pairs that have not yet entered the queue, and the 2 are the pair being
started. The check may use values one cycle old, because pairs start at most every fourth cycle and a stale value
can only miss a pop, which frees entries. The rule alone keeps the queue from overflowing, so no segment is ever
lost. The queue's depth only decides how fast the slice runs (see Write queue depth below).

Spine
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``pin_station``
     - A register stage at the pins for every slice bus. The north write, north read, south write and south read
       channels pass a ``skid_buffer``. On the south outputs the station's output register advances on the ready
       pin itself, and ready is registered only towards the slice. The response and return channels pass one
       register stage.
   * - ``admission``
     - Routes each slice's buses to its pin group and drives every slice's ``hold`` input with
       ``alarm_q | holdoff_active``, and from ECO 1 with ``alarm_q | over_temperature_q | holdoff_active``.
   * - ``csr_bridge``
     - Register port front end on ``reg_clk``. A request crosses to ``core_clk`` by a four-phase handshake over two
       ``sync_cell`` synchronizers, with the address and data held stable while the request is up. The
       acknowledge and read data come back the same way.
   * - ``csr_file``
     - Control and status registers on ``core_clk``. The slices' event pulses pass one register stage before
       they are counted. ECO 1 adds ``TEMP_LIMIT`` and the flop ``over_temperature_q``, which compares the stored
       code with the threshold.
   * - ``sensor_interface``
     - Captures the droop alarm in ``alarm_q``, a flop on ``core_clk`` placed next to the sensor. Captures the
       temperature code on the sensor clock and moves it to ``core_clk``.

The hold-off counter is 16 bits. It is loaded from the ``HOLDOFF`` register on every cycle that ``alarm_q`` is high
(from ECO 1, ``alarm_q`` or ``over_temperature_q``) and counts down after, and ``holdoff_active`` is high while it is
not zero. No register may be placed between ``alarm_q`` and the slices' ``hold_q`` flops, for the reason given under
Alarm budget, and from ECO 1 the same holds for ``over_temperature_q``.

The temperature code crosses by a four-phase request and acknowledge, both reset low. The sensor side holds the code
and raises the request. The core side stores the code when its synchronized request rises and then raises the
acknowledge. The sensor side drops the request when it sees the acknowledge, the core side drops the acknowledge when
it sees the request low, and only then is the next sample taken. We use this rather than a toggle because a toggle
flips when its own domain is reset and would deliver a false code.

Sensor
------

We have only the sensor's datasheet, so the project writes its LEF, Liberty and behavioural model. The body is 25 x 25
um and obstructs M1 to M6. It needs a 4 um cell keep-out, and no signal may cross it below M8. Its ports are
``core_clk``, ``ref_clk`` (the 50 MHz reference), ``alarm`` (launched 150 ps after ``core_clk`` rises, at SS) and
``temp_code[9:0]`` (changing 2.0 ns after ``ref_clk`` rises, at SS), with ``VDD_SENSOR`` and ``VSS`` on M6 straps
inside the body. It draws 3 mA from ``VDD_SENSOR``, 2.1 mW at 0.7 V. The Liberty is written for SS, TT and FF.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.9375 ns
     - slices, stations, ``admission``, ``csr_file``, the alarm path, the core side of both crossings
   * - ``reg_clk``
     - 5.0 ns
     - register port side of ``csr_bridge``
   * - ``sensor_clk``
     - 20.0 ns
     - the sensor's reference and the sensor side of the temperature crossing

The three clocks are asynchronous to each other. Every crossing goes through ``sync_cell``, and multi-bit values
cross as held data qualified by a synchronized request. The droop alarm is not a crossing, since the sensor launches
it from ``core_clk``.

``sensor_clk`` reaches the sensor's ``ref_clk`` through its own clock gate, ``u_sensor_clock_gate``, whose enable is
``~test_mode`` and whose test enable is tied low. It is the one gate exempt from the scan and reset rules for clock
gates. Only the sensor's reference pin is behind it: the sensor-side flops of the temperature crossing run on the
free ``sensor_clk``, so they stay on scan.

Inside a slice, ``core_clk`` is a BUFx12 tree from the pin on the spine edge, with sinks clustered within 20 um, at
most 16 to a cluster. The SRAMs' clock pins are taken off the net for the build, and each SRAM then gets a BUFx12 of
its own, driven from the net that feeds the nearest leaf buffer (5.0 to 7.2 um away in ``slice-route-03``), so it is
clocked with the flops around it without loading their leaf.

At the top, the root buffer stands at the channel's mouth, the nearest rows to the west clock pin, and the tree
starts at the middle of the spine. The slices' clock pins are taken off the net for the build, because each slice
has its own tree behind the pin and its port budgets count from its registers' mean arrival. Each pair of slices
(west and east) gets its own driver, tapped from the clock pin, the root's output or a delay buffer after it,
wherever the pins' arrival plus the slice's insertion (from its Liberty view) comes nearest to the spine flops' mean
arrival. In ``top-route-03`` both drivers tap the clock pin's net itself, without a delay buffer, since the slices'
views ask 198 ps of insertion at SS. The timing ECO then put a BUFx12 at the clock port, which drives the root and
both pair drivers, so every sink moved behind it alike. After the tree stage the slices' registers came 2.9 to 9.1 ps
after the spine flops' mean at SS and 6.8 to 13.0 ps after it at FF (``build/rfc_top/4_cts_tree.rpt``). These
figures rest on the slices' views and are estimates. The sensor's ``core_clk`` pin joins the leaf of ``alarm_q``, the
flop that captures its alarm.

The trees as built, from ``make clock-report`` at SS (no derates, ``build/checks/clocks/``) and from the sign-off
reports (SS, with derates):

.. list-table::
   :header-rows: 1
   :widths: 20 11 17 9 25 18

   * - Tree
     - Registers
     - Insertion (ps)
     - Skew (ps)
     - Tree cells
     - Sign-off latency, skew, slew (ps)
   * - Slice ``core_clk`` (``slice-route-03``)
     - 7,411
     - 224.6 to 285.2 (SRAM clock pins 267.4 to 289.7)
     - 60.6
     - 698 buffers, 31 clock gates, 243 dummy loads
     - 261, 57, 21.0
   * - Top ``core_clk`` (``top-route-03``)
     - 3,851
     - 347.8 to 382.3
     - 34.5
     - 340 buffers, 242 dummy loads
     - 359, 33, 40.4
   * - Top ``reg_clk``
     - 71
     - 182.9 to 196.0
     - 13.1
     - 10 buffers, 7 dummy loads
     -
   * - Top ``sensor_clk``
     - 15
     - 181.0 to 181.2
     - 0.2
     - 6 buffers, 1 clock gate, 1 dummy load
     -

The clock report drives each clock pin with the SDC's BUFx2. The slice's timing view starts its clock tree path at
the undriven pin (``doc/partition.rst``) and reads 52 to 62 ps less at SS, and in the block the top's tree drives the
pin. The SRAMs' clock pins load the tree through their typical-only views, so their arrivals
are estimates. The top's register count covers the spine only, and the slices' clock pins and the sensor are its
macros.

Each domain has its own reset pin (``core_rst_n``, ``reg_rst_n``, ``sensor_rst_n``), active low and asynchronous at
the pin. ASAP7 has no scan flop with an asynchronous reset, so every flop uses a synchronous reset, and each reset
pin passes a two-flop synchronizer of its own domain. The synchronized core reset then passes one flop per slice
group, which feeds both that slice's ``core_rst_n`` and its stations, so a slice and its stations leave reset on the
same edge. Every ready and acknowledge output is the AND of its flop and the synchronized reset, so no handshake
completes at an edge where the reset acts. Every clock-gate enable is forced open while the reset is asserted, so the
synchronous reset reaches the gated flops.

Reset of one domain
-------------------

A **core reset** restarts everything on ``core_clk``: the slices, the stations, ``admission``, ``csr_file`` and the
core sides of both crossings. Both line-buffer halves become empty, so a partly or fully collected stripe group is
lost, together with the blocks in the forward pipeline, the write queue and the south write stations. None of those
segments is written, except one already on a south output, which may still transfer at the edge where the reset acts.
Reads that were accepted but not yet answered lose their slots and never get a response, so the requester must issue
them again. Their returns may still arrive, and the drain window drops them. The registers return to their reset
values. The other two domains keep running. A register access that has not yet reached the core side waits and is
carried out when the core reset ends, and a temperature code in flight is stored after it. From ECO 1 the reset also
clears ``TEMP_LIMIT`` and ``over_temperature_q``, so an over-temperature hold ends with it.

A **register-port reset** restarts only the ``reg_clk`` side of ``csr_bridge``. Slice traffic, the alarm path and the
registers are untouched, and from ECO 1 so are ``TEMP_LIMIT`` and an over-temperature hold. The access in progress is
abandoned, so a write may or may not have taken effect, and it is never acknowledged. Before the bridge starts the next
access it waits until the core side has dropped its acknowledge of the abandoned one.

A **sensor reset** restarts only the sensor side of the temperature crossing. The alarm path runs on ``core_clk``, so
droop protection carries on, and ``TEMPERATURE`` keeps the last code that crossed completely. From ECO 1
``over_temperature_q`` keeps following that code, so an over-temperature hold lasts until a new code arrives after the
reset. Because a code is stored only when the request rises, and the request and the code change only on sensor clock
edges 20 ns apart, a reset cannot produce a false code.

The port-level rules for each case, including the drain window, are in the interface document.

Modes and port budgets
----------------------

There are two modes. In ``func`` the clocks run at the periods above with ``test_mode`` and ``scan_en`` held at 0.
In ``shift`` every clock runs at 10 ns (100 MHz), ``test_mode`` is 1 and ``scan_en`` is free, so both the shift and
the capture transitions are timed.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 25 25

   * - Ports
     - Mode
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``north*``
     - func
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - ``south*``
     - func
     - ``core_clk``
     - 330 ps
     - 330 ps
   * - ``csr_*``
     - func
     - ``reg_clk``
     - 2.5 ns
     - 2.5 ns
   * - every port
     - shift
     - its domain's clock
     - 3.0 ns
     - 3.0 ns

Minimum delays are 0. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF, at both levels and in
both modes. The timing corner is SS, 0.63 V, 100 C with OCV, and the setup uncertainty is 28 ps (hold 8 ps, checked
at SS and FF). A north input therefore has 937.5 - 470 - 28 = 439.5 ps to reach its station flop and a south input
579.5 ps. The stations sit at the pins, so both are short paths.

Budgets
=======

Read latency
------------

Read latency runs from the edge at which the south station captures a return to the edge at which the north station
launches the response, and it must stay within 15 cycles for an uncontended read in every slice. The plan uses 11.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - south station captures the return
   * - 1
     - slice input flop
   * - 2
     - reorder buffer write
   * - 3
     - slot read (the segment enters the inverse transform)
   * - 4
     - read-data stage
   * - 5 to 9
     - decoder, 5 stages
   * - 10
     - slice output flop
   * - 11
     - north station launches the response

The 4 cycles left are margin for timing closure, for example a sixth decoder stage or a second station on a long
route. The bypass for the oldest slot can only shorten the path. The latencies that the RTL actually meets are kept
in the Fixed latencies table of the interface document, which is what the testbench checks.

Alarm budget
------------

No new block may enter either transform of any slice later than 4 core cycles after the alarm. A block enters the
forward transform when the line buffer issues the read of its pair's first word, and the inverse transform when its
slot is read or bypassed.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 0
     - the sensor launches ``alarm``, 150 ps after this edge
   * - 1
     - ``alarm_q`` captures it next to the sensor
   * - 2
     - every slice's ``hold_q`` captures ``hold``. A pair read or a slot read can still issue at this edge, since it
       was decided on the old ``hold_q``
   * - 3
     - no new entry. The word read at edge 2 reaches the row transform (or the read-data stage)
   * - 4
     - the limit

Counted at the read, the last entry is at edge 2. Counted at the word that reaches the transform logic, it is at edge
3, which leaves one cycle of margin. That is why no other register may be added on this path. The first hop has
937.5 - 150 - 28 = 759.5 ps for a few microns of wire. The second runs from ``alarm_q`` through the OR with
``holdoff_active`` to each slice's ``hold`` pin, about 40 um away near the channel, and uses the partition budget
below like any other slice input.

Over-temperature budget (ECO 1)
-------------------------------

The same bound applies to over-temperature, counted from edge k, at which the code or the ``TEMP_LIMIT`` write that
makes it true is stored. Edge k cannot be seen at the pins, so the interface document gives the counts that place it
from the edges a testbench drives.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - k
     - ``TEMPERATURE`` or ``TEMP_LIMIT`` stores the value that makes over-temperature true
   * - k + 1
     - ``over_temperature_q`` is set
   * - k + 2
     - every slice's ``hold_q`` captures ``hold``. A pair read or a slot read can still issue at this edge
   * - k + 3
     - no new entry
   * - k + 4
     - the limit

``over_temperature_q`` reaches the slices' ``hold`` pins through the same OR as ``alarm_q``, so the last entry is at
k + 2, as for the alarm, with the same cycle of margin. Because that OR is combinational, the ECO must copy the
whole cone of the four slices' ``hold`` pins, not only the register cones. The ECO's sign-off bounds
``bench_over_temperature_stop_cycles`` at 4 (``signoff/rfc_top_eco1.toml``).

Partition port budgets
----------------------

Every slice port is registered at the slice edge, and the spine side of each path takes 60% of the period to start
with. For the slice this gives an input and output delay of 0.6 x 937.5 = 562.5 ps on every port in ``func``,
leaving 375 ps inside the slice, or 347 ps after the 28 ps uncertainty, for the route between the pin and its
boundary flop. The spine's 562.5 ps covers the station's clock-to-output, the skew between the top's tree and the
slice's own tree, and up to about 225 um of wire from a north station to the far end of slice 2 or 3. At the kit's
average signal wire (32 ohm/um, 0.17 fF/um) 225 um of unrepeated wire is about 7.3 kohm and 39 fF, or 140 ps of
Elmore delay, so the split leaves room on both sides. In ``shift`` every slice port gives the spine the tester's
3.0 ns of the 10 ns period, the same budget that the top's own ports take. The budget of each port class and the
slack that each side left in flat timing of the routed block are in ``doc/partition.rst``.

The reset is the one exception. ``core_rst_n`` reaches every control register of the slice and also forces the
ready outputs low directly, so the path from the reset pin through the slice to ``north_wr_ready`` has to fit in one
cycle together with the spine's share. The slice's reset is driven by the spine's own reset flop for that slice
(``core_rst_slice_q``), which is placed at the slice's reset pin, so its side is a clock-to-output and a short wire.
The slice therefore gives ``core_rst_n`` 20% of the period, 187.5 ps, and keeps the rest, and the path through the
slice to a ready output keeps the 187.5 ps that the two spine shares leave. With 60% the first slice placement missed
by 432 ps on this path.

Write queue depth
-----------------

For full rate the credits in circulation must cover a pair's round trip. A pair's two entries are reserved from the
edge it starts until each segment leaves the queue, and the freed entry is seen by the next start check a cycle or
two later. With ``WRITE_LATENCY`` = L_w (see Fixed latencies) that is about L_w + 3 cycles, during which a new pair
starts every 4 cycles. The queue therefore needs at least 2 x ceil((L_w + 3) / 4) entries to run at one block every
2 cycles with the south channel always ready. When the channel takes one beat in two the segments wait a little
longer, which costs one or two entries more. Entries above that minimum let the queue ride out a south stall before
the line buffer is held back. The planned depth and its minimum for the planned L_w are in the Fixed latencies table.

Floorplan
=========

Slice outline
-------------

The first estimate of a slice, kept here as history, is about 5,000 scan flops (``SDFHx1_ASAP7_75t_R`` is
1.35 x 0.27 um, 0.36 um2) and 21,000 other cells at 0.09 um2, plus 15% for the clock tree and repair. Utilization here
counts the SRAMs with the cells over the whole core.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Arithmetic
     - Area (um2)
   * - Scan flops
     - 5,000 x 0.36
     - 1,800
   * - Other cells
     - 21,000 x 0.09
     - 1,890
   * - Clock tree and repair
     - 3,690 x 0.15
     - 554
   * - Standard cells
     -
     - 4,244
   * - Line buffers, ``fakeram_256x64`` (16.72 x 42.0 um)
     - 2 x 702.2
     - 1,404
   * - Reorder buffer, ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 1 x 280.9
     - 281
   * - Cells and SRAMs
     -
     - 5,929
   * - Core at 56%
     - 5,929 / 0.56
     - 10,587

The plan took a core of 98 x 108 um (10,584 um2), 400 rows of 0.27 um with the width rounded to the 0.054 um site.
The first synthesis replaced these figures, and the slice's die area joined its limits at RTL freeze (at most
12,950 um2, ``signoff/rfc_slice.limits.toml``).

The first synthesis gave 32,400 cells with 7,442 flops, well over the estimate: the read tracker's 128 slots and the
16-entry write queue alone hold about 2,900 flops. With scan flops the cells take 5,209 um2 and the SRAMs 1,685 um2,
so 56% needs a core of 12,310 um2. ``flow/slice/floorplan.tcl`` sizes the core from the synthesized netlist at 56%,
with a height of an odd number of 2.7 um half pitches and a 1.35 um margin, so that the die is 22 periods of the
5.4 um power straps high (see Strap pattern). ``flow/top/floorplan.tcl`` then builds the block around four slices.
The outlines as built:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - Slice (``slice-route-03``, ``c113667``)
     - Block (``top-route-03``, ``93950e8``)
   * - Die
     - 108.972 x 118.8 um, 12,946 um2
     - 292.248 x 247.32 um, 72,279 um2, 1.18:1
   * - Core
     - 106.272 x 116.1 um, 1.35 um margin
     - 287.928 x 243.0 um, 2.16 um margin
   * - Spine, channel
     -
     - 69.984 um, 5.4 um
   * - Utilization
     - 55.9% at the floorplan, 56.2% placed (``slice-place-02``), 58.4% routed (5,467 um2 of cells and 1,685 um2 of
       SRAMs)
     - 79.2% routed (2,940 um2 of spine cells and 52,408 um2 of slices and sensor)

The routed figures are those of the sign-off reports (``report.json``).

Inside the slice the two line buffers are stacked on the outer vertical edge, flush with the core boundary, and take
84.0 um of the core's 116.1 um height, centred on it. Both SRAMs have their pins along one long side, so they are
placed mirrored (MY in the slice's frame) with the pins facing the logic. Three SRAMs in one column would need
42 + 42 + 33.6 = 117.6 um, which does not fit. The reorder buffer therefore stands flush with the outer horizontal
edge, about a quarter of the core width (26.6 um) in from the spine edge, also mirrored so that its pins face the
decoder. Rows are cut 2.16 um either side of each SRAM and 1.08 um above and below it. The transform and trial
encoders lie next to the line buffers, the selector, packer and decoder nearer the spine, and the boundary registers
in a band along the spine edge. The slice's 516 pins sit on M4 and M6 along that edge, which holds about 2,160 at half
the tracks (118.8 um x 18.2 pins/um, from the M4 pitch of 0.048 um and the M6 pitch of 0.064 um), so they use about a
quarter of it. The ``hold`` pin sits at the inner end of the edge, nearest the sensor. The pin order and the rest of
the slice's abstract are in ``doc/partition.rst``.

Block outline and spine
-----------------------

Slices stand in mirrored pairs either side of a vertical spine, 0 and 1 above 2 and 3, placed R0, MY, MX and R180.
Every slice then has its pins on the spine-facing edge, its line buffers on the block's outer vertical edge and its
reorder buffer on the block's outer horizontal edge.

Above a slice the top has only M7, which runs vertically, so the top can route horizontally only in the spine and in
the channel between the two slices of a column. Every north and south pin must therefore lie within the spine's
span, and the spine's width is the largest of three needs.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Need
     - Arithmetic
     - Width
   * - North pins
     - 4 x 279 bus pins + 40 ``scan_in`` = 1,156 at 18.2 pins/um (half the M5 tracks at 0.048 um and the M7 tracks
       at 0.064 um, 20.8 + 15.6 per um)
     - 63.4 um
   * - South pins
     - 4 x 211 + 40 ``scan_out`` = 884 at 18.2 pins/um
     - 48.5 um
   * - Signals past the sensor
     - the north buses of slices 2 and 3 (558), the south buses of slices 0 and 1 (422) and 32 scan links, about
       1,010, at 32.1 per um (half of M3, M5 and M7) beside the 25 um body
     - 25 + 31.5 = 56.5 um
   * - Station flops
     - 1,676 at the north end and 1,392 at the south end, at 0.36 um2 and 56%
     - 15.4 and 12.8 um of spine length

The north pins set the width, and we take 70 um, which leaves about 10% for the spine's own M5 straps and for
spreading pins. The flow rounds it to 69.984 um, a whole number of sites and of M5 tracks. Without ``scan_in`` the bus
pins alone need 61.2 um. The channel between the two slices of a column is one 5.4 um pitch of the slices' M6 straps
(see Strap pattern), and its 91 west-edge pins sit 0.059 um apart, alternating between M4 and M6. With the first
slice estimate and the plan's 7.2 um channel the block would have been 266 x 223.2 um. The block as built is in the
table under Slice outline.

The sensor sits at the middle of the spine, between the two pairs, with a 4 um placement halo and an M7 routing
blockage for signals over its body. The signals that pass it run on M3, M5 and M7 beside it, where 45 um of spine
holds about 1,440 at half the tracks, and on M7 over the slices' inner edges. The core clock enters in the channel,
and its tree starts at the middle of the spine and balances to the slices' clock pins with the slices' own insertion
delay.

.. list-table::
   :header-rows: 1
   :widths: 40 34 12 14

   * - Pins
     - Edge
     - Layers
     - Count
   * - ``northK_*``, ``scan_in``
     - north, within the spine's span
     - M5, M7
     - 1,156
   * - ``southK_*``, ``scan_out``
     - south, within the spine's span
     - M5, M7
     - 884
   * - ``csr_*``, clocks, resets, ``test_mode``, ``scan_en``
     - west, in the channel between slices 0 and 2
     - M4, M6
     - 91

Within the spine's span the pins of slices 0 and 2 take the western half and those of slices 1 and 3 the eastern
half, so no bus crosses another.

Power
=====

The slices hold their supply on M1, M2, M5 and M6, and their M6 straps are the slice's supply pins. The top routes
signals on M2 to M7 and carries its grid on M8 and M9 over the whole block, with stacked vias through M7 down to the
slices' M6. The spine has its own M1, M2, M5 and M6 grid under the same M8 straps.

Strap pattern
-------------

M6 and M8 both run horizontally, so every M8 strap must lie over a slice M6 strap of the same net in all four
orientations. MY leaves the vertical pattern alone, but MX turns a strap at y into one at H - y, where H is the
slice's height. Each net's straps must map onto themselves, and the pitch must divide the slices' vertical placement
pitch. The plan's 4.8 um pitch gave way to the kit's 5.4 um once the first synthesis had set the outline. The slice
is 118.8 um high (22 x 5.4), its core 116.1 um (43 x 2.7) with a 1.35 um margin, and the channel is 5.4 um, so the
placement pitch is 124.2 um (23 x 5.4). VDD straps are centred at 2.7 + 5.4n um and VSS straps at 5.4n um from the
slice's bottom edge, 0.288 um wide. Under MX, 118.8 - (2.7 + 5.4n) = 2.7 + 5.4(21 - n), and VSS maps the same way.

Inside the slice the M5 straps run vertically in VDD and VSS pairs every 1.35 um. The kit's usual 5.4 um pitch gave
0.78% of static drop in the first routed slice, against the slice's 0.3%, and most of it lay in the thin M1 and M2
rails between straps. The pairs take about a fifth of M5, which carried 9% of the slice's signal wiring. The SRAMs'
supply pins on M4 join the M5 straps that cross them.

The top's M8 straps, 1.6 um wide, repeat the slices' pattern on a 5.4 um pitch, VDD at 2.7 + 5.4m um and VSS at
5.4m um above the bottom edge of slices 2 and 3, so each lies over a slice strap of its own net. Vertical M7 straps
over the slices, VDD and VSS each every 10.8 um, join the slices' M6 straps to M8 with stacked vias.

In the spine the M5 straps run in VDD and VSS pairs every 5.4 um. Its M6 straps keep the 5.4 um pitch but lie 0.5 um
above the M8 centres, because on the centres a VSS strap would fall on each edge of the channel, and pdngen stops on
a channel that holds only one net. M7 straps on the slices' pattern join them to M8. A direct M6 to M8 connection
made one via stack along the whole overlap of each pair of straps, and its M7 bars closed the spine to vertical M7
wiring every 2.7 um. M9 runs vertically under the bumps, with VDD and VSS straps across the block, each every
10.8 um, and ``VDD_SENSOR`` in the third position of the pattern only over the sensor (two straps). The flow's grids
are ``flow/slice/pdn.tcl`` and ``flow/top/pdn.tcl``, and the straps above are those of the final layouts of
``slice-route-03`` and ``top-route-03``.

Supplies and IR drop
--------------------

The supplies are ``VDD``, ``VSS`` and the sensor's quiet ``VDD_SENSOR``. ``VDD`` and ``VSS`` come from flip-chip bumps
on a 50 um pitch for each rail, 30 per rail in five rows with VDD and VSS alternating every 25 um along a row, and
sign-off feeds them as 16 um pads on the M9 straps under each bump rather than from whole straps. ``VDD_SENSOR`` comes
from its own two bumps over the sensor, through its two M9 straps and three short M8 straps over the sensor's body,
which take the VDD tracks there. The M7 blockage over the sensor applies to signals only, so these straps reach the sensor's
M6 pins through stacked vias.

The static IR limit of 2% per rail is shared between the levels, because their drops add. The mV figures are at the
0.7 V nominal supply.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - Inside a slice
     - Top
   * - ``VDD``, ``VSS``
     - 0.3% (2.1 mV)
     - 1.7% (11.9 mV)
   * - ``VDD_SENSOR``
     - (no slice load)
     - 1.7% (11.9 mV)

The loads are the cells at an estimated 1.6 W/mm2, about 95 mW (136 mA) for the block and 17 mW (24 mA) for a slice,
with the SRAMs at 1.3 mW per 256x64 and 1.6 mW per 128x64 (4.2 mW a slice, 16.8 mW in all) and the sensor's 3 mA (2.1
mW) added to the analysis. A VDD bump then carries about 6 to 7 mA. The sensor's 11.9 mV at 3 mA allows about 4 ohm
from its bumps to its pins. The top's share is the tight one. Fed from single points at the bumps, the top's drop
would be near 2.7%, which is why sign-off uses the 16 um pads.

Test
====

Scan is inserted by the project's own script, because the flow's ``scan_replace`` fails on ASAP7. Each slice has 8
chains on ``scan_in[8K+7:8K]`` and ``scan_out[8K+7:8K]``, and the top has 8 chains of its own flops on bits 32 to 39.
The ports are declared in the RTL, with ``scan_out`` tied to 0 there, and listed as inserted. No chain mixes clock
domains, so the top's chains are six ``core_clk`` chains, one ``reg_clk`` chain and one ``sensor_clk`` chain, and every
chain shifts on its own domain's clock at 100 MHz. No chain ends on a synchronizer's first stage. ``scan_in`` enters on the north edge
and ``scan_out`` leaves on the south edge.

Flops are swapped for their scan twins before global placement and stitched after it, each chain a band of the placed
flops of its clock (``flow/common/scan.tcl``). The slice's chains are stitched again once its tree is built
(``flow/common/scan_restitch.tcl``, called by ``flow/slice/cts.tcl``). Each chain keeps its ports and its length, and
its flops follow each other by clock net (a leaf of the tree or of a gated branch), the nets in the order that their
flops held in the placed chains. Neighbours on one leaf share their clock, so a link between them seldom needs a
hold buffer, and in ``slice-route-03`` the links between clock nets fell from 4,749 to 593 and the slice's hold buffers
from 3,179 to 900 against ``slice-route-02``. The top's chains keep their placement order.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Chains
     - Flops
     - Length
     - Run
   * - Slice, 8 on ``core_clk``
     - 7,411
     - 926 or 927
     - ``slice-route-03``
   * - Top, bits 0 to 31 through the four slices
     - 29,644
     - 926 or 927
     - ``top-route-03``
   * - Top, bits 32 to 37 on ``core_clk``
     - 3,851
     - 641 or 642
     - ``top-route-03``
   * - Top, bit 38 on ``reg_clk``
     - 71
     - 71
     - ``top-route-03``
   * - Top, bit 39 on ``sensor_clk``
     - 15
     - 15
     - ``top-route-03``

The block's 40 chains hold 33,581 flops. ``make scan-sim`` passes on both final netlists of ``top-route-03``, where it
shifts for 1,918 cycles and compares every chain's output.

Every clock gate passes the clock while ``scan_en`` is high, except the sensor's reference gate, which ``test_mode``
closes so that the black box never sees the shift clock. Only the sensor's reference pin is behind that gate. The
sensor-side flops of the temperature crossing run on the free ``sensor_clk`` and form the ``sensor_clk`` chain.

Verification
============

The specification and the bit-exact Python model in ``model/`` come before the RTL. The model writes the test vectors in
``tests/cases/`` and has its own tests. It covers the codec only, not the register map or the alarm, so ECO 1 needs no
change to it. The self-checking top-level testbench is written from this specification and the interface document, not
from the RTL, and prints the figures defined in the interface document. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - sustained writes and reads on all slices, three or more stripe groups of changing data each, with the south
       channel ready always and one beat in two. Gives the throughput figures and the activity for power
   * - latency
     - uncontended reads, and returns timed one cycle after the head's SRAM read
   * - alarm
     - alarm mid-block, pulsing, held long and during reset, with both transforms watched in every slice
   * - backpressure
     - random ready on every valid/ready channel, including ready falling while a south beat is on the port
   * - stall
     - a south write stall longer than the queue can absorb
   * - reset_core, reset_reg, reset_sensor
     - each reset alone in mid-traffic, with a transfer offered in every cycle around it
   * - csr
     - every register, access types and reset values, counters cleared while counting
   * - framing
     - stripes of 512 samples and narrower, misplaced ``first`` and ``last``, address errors, a reset mid-stripe
   * - decode
     - reads of every format, edge values and random payloads
   * - scan
     - with ``test_mode`` and ``scan_en`` high, every gate is open and the sensor's reference clock stays still
   * - over_temperature (ECO 1)
     - ``TEMP_LIMIT``'s bits and reset value, the enable set and cleared while hot, codes and thresholds at 0 and
       0x3FF, crossings both ways, ``HOLDOFF`` 0 and non-zero, the alarm inside an over-temperature hold and the
       reverse, each reset alone during a hold with an access right after it, and a ``TEMPERATURE`` read whose data
       is taken one edge after a store. Gives ``over_temperature_stop_cycles`` for both triggers, a code and a
       ``TEMP_LIMIT`` write

The sign-off allows twelve runs, so ECO 1's testbench takes a list of tests in one run and runs ``reset_reg`` and
``reset_sensor`` as ``+test=reset_reg,reset_sensor``, applying every reset and repeating the bring-up between them.
Every released run is kept, and the ``csr`` run no longer counts 0x0010 as unmapped.

Besides ``signoff``, the project's scripts check slice utilization and channel widths, the SLVT share (at most 35%
of cells), the scan chains by shift simulation, flat timing across both levels, and a four-state reset simulation in
which no control output is unknown after reset.
