========================
Thermal and droop sensor
========================

The thermal and droop sensor (``thermal_droop_sensor``, instance ``u_sensor``) is a black box that the project has
only as a datasheet. It watches the supply for droop and launches ``alarm`` from ``core_clk``, which stops new work
in every slice, and it measures temperature as a 10-bit code, ``temp_code``, which changes on its 50 MHz reference
clock ``ref_clk`` and crosses to ``core_clk`` for the ``TEMPERATURE`` register. It runs from its own quiet supply,
``VDD_SENSOR``, and shares the block's ``VSS``. The project writes all of its views, so every figure in them is
either a datasheet figure typed in or the project's own choice. The block's side of the sensor (the alarm path, the
crossing and the reference clock gate) is described in ``specification.rst``.

Views
=====

The LEF and the Liberty date from commit ``c231521`` and the model from ``918292b``, and none has changed since.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - File
     - Content
   * - LEF
     - ``views/thermal_droop_sensor.lef``
     - ``CLASS BLOCK``, 25 x 25 um. The 13 signal pins sit on M4 at the west edge, 0.96 um apart, from
       ``core_clk`` at y = 19.2 um down to ``temp_code[9]`` at 7.68 um. ``VDD_SENSOR`` has five and ``VSS`` four
       horizontal M6 straps, 0.544 um wide on a 5.4 um pitch. Obstructions cover M1 to M6, apart from the pin
       access on M4 and M5 and the straps on M6
   * - Liberty
     - ``views/thermal_droop_sensor_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - one cell with the arcs and limits below, 1 fF on each clock pin, 46.08 fF maximum load on each output,
       ``dont_touch`` and ``dont_use``. No pin has a setup or hold constraint, since the sensor captures nothing
       from the block
   * - Model
     - ``views/thermal_droop_sensor.sv``
     - registers ``alarm`` on ``core_clk`` and ``temp_code`` on ``ref_clk`` with the SS delays, taking their values
       from the testbench's ``sensor_stimulus_pkg``

The datasheet figures are stated in ``specification.rst`` (Spine, Sensor), and the views rest on them as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Datasheet figure
     - Where the views use it
   * - Body 25 x 25 um, obstructing M1 to M6
     - LEF size and obstructions
   * - 4 um cell keep-out, no signal across the body below M8
     - not in the views, but in the top's floorplan and grid (below)
   * - Ports ``core_clk``, ``ref_clk``, ``alarm``, ``temp_code[9:0]``, with ``VDD_SENSOR`` and ``VSS`` on M6 straps
       inside the body
     - LEF, Liberty and model
   * - ``alarm`` 150 ps after ``core_clk`` rises, at SS
     - first entry of the SS arc, and the model's delay
   * - ``temp_code`` 2.0 ns after ``ref_clk`` rises, at SS
     - first entry of the SS arc, and the model's delay
   * - ``ref_clk`` at 50 MHz
     - minimum period at every corner
   * - 3 mA from ``VDD_SENSOR``
     - leakage at each corner's voltage, the only power in the views

The TT and FF delays, the 8 ns minimum pulse width, the growth of the delays with slew and load, the output
transitions, the pin capacitances, and the LEF's pin and strap positions appear in the views alone. The
specification does not state them and no record gives their source. The strap pitch matches the top's 5.4 um M8
pitch. ``scripts/check_sensor_views.py``, run by ``make test``, holds the views to the datasheet figures: LEF class,
size, obstructed layers, pins and their directions, supply pins on M6 only, the Liberty's time unit, pins, supply
pins, minimum period and leakage, the SS delays of both arcs, and the model's ports. It does not check the TT and FF
delays, the pulse width, the table slopes or any position. The sign-off of top-route-03 found the Liberty and the
model to agree with the LEF, and the LEF with the one the layout was made with.

Timing in the Liberty
=====================

