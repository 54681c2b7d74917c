Slice placement 01: reset budget
================================

The first slice run through placement (``make slice-place``, 4 threads, on the RTL as it stood before
commit ``f80d63d``, with ``TRIAL_COUNT`` 4 and 33,012 cells) stopped at timing repair after global placement:

.. code-block:: text

   [INFO RSZ-0094] Found 1957 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -432.056 |     -544.3 |  -386238.1 |   1957 | north_wr_ready

Every failing endpoint started at ``core_rst_n``. The SDC gave that pin the same 60% budget as the data ports
(562.5 ps), but the reset has to reach every control register in the slice and also gates the ready outputs
directly (``ready = ready_q & core_rst_n``), so the path from the pin through the slice to ``north_wr_ready`` had
no time at all.

The reset is driven by the spine's own reset flop for the slice (``core_rst_slice_q``), which the top places at
the slice's pin. Its side of the budget is a clock-to-output and a short wire, so the slice SDC now gives
``core_rst_n`` 20% of the period (187.5 ps), with the reason written beside it, and the slice's reset pin sits
between ``north_rd_ready`` and ``north_wr_ready`` on the spine edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset budget
     - WNS after global placement
     - TNS
   * - 01
     - 562.5 ps
     - -432 ps
     - -386 ns
   * - 02 (``slice-place-02``, final RTL)
     - 187.5 ps
     - +5.0 ps
     - 0

The top must keep its reset flop for each slice next to that slice's ``core_rst_n`` pin. That is not checked yet.
