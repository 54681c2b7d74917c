Top route 02: the routed top, two ECO stages and its sign-off runs
=================================================================

The top's fourth route was taken from the third run's clock tree (``4_cts.odb`` of ``top-route-01``, whose scripts
are unchanged) through detailed routing, two ECO stages, fill and GDS, with the flow of commit ``572f30c``. Its one
change to ``route.tcl`` repairs slew and load again after the hold repair. Each figure below names the stage or run
that gave it.

Global and detailed route (``route.tcl``)
-----------------------------------------

.. code-block:: text

   global route: 0 overflow; M2 10.9%, M3 40.4%, M4 9.9%, M5 33.3%, M6 4.9%, M7 12.0%; 415,567 um
   after repair on global-route parasitics: setup +6.02 ps, hold +2.62 ps, no slew or load violation
   detailed route, 12 threads: 6,942 markers, then 838, 605, 25, then 1 from the 4th to the 64th pass
   stage time 3,085 s

The scan_en slews of the third run (479 ps on the spine's SE pins) did not come back: the repair after the hold repair
found and mended one slew violation.

The marker that stayed was an M4 spacing between the root net of ``core_clk`` (``clknet_0_clock_trunk``) and the
sensor's wide M4 obstruction on its west edge below its pins: the wire ended 61 nm from it, and the router kept it
for 60 passes.

Marker ECO (``eco.tcl``, stage ``5_eco``)
-----------------------------------------

The stage reads the route's last marker report. Each net named by a marker loses its wires and is routed again
within its guides; where a marker lies against a macro, a routing obstruction covers the marker, grown by 100 nm and
kept outside the macro, for the reroute only. Here: one obstruction on M4 (133.327 to 133.488 um by 118.34 to
118.564 um), one net rerouted. The detailed route then went 29, 29, 29, 4, 4, 0 markers (1,743 s, most of it the
router's first pass over the whole block).

First sign-off run of the routed top
------------------------------------

``make top-final`` on ``5_eco.odb``, then ``signoff run signoff/rfc_top.toml -j 12``: SIGNOFF FAIL, 24 checks
passed (drc in 2,838 s, lvs, ir, power 140.3 mW, levels, goals among them). The failures and what was done:

.. code-block:: text

   structure   16 unread inputs: csr_wdata[31:16]
   electrical  slew/func/SS, slew/shift/SS: 12 pins over, worst _15091_/Y 0.4151 ns and input467/A 0.4044 ns (0.32)
               port_buffers: scan_in[34], scan_in[38], scan_in[39] meet logic with no buffer
   slack       output_setup/func/SS: -0.003505 ns, out_data[105] to north2_rsp_data[105]
               hold/func/SS, TT, FF: -0.009292, -0.004012, -0.003197 ns, scan_in[34] to its first flop's SI
               hold/shift/SS: -0.1822 ns, 38 of 12,700 endpoints (scan ports timed against every clock)
   crossings   unlisted/func, shift: u_slice*.south_wr_data[60] (no arc) into the south write skid buffers
   gatesim     all 24 runs: read_tracker.sv:162 head_valid_exact fails at the first edge

- ``csr_wdata[31:16]`` are unread by design: HOLDOFF keeps bits [15:0], and no other register stores write data
  (interface document, Register map). They are listed under ``[[allow]]`` with that reason.
- Bit 60 of a segment is reserved and always 0 (specification, Segment format). The slice drives it from a tie cell,
  so the slice's timing view has no arc on that pin and the top took it for an asynchronous input. It is listed as a
  static crossing.
- The shift mode's SDC timed every scan port against all three clocks, so a ``core_clk`` chain's input was held
  against ``sensor_clk``'s earlier mean arrival (-182 ps). Each scan port is now timed against its own chain's clock,
  as in the functional mode; scan_en, which reaches every domain, stays timed against all three.
- The gate-level runs start the spine's flops from random values or from ones, so the slices' reset, which comes
  through the spine's synchronizer flops, is high before any reset has reached them, and the slices' RTL assertions
  check state that no reset has set. The bench now turns assertions off until the core reset has been low for 32
  cycles (``$assertoff`` at the start, ``$asserton`` in ``bring_up``). ``signoff run --only gatesim`` on the top then
  passed 24 of 24. A guard inside the RTL was tried first and dropped: with the check code left out of synthesis, the
  slice's netlist still came out different (32,504 cells against 32,400, from ABC's changed input order), which would
  have meant rebuilding both levels.
- Slew, port buffers and slack went to a timing ECO, below.

Timing ECO (``timing_eco.tcl``, stage ``5_timing``)
---------------------------------------------------

The stage reads ``5_eco.odb`` with parasitics extracted in a session of its own (``extract.tcl``), buffers every
input port that meets logic, runs ``repair_design`` with 15% slew and load margins, setup repair with a 5 ps margin
and hold repair with 6 ps, legalizes with every unchanged cell locked, and reroutes the nets whose pins changed or
whose cells moved or were resized.

.. code-block:: text

   before: setup -3.37 ps, hold -9.20 ps, 12 slew violations (the flow's extraction gave sign-off's figures)
   port buffers 3; repair_design: 46 slew violations found, 11 cells resized, 27 buffers in 35 nets
   setup: 1 endpoint, 1 cell swapped to a faster threshold voltage; hold: 22 endpoints, 27 hold buffers
   69 cells new, resized or moved; 120 nets rerouted

Two first versions of the stage failed and are recorded here. One extracted parasitics in the same session, which
drops the router's patches from the database: its detailed route met 500,000 markers within half a pass and was
stopped. One rebuilt only the changed nets' guides (``global_route -end_incremental``), which left a repaired port
net with none, and the router stopped on it (``checkConnectivity break``). The stage now runs a whole global route
before the detailed route; nets that keep their wires keep them.

Second sign-off run: the database of commit ``572f30c``
-------------------------------------------------------

``make top-final`` on ``5_timing.odb`` (the flow's own extraction: setup +6.77 ps, hold +5.59 ps, no slew or load
violation), then ``signoff run signoff/rfc_top.toml -j 12 --record``: SIGNOFF FAIL, 28 checks passed, slack failed.

.. code-block:: text

   PASS  structure, crossings, electrical, gatesim (24 of 24), bench (17), coverage, mutants, equiv, rtl
   PASS  drc (1,835 s), lvs, routing (0 violations, 0 opens, 0 shorts, 374,936 um), placement, grid, macros
   PASS  ir: VDD 1.4296 %, VSS 1.593 %, VDD_SENSOR 1.6523 % (at most 1.7)
   PASS  power: 140.3 mW on test=workload, mode func, TT (slices 4 x 31.24, sensor 4.2, spine 11.2)
   PASS  levels (the slice's run says PASS), goals, corners, parasitics, clocks, sdc, constrained, exceptions
   setup  func: SS +6.063 ps (north2_rd_valid to a north read skid flop), TT +116.8, FF +178.7
   hold   func: SS +17.6, TT +13.9, FF +5.6 ps
   FAIL   hold/shift/SS -0.002252 ns, 1 endpoint; TT -0.006952 ns, 7; FF -0.011028 ns, 12
          (scan_en to SE pins of core_clk flops, launched against sensor_clk's mean arrival)

In the shift mode the SDC times scan_en against each of the three clocks. Against sensor_clk's mean arrival (93
ps at FF) it reaches core_clk flops whose clock arrives at 228 ps: the timing ECO's repairs made scan_en's tree
faster, and its hold repair runs in the functional mode only, where scan_en is timed against core_clk. The three
items were listed in ``signoff/pending`` until the third run below.

The power check counts the sensor twice: 2.1 mW of leakage from its Liberty view and 2.1 mW of ``power.macro_mw``.

Own checks on the routed top
----------------------------

``make clock-report`` (the final database with the flow's SPEF):

.. code-block:: text

   Level   Corner Clock      Registers   Min    Max   Mean  Skew Macros   Min    Max   Mean  Slew
   rfc_top ss     core_clk        3851 350.3  402.8  367.2  52.5      5 210.2  379.3  254.0  29.6
   rfc_top ss     reg_clk           71 182.9  195.5  187.0  12.6      0
   rfc_top ss     sensor_clk        15 180.1  180.8  180.6   0.7      0
   rfc_top ff     core_clk        3851 200.2  242.6  211.6  42.4      5 114.2  218.2  142.7  20.7

``make scan-sim SCAN_SLICE_NETLIST=build/rfc_slice/6_final.v SCAN_TOP_NETLIST=build/rfc_top/6_final.v``: SCAN SIM PASS
at both levels, the slice with 8 chains of 926 to 927 flops and the top with 40 chains and 33,581 flops (chains 0 to
31 through the slices, 32 to 37 of 641 to 642 flops on core_clk, 38 of 71 on reg_clk, 39 of 15 on sensor_clk), 1,918
shift cycles.

``make flat-timing`` (the sign-off netlists and SPEF of the top and of the slice, the slice's under each of the four
instance paths, one sta session a mode and corner, every net annotated, no endpoint unconstrained):

.. code-block:: text

   Mode   Corner  Setup slack      Setup TNS   Hold slack       Hold TNS
   func   ss            -72.8       -13958.4         20.4            0.0
   func   ff            128.6            0.0        -15.9         -350.6
   shift  ss           2193.9            0.0         -2.3           -2.3
   shift  ff           2561.4            0.0        -15.9         -443.9

- The setup misses are on input ports into the spine's north stations. The SDC takes port budgets from the mean
  clock arrival of the registers, and flat that mean includes the slices' registers, which arrive 60 to 80 ps after
  the spine's (spine 324 to 423 ps, slices 367 to 507 ps at SS), so every port path reads about that much tighter
  than at the top. Across the slices' edges two SI pins in slice 2 miss setup (-5.8 and -2.6 ps at SS); paths out of
  the slices have +72.5 ps.
- The hold misses run from the spine's south return stations into slice 1 (``south_ret_data_q``, ``south_ret_tag_q``)
  and into its north write skid buffer, -15.9 ps at FF in both modes. The slice's FF view asks 51 to 59 ps of hold at
  such a pin, and flat the slice's clock reaches the flop 146 ps after its pin. ``flow/slice/abstract.tcl`` extracts
  parasitics before writing each view but never reads them into the timer, so the views most likely leave out the
  slice's wires (their clock tree path, 177 to 198 ps at SS, against 225 to 286 ps in the slice's clock report). The
  top's tree was balanced to those views as well. This was found by reading the script and comparing the figures; the
  views have not been rewritten yet.

Third sign-off run: scan_en's shift-mode hold repaired (commit ``08d0c16``)
--------------------------------------------------------------------------

The timing ECO now also repairs scan_en's hold for the shift mode. The flow times one mode, so in that step scan_en's
hold is taken 120 ps before core_clk's mean arrival (the shift mode times it against sensor_clk's, 111 ps earlier at
FF) and its setup is given the shift mode's 7 ns. The step found 130 SE endpoints (worst -29.4 ps against that
bound) and inserted 9 hold buffers. The stage rerouted 133 nets: 881 markers after the first pass, 0 at the end
(1,291 s). The flow's extraction then read setup +6.85 ps and hold +5.59 ps.

