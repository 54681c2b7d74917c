Slice route 02: the slice passes every sign-off check
=====================================================

The first routed slice (``slice-route-01``) missed hold in both modes, the clock slew limit, the static drop, one
router spacing rule and a port buffer. This run rebuilt the slice from its power grid with four changes, all in the
flow, none in the RTL:

- The flow's stages read the functional SDC with ``::scan_free`` set, which times ``scan_en`` as a port with a 0 ps
  setup budget and a 0 ps minimum delay instead of holding it at 0. Placement gives it a port buffer and a buffer
  tree, and the hold repairs see its paths to the SE pins, which the shift mode times.
- Each SRAM's clock pins hang on a BUFx12 of their own, driven from the net that feeds the nearest leaf buffer, and
  sink clusters are at most 20 um across. Hung on the leaf itself, the SRAM's clock load gave that leaf's flops
  68.9 ps of slew at TT.
- The M5 strap pairs are 1.35 um apart instead of 5.4 um. OpenROAD's own analysis on the placed slice, with its
  default activity (70 mW), gave the worst drop below.
- The line buffers stand one M4 track apart (from the previous commit, now routed).

.. list-table::
   :header-rows: 1

   * - M5 pair pitch
     - Worst drop, VDD (OpenROAD, placed slice)
     - Worst drop, VSS
   * - 5.4 um (slice-route-01)
     - 0.73%
     - 0.73%
   * - 2.7 um
     - 0.33%
     - 0.38%
   * - 2.7 um, 0.216 um wide
     - 0.25%
     - 0.24%
   * - 1.35 um (this run)
     - 0.19%
     - 0.19%

Commands, on commit ``94d25e1`` with the GDS rule of ``5e62023`` (the GDS is streamed from a folder of its own,
because KLayout also read the slice's abstracts that lie beside the DEF): ``make slice-final slice-views``, then
``signoff run signoff/rfc_slice.toml -j 8``. Global placement took 377 s, the tree 111 s and routing 73 minutes (global
route with no overflow, then 21 detailed-route iterations from 13,104 violations to none). Repair added 1,893 hold
buffers after the tree and 1,286 after global routing.

.. code-block:: text

   PASS  slack        38 of 38 items (after the stale pending rows were removed)
   PASS  clocks       clock_slew_ps 20.5, clock_skew_ns 0.058, clock_latency_ns 0.262 (SS)
   PASS  ir           ir_drop_pct 0.241 (1.69 mV) against 0.3
   PASS  routing      router_violations 0
   PASS  drc          drc_violations 0
   SIGNOFF FAIL rfc_slice (not signed off): 22 passed; failed: routing, ir, slack, clocks, electrical; open: record

Every failure in that verdict was a pending row under which nothing failed any more. The rows were removed and the
slice was run whole again with ``--record`` (26 minutes at ``-j 8``), which wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rfc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-01
     - slice-route-02
   * - Setup slack, func SS / TT / FF (ps)
     - +14.9 / +66.4 / +90.2
     - +14.4 / +62.2 / +87.8
   * - Hold slack, func SS / TT / FF (ps)
     - +10.9 / +6.0 / -2.9
     - +17.8 / +11.1 / +5.7
   * - Hold slack, shift SS / TT / FF (ps)
     - -24.7 / -22.4 / -19.4
     - +17.8 / +11.1 / +5.7
   * - Worst clock-pin slew at TT (ps)
     - 68.9
     - 20.5
   * - Static drop, worst rail
     - 0.78%
     - 0.241%
   * - Router markers
     - 1
     - 0
   * - Cell area, utilization
     - 5,728 um2, 60.5%
     - 5,633 um2, 59.7%
   * - Power on the workload
     - 32.7 mW
     - 31.2 mW (clock 5.2, SRAMs 16.1, leakage 0.43)

The slice's SRAM paths are still estimates, because the SRAM views are typical only (10% derate on them). The hold
margin at FF, 5.7 ps, is about what flat timing is expected to take from a block inside its top, so flat timing
decides whether it is enough.

Sign-off again on commit ``572f30c``
------------------------------------

The bench shared by both levels changed on ``572f30c`` (assertions off until the core reset has reached the slices,
``top-route-02``), so the slice's whole sign-off was run again on the same layout: ``signoff run
signoff/rfc_slice.toml -j 6`` gave ``SIGNOFF PASS``, 28 checks passed, with the same figures as above (setup +14.434
ps, hold +5.739 ps, 31.235 mW, 32,400 cells). Flat timing across both levels (``top-route-02``) then answered the
question above: the ten worst hold paths start in the spine and end in slice 1 (-15.9 ps at FF), where the slice's
views ask too little hold. The paths wholly inside a slice were not listed apart.
