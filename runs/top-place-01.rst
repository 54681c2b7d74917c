Top placement 01: first placed block
====================================

``make top-place`` (4 threads) placed the top on the abstract and timing views of the placed slice
(``slice-place-02``) and the sensor's own views. Commit ``c231521``; floorplan 3 s, grid 82 s, placement 253 s.

The die is 292.2 x 247.3 um (1.18:1). The slice abstract came out at 109.0 x 118.8 um, larger than the plan's
98 x 108 um, so the spine stays 70 um wide and the block grows with the slices. The channel between the two slices
of a column is 5.4 um, one period of the slices' M6 straps, so the top's M8 straps lie over slice straps in every
orientation. The top's own logic maps to 15,307 cells (3,938 sequential, SLVT 5.8%), against the estimate of 14,000.

.. code-block:: text

   [INFO GPL-0016] Core area:                   69966.504 um^2
   [INFO RSZ-0027] Inserted 925 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 1169 BUFx2_ASAP7_75t_L output buffers.
   [INFO GPL-0042] Number of overflowed tiles: 79250 (35.75%)
   [INFO GPL-0043] Average top 0.5% routing congestion: 1.1153
   worst slack max 7.99
   worst slack min 12.17

The worst setup path runs from ``core_rst_slice_q[2]``, the reset flop of slice 2, to the pin ``north2_rd_ready``.
The ready pins are forced low by the reset itself, and slice 2's north bus leaves at the block's north edge, so
this path crosses the block. Next come the path into ``u_slice2/core_rst_n`` (+18 ps against the slice's 20%
budget) and the station skid buffers of slice 2's north read channel.

Open after this run: the placement's routing estimate shows a third of the tiles over capacity, mostly in the
spine where the thousand signals pass the sensor. Global routing has not been run, so whether the spine needs to
be wider, or the stations spread along it, is not known yet. Hold is not repaired (ideal clocks), and the clock
tree does not exist yet.