``signoff run signoff/rfc_top.toml -j 14 --record``: **SIGNOFF PASS**, 29 checks passed (a first start of this run
was stopped when it showed the three pending slack rows with nothing failing under them; they were removed).

.. code-block:: text

   setup  func: SS +6.143 ps, TT +116.8, FF +179.0; shift: SS +2,193.9, TT +2,431.1, FF +2,561.4
   hold   func and shift: SS +17.66 ps, TT +13.86, FF +5.586
   drc    258 rules, 0 markers beyond the stock ones (1,597 s); lvs pass; routing 0 violations, opens, shorts
   ir     VDD 1.4296 %, VSS 1.593 %, VDD_SENSOR 1.6523 % (at most 1.7)
   power  140.3 mW (test=workload, func, TT); cell area 2,876.3 um2; wire 375,010 um

Own checks again on this database: flat timing (make flat-timing) func SS setup -72.7 ps, func FF hold -15.9 ps,
shift SS hold +20.4 ps (the scan_en miss is gone), shift FF hold -15.9 ps, nothing unannotated or unconstrained;
scan shift simulation passes at both levels (40 chains, 33,581 flops at the top); the clock report gives core_clk
350.1 to 402.6 ps at SS with 52.5 ps of skew. The flat misses and their cause are above; they stand in
``signoff/pending`` as the project's own rows.
