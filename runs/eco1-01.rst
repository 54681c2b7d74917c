ECO 1, over-temperature hold: the patch on the released top
==============================================================

ECO 1 adds ``TEMP_LIMIT`` and the over-temperature term of ``hold`` (``doc/specification.rst``, ECO 1) to the
released top. The RTL and bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, and the ECO is a chain of
stages in ``flow/eco/`` on the released top's final database, driven by ``flow/eco.mk``. The slices are not
touched. Two runs decided the flow: a development run on the release-02 build, and the ECO's part of
``make signoff`` in a clean checkout (release-03).

How the patch is found
----------------------

``scripts/eco_patch.py`` reads the released database and the patched top's synthesis as connectivity
(``flow/eco/netlist_dump.tcl``) and simulates both on biased random words, with the registers, ports and macro
outputs as sources. A register input or macro pin whose words differ, or whose cone in the synthesis reaches a new
register, is a target. Each target's cone is copied from the synthesis down to nets that the database already has
with the same words and the same support (the sources that reach them), choosing among equal nets the one nearest
the target with the fewest loads. The new cone then drives the old driver's net where only targets hang on it
through buffers, so the released hold and repair buffers stay, and cells left driving nothing are removed.

.. list-table:: The patch
   :header-rows: 1

   * - Figure
     - Value
   * - Targets
     - 45: the D pins of the 12 new registers (``TEMP_LIMIT``'s 11 and ``over_temperature_q``), of the hold-off
       counter's 17 flops and of 12 read data bits of the register port, and the four slices' ``hold`` pins
   * - Cells copied from the synthesis
     - 359, 12 of them flops
   * - Released cells removed as dead
     - 215 in the development run's patch; the sign-off's figure of the final run is below
   * - Nets driven by a new root
     - 29; 3 pins moved (``u_slice0/hold``, ``u_slice2/hold`` and the buffer in front of slices 1 and 3)

Development run, on the release-02 build
----------------------------------------

The stages ran one by one on the build of release-02 (flows of ``1393301``), and three of them failed first:

- Detailed routing of only the 745 nets whose pins changed stopped in its third pass with DRT-1231: the router
  had ripped up a released net beside the new cells and found no access point at a counter flop's SI pin. It did
  so after an incremental global route, after a whole one, with a site of padding beside the new cells and with the
  fillers lifted. Unrouting the signal nets with a pin within 5 um of the new cells as well (3,253 nets) routed
  clean, with 3,948, 294, 170, 39, 1, 1 and then 0 markers.
- On extracted parasitics the first ECO read setup -29.6 ps on the register port's read data (the ``max_delay``
  path into ``core_rdata_q[30]``) and 15 slew violations of 1 to 3 ps on one released decode net, whose 12 new
  loads had been added to its 3. The timing stage now puts new loads that overload a released net behind a buffer
  of their own and resizes new cells for setup, every released cell being dont_touch: one BUFx4 and 11 VT swaps or
  upsizes gave +4.2 ps setup and +3.7 ps hold in the final stage's report.
- The sign-off's equivalence check of that ECO failed 14 registers (hold-off counter bits 0 and 14, and 12 read
  data bits). The random words had matched cuts whose support held the register address, through a decode that
  they never hit. The patch builder now also asks the same support, and the patch grew from 322 to 359 cells.
  A Yosys SAT miter of every changed register's cone, patched database against synthesis, then proved all 61
  equal; the same miter fails the earlier patch's hold-off counter bit 0. That miter was a development check and
  is not part of the flow, since the sign-off's ``equiv`` judges the final netlist.

The [frozen] table first listed the 1,334 fillers that the placement had lifted from under new cells, and the
sign-off failed them as names that match no change: the final fill places fillers of the same names again. It now
lists only the removed logic.

The ECO in the release-03 build
-------------------------------

The stages of ``25ccd13`` (scripts as in ``c93603b``) ran by make on the release-03 build, whose top is release
1.1's byte for byte, from its patched synthesis (15,411 cells against the release's 15,307) to the GDS in 36
minutes: the route stage took 17.4 min and the timing stage, with its second route, 15.0.

