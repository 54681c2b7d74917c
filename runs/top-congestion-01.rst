Top congestion 01: global route of the placed top
=================================================

The top's placement (``top-place-01``) reported a third of its tiles over capacity, and the spine carries the
thousand signals that pass the sensor, so the global router ran on the placed top before building its clock
tree (``make top-congestion``, 4 threads, 157 s). This run is from the scripts of the commit that adds
``flow/top/congestion.tcl``, on a rebuilt slice whose line buffers stand one M4 track apart: slice placed WNS
+4.3 ps at 56%, top placed WNS +35.1 ps and hold +13.8 ps with ideal clocks.

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 78926 (35.60%)
   [INFO GPL-0043] Average top 0.5% routing congestion: 1.1358
   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              603995         64227           10.63%             0 /  0 /  0
   M3              754395        308344           40.87%             0 /  0 /  0
   M4              572662         59021           10.31%             0 /  0 /  0
   M5              547492        196808           35.95%             0 /  0 /  0
   M6              356499         15970            4.48%             0 /  0 /  0
   M7              323727          1660            0.51%             0 /  0 /  0
   Total          3158770        646030           20.45%             0 /  0 /  0

The router needed a few of its extra iterations and ended with no overflow on any layer. The placer's figure
counts the slices' and the sensor's blocked area as demand, so it overstated the spine's load. The vertical
layers carry the spine's buses (M3 41%, M5 36%), and M7 is nearly unused because it is blocked over the sensor and
free above the slices only where no top net needs it. The 70 um spine is therefore wide enough for routing, and it
stays as planned. The detailed route of the top is not run yet.
