Top route 03: the top rebuilt on the slice's new views, flat timing clean
=======================================================================

The top of ``top-route-02`` was built on slice views without the slice's wires (``slice-route-03``), and flat timing
across both levels missed hold into slice 1 by 15.9 ps at FF and setup at the input ports by 72.7 ps at SS. This run
rebuilds the top on the routed slice of ``slice-route-03`` and its new views, from placement (the SS view feeds
placement) through the tree, routing, both ECO stages, fill and GDS, with the flow of commit ``5c3120d``. The top's
RTL, floorplan and grid are unchanged (synthesis gave the same 15,307 cells).

Changes to the top's timing
---------------------------

- The top's SDCs give the slice cell an early data derate of 0.85, because a view holds only its latest clock to
  output (``slice-route-03``). The slices' outputs cost the spine more hold buffers (below).
- Flat timing (``make flat-timing``) takes its port references from a session of the top alone, as the top's
  sign-off does (``scripts/port_reference.tcl``), and the top's SDCs use that register when it is given. Each session
  prints the reference. On this run's databases at SS it is
  ``g_station[1].u_north_wr.g_skid.u_skid.spare_data[68]$_DFFE_PP_/CLK`` for ``core_clk``, with a mean arrival of
  425.8 ps in the top's session, where the flat mean of all registers, the slices' included, is 449.7 ps (249.7
  against 265.1 ps at FF).

The tree of the rebuilt top taps the slices' branches straight from the clock pin's net, since the views now ask an
insertion of 198 ps at SS (146 ps before). The slices' registers then arrive 2.9 to 9.1 ps after the spine's mean at
SS and 6.8 to 13.0 ps after it at FF (``4_cts_tree.rpt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 234 s
     -
   * - Tree and repair
     - 112 s
     - 1,421 hold buffers; setup +4.4 ps, hold +6.0 ps (placement parasitics)
   * - Global and detailed route
     - 2,290 s
     - 572 hold buffers; detailed route 511, 15, 1, 1, then 0 markers
   * - Marker ECO
     - 1,255 s
     - no marker to repair; one detailed route pass
   * - Timing ECO
     - 1,475 s
     - 39 hold buffers; setup +14.3 ps, hold +6.0 ps on the extracted parasitics before it

The routed top has 2,032 hold buffers against 1,299 in ``top-route-02``: 856 serve D pins of the spine (most of them
behind slice outputs, where the 0.85 derate leaves 27 ps of hold at FF flat, against the 6 ps asked), 1,089 serve
the slices' inputs and other logic, 86 SI pins.

First sign-off
--------------

``signoff run signoff/rfc_top.toml -j 10 --record`` (40 minutes, DRC most of it):

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 5 pins over; worst clock_slices_east/A 0.4073 ns (at most 0.32), clock_root/A 0.3887 ns
   PASS  slack        33 of 33 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL rfc_top (not signed off): 28 passed; failed: electrical

The five pins at SS are the clock pin's own net (``core_clk``, ``clock_root/A``, ``clock_slices_west/A``,
``clock_slices_east/A``) and ``input630/A``, the input buffer of ``sensor_rst_n``. The new taps hung both slice
drivers on the port's net, the east one 70 um from the port, and the external driver (a BUFx2 in the SDC) could not
drive that wire. The flow's timing ECO had reported the four clock pins after its repair, since ``repair_design``
leaves a port's own net alone. ``sensor_rst_n`` read under 272 ps in the parasitics before the ECO and 333 ps after.

Apart from the slew, the figures of this run were setup +8.7 ps (func SS), hold +6.0 ps (FF, both modes), DRC 0, LVS
pass, power 138.4 mW, and static drop VDD 1.43%, VSS 1.59%, VDD_SENSOR 0.83%. The sensor's 2.1 mW now come only from
its Liberty leakage on ``VDD_SENSOR`` (``power/instances.tsv``), and its rail's drop halved from 1.65%, as the
locked limits expected once ``power.macro_mw`` was removed.

Flat timing on this run
-----------------------

``make flat-timing`` on both levels' sign-off netlists and SPEF:

.. code-block:: text

   Mode   Corner  Setup slack  Setup TNS  Hold slack  Hold TNS  Unconstrained  Unannotated  Partial
   func   ss              9.0        0.0         9.4       0.0              0            0        0
   func   ff            174.0        0.0         6.0       0.0              0            0        0
   shift  ss           2178.3        0.0         9.4       0.0              0            0        0
   shift  ff           2558.7        0.0         6.0       0.0              0            0        0

Hold into slice 1, the miss of ``top-route-02``, is now +18.5 ps at FF. The ten worst paths across the slices' pins:

- Setup into the slices (SS): an SI pin of slice 2's chain entry (+14.3 ps), then the tag bits of slice 3's read
  tracker from the south return station (+16.4 to +24.9 ps). They are limited by the spine's wire to the slice's pin
  and, in the read tracker, by the tag decode into 128 slots.
