=======================
Slice views and budgets
=======================

The slice (``rfc_slice``) is hardened once and placed four times around the spine, so the top never sees its cells. It
sees an abstract LEF and one Liberty view for each corner, written from the routed slice by
``flow/slice/abstract.tcl`` as of commit ``c113667`` (``make slice-views``). Every slice pin is registered at the
slice edge, apart from the reset's path to the two ready outputs, and the period on each pin is split between the
spine and the slice by a fixed budget. The views and figures below are those of ``slice-route-03`` (commit
``c113667``) and the top built on them, ``top-route-03`` (commit ``93950e8``).

Abstract LEF
============

``build/rfc_slice/rfc_slice_final.lef`` is written by ``write_abstract_lef -bloat_occupied_layers`` from
``6_final.odb``. It is drawn in the frame of slice 0 (placed R0), where the spine lies to the east.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Content
   * - Macro
     - ``rfc_slice``, class BLOCK, 108.972 x 118.8 um
   * - Signal pins
     - 516, all on the east edge, one every 0.172 to 0.276 um (0.223 um on average) from y = 116.8 um down to
       2.0 um. They alternate between M4 and M6 (258 each), 0.2 um deep, 0.024 um wide on M4 and 0.032 um on M6.
   * - Supply pins
     - 22 ``VDD`` straps on M6 centred at y = 2.7 + 5.4n um (n = 0 to 21) and 21 ``VSS`` straps at y = 5.4n um
       (n = 1 to 21), each 0.288 um wide from x = 1.35 to 107.622 um
   * - Obstructions
     - one rectangle from (1.35, 1.147) to (108.972, 118.319) um on each of M1 to M6 and the six threshold-voltage
       layers. M7 and above are left to the top, and no pin lies on another edge.

The pins run north to south in the order below. Slices 2 and 3 are placed MX and R180, so their clock and test pins
lie at the north end of their edge, and in every orientation those pins face the channel between the two slices of
a column, nearest the sensor.

.. list-table::
   :header-rows: 1
   :widths: 50 12 20

   * - Pins, north to south
     - Count
     - y (um)
   * - ``north_rsp_valid``, ``north_rsp_tag``, ``north_rsp_data``
     - 137
     - 116.8 to 86.5
   * - ``north_rd_valid``, ``north_rd_tag``, ``north_rd_addr``, ``north_rd_ready``
     - 42
     - 86.3 to 77.1
   * - ``core_rst_n``
     - 1
     - 76.9
   * - ``north_wr_ready``, ``north_wr_valid``, ``north_wr_first``, ``north_wr_last``, ``north_wr_addr``,
       ``north_wr_data``
     - 100
     - 76.7 to 54.6
   * - ``event_*``
     - 5
     - 54.4 to 53.5
   * - ``scan_in``, ``scan_out``
     - 16
     - 53.3 to 49.9
   * - ``south_ret_valid``, ``south_ret_tag``, ``south_ret_data``
     - 72
     - 49.7 to 33.9
   * - ``south_rd_valid``, ``south_rd_ready``, ``south_rd_tag``, ``south_rd_addr``
     - 41
     - 33.7 to 24.7
   * - ``south_wr_valid``, ``south_wr_ready``, ``south_wr_addr``, ``south_wr_data``
     - 98
     - 24.5 to 2.9
   * - ``scan_en``, ``test_mode``, ``hold``, ``core_clk``
     - 4
     - 2.7 to 2.0

The reset stands between the two ready outputs, which it gates directly.

Timing views
============

``rfc_slice_final_ss.lib``, ``_tt.lib`` and ``_ff.lib`` each hold one cell, ``rfc_slice``, in ps and fF. Every
figure in them is a scalar, apart from the output arcs' delay and transition tables, which are indexed by the load
on the pin (1.44 to 92.16 fF).

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 10 10

   * - Pins
     - Content
     - SS
     - TT
     - FF
   * - ``core_clk``
     - clock tree path, min to max, rising edge (ps)
     - 162.4 to 233.6
     - 126.6 to 179.6
     - 105.8 to 148.4
   * - 224 inputs (all but ``core_clk``, ``scan_en``, ``test_mode``)
     - setup to the rising clock, worst edge (ps)
     - -129.3 to 447.8
     - -100.2 to 320.7
     - -82.4 to 262.8
   * -
     - hold after the rising clock, worst edge (ps)
     - 102.5 to 186.7
     - 88.9 to 142.5
     - 84.3 to 118.6
   * - 288 of the 289 outputs
     - clock to output at 1.44 fF, later edge (ps)
     - 306.3 to 459.7
     - 227.7 to 332.2
     - 182.9 to 258.3
   * - ``north_wr_ready``, ``north_rd_ready``
     - ``core_rst_n`` to output at 1.44 fF (ps)
     - 110.0 to 111.4
     - 75.4 to 76.0
     - 55.4 to 56.7