.. code-block:: text

   ECO patch: 359 cells added
   ECO patch: 215 dead cells removed
   ECO legalize: 359 cells, window 119.168 83.954 137.179 119.976 um, 10889 fillers lifted
   ECO legalize: 1486 fillers removed under new cells
   ECO scan: cut after u_csr_file.g_slice\[0\].g_event\[1\].count\[1\]$_SDFFE_PP0P_, before u_csr_file.g_slice\[0\].g_event\[4\].count\[0\]$_SDFFE_PN0P_
   ECO route: 3296 nets to route, 772 of them with changed pins
   ECO timing: setup -3.3 ps, hold 3.4 ps, 15 slew or capacitance violations
   ECO timing: 12 new loads of _07817_ behind eco1_slew_0
   ECO route: 1065 nets to route, 773 of them with changed pins

The setup repair after the slew buffer found nothing left to do on new cells (its one endpoint under the 5 ps
margin, +4.5 ps on the stage's parasitics, is a released north-port path that it may not touch). Both detailed
routes ended with 0 markers.

``signoff run signoff/rfc_top_eco1.toml --record`` on that build: ``SIGNOFF PASS rfc_top_eco1: 30 passed``, in
19.5 min. Its ``equiv`` proves the ECO netlist against the patched synthesis, the four slices' ``hold`` pins among
the macro inputs, and its bench, gate-level runs and mutants run the patched RTL and bench.

.. list-table:: The released top against the ECO, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-03 build)
     - ECO 1
   * - Setup, func SS / TT / FF
     - +5.8 / +94.0 / +138.9 ps
     - +5.9 / +94.1 / +139.0 ps
   * - Hold, func SS / TT / FF
     - +17.2 / +10.8 / +3.8 ps
     - +16.7 / +10.6 / +3.7 ps
   * - Static IR drop, VDD / VSS / VDD_SENSOR
     - 1.43 / 1.59 / 0.83%
     - 1.43 / 1.59 / 0.83%
   * - Power, workload at TT
     - 138.4 mW
     - 138.4 mW
   * - Placed cells (top, slices excluded)
     - 20,838
     - 20,983
   * - ``bench_over_temperature_stop_cycles``
     - (no such test)
     - 2 (goal at most 4)

.. list-table:: ECO figures of the [frozen] check against its goals
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``cells_added``
     - 360 (359 copied, one slew buffer)
     - at most 400
   * - ``cells_removed``
     - 215 (all listed in the [frozen] table)
     -
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 3,156
     - at most 4,000

The plan estimated 60 to 120 added cells. The patch copies whole cones from the resynthesized netlist down to
nets that exist already, and ABC restructured the register port's read multiplexer bits and the hold-off counter
around the new terms, so little of the old logic matched; 360 cells are added and 215 removed, for a net growth of
145 cells (the synthesis grew by 104). No smaller patch was tried.

Own scripts on the ECO's database (``make eco-checks``, ``make eco-flat-timing``, ``make eco-sensor-excerpt``), all
passing:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift simulation of the final netlist
     - 40 chains, 33,593 flops (the release's 33,581 and the 12 new), 15 to 927 a chain
   * - Four-state reset simulation of the patched RTL
     - 82 control signals known in all 2,289 samples over 2,146.1 ns, 30 of them toggled
   * - Cell mix
     - 20,983 cells, SLVT 2.7% (563)
   * - Clock report, SS
     - ``core_clk`` 354.0 to 389.2 ps, 35.2 ps skew over 3,863 registers (release: 347.8 to 382.3 ps, 34.5 ps)
   * - Flat timing across both levels
     - func SS setup +6.4 ps, hold +16.9 ps; func and shift FF hold +3.7 ps; 0 unconstrained, 0 unannotated
   * - Sensor excerpt (``runs/eco1-sensor.txt``)
     - the same 8 items unshown by the reports as release 1.1's; pulse width 9.995 ns against 8 ns

The picture ``runs/eco1_spine.png`` (``make runs/eco1_spine.png``) shows the spine around the new cells (red), between
the csr file's counters and the admission logic, with the sensor's body at the top right.

Not checked: the clock report's core_clk insertion rose by 6 to 7 ps over the release's at SS, and sensor_clk's by
3 ps, though no tree buffer changed; the cause (the rerouted leaf nets, or the new loads on the two leaves) was not
examined. The ECO has no make target that compares its GDS with the release's outside the patched window.
