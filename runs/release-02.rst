Release 02: one clean ``make signoff`` end to end, and the sensor's pulse width stated
=======================================================================================

Two runs make this release. The first is the whole ``make signoff`` from a clean checkout, which release-01 could not
give in one piece. The second rebuilds the top on the commit that adds the sensor's pulse width to the top's SDC.

Run 1: ``make signoff`` from a clean checkout
---------------------------------------------

Commit ``ee23497`` (flows as in ``1089af4``) was cloned into an empty folder with an empty ``build/``, and
``make -j 3 -k signoff SIGNOFF_FLAGS=--release`` ran there from 17:28 to 19:13 UTC: 1 h 45 min, peak 19.3 GB (the
top's timing ECO). Every part passed, and flat timing now runs after the top's sign-off:

.. code-block:: text

   signoff_rfc_slice: exit 0, 1343.36 s
   signoff_rfc_top: exit 0, 1138.19 s
   own_checks: exit 0, 165.90 s
   flat_timing: exit 0, 117.39 s

   SIGNOFF PASS rfc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal release-01's: slice setup +12.1 ps, hold +3.5 ps, 31.2 mW; top setup +5.8 ps, hold +3.8 ps,
138.4 mW; IR as in release-01. Flat timing:

.. code-block:: text

   Mode   Corner  Setup slack      Setup TNS   Hold slack       Hold TNS Unconstrained  Unannotated  Partial Top SPEF
   func   ss              6.0            0.0         17.0            0.0             0            0        0      yes
   func   ff            139.1            0.0          3.8            0.0             0            0        0      yes
   shift  ss           2177.2            0.0         17.0            0.0             0            0        0      yes
   shift  ff           2557.9            0.0          3.8            0.0             0            0        0      yes

.. list-table:: Own scripts in the make
   :header-rows: 1

   * - Script
     - Result
   * - View check, SS and FF
     - every figure within its limits
   * - Clock report, SS
     - slice 224.6 to 285.2 ps, 60.6 ps skew; top ``core_clk`` 347.8 to 382.3 ps, 34.5 ps skew
   * - Scan shift simulation (final netlists)
     - slice 8 chains, 7,411 flops, 926 to 927 a chain; top 40 chains, 33,581 flops, 15 to 927 a chain
   * - Four-state reset simulation
     - 82 control signals known in all 2,289 samples over 2,146.1 ns, 30 of them toggled
   * - Slice floorplan check
     - pass, utilization 56.4% at global placement
   * - Cell mix (SLVT share)
     - slice 3.5%, top 2.5%

The stage times (``scripts/stage_times.py``) were about half of release-01's on this machine: slice route 35.6 min
against 70.2, top route 17.0 against 36.4, the slice's sign-off 22.4 min against 46.2, the top's 19.0 against 33.0.

Run 2: the sensor's pulse width in the top's SDC
------------------------------------------------

In every earlier sign-off, OpenSTA checked the sensor's ``ref_clk`` against a required pulse width of 0 ps, where
the sensor's Liberty asks 8 ns (``doc/sensor.rst``). Commit ``1393301`` states the 8 ns in the top's functional
SDC with ``set_min_pulse_width``. A probe sign-off (``--only slack,sdc,exceptions``) of run 1's top with that SDC
first showed the report requiring 8 ns, with ``sdc`` and ``exceptions`` passing and the two new lines counted as
exceptions (13 in place of 11).

On ``1393301``, run 1's build was copied into a new folder, and ``make -j 3 -k signoff SIGNOFF_FLAGS=--record``
ran there from 19:20 to 20:11 UTC (51 min, peak 19.6 GB). Make reran only what the SDC reaches: the top's
placement, tree, route, timing ECO, final stage and GDS, then both sign-offs, the own scripts and flat timing. The
slice's stages, the top's synthesis, floorplan and grid, and the route-marker ECO kept their results. The top's
final netlist and DEF came out byte for byte equal to run 1's (sha256 ``7adfabb1...`` and ``dc632c02...``). All
four parts exited 0, and the own scripts and flat timing gave run 1's figures. The top's ``--record`` rewrote one
row of ``runs/signoff.csv``, exceptions 11 to 13 (commit ``d16eda8``).

The sign-off's ``min_pulse_width.rpt`` now gives at ``u_sensor/ref_clk``:

.. code-block:: text

   func SS   u_sensor/ref_clk (high)   required 8.000000   actual 9.995477   slack 1.995477 (MET)
   func FF   u_sensor/ref_clk (low)    required 8.000000   actual 9.994681   slack 1.994681 (MET)

The sign-off's own width records for the pin (``sta.tsv``) still read a slack of 9.995 ns, so they take the
Liberty arc's stored 0 and not the SDC. Which of the two its ``slack`` item judges was not examined. The excerpt
of every sensor pin is ``runs/release-02-sensor.txt`` (64 items shown, 8 not shown, of the kinds that
``doc/sensor.rst`` lists).

Release sign-off of ``d16eda8``
-------------------------------

On the same build, ``signoff run --release`` ran at each level in a folder of its own (``--out``; slice ``-j 5``,
top ``-j 10``, side by side, about 17 min):

.. code-block:: text

   SIGNOFF PASS rfc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record item compared 18 figures at the slice and 19 at the top with ``runs/signoff.csv`` and passed. Slice:
setup +12.1 ps, hold +3.5 ps, IR 0.241% (VSS), 31.2 mW. Top: setup +5.8 ps, hold +3.8 ps, IR VDD 1.43%, VSS 1.59%,
VDD_SENSOR 0.83%, 138.4 mW, 13 exceptions.

Hand-off
--------

``make handoff $(make -s handoff-keep)`` on ``d16eda8``, on the build of run 2, built 73 views with their manifest in
401 s and read each back: sta read each level's Liberty, netlist, SPEF and SDC at SS, TT and FF in both modes with
every loaded net annotated (top func: setup +6.0 ps at SS, hold +3.8 ps at FF), OpenROAD read both LEFs, and
KLayout found each GDS's top cell and size equal to its DEF's. The block's views against flat timing give the same
30 figures at SS and at FF as ``runs/handoff-dev.txt``, all 60 compared by script, and both corners pass their
limits. The hand-off read the sign-off folders of run 2's ``--record`` runs, which its log reports as "release
False"; the ``--release`` runs of the same databases went to folders of their own.

Stage times of run 1
--------------------

From ``scripts/stage_times.py build/rfc_slice build/rfc_top build/signoff/status`` on run 1's build.

.. code-block:: text

   Folder       Stage                Ended (UTC)  Wall (min)  Peak (GB)
   rfc_slice    synth                17:28               0.5        0.4
   rfc_slice    1_floorplan          17:28               0.0        0.2
   rfc_top      slice_ports          17:28               0.1        0.4
   rfc_top      synth                17:28               0.2        0.1
   rfc_slice    2_pdn                17:29               0.4        0.6
   rfc_slice    3_global             17:31               2.3        1.0
   rfc_slice    4_place              17:31               0.4        0.7
   rfc_slice    4_cts                17:32               1.1        1.2
   rfc_slice    5_route              18:08              35.6       15.3
   rfc_slice    6_final              18:09               1.2        2.4
   rfc_slice    abstract_final_lef   18:09               0.1        0.4
   rfc_slice    6_gds                18:09               0.1        0.6
   rfc_slice    abstract_final_ss    18:10               1.4        0.9
   rfc_top      1_floorplan          18:10               0.0        0.1
   rfc_slice    abstract_final_tt    18:11               1.4        0.9
   rfc_slice    abstract_final_ff    18:11               1.4        0.9
   rfc_top      2_pdn                18:11               0.6        0.8
   rfc_top      3_place              18:12               1.4        1.1
   rfc_top      4_cts                18:13               1.0        1.1
   rfc_top      5_route              18:30              17.0       17.9
   status       signoff_rfc_slice    18:33              22.4        6.2
   rfc_top      5_eco                18:39               8.8       17.7
   rfc_top      5_eco_extract        18:39               0.1        0.2
   rfc_top      5_timing             18:51              11.4       18.4
   rfc_top      6_final              18:52               1.1        2.5
   rfc_top      6_gds                18:52               0.2        0.9
   status       own_checks           18:55               2.8        0.9
   status       signoff_rfc_top      19:11              19.0        8.2
   status       flat_timing          19:13               2.0        2.2


Not checked here
----------------

- The release runs of ``1393301`` were not a clean rebuild: the slice and the top's stages before placement come
  from run 1's build of ``ee23497``, whose inputs to those stages are the same files.
- The hand-off views were not compared with release-01's file by file.