The largest setup value is ``core_rst_n``'s, which reaches every control register through the reset's buffer tree.
A negative setup value means that the data path from the pin to its first flop is shorter than the slice's clock
tree to that flop. ``scan_en`` and ``test_mode`` carry no arcs, because the functional
constraints hold both at 0, and ``south_wr_data[60]`` has none either. It is tied low, since with ``TRIAL_COUNT`` 3
no candidate uses payload bit 60 and the fallback leaves it 0.

How the views are written
-------------------------

Each corner is written in an OpenROAD session of its own. With several corners loaded, every view got the slow
corner's clock to output. The session reads the routed slice's ``6_final.spef`` and stops without writing a view
while any loaded net lacks parasitics, since the views of ``slice-route-02`` carried pin loads only. The clock is
propagated through the built tree (``::clock_tree_built``), so the clock pin's latency and every check include the
slice's own tree.

The slice's SDC is read with ``::timing_model`` set. It then gives the pins no driver and no load, because
``write_timing_model`` would count the SDC's BUFx2 into every arc and the 5 fF into every clock to output, and the
top adds its own. Its port budgets then count from the clock itself rather than from the registers' mean arrival,
which leaves every port's arrival fixed while the derates are measured.

``write_timing_model`` times the slice without ``set_timing_derate``. After writing the view, the session times
every input from each data edge to its worst register check with and without the derates (5% on cells and nets, 10%
on the SRAMs) and raises the view's setup and hold values by the difference. That gives 896 values (224 pins, setup
and hold, rise and fall), raised by at most 39.6 ps at SS, 29.0 ps at TT and 23.9 ps at FF. Paths to outputs, such
as the reset's to the ready outputs, are arcs of their own and are not patched.

A view holds one clock to output an arc, its latest. The top's SDCs therefore give the slice cell an early data
derate of 0.85, which covers the spread between the view's value and the slice's earliest, 0.874 to 0.892 of it at
SS and FF.

Checking the views
------------------

``make view-check`` (``scripts/view_check.tcl``) times eight inputs, three outputs and the clock latency from the
view and from the slice's netlist and SPEF, with plain budgets of its own, and fails on a difference over 5 ps. On
the views of ``slice-route-03`` every input figure and the latency agree to 0.01 ps at SS and FF, the latest clock
to output reads at most 0.83 ps late, and the earliest reads up to 23.4 ps early at SS (14.5 ps at FF), which is
safe for hold and is what the 0.85 derate covers. The full table is in ``runs/slice-route-03.rst``.

Two things the views do not carry. Their setup and hold values are scalars, so the slew that a driver gives a long
port wire does not reach them (with a BUFx2 on each side, the view read setup up to 14.6 ps better and hold up to
9.9 ps worse than the netlist at SS, at ``south_ret_valid``). The check therefore times both sides without drivers,
and flat timing covers the rest. The SRAMs' Liberty views are typical only, so any arc of the view whose path passes
an SRAM rests on the typical model with its 10% derate and is an estimate.

Port budgets
============

