Slice size against the trial-encoder count
==========================================

The slice estimate is 26,000 cells, and ``TRIAL_COUNT`` (3 to 6) is the parameter that moves size most. The
full slice was synthesized with the project's script (``make synth LEVEL=rfc_slice``, ASAP7 SS libraries, LVT,
RVT and SLVT, scan-ready flops) once for each value, from the RTL of commit ``f80d63d`` with only the default of
``TRIAL_COUNT`` changed. Each run took about 80 s.

.. list-table::
   :header-rows: 1

   * - ``TRIAL_COUNT``
     - Cells
     - Without buffers and ties
     - Sequential
     - SLVT share
   * - 3
     - 32,533
     - 30,446
     - 7,442
     - 7.7%
   * - 4
     - 33,584
     - 31,355
     - 7,557
     - 8.0%
   * - 5
     - 34,280
     - 32,083
     - 7,657
     - 8.2%
   * - 6
     - 35,192
     - 32,782
     - 7,758
     - 8.0%

One trial encoder costs about 700 to 1,000 cells. The rest of the slice is well over the estimate on its own: the
read tracker's 128 slots of tag, outstanding and valid bits are about 1,400 flops, the 16-entry write queue about
1,500, and the segment decoder about 6,600 cells. ``TRIAL_COUNT`` is set to 3, the value nearest the estimate, and
the slice is reported as it is: 32,400 cells after the flow's own synthesis of the final RTL, 25% over the estimate and
within the sign-off ceiling of 52,000 x 1.5.

With three candidates the fallback takes more blocks: in the bench workload 368 of 698 blocks are coded by the
bit-plane fallback, against 210 with four. Throughput does not change.