- Hold into the slices (FF): slice 1's south return data and north write skid buffer (+18.5 to +22.1 ps), where the
  spine's station flop and the slice's input register are one short wire apart and the slice's clock comes 13 ps
  after the spine's.
- Setup out of the slices (SS): +133 ps and more; hold out of the slices (FF): +27.0 ps and more, the margin of the
  0.85 derate.
- The worst hold anywhere (+5.95 ps at FF) lies inside the spine, on the south return station's data from its port.

Port buffer ECO and second sign-off
-----------------------------------

``timing_eco.tcl`` now puts a buffer at each input port whose own net reads over 70% of the 320 ps slew limit,
before its usual repairs: a BUFx12, the tree's buffer, at a clock port, so that every sink moves behind it alike, and
a BUFx4 at a data port. The margin is wide because ``sensor_rst_n`` read under 272 ps in the stage's parasitics and
333 ps at sign-off. The stage was run again from ``5_eco.odb`` (commit ``93950e8``, ``make top-final``): 39 port
buffers (``core_clk``, ``scan_en``, ``reg_rst_n``, ``sensor_rst_n``, 35 data ports), 22 hold buffers, 222 cells new,
resized or moved, 379 nets routed again, 0 markers. With a clean edge at the root, the whole tree arrives earlier
(the spine's mean at SS 358.6 ps in the top's own session, against 425.8 ps), and the balance between spine and
slices is unchanged.

``signoff run signoff/rfc_top.toml -j 14 --record`` (41 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-02
     - first sign-off
     - second sign-off
   * - Setup slack, func SS (ps)
     - +6.1
     - +8.7
     - +5.8
   * - Hold slack, FF, func and shift (ps)
     - +5.6
     - +6.0
     - +3.8
   * - Slew violations
     - 0
     - 5 pins (to 407 ps)
     - 0
   * - Clock latency, skew, slew at SS
     - 403 ps, 52 ps, -
     - 426 ps, 33 ps, 42.7 ps
     - 359 ps, 33 ps, 40.4 ps
   * - Static drop VDD, VSS, VDD_SENSOR
     - 1.43%, 1.59%, 1.65%
     - 1.43%, 1.59%, 0.83%
     - 1.43%, 1.59%, 0.83%
   * - Power on the workload
     - 140.3 mW
     - 138.4 mW
     - 138.4 mW
   * - Spine cells, area
     - 2,876 um2
     - 20,695 placed, 2,927 um2
     - 20,838 placed, 2,940 um2

Flat timing on the final databases (``make flat-timing``, both levels' sign-off netlists and SPEF):

.. code-block:: text

   Mode   Corner  Setup slack  Setup TNS  Hold slack  Hold TNS  Unconstrained  Unannotated  Partial
   func   ss              6.0        0.0        17.0       0.0              0            0        0
   func   ff            139.1        0.0         3.8       0.0              0            0        0
   shift  ss           2177.2        0.0        17.0       0.0              0            0        0
   shift  ff           2557.9        0.0         3.8       0.0              0            0        0

The worst setup (+6.0 ps) and hold (+3.8 ps at FF) paths lie inside the spine, on its north read and south return
stations' port paths, and equal the top's own sign-off. Across the slices' pins, the worst setup into a slice is
+20.0 ps (slice 2's chain entry from its scan port), the worst hold into a slice +23.5 ps (slice 1's south write skid
buffer, an SI pin), the worst setup out of a slice +135 ps and the worst hold out of a slice +38.3 ps. The
``flat-timing`` rows of ``signoff/pending`` were removed, and the file with them.

Other own checks on the final databases: ``make scan-sim`` passes at both levels (slice 8 chains of 926 to 927 flops;
top 40 chains, 33,581 flops, 1,918 shift cycles), and ``make clock-report`` gives the top's ``core_clk`` 347.8 to
382.3 ps at SS over its 3,851 registers (34.5 ps skew) and the slice's 224.6 to 285.2 ps (60.6 ps skew).

Sensor interface
----------------

``scripts/sensor_excerpt.py`` gathers, from this sign-off's reports, the checks at each sensor pin in func and shift
at SS and FF, and writes ``top-route-03-sensor.txt`` (a generated file). In func, ``ref_clk`` has its 20 ns clock
through the gate, which ``test_mode`` = 0 opens, and meets its period. The alarm's hold into the spine is +158 ps at
SS. The temperature code's setup is +17.8 ns. The request, acknowledge and held-code paths of the handshake meet
their 938 ps maximum delays (+0.78 ns and more at SS). In shift, ``test_mode`` = 1 closes the gate, and no clock
reaches ``ref_clk``. The script exits 1, because the reports leave ten items unshown: the sign-off's pulse-width
check reads a required width of 0 at ``ref_clk`` where the view asks 8 ns (the pulse is 9.995 ns), no report names
a slew limit at ``ref_clk`` (35 ps at SS), and the alarm's setup and the code bits' hold appear only as their
capturing registers' worst paths, which start elsewhere.