Every slice port is registered at the slice edge, so each side of a pin owns one register and the wire up to the
pin. The spine takes 60% of the period and the slice the rest. The reset is the exception. It comes from the
spine's own reset flop for the slice, placed at the pin, and inside the slice it must reach every control register
and gate the ready outputs in the same cycle, so the spine gets 20% and the slice 80%. The path from ``core_rst_n``
through the slice to ``north_wr_ready`` and ``north_rd_ready`` then keeps what the two spine shares leave. In
``shift`` every port takes the tester's 3.0 ns of the 10 ns period on the spine side. Minimum delays are 0 on every
port, so the slice must accept an input that changes as early as its registers' mean clock arrival, and the spine an
output that changes that early. The reasoning behind the 60% and the 20% is in the
specification (Partition port budgets), and the SDCs are ``flow/constraints/rfc_slice_func.sdc`` and
``rfc_slice_shift.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 42 10 16 16 16

   * - Port class
     - Pins
     - Spine, func
     - Slice, func
     - Spine, shift
   * - North inputs (``north_wr_*`` but ready, ``north_rd_*`` but ready)
     - 140
     - 562.5 ps
     - 375 ps
     - 3.0 ns
   * - North outputs (``north_rsp_*``, ``north_wr_ready``, ``north_rd_ready``)
     - 139
     - 562.5 ps
     - 375 ps
     - 3.0 ns
   * - South inputs (``south_ret_*``, ``south_wr_ready``, ``south_rd_ready``)
     - 74
     - 562.5 ps
     - 375 ps
     - 3.0 ns
   * - South outputs (``south_wr_*`` and ``south_rd_*`` but ready)
     - 137
     - 562.5 ps
     - 375 ps
     - 3.0 ns
   * - ``hold`` (from the alarm)
     - 1
     - 562.5 ps
     - 375 ps
     - 3.0 ns
   * - ``event_*``
     - 5
     - 562.5 ps
     - 375 ps
     - 3.0 ns
   * - ``core_rst_n``
     - 1
     - 187.5 ps
     - 750 ps
     - 3.0 ns
   * - ``core_rst_n`` to the ready outputs, through the slice
     -
     - 187.5 + 562.5 ps
     - 187.5 ps
     - 3.0 + 3.0 ns
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - 562.5 ps
     - 375 ps
     - 3.0 ns
   * - ``scan_en``
     - 1
     - (held at 0)
     -
     - 3.0 ns

The slice's share includes the 28 ps setup uncertainty, which leaves 347 ps from a pin to its boundary flop in
``func``. ``test_mode`` is a constant in both modes and has no budget.

Slack on each side in flat timing
=================================

Flat timing across both levels passes on every path through the slice pins, and the table below shows how the slack
divides at the pins. It was measured by ``scripts/partition_slack.tcl``, which opens the same session as
``make flat-timing`` (the four slices as netlists with their SPEF, the top's netlist and SPEF, the top's SDCs and its
port references) on the sign-off netlists and per-corner SPEF of ``slice-route-03`` and ``top-route-03``. For each
class it takes every path through the class's pins, up to ten distinct paths to each endpoint, and splits each path at
the slice pin:

- The boundary is the first cell inside the slice on an input and the last cell inside it on an output, so the wire
  between the spine's cell and the slice's counts to the spine either way.
- Budgets count from the mean clock arrival of that slice's registers in the flat session, midway between early and
  late, which is how the slice's SDC defines them. At SS the means are 375.2 and 375.4 ps in slices 0 and 2 and
  391.8 ps in slices 1 and 3, at FF 220.7, 220.9, 236.6 and 236.7 ps.
- Each side's slack is its share less the time it used. The clock uncertainty goes with the side that holds the
  capturing register, so the two sides of a path add up to its flat slack.

The table gives the worst of each figure over the class's pins in all four slices, setup at SS and hold at FF, in
``func``. The worst spine and slice figures may come from different paths, so they need not add up to the flat
column.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - Setup, spine
     - Setup, slice
     - Setup, flat
     - Hold, spine
     - Hold, slice
     - Hold, flat
   * - North inputs
     - +300.8
     - +34.4
     - +369.6
     - +5.3
     - +11.1
     - +31.1
   * - North outputs
     - +94.6
     - +65.4
     - +171.7
     - -11.6
     - +31.6
     - +38.3
   * - South inputs
     - +163.3
     - +19.4
     - +291.0
     - +4.5
     - +5.1
     - +29.1
   * - South outputs
     - +141.3
     - +89.1
     - +326.0
     - +4.9
     - +34.3
     - +51.7
   * - ``hold``
     - +131.8
     - +221.0
     - +352.9
     - +91.6
     - +19.6
     - +111.2
   * - ``event_*``
     - +363.1
     - +171.8
     - +563.9
     - +7.6
     - +38.9
     - +49.0
   * - ``core_rst_n``
     - -18.2
     - +46.9
     - +35.1
     - +30.8
     - +30.5
     - +67.3
   * - ``core_rst_n`` to the ready outputs
     - +105.8
     - +31.0
     - +153.1
     - +86.9
     - +48.7
     - +138.8
   * - ``scan_in``
     - -118.1
     - +129.1
     - +20.0
     - -2.9
     - +15.8
     - +23.5
   * - ``scan_out``
     - -25.1
     - +149.9
     - +135.5
     - +50.1
     - +34.2
     - +97.3