Each range runs from the smallest input slew and load of the tables (5 ps, 0.72 fF) to the largest (320 ps,
46.08 fF). The output transition is 12.0 to 111.8 ps rising and 11.0 to 97.2 ps falling at every corner.

=======================================  ===================  ===================  ===================
Arc or limit                             SS (0.63 V, 100 C)   TT (0.7 V, 25 C)     FF (0.77 V, 0 C)
=======================================  ===================  ===================  ===================
``core_clk`` rise to ``alarm``           150.0 to 229.8 ps    110.0 to 189.8 ps    85.0 to 164.8 ps
``ref_clk`` rise to ``temp_code``        2000.0 to 2079.8 ps  1500.0 to 1579.8 ps  1200.0 to 1279.8 ps
``ref_clk`` minimum period               20.0 ns              20.0 ns              20.0 ns
``ref_clk`` minimum pulse, high and low  8.0 ns               8.0 ns               8.0 ns
Leakage from ``VDD_SENSOR``              1.89 mW              2.10 mW              2.31 mW
=======================================  ===================  ===================  ===================

In the block, ``alarm_q`` captures ``alarm`` on ``core_clk`` next to the sensor, and the sensor's ``core_clk`` pin
joins the clock leaf of that flop. The sensor-side flops of the crossing (``sample_q``) capture ``temp_code`` on the
free-running ``sensor_clk``, one reference period after its launch.

Placement, keep-out and blockages
=================================

From the final DEF of top-route-03 (commit ``93950e8``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - In the block
   * - Placement
     - ``u_sensor`` at (133.488, 111.192) um, R0, in the middle of the spine between the slice pairs. Its pins face
       west at x = 133.488 um. Its origin lies on the M4 pitch, moved with the M4 tracks onto the slices' pins
   * - Cell keep-out
     - a placement blockage 4 um around the body, (129.488, 107.192) to (162.488, 140.192), with the rows cut by the
       same halo (``flow/top/floorplan.tcl``). ``flow/top/place.tcl`` stops if a cell lands in it
   * - M1 to M6
     - the LEF's obstructions
   * - M7
     - a routing blockage over the body (``flow/top/pdn.tcl``), apart from two lanes with 0.08 um clearance for the
       sensor's own M7 straps, ``VDD_SENSOR`` at x = 136.613 um and ``VSS`` at x = 142.863 um
   * - M8 and M9
     - supply straps only, since the block routes no signal above M7

Signals that pass the sensor run beside it in the spine on M3, M5 and M7.

Quiet supply
============

``VDD_SENSOR`` reaches the sensor's M6 strap pins through its own M7 strap and three M8 straps (y = 112.884,
123.684 and 134.484 um), which lie over every other strap pin and end at two M9 straps (x = 141.660 and
152.460 um). Those M9 straps run the block's full height and are the block's ``VDD_SENSOR`` pins. The sensor's
``VSS`` pins reach the block's ``VSS`` M9 straps the same way, through two M8 straps of the sensor grid
(y = 115.584 and 126.384 um). For the IR analysis the sign-off feeds ``VDD_SENSOR`` from two bumps over the lower
and upper halves of the sensor, at (145.988, 117.442) and (145.988, 129.942) um, through 32 points on the two M9
straps. With the sensor's current the sign-off of top-route-03 finds a static drop of 0.83% (5.78 mV) at the sensor,
against the 1.7% allowed. The bump positions are a model, and pads at them would overlap their neighbours
(``integration.rst``, Supplies).

How it was checked
==================

``scripts/sensor_excerpt.py`` collects the checks at every sensor pin from the reports of the sign-off of
release-02 (``signoff run --record`` on commit ``1393301``) in ``func`` and ``shift`` at SS and FF, and writes
``runs/release-02-sensor.txt`` (the earlier ``runs/top-route-03-sensor.txt`` came from commit ``93950e8``, before
the SDC stated the pulse width). "Not shown" marks an item that no report gives for the pin itself.

