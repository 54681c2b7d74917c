=============
Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it, and the table keeps each
finding with its fix. Rows R1 to R16 come from the first review and S1 to S4 from a second pass over the revised
plan. The status column says what has been run and on which commit. Bench runs are those of ``signoff run --only
bench`` on commit ``918292b`` (17 of 17 runs pass at the top); layout rows cite the runs recorded in ``runs/``.

Rows E1 to E4 come from the review of ECO 1, the over-temperature hold. Their bench runs are those of ``signoff run
signoff/rfc_top_eco1.toml --only lock,design,bench`` on ``3e4e7db`` with ``eco/rtl.patch`` and ``eco/tb.patch``
applied by ``make eco-sources``, where all 12 runs pass and the ``over_temperature`` run gives
``over_temperature_stop_cycles`` 2. The same testbench fails its ``over_temperature`` run on the release 1.1 RTL
(491 errors, the first being ``TEMP_LIMIT`` reading 0 after a write of 0xFFFF_FFFF). The ECO's mutants check
(``--only lock,design,bench,mutants``, same tree) catches 29 of 30 drawn mutants and 20 of 20 in control logic, and
its one survivor is ``coefficient_valid``'s reset in ``forward_transform``, as in the release. None of its draws fell
in ``TEMP_LIMIT`` or ``over_temperature_q``, so 13 hand-made faults there and in ``admission`` were simulated on
scratch copies of the RTL, and every one fails the ``over_temperature`` run. The ECO's layout rows cite
``runs/eco1-01.rst``: on the release-03 build, ``signoff run signoff/rfc_top_eco1.toml --record`` gives
``SIGNOFF PASS`` with ``equiv``, ``bench``, ``gatesim`` and ``goals`` passing.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The reference codes each 4x2 half in 32 bits with its own mode and start plane, so two halves fill the
       segment and the 3-bit format field makes it 67 bits.
     - high
     - The halves share one mode and start plane, which leaves 60 payload bits. The specification states the
       departure.
     - model tests, decode, workload (fallback segments decoded back to the model's samples)
     - passes: bench on ``918292b`` (model tests pass; decode and workload check every fallback segment against the model)
   * - R2
     - The kit's model of ``fakeram_256x64`` ORs each write into the old word and drives X when idle, so from the
       third stripe group every block read from the line buffer is wrong.
     - high
     - Own models of both SRAMs, in which a write replaces the word and the output holds between reads.
     - workload (three or more groups of changing data in each slice)
     - passes: bench on ``918292b`` (workload, three or more groups in every slice)
   * - R3
     - About five blocks sit between the line-buffer read and the write queue. When ``south_wr_ready`` falls they
       still arrive and a short queue drops them, while reading only when ready is high halves the rate on a
       channel that takes one beat in two.
     - high
     - Credits. A pair starts only when the queue has an entry for every block in flight, and the queue covers the
       pipeline and the ready loop.
     - stall, workload (one beat in two, 2 cycles per block)
     - passes: bench on ``918292b`` (stall; workload at one beat in two gives 2.000 cycles per block)
   * - R4
     - With ready registered at the station and at the slice edge, three beats arrive after a receiver reports full,
       into a two-entry skid buffer.
     - medium
     - Every receiver keeps room for its whole ready loop, one ``skid_buffer`` per registered stage, or uses
       credits.
     - backpressure (scoreboard finds any lost or duplicated beat)
     - passes: bench on ``918292b`` (backpressure)
   * - R5
     - Slot 4 is read from the SRAM at edge 10 and slot 5, now the oldest, bypasses in the same cycle, so two
       segments reach the decoder at edge 11, or slot 5 overtakes slot 4.
     - medium
     - The bypass takes the cycle's single read turn and lands in the read-data stage.
     - latency (returns one cycle after the head's SRAM read), assertion of at most one decoder entry a cycle, order
       check in every run
     - passes: bench on ``918292b`` (latency; the RTL assertion ``one_entry_per_cycle`` held in every run)
   * - R6
     - A core reset with reads outstanding clears the tracker. The first new read takes slot 0, and the controller's
       late return for the old slot 0 is delivered as its data.
     - high
     - An outstanding bit per slot, stray returns dropped and counted, and ``north_rd_ready`` held low for a drain
       window longer than the controller's read latency, which the interface document bounds.
     - reset_core (south model still returning old reads, a read offered in the first cycle after)
     - passes: bench on ``918292b`` (reset_core)
   * - R7
     - A core reset after beat 100 of a stripe, with the requester resuming at column 37, makes every later group
       straddle two stripes, and the width register returns to its default.
     - high
     - ``first`` and ``last`` on the write port set the framing and the width. Beats before the next ``first`` are
       dropped and counted.
     - reset_core (reset mid-stripe, requester resumes mid-row), framing (512 samples and narrower)
     - passes: bench on ``918292b`` (reset_core, framing)
   * - R8
     - A station's ready stays high through the edge at which the synchronous reset acts, so a handshake completes
       and is wiped. Flops behind a clock gate never see the reset and stay unknown at power-up.
     - medium
     - Ready and acknowledge outputs are ANDed with the synchronized reset, every gate enable opens in reset, and a
       slice and its stations leave reset on the same edge.
     - four-state reset simulation, reset_core, reset_reg, reset_sensor (a transfer offered in every cycle around
       each reset)
     - passes: bench on ``918292b`` (transfers offered around every reset); four-state reset check passes (``make reset-xcheck``)
   * - R9
     - In ``shift`` every clock runs at 10 ns, so the sensor's reference pin sees 100 MHz against a Liberty written
       for 50 MHz.
     - medium
     - A clock gate closed by ``test_mode`` in front of the reference pin (see S3).
     - signoff timing in ``shift`` (pulse width and the sensor's pins), scan
     - passes: scan run on ``918292b``; in the routed top's sign-off reports of ``shift`` no clock reaches
       ``ref_clk`` (``top-route-03``, ``scripts/sensor_excerpt.py``). In ``func`` the top's SDC states the view's
       8 ns minimum pulse at ``ref_clk``, which OpenSTA otherwise took as 0, and the sign-off's pulse-width report
       of release-02 gives 9.995 ns against 8 ns, slack +1.995 ns (``runs/release-02-sensor.txt``).
   * - R10
     - With a station near each slice, ``hold`` reaches the slice at edge 3 and a read issued then enters the
       transform at edge 4, so one more register breaks the bound.
     - medium
     - Entry is the read of a pair's first word or a slot read. ``alarm_q`` next to the sensor feeds each slice's
       ``hold_q`` with no register between, so the last entry is at edge 2.
     - alarm (both transforms in every slice, alarm mid-block, pulsing, held long and during reset)
     - passes: bench on ``918292b`` (alarm: ``alarm_stop_cycles`` 2)
   * - R11
     - Three SRAMs stacked in one column need 42 + 42 + 33.6 = 117.6 um of a 97 um slice, and their pins can't be
       turned.
     - high
     - Line buffers stacked on the outer vertical edge (84 um), reorder buffer on the outer horizontal edge, slices
       placed R0, MY, MX and R180.
     - floorplan check (macro sites, orientation, halos), first placement
     - passes: floorplan check and placement of the slice (``slice-place-02``)
   * - R12
     - M6 and M8 both run horizontally. With slices 107 um apart and M6 straps on a 4.32 um pitch, the top's M8
       straps miss slice 2's M6 straps.
     - medium
     - The slice's M6 pattern is symmetric under MX and its 5.4 um pitch divides the slices' vertical placement pitch
       (the slice height plus a 5.4 um channel).
       Stacked vias through M7 join M8 to M6.
     - signoff grid and macros at the top, signoff ir
     - passes: sign-off grid, macros and ir of the routed top (``top-route-03``)
   * - R13
     - Above a slice the top has only vertical M7, so a north pin at x = 40 um above slice 0 cannot reach the spine.
     - medium
     - Every north and south pin within the spine's span, west pins in the channel, spine width from the pin count.
     - floorplan check (pin sides and spans), global-route overflow in the first placement of the top
     - passes: floorplan check; global route with no overflow (``top-congestion-01``); detailed route with no marker
       after the marker ECO (``top-route-02``)
   * - R14
     - At about 1.6 W/mm2 with 50 um bumps fed as single points, the top's drop is near 2.7%, over its share.
     - medium
     - Sign-off feeds 16 um pads on M9 under each bump, and the limit is split 0.3% in the slice and 1.7% at the
       top.
     - signoff ir at both levels from the bump map
     - passes: slice 0.241% against 0.3% (``slice-route-03``); top VDD 1.43%, VSS 1.59%, VDD_SENSOR 0.83% against
       1.7% (``top-route-03``, the sensor's power from its Liberty leakage only)
   * - R15
     - At 0.13 um2 a cell the first outline ignored full scan. Scan flops at 0.36 um2 push the slice core to about
       10,600 um2, not 9,000.
     - medium
     - Outline re-estimated at 98 x 108 um for the slice until the first synthesis replaces it.
     - cell and area count of the first synthesis, utilization check
     - done: first synthesis gave 32,400 cells and a 106.3 x 116.1 um slice core at 55.9% (``slice-size``, ``slice-place-02``)
   * - R16
     - The first read-latency plan used all 15 cycles and left nothing for timing closure.
     - low
     - Decoder in at most 5 stages, which leaves 4 cycles of the budget.
     - latency (``read_latency_cycles`` in every slice)
     - passes: bench on ``918292b`` (latency: 10 cycles)
   * - S1
     - A pair that starts when the queue has one free entry per block in flight brings two blocks with no entry.
       Under a long south stall they reach a full queue and are lost.
     - high
     - A pair starts only when free entries >= blocks in flight + 2.
     - stall (a south write stall longer than the queue can absorb, no segment lost)
     - passes: bench on ``918292b`` (stall)
   * - S2
     - If the south station's output advances on a registered copy of the ready pin, a beat is lost or sent twice
       when the controller lowers ready while the beat is on the port.
     - high
     - A beat transfers only at an edge where valid and ready are both high. The station's output register uses the
       ready pin directly (``skid_buffer``), and ready is registered only towards the slice.
     - backpressure (south model lowers ready while a beat is on the port, no lost request or segment)
     - passes: bench on ``918292b`` (backpressure)
   * - S3
     - If the sensor's reference gate followed the rule that every gate opens while ``scan_en`` is high, the sensor
       would see the 100 MHz shift clock after all.
     - medium
     - Its own gate instance with the test enable tied low and the enable ``~test_mode`` only, exempt from the
       ``scan_en`` and reset rules.
     - scan (``test_mode`` and ``scan_en`` high, ``ref_clk`` stays still), signoff timing in ``shift``
     - passes: bench on ``918292b`` (scan); sign-off timing in ``shift`` shows ``ref_clk`` without a clock
       (``top-route-03``)
   * - S4
     - A temperature crossing qualified by a toggle flips the toggle when the sensor domain is reset after an odd
       number of samples, so the core side stores a false code.
     - medium
     - A four-phase request and acknowledge, both reset low. The core side stores the code only when its
       synchronized request rises.
     - reset_sensor (after odd and even sample counts, ``TEMPERATURE`` keeps the last real code)
     - passes: bench on ``918292b`` (reset_sensor)
   * - E1
     - An enable in ``TEMP_LIMIT[31]`` could never be set, because the released bridge keeps no flop for
       ``csr_wdata[31:16]``.
     - high
     - The enable is bit 15. Bits [31:16] stay unread.
     - over_temperature (write, read back and enable through ``TEMP_LIMIT[15]``, a write of bit 31 that enables
       nothing); scan shift simulation through every chain of the ECO netlist
     - passes: ECO bench on ``3e4e7db`` (over_temperature); scan shift simulation of the ECO's final netlist, 40
       chains and 33,593 flops (``runs/eco1-01.rst``)
   * - E2
     - The new term of ``hold`` is combinational to the four slices' ``hold`` pins, so an ECO that copies only the
       register cones leaves the old gate in place. With ``HOLDOFF`` = 0 and a code over an enabled threshold,
       ``hold`` would never rise.
     - high
     - The ECO copies the cone of the four slices' ``hold`` pins too.
     - the ECO's equivalence check (macro inputs); over_temperature (stop figure with ``HOLDOFF`` = 0 and non-zero)
     - passes: ECO bench on ``3e4e7db`` (``over_temperature_stop_cycles`` 2). On an RTL copy whose ``hold`` omits
       ``over_temperature_q`` the run fails with 488 errors (write blocks entering from edge k + 7 with
       ``HOLDOFF`` = 0). The ECO's ``equiv`` passes on the final netlist, macro inputs included (``runs/eco1-01.rst``);
       a first ECO whose patch missed a register-port decode failed it on 14 registers
   * - E3
     - Only cells and routing were bounded, and the testbench cannot see edge k, at which the code or the
       ``TEMP_LIMIT`` write is stored inside the design.
     - medium
     - The interface document gives fixed edge counts from the edges the testbench drives to edge k, and the ECO's
       sign-off bounds ``bench_over_temperature_stop_cycles`` at 4.
     - over_temperature (the figure under its goal, on RTL and on the ECO netlist in gatesim)
     - passes on RTL: 2 against 4, ECO bench on ``3e4e7db``, with edge k for both triggers matching the design's
       store edges in a probe run; the ECO's sign-off runs it on the synthesis and the final netlist (gatesim) and
       judges the figure under its goal (``runs/eco1-01.rst``)
   * - E4
     - A ``TEMPERATURE`` read whose data is taken one edge after a new code is stored (threshold 0x200 enabled,
       last code 0x1FF, code 0x200 stored at edge k, data taken at k + 1) returns code 0x200 with bit 30 still 0.
     - low
     - The interface document states the case under Where requests meet.
     - interface row; over_temperature (a read whose data is taken at k + 1)
     - passes: ECO bench on ``3e4e7db`` (reads at k + 1 return 0x8000_0200 and 0x8000_03FF)
