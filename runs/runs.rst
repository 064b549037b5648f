Runs
====

One row for each run that decided something. Timing after placement is at the slow corner with ideal clocks, 5%
derates, 10% on the macros and 25 ps setup uncertainty. Overflow after placement comes from a trial global route that
is not kept. The macro has only a typical timing view, so every timing figure here is an estimate.
``signoff.csv`` holds the main figures of the last whole sign-off run of each level, written by ``signoff run
--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `slice_queue_depth <slice_queue_depth.rst>`_
     - ``lda_slice``
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 4,399 um2 at depth 16, 4,825 um2 at depth 24
   * - `slice_first_placement <slice_first_placement.rst>`_
     - ``lda_slice``
     - global placement
     - +115.1
     - 0
     - not timed
     - 1,428
     - not run
     - 51.1% of 10,106 um2
   * - `slice_fenced_placement <slice_fenced_placement.rst>`_
     - ``lda_slice``
     - global placement
     - +147.7
     - 0
     - not timed
     - 20
     - not run
     - 54.1% of 10,106 um2
   * - `top_first_placement <top_first_placement.rst>`_
     - ``lda_top``
     - global placement
     - +9.0
     - 0
     - +14.7
     - not measured
     - not run
     - 52.2% of 85,357 um2
   * - `slice_first_route <slice_first_route.rst>`_
     - ``lda_slice``
     - global route (failed, ``GRT-0116``)
     - +83.0 after the tree
     - 0
     - +9.7 after the tree
     - 26
     - not run
     - 58.5% of 10,106 um2 after the tree
   * - `slice_macro_pin_access <slice_macro_pin_access.rst>`_
     - ``lda_slice``
     - detailed route (failed, ``DRT-0255``)
     - +83.0 after the tree
     - 0
     - +9.7 after the tree
     - 0
     - not reached
     - 59.3% of 10,106 um2 after global route
   * - `top_route_placed_views <top_route_placed_views.rst>`_, first run
     - ``lda_top``
     - GDS, final report stopped (DMA buffer's ground off the mesh)
     - +27.0
     - 0
     - +0.5
     - 0
     - 0
     - 54% of 85,357 um2
   * - `top_route_placed_views <top_route_placed_views.rst>`_
     - ``lda_top``
     - GDS (slice cells empty)
     - +18.8
     - 0
     - -4.0
     - 0
     - 0
     - 54% of 85,357 um2
   * - `slice_detailed_route <slice_detailed_route.rst>`_
     - ``lda_slice``
     - detailed route, stopped at 10,568 violations after five iterations
     - +82.5 after the tree
     - 0
     - +9.9 after the tree
     - 0
     - 10,598 (router, fifth iteration)
     - 54.2% of 10,106 um2 placed
   * - `slice_detailed_route <slice_detailed_route.rst>`_ (M4 tracks through the macro pins)
     - ``lda_slice``
     - global route (failed, ``GRT-0116``)
     - +73.7 after the tree
     - 0
     - +9.7 after the tree
     - 13
     - not reached
     - 54.2% of 10,106 um2 placed
   * - `slice_routed <slice_routed.rst>`_
     - ``lda_slice``
     - GDS, whole sign-off run
     - -59 (sign-off, SS)
     - see ``runs/signoff.csv``
     - -22 (sign-off, FF)
     - 13, routed over
     - 0 router violations
     - 58.2% of 10,106 um2
   * - `top_route_placed_views <top_route_placed_views.rst>`_, whole sign-off run
     - ``lda_top``
     - GDS on the placed slice views, whole sign-off run
     - -5,662 (sign-off, FF)
     - see ``runs/signoff.csv``
     - -6,185 (sign-off, FF)
     - 0
     - 0 router violations, 193 deck markers
     - 53.9% of 85,357 um2