=====================================  ==============  ==============  ==============  ==============
Item                                   func SS         func FF         shift SS        shift FF
=====================================  ==============  ==============  ==============  ==============
Reference gate                         open            open            closed          closed
``ref_clk`` period                     met, slack 0    met, slack 0    no clock        no clock
``ref_clk`` pulse width                met, +1.995 ns  met, +1.995 ns  no clock        no clock
``ref_clk`` slew, rise / fall          35.2 / 26.0 ps  15.0 / 12.8 ps  35.2 / 26.0 ps  15.0 / 12.8 ps
``alarm`` setup into ``alarm_q``       not shown       not shown       not shown       not shown
``alarm`` hold into ``alarm_q``        +158 ps         not shown       +158 ps         not shown
``temp_code`` setup into ``sample_q``  +17.788 ns      +18.670 ns      not timed       not timed
``temp_code`` hold                     not shown       not shown       not timed       not timed
Crossing, worst of three paths         +0.780 ns       +0.858 ns       +2.842 ns       +2.921 ns
Slew and capacitance violators         none            none            none            none
=====================================  ==============  ==============  ==============  ==============

The crossing rows are the request, the acknowledge and the held code of the four-phase handshake inside
``u_sensor_interface``, bounded by a maximum delay of 938 ps in ``func`` and 3.0 ns in ``shift``. The sensor's
views have no pin on these paths.

In ``func``, ``test_mode`` = 0 opens ``u_sensor_clock_gate``, and the reference clock, restarted on the gate's
output as ``sensor_ref_clk``, meets the sensor's minimum period exactly and its pulse width with 1.995 ns to spare
(both below). In ``shift``, ``test_mode`` = 1 closes the gate, no clock reaches ``ref_clk``, and the temperature
code is not timed.

The excerpt shows 64 items and leaves 8 unshown, so the script exits 1. They are of three kinds, listed below.

- No report names a slew limit at ``ref_clk``. The Liberty sets none on the pin, so the library default of 320 ps
  applies.
- The alarm's setup appears only as the worst setup of ``alarm_q``, which starts at ``core_rst_spine_q`` (+0.648 ns
  in ``func`` and +9.710 ns in ``shift`` at SS), so the alarm's own slack is at least that. At FF no record
  starts at the pin at all.
- The code's hold appears only as its endpoints' worst hold, whose paths start at ``sample_q`` itself, so the
  code's own hold slack is at least +0.111 ns at SS and +0.049 ns at FF.

The excerpt leaves out TT, which the sign-off also timed. The bench of the same sign-off runs the model in every
test. Its alarm run measures 2 cycles from the alarm to the last new work against the specification's 4, its
``reset_sensor`` run checks that ``TEMPERATURE`` keeps the last real code, and its scan run checks that ``ref_clk``
stays still.

Reference clock period
======================

The sign-off's ``min_period`` item reads a slack of exactly 0 at ``ref_clk`` at every corner of ``func``. From the
top's ``report.json`` of release-02 (the ``--release`` run, and the ``--record`` run alike) and the same run's
``min_period.rpt`` at SS:

.. code-block:: text

   "name": "min_period/func/SS", "status": "pass", "text": "0 ns (at least 0), u_sensor/ref_clk"
   "name": "min_period/func/TT", "status": "pass", "text": "0 ns (at least 0), u_sensor/ref_clk"
   "name": "min_period/func/FF", "status": "pass", "text": "0 ns (at least 0), u_sensor/ref_clk"

   min_period.rpt                                        Min
   Pin                                       Period      Period       Slack
   ------------------------------------------------------------------------
   u_sensor/ref_clk                       20.000000   20.000000    0.000000 (MET)

