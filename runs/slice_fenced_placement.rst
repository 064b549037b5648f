Slice with fences and 18 um channels
====================================

The first placement (``slice_first_placement``) overflowed 1,428 times at a trial global route, all of it over the
eastern macro column and the corridor's mouth. Reading the placement showed four causes:

- flat synthesis merged the identical digest registers of the two hash rows' pipelines on each side, so one register
  set fed two channels 30 um apart;
- a pipeline of about 317 um2 did not fit its 14 um channel (79% full), and the row-1 pipelines spilled east of their
  macros (128 um2 of ``u_pipe_eg_r1`` and 91 um2 of ``u_pipe_ig_r1``), so their macro buses went round through the
  corridor's mouth;
- the row-1 pairing sat east of the macro block, so 2 x 128 bits of raw read data crossed the mouth instead of
  records;
- scan chains were stitched in bands across the whole slice (148 of the 511 crossing nets fed a scan input).

The earlier attempts at fences failed because global placement counts every soft blockage as fixed area inside every
fence (GPL-0305 counted exactly the 506 um2 of the three corridor blockages).

Fixes, all in one run: hierarchical synthesis (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 200``), channels
of 18 um (59% full), a fence for each pipeline in its channel and for each hash row's pairing in the corridor, one soft
blockage left over the mouth, buffers added by repair joined to the fence they stand in before detailed placement
(``flow/lda_slice/fences.tcl``), and scan chains stitched within each fence. The macro block now ends 69.54 um from the
west core edge, and the eastern 53.58 um hold the queue, port stage and export engine at about 40%.

.. image:: images/lda_slice_place.png

.. code-block:: text

   cells 21868 (taps aside), macros 8, scan flops 4241
   LVT 6585 (30.1%)
   RVT 9614 (44.0%)
   SLVT 5669 (25.9%)
   worst setup slack 147.7 ps
   utilization 54.1% (cells, taps and macros over the core of 10106 um^2)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              180433         78437           43.47%             1 /  0 /  6
   M3              248482        117137           47.14%             0 /  0 /  0
   M4              189571         55502           29.28%             1 /  0 / 14
   M5              177281         18365           10.36%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - 14 um channels, flat
     - 18 um channels, fenced
   * - overflow (M2, M3, M4, M5)
     - 1,176, 17, 232, 3
     - 6, 0, 14, 0
   * - WNS after placement
     - +115.1 ps
     - +147.7 ps
   * - start utilization
     - 51.7%
     - 54.9%
   * - cells after placement
     - 19,800
     - 21,868
   * - SLVT
     - 4.7%
     - 25.9%
   * - nets crossing the macro block's east edge
     - 511
     - 392
   * - scan chains
     - 20 of 179 to 190 flops
     - 20 of 201 to 217 flops

A run at 16 um channels with the same settings overflowed 617 times. The worst path is still the update loop of an
egress pipeline (688 ps arrival against 836 ps required).

Left open: the 20 overflowed edges, each one track over, all horizontal and in the corridor. The clock tree step
places its own buffers with no hook, so it and the later stages will need the same fence handling. The red marker on
the west edge at corridor height in the picture is not explained yet. Hold and routing were not run.
