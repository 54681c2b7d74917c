Slice route 01: first routed slice and its full sign-off
========================================================

The placed slice of ``slice-place-02`` went through ``make slice-final slice-views`` with the scripts of commit
``ea3449e``: clock tree 153 s, routing 4,769 s (global route 11 s with no overflow, detailed route 71 minutes on
8 threads while the machine was loaded), finishing and GDS 183 s. Then ``signoff run signoff/rfc_slice.toml -j 8``
ran every check in 24 minutes.

The tree is BUFx12 LVT from the spine-edge clock pin, 456 free-running leaf buffers, with the three SRAM clock pins
taken off for the build and hung on the nearest leaf (4.3 to 5.1 um away). Repair added 1,645 hold buffers after the
tree and 254 after global routing. Routed insertion delay is 206 to 299 ps at SS.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: ... south_wr_data[60]
           fail unread_input: ... test_mode
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        32 of 36 items passed
           fail hold/func/FF: -0.002908 ns, south_ret_data_q[41]$_DFF_P_/QN to u_reorder_buffer.u_memory.u_macro/wdata_in[41]
           fail hold/shift/SS: -0.024672 ns, scan_en to u_south_wr_skid.out_data[52]$_DFFE_PP_/SE
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 68.863 ps (at most 60), u_segment_decoder.row_sum[9][13]$_DFF_P_/CLK; 4 of 7411 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.78186 % (at most 0.3), 5.47 mV at place2135 (20.493, 57.78)
           fail drop/VSS: 0.63543 % (at most 0.3), 4.45 mV at u_reorder_buffer.u_memory.u_macro (76.864, 100.368)
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 1 ... u_line_buffer.g_half[0].u_sram.u_macro and
                u_line_buffer.g_half[1].u_sram.read_data[0] at 18.058 59.400 um
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL rfc_slice (not signed off): 21 passed; failed: structure, routing, ir, slack, clocks, electrical, record

Passed: lock, size, design, grid, parasitics, equiv, corners, placement, crossings, lvs, macros, exceptions,
constrained, sdc, coverage, bench, power, gatesim, drc (0 violations beyond the stock markers), rtl and mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +14.9
     - +66.4
     - +90.2
   * - Hold slack, func (ps)
     - +10.9
     - +6.0
     - -2.9
   * - Hold slack, shift (ps)
     - -24.7
     - -22.4
     - -19.4

Other figures: clock skew 54.4 ps, port skew 34 ps, utilization 60.5% after repair (36,128 placed cells), wire
length 201 mm, power 32.7 mW on the workload (clock 6.6, macros 16.1, leakage 0.43), IR drop 0.78% on VDD.

Causes, and what follows:

- The FF hold misses are two SRAM inputs (``wdata_in[41]`` of the reorder buffer and ``addr_in[4]`` of line buffer 1).
  Detailed routing ate the 6 ps hold margin of the repair after global routing, so ``route.tcl`` now repairs hold
  with a 12 ps margin. Not rerun yet.
- The M4 spacing marker lies between the two line buffers, which abutted: the upper macro's ``rd_out[0]`` pin is
  0.048 um above the lower macro's M4 obstruction and the wide-metal rule wants 0.072 um. ``floorplan.tcl`` now
  stacks them one M4 track (0.048 um) apart. This reran through global placement only.
- ``scan_en`` has no port buffer because ``buffer_ports`` skips inputs held by case analysis, and the shift-mode
  hold misses are ``scan_en`` to SE pins, a path the func session never repairs. The planned fix is an explicit
  port buffer and a hold repair with ``scan_en`` free and given its shift-mode minimum delay. Not written yet.
- Four flop clock pins in the segment decoder see 68.9 ps of slew at TT against 60. The tree needs smaller sink
  clusters or a clock transition limit. Not written yet.
- The static drop is 2.6 times the slice's 0.3% share. The worst points are beside the line buffers and at the
  reorder buffer, so the M5 and M6 straps there and the SRAMs' own connections must be denser. Not written yet.
- ``south_wr_data[60]`` is always 0 with three trial encoders: the widest candidate payload is 60 bits and the
  fallback keeps bit 60 at 0. ``test_mode`` is not read inside the slice, whose clock gates open on ``scan_en``.
  Both are now listed under ``[[allow]]`` with these reasons.
- ``record`` needs a run with ``--record`` and its ``runs/signoff.csv`` committed, once the figures settle.