The check sets two numbers against each other and nothing else. The period is that of ``sensor_ref_clk``, which
divides ``sensor_clk`` by 1 and so takes the ideal 20.0 ns of its ``create_clock`` in ``rfc_top_func.sdc``. The
minimum is the Liberty's ``min_period`` of 20.0 ns. The two are equal, so the slack is 0. The 28 ps of setup
uncertainty that the SDC gives ``sensor_ref_clk`` does not enter the check (the report's period is 20.000000 ns),
and nothing in it allows for the source's tolerance or jitter.

The figure therefore leaves nothing for the reference's own tolerance. The chip's clock source must never deliver
a period shorter than 20.0 ns at the block's ``sensor_clk`` pin, jitter included. A source with a positive
frequency tolerance has to be specified at or below 50 MHz by at least that tolerance and its jitter. A nominal
50 MHz at +100 ppm, for example, already gives periods of 19.998 ns.

Reference clock pulse width
===========================

The sensor's Liberty asks 8 ns of high and of low pulse at ``ref_clk``. OpenSTA stores 0 on the width arc of a clock
pin that clocks no setup or hold check, as ``ref_clk`` is (``report_dcalc`` evaluates the same arc as 8000 ps), so
the top's functional SDC states the 8 ns with ``set_min_pulse_width``, high and low. The sign-off's
``min_pulse_width.rpt`` applies it, and in release-02 gives 9.995 ns against 8 ns, slack +1.995 ns, high at SS and
low at FF.

The sign-off's ``slack`` item does not read that report. It judges width records that its own STA script (``sta.tcl``
in each ``timing/MODE/CORNER`` folder of the sign-off) writes to ``sta.tsv``, early and late for each opening edge of
a clock pin's width arc, with the arc's stored value as the requirement. ``signoff help checks`` says as much: the
item's pulse-width check is its own, because OpenSTA's report is empty for a clock that an exception starts from. At
``ref_clk`` the stored value is 0, and the SDC's limit does not reach the records. The top's ``--release`` run of
release-02 at SS gives (the ``--record`` run has the same lines):

.. code-block:: text

   report.json    "name": "pulse_width/func/SS", "status": "pass",
                  "text": "0.39891 ns (at least 0), g_station[3].u_north_rsp.out_data[125]$_DFF_P_/CLK"
   sta.tsv        sdc    set_min_pulse_width  8.000000  pins:u_sensor/ref_clk
                  width  0.398906   g_station[3].u_north_rsp.out_data[125]$_DFF_P_/CLK   (smallest of 31,500)
                  width  9.995479   u_sensor/ref_clk
                  width  9.995476   u_sensor/ref_clk
                  width  10.004520  u_sensor/ref_clk
                  width  10.004524  u_sensor/ref_clk
   min_pulse_width.rpt
                  u_sensor/ref_clk (high)   8.000000   9.995477   1.995477 (MET)

The records at ``ref_clk`` match the report's actual pulse (9.995477 ns high), so their requirement is 0. The item's
figure is the smallest record, a spine flop at +0.399 ns. Had it read ``min_pulse_width.rpt``, whose one row is
``ref_clk`` at +1.995 ns, it would name ``ref_clk``. At TT and FF it likewise reads the smallest records (0.41592 and
0.42166 ns). The item therefore judges ``ref_clk`` against 0 and would pass a pulse of any width there. This is how
the sign-off command works. ``min_pulse_width.rpt``, which lists a pin below its 8 ns as violated, and
``runs/release-02-sensor.txt``, which marks a pulse that is not met "NOT SHOWN", stand in for it. Both read a positive
slack in release-02 and no sign-off item fails, so ``signoff/pending`` holds no row for it.

What no view models
===================

The views describe the sensor's pins, its timing as a register of two clocks, and a constant current. Nothing in
them models its analog behaviour: the droop it detects and how fast, the temperature that a code stands for and its
accuracy, how often the code changes, its sensitivity to noise on ``VDD_SENSOR`` or on the shared ``VSS``, any
current beyond the constant one, or its power-up. In the bench, ``alarm`` and ``temp_code`` are whatever the test
asks for. The block's GDS holds the sensor as an empty cell, and the sign-off's DRC and LVS take it as its LEF pins,
so its layout, and its effect on the metal around it, were not checked.
