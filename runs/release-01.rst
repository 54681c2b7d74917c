Release 01: clean rebuild, release sign-off and hand-off
=======================================================

Commit ``88a1742`` was cloned into an empty folder with an empty ``build/``, and
``make -j 3 -k signoff handoff SIGNOFF_FLAGS=--release`` ran there. Both levels went to GDS with every ECO stage, and the
sign-off command ran at each level with ``--release``, which compares the figures with ``runs/signoff.csv``. The
make took 3 h 22 min and peaked at 19.6 GB (the top's timing ECO).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rfc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs give exactly the figures of the stage-by-stage runs in ``slice-route-03`` and ``top-route-03``: slice
setup +12.1 ps and hold +3.5 ps, top setup +5.8 ps and hold +3.8 ps, IR drop slice 0.241%, top VDD 1.43%, VSS 1.59%
and VDD_SENSOR 0.83%, power 31.2 and 138.4 mW, DRC 0 beyond the stock markers. The record item passed 19 of 19
figures at the top. The rebuild is exact because every stage pins its thread count. Afterwards
``signoff run ... --record`` ran at each level on the same databases, in folders of their own (slice 38 min, top 40
min). Both passed, and ``runs/signoff.csv`` came out unchanged.

Own scripts
-----------

The own scripts ran beside the top's sign-off, as ``make -j 3`` schedules them. Flat timing failed there, because it
reads the netlist and SPEF that the top's sign-off writes, and that run had not finished:

.. code-block:: text

   make[1]: *** No rule to make target 'build/signoff/rfc_top/layout/final.v', needed by 'flat-timing'.
   Missing build/signoff/rfc_top/parasitics/SS.spef: run make signoff first

Commit ``1089af4`` moves flat timing to a part of its own that waits for the top's sign-off. On the same build,
``make flat-timing`` then ran alone and passed. The whole ``make signoff`` target has not yet run end to end with
that order. Every other script passed in the make.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift simulation (final netlists)
     - slice 8 chains of 926 to 927 flops; top 40 chains, 33,581 flops, 15 to 927 a chain
   * - Four-state reset simulation
     - 82 control signals known in all 2,289 samples, 30 of them toggled
   * - Slice floorplan check
     - pass, utilization 56.4% at global placement
   * - View check, SS and FF
     - every figure within its limits (inputs and latency within 0.01 ps)
   * - Clock report, SS
     - slice 224.6 to 285.2 ps, 60.6 ps skew; top ``core_clk`` 347.8 to 382.3 ps, 34.5 ps skew
   * - Cell mix
     - SLVT slice 3.5%, top 2.5%
   * - Flat timing (after the fix)
     - func SS setup +6.0 ps, hold +17.0 ps; FF hold +3.8 ps in both modes; 0 unconstrained, 0 unannotated

Hand-off
--------

``make handoff $(make -s handoff-keep)`` on commit ``1089af4`` built 73 views from the signed databases in 700 s and
read each one back. sta read every level's Liberty, netlist, SPEF and SDC at SS, TT and FF in both modes with every
loaded net annotated. OpenROAD read both LEFs, and KLayout found the GDS's top cell and size equal to the DEF's die
(``rfc_top`` 292.248 x 247.32 um). The block's views against flat timing (``runs/handoff-dev.txt``) give at SS the
same 30 figures as on the development databases, and both corners pass their limits.

Stage times
-----------

From ``scripts/stage_times.py build/rfc_slice build/rfc_top build/signoff/status``. The flat timing and hand-off
rows come from the runs after the make.

.. code-block:: text

   Folder       Stage                Ended (UTC)  Wall (min)  Peak (GB)
   rfc_slice    synth                09:46               1.6        0.4
   rfc_slice    1_floorplan          09:46               0.1        0.2
   rfc_top      slice_ports          09:46               0.3        0.4
   rfc_top      synth                09:46               0.4        0.1
   rfc_slice    2_pdn                09:47               1.0        0.6
   rfc_slice    3_global             09:53               6.1        1.0
   rfc_slice    4_place              09:54               0.9        0.7
   rfc_slice    4_cts                09:56               2.5        1.2
   rfc_slice    5_route              11:06              70.2       15.1
   rfc_slice    6_final              11:09               2.2        2.4
   rfc_slice    abstract_final_lef   11:09               0.1        0.4
   rfc_slice    6_gds                11:09               0.2        0.6
   rfc_slice    abstract_final_ss    11:12               2.9        0.9
   rfc_slice    abstract_final_tt    11:12               2.9        0.9
   rfc_top      1_floorplan          11:12               0.0        0.1
   rfc_slice    abstract_final_ff    11:12               2.9        0.9
   rfc_top      2_pdn                11:13               1.4        0.8
   rfc_top      3_place              11:16               3.3        1.1
   rfc_top      4_cts                11:19               2.4        1.1
   rfc_top      5_route              11:55              36.4       18.0
   status       signoff_rfc_slice    11:58              46.2        6.0
   rfc_top      5_eco                12:13              17.5       17.8
   rfc_top      5_eco_extract        12:13               0.2        0.2
   rfc_top      5_timing             12:31              18.3       18.7
   rfc_top      6_final              12:33               1.7        2.5
   rfc_top      6_gds                12:33               0.4        0.9
   status       own_checks           12:38               5.2        0.9
   status       signoff_rfc_top      13:06              33.0        8.4
   status       flat_timing          14:21               4.5        2.2
   status       handoff              14:39              11.7        2.3

Not checked here
----------------

- ``make signoff`` end to end with the order of ``1089af4``.
- The sensor's reference pin has no pulse-width limit in sign-off. OpenSTA evaluates the Liberty's 8 ns width
  table (``report_dcalc`` gives 8000 ps) but stores 0 on the width arc of a clock pin that clocks no setup or hold
  check. On a probe copy of the Liberty with one setup arc added to ``ref_clk``, the width arc took 8000 ps. The
  functional pulse is 9.995 ns, and ``scripts/sensor_excerpt.py`` reports it.
