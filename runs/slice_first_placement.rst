Slice through global placement
==============================

``make slice-place`` took ``lda_slice`` (queue depth 24) from RTL through global placement in about ten minutes on
eight threads. The floorplan follows the specification: the eight macros in two rows of four in the western half, flush
with the north and south core edges, a corridor of 14.88 um between the rows, each pipeline's parity macros facing
across a channel of 14.05 um, and 329 signal pins on the east edge on M2 and M4. Scan flops were swapped in at the
floorplan and stitched by location into 20 chains of 179 to 190 flops.

.. image:: images/lda_slice_place.png

Results
-------

.. code-block:: text

   cells 19800 (taps aside), macros 8, scan flops 3789
   LVT 5260 (26.6%)
   RVT 13606 (68.7%)
   SLVT 934 (4.7%)
   worst setup slack 115.1 ps
   utilization 51.1% (cells, taps and macros over the core of 10106 um^2)

The worst path is the update loop of an egress pipeline, from the bypass select through the 32-bit sum into the result
register (721 ps arrival against 836 ps required).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              184414         77493           42.02%             3 /  0 / 1176
   M3              248953        102247           41.07%             1 /  1 / 17
   M4              189678         47684           25.14%             3 /  0 / 232
   M5              177866         17618            9.91%             1 /  1 /  3
   Total           800911        245042           30.60%             8 /  2 / 1428

The floorplan check passed every item but two: the starting utilization (51.7% against 54%) and the corridor blockage
(14 logic cells inside it).

Diagnosis
---------

All of the overflow lies between x = 50 and 70 um, over the eastern macro column and the corridor's mouth. 531 nets
cross the eastern edge of the macro block against about 320 in the plan. The placer pulls part of the hash-row-1
pipelines' logic, the read data register of ``u_pipe_eg_r1`` among it, east of its macros, so those macros' read and
write buses must go round through the corridor. A pipeline needs about 318 um2 against about 400 um2 usable in a 14 um
channel. Fences per channel were tried: a region without a group was ignored (overflow 5,338), and with a group global
placement stopped with GPL-0305, counting more fixed area than the region held. Both were reverted.

This is review finding R1, which stays open until global routing of the slice has no overflow.

Not checked
-----------

Hold, the ``bist`` and ``shift`` modes (read for name matches only), multi-corner repair and the clock tree.