The spine's figure for the reset's path through the slice covers both of its ends together. Hold at SS is larger
than at FF for every figure but one, the north outputs' spine side, which is -13.5 ps at SS.

Every flat figure is positive, and no slice-side figure is negative, so in this split the slice keeps to its budget on
every pin. The negative spine-side figures show where the spine leans on the slice's margin:

- ``scan_in`` and ``scan_out`` have no station. The top's scan ports drive the slices' chain ends through port
  buffers and the spine's wire, and the top's own budget on those ports (470 ps in, 330 ps out) already takes most
  of the spine's 562.5 ps. The worst is ``scan_in[0]`` of slice 2, whose spine side uses 680.6 ps. These ports move
  data only in ``shift``, where the flat slack is over 5.5 ns (below).
- ``core_rst_n`` of slice 2 reaches its first cell 205.7 ps after the registers' mean at SS, against 187.5 ps. The
  slice's side of the reset has 46.9 ps or more.
- On the north outputs the response stations sit a short wire from the slice pins. At FF the station's late clock
  arrival (a few ps after the slice registers' mean), its hold time and the 8 ps uncertainty come to 11.6 ps more
  than the spine's wire and hold buffers add (``north_rsp_data[82]`` of slice 2), and the slice's clock to output
  covers it.

In ``shift`` the hold figures are those of ``func``. Setup has 2.5 ns or more on the spine side of every functional
class and 3.8 ns or more on the slice side, and only the test ports read negative on the spine side:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class, shift at SS
     - Setup, spine
     - Setup, slice
     - Setup, flat
   * - ``scan_in``
     - -210.6
     - +6,754.1
     - +6,552.5
   * - ``scan_out``
     - -257.6
     - +6,774.9
     - +6,528.0
   * - ``scan_en``
     - -726.4
     - +6,238.9
     - +5,512.6

The tester's 3.0 ns counts at the top's ports, so the spine's wire and ``scan_en``'s buffer tree come on top of the
same 3.0 ns at the slice pins. ``scan_en``'s hold at FF is +89.9 ps on the spine side, +23.7 ps on the slice side
and +118.1 ps flat.

To rerun the measurement, the port references of ``make flat-timing`` (``build/checks/flat/*.reference``) are copied
into an output folder, and each mode and corner runs in an ``sta`` session of its own, with the environment of
``make flat-timing``:

.. code-block:: text

   env MODE=func CORNER=ss OUT=<folder> TOP_NETLIST=build/signoff/rfc_top/layout/final.v \
     TOP_SPEF=build/signoff/rfc_top/parasitics/SS.spef SLICE_NETLIST=build/signoff/rfc_slice/layout/final.v \
     SLICE_SPEF=build/signoff/rfc_slice/parasitics/SS.spef sta -no_splash -threads 1 -exit scripts/partition_slack.tcl

Each session took about 4 minutes and 3.4 GB, and writes ``<folder>/func_ss.partition`` beside the reports of
``flat_timing.tcl``, whose summaries equal those of ``make flat-timing`` on the same databases. It stops with a FAIL
line on a missing input, a net without parasitics or a path that it cannot split at a slice pin.

Not checked
===========

- The split is made at cells, not at the slice's pin. The few microns of port wire inside the slice count to the
  spine, and OpenSTA gives no arrival at a hierarchical pin to place the boundary exactly.
- Paths are enumerated up to ten distinct ones an endpoint. An endpoint reached by more than ten distinct paths from
  one class, such as a read-tracker slot behind the decode of the ``south_ret_tag`` bits, may hide a path whose
  slice side is worse than any listed.
- The slice's own sign-off counts an input's budget from its reference register's derated arrival (OpenSTA takes
  the late one for setup and the early one for hold), not from the mean, so its port slacks are stricter than the
  slice-side figures here by up to half that register's spread between early and late.
- The TT corner was not measured, and no figure here has been through the sign-off command.
- The views' setup and hold values are checked against the netlist at the view check's eight inputs only, and
  their clock to output at its three outputs.
