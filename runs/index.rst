Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
10% on the SRAMs and 28 ps setup uncertainty. Placement rows use ideal clocks and placement parasitics; routed rows
are the sign-off command's figures from extracted parasitics. The pictures ``rfc_slice_placed.png`` and ``rfc_top_placed.png`` are
made by ``make pictures`` from the placed checkpoints, and ``rfc_slice_routed.png`` and ``rfc_top_routed.png`` from
the GDS of each level (``make pictures``, generated files).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - slice-size
     - slice
     - f80d63d
     - synthesis, TRIAL_COUNT 3 to 6
     -
     -
     -
     -
     -
     -
     - ``slice-size.rst``
   * - slice-place-01
     - slice
     - 6e63269, slice RTL not yet committed
     - global placement
     - -432
     - -386,238
     -
     -
     -
     -
     - ``slice-place-01.rst``
   * - slice-place-02
     - slice
     - 63cfcb2
     - detailed placement
     - +1.0
     - 0
     - not repaired
     -
     -
     - 6,933 (with macros and taps, 56.2%)
     - ``slice-place-01.rst``
   * - top-place-01
     - top
     - c231521
     - detailed placement
     - +8.0
     - 0
     - +12.2
     -
     -
     - 55,159 (with slices and sensor)
     - ``top-place-01.rst``
   * - slice-route-01
     - slice
     - ea3449e
     - routed, GDS, full sign-off (FAIL)
     - +14.9
     - 0
     - -2.9 (func FF), -24.7 (shift SS)
     - 0 (global route)
     - 0 (1 router marker)
     - 5,728 (60.5%)
     - ``slice-route-01.rst``
   * - top-congestion-01
     - top
     - 78e0fe3
     - global route before the tree
     - +35.1 (placed)
     - 0
     - +13.8 (placed, ideal clocks)
     - 0
     -
     -
     - ``top-congestion-01.rst``
   * - slice-route-02
     - slice
     - 94d25e1, 5e62023
     - routed, GDS, full sign-off (PASS)
     - +14.4
     - 0
     - +5.7 (func and shift, FF)
     - 0 (global route)
     - 0
     - 5,633 (59.7%)
     - ``slice-route-02.rst``
   * - top-route-01
     - top
     - b652dee
     - clock tree, global route, detailed route not converged (8 markers); rerun from the floorplan stopped at 870
     - +4.4 (global route)
     - 0
     - +6.0 (global route)
     - 0
     - 8 router markers
     -
     - ``top-route-01.rst``
   * - top-route-02
     - top
     - 572f30c, then 08d0c16
     - routed (0 markers after two ECO stages), GDS, full sign-off: FAIL on 572f30c (shift hold on scan_en), PASS
       on 08d0c16
     - +6.1
     - 0
     - +5.6 (FF, func and shift)
     - 0 (global route)
     - 0
     - 2,876 (spine cells; core 69,967)
     - ``top-route-02.rst``
   * - slice-route-03
     - slice
     - c113667
     - chains restitched by clock net after the tree, views on the routed SPEF with the derates, full sign-off
       (PASS)
     - +12.1
     - 0
     - +3.5 (FF, func and shift)
     - 0 (global route)
     - 0
     - 5,467 (58.4%, 900 hold buffers)
     - ``slice-route-03.rst``
   * - top-route-03
     - top
     - 5c3120d, then 93950e8
     - rebuilt from placement on the new slice views; full sign-off FAIL on 5c3120d (slew on the clock pin's net
       and one port net), PASS on 93950e8 after port buffers in the timing ECO; flat timing passes in both modes
     - +5.8
     - 0
     - +3.8 (FF, func and shift)
     - 0 (global route)
     - 0
     - 2,940 (spine cells)
     - ``top-route-03.rst``
   * - release-01
     - both
     - 88a1742 (flows), 1089af4 (flat timing and hand-off)
     - clean checkout to GDS, ``signoff run --release`` at both levels (PASS), own scripts, hand-off views read back
     - +12.1 (slice), +5.8 (top)
     - 0
     - +3.5 (slice), +3.8 (top)
     - 0 (global route)
     - 0
     - 5,467 (slice), 2,940 (spine cells)
     - ``release-01.rst``
   * - release-02
     - both
     - ee23497 (clean make signoff), 1393301 and d16eda8 (top rebuilt with the sensor's pulse width, release sign-off)
     - clean checkout to GDS and ``make signoff`` end to end (all parts pass); ``signoff run --release`` at both levels (PASS); hand-off read back
     - +12.1 (slice), +5.8 (top)
     - 0
     - +3.5 (slice), +3.8 (top)
     - 0 (global route)
     - 0
     - 5,467 (slice), 2,940 (spine cells)
     - ``release-02.rst``
   * - transform-unit-01
     - forward_transform (unit)
     - 0d55807
     - unit bench in Icarus, on rtl/ (PASS) and without the reset of coefficient_valid (fails, 13 errors)
     -
     -
     -
     -
     -
     -
     - ``transform-unit-01.rst``
   * - eco1-01
     - top (ECO 1)
     - 1393301 build (development), then 25ccd13 with the stages of c93603b on the release-03 build
     - patch of the released top to GDS; ``signoff run --record`` of ``rfc_top_eco1`` (PASS); own scripts and flat timing pass
     - +5.9
     - 0
     - +3.7
     - 0 (global route)
     - 0
     - 2,956 (spine cells)
     - ``eco1-01.rst``
   * - release-03
     - both and ECO 1
     - b053524 (clean make signoff of both levels), e87230d (ECO's release sign-off)
     - clean checkout to GDS, ``--release`` PASS at both levels; ECO 1 on that build; hand-off of both releases
     - +12.1 (slice), +5.8 (top), +5.9 (ECO)
     - 0
     - +3.5 (slice), +3.8 (top), +3.7 (ECO)
     - 0 (global route)
     - 0
     - 5,467 (slice), 2,940 and 2,956 (spine cells)
     - ``release-03.rst``
