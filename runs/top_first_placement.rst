Top through global placement
============================

``make top-place`` took ``lda_top`` through global placement with the four slices as hardened blocks, placed from the
slice's LEF and slow Liberty view written from the placed slice, in about eight minutes on four threads.

.. image:: images/lda_top_place.png

The core is 333.13 x 256.23 um (1.300:1) at 52.2% starting utilization. Slices 0 and 2 stand left of an 86.89 um spine
in R0, slices 1 and 3 right of it in MY, with a channel of 3.78 um between the lower and upper slice of a column. The
south band of 86.40 um holds the digest input registers, the DMA buffer macro over the ``m_axis_tdata`` pins, the
divider, the register block and the BIST controller. 825 pins stand on the south edge in the pipe cluster's order.

.. code-block:: text

   worst setup slack 9.0 ps
   total negative setup slack 0.0 ps
   worst hold slack 14.7 ps
   instances 30670, standard cells without taps 25543, SLVT 1733 (6.8%)

Earlier runs on a provisional abstract read -90.9 ps and then -45.0 ps. Every failing path started at
``m_axis_tready`` (480 ps budget) and ran into the DMA buffer's count and read pointer. The RTL was changed so that the
arbiter sees a FIFO read one edge late and ``m_axis_tready`` reaches only the output register, which gave +9.0 ps.
The worst arrival at a slice input is 328 ps of its 350 ps budget, because the placer lets some spine station registers
drift south of their slice pair.

Not checked
-----------

The top's scan chains are not stitched yet, and the slice's typical and fast views did not exist for this run. Clock
trees, routing and the power grid's drop were not run. ``signoff run --early`` on the synthesized top fails three
``constrained`` items, listed in ``signoff/pending`` with their reason.
