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
   * - `slice_eco <slice_eco.rst>`_, attempts 1 and 2
     - ``lda_slice``
     - ECO edits placed, detailed route stopped twice (``DRT-1231``, ``DRT-0206``)
     - +40.6 in the ECO session before routing (estimate)
     - not timed
     - +10.0 in the ECO session before routing (estimate)
     - 2,790 (incremental global route of 1,258 nets)
     - 1,003 (router, fourth iteration of the second attempt)
     - 26,147 cells + 699 new
   * - `slice_eco <slice_eco.rst>`_, round 1
     - ``lda_slice``
     - GDS, every signal wire routed again, sign-off of slack, clocks, electrical, IR, routing, antenna, DRC and LVS
     - +26.7 (sign-off, SS)
     - 0
     - -21.4 (sign-off, FF, 31 endpoints)
     - 0
     - 0 router violations
     - 26,147 cells + 470 new
   * - `slice_eco <slice_eco.rst>`_, round 2
     - ``lda_slice``
     - GDS, repair on global-route parasitics, sign-off of slack, clocks, electrical, IR, routing, DRC and LVS
     - +41.3 (sign-off, SS)
     - 0
     - +0.5 (sign-off, FF)
     - 23, routed over
     - 0 router violations
     - 26,147 cells + 1,064 new
   * - `slice_eco <slice_eco.rst>`_, round 3
     - ``lda_slice``
     - ``base`` rebuilt with channel-edge straps to GDS, IR sign-off 0.71% VDD and 0.55% VSS; ECO stopped in detailed route
     - +29.8 in the ECO session before routing (estimate)
     - not timed
     - +9.8 in the ECO session before routing (estimate)
     - 13 (``base``), 24 (``eco``), routed over
     - 0 router violations (``base``); 12 (``eco``, stopped at iteration 21)
     - not counted
   * - `slice_eco <slice_eco.rst>`_, round 4, whole sign-off run
     - ``lda_slice``
     - ECO with nets over a macro moved off it (commit ``f93b348``), the slice's product; ``SIGNOFF PASS``
     - +40.0 (sign-off, SS)
     - 0
     - +6.0 (sign-off, FF)
     - 20 in the fresh global route, one net moved off a macro; routed over
     - 0 router violations (44 iterations)
     - 27,445 cells, 60% of the core
   * - `top_route_placed_views <top_route_placed_views.rst>`_, whole sign-off run
     - ``lda_top``
     - GDS on the placed slice views, whole sign-off run
     - -5,662 (sign-off, FF)
     - see ``runs/signoff.csv``
     - -6,185 (sign-off, FF)
     - 0
     - 0 router violations, 193 deck markers
     - 53.9% of 85,357 um2

   * - `top_route_routed_views <top_route_routed_views.rst>`_, trial
     - ``lda_top``
     - GDS on the routed slice views, partial sign-off
     - +13.8 (sign-off, SS)
     - 0
     - -20.4 (sign-off, shift at SS; -20.0 at FF, 119 endpoints)
     - 0
     - 0 router violations; 5,449 deck markers in the slices (via cells fused by the GDS merge)
     - 54% of 85,357 um2
   * - `top_route_routed_views <top_route_routed_views.rst>`_, whole sign-off run
     - ``lda_top``
     - GDS on the routed slice views, whole sign-off run
     - +19.4 (sign-off, SS)
     - see ``runs/signoff.csv``
     - -7.0 (sign-off, SS)
     - 0
     - 0 router violations; VDD to VSS short and 1,516 deck markers on M8 and V8 (mesh over the rows)
     - 54% of 85,357 um2
   * - `top_grid <top_grid.rst>`_, whole sign-off run
     - ``lda_top``
     - GDS on the routed slice views with the M5, M8 and M9 grid (commit ``6d31aab``), whole sign-off run
     - +12.8 (flow, SS)
     - 0
     - -2.2 (sign-off, FF); -19.8 (sign-off, shift at SS)
     - 0
     - 0 router violations; no VDD to VSS short
     - 54% of the core
   * - `top_eco <top_eco.rst>`_, round 1, whole sign-off run
     - ``lda_top``
     - ECO on the routed top of ``6d31aab``, every net routed again (commit ``ede15ac``), whole sign-off run
     - +1.6 (sign-off, SS)
     - 0
     - -1.4 (sign-off, FF); ``shift`` met
     - 0
     - 0 router violations, 0 antenna violations
     - 54% of the core
   * - `top_eco <top_eco.rst>`_, round 2, whole sign-off run
     - ``lda_top``
     - ECO with slew and a 10 ps hold repair at the fresh global route (commit ``5808fc3``), whole sign-off run
     - +13.9 (sign-off, SS)
     - 0
     - -1.4 (sign-off, FF, 2 inputs); ``shift`` met
     - 0
     - 0 router violations, 0 antenna violations
     - 54% of the core
   * - `top_eco <top_eco.rst>`_, round 4, flow only
     - ``lda_top``
     - top rebuilt on the slice's ECO views, ECO with the SDC after the parasitics and input hold budgets 12 ps lower at the global route (commits ``2f7f4d1``, ``2d7d7b9``); whole sign-off at ``caf6eae``: OPEN on ``ir``, ``slack``, ``electrical``, ``constrained``
     - -6.1 (sign-off, SS)
     - 0
     - -7.6 (sign-off, FF, one input)
     - 0
     - 0 router violations, 0 antenna violations; 3 slew pins
     - 36,214 cells
   * - `top_eco <top_eco.rst>`_, round 5, eco2 and eco3
     - ``lda_top``
     - slew, hold and setup repair on round 4's extraction, every net routed again on its guides (commit ``02a845d``), then threshold swaps for slew (commit ``7892085``); whole sign-off at ``d9e8ea0``
     - +5.3 (sign-off, SS)
     - 0
     - +5.5 (sign-off, FF); ``shift`` met
     - 0
     - 0 router violations, 0 antenna violations, 0 slew pins
     - 36,244 cells
   * - `top_eco <top_eco.rst>`_, round 6, eco4
     - ``lda_top``
     - hold repair on eco3 with each slice's ``clk`` pin given the hold margin that flat timing asked for, every net routed again on its guides (commit ``1bb1b04``); whole sign-off at ``1bb1b04``: OPEN on ``ir`` and ``constrained`` only; flat hold at FF met (+1.4 ps)
     - +2.1 (sign-off, SS)
     - 0
     - +6.3 (sign-off, SS), +6.4 (FF); ``shift`` met
     - 0
     - 0 router violations, 0 antenna violations, 0 slew pins
     - 36,464 cells
   * - `top_eco <top_eco.rst>`_, round 7, eco5
     - ``lda_top``
     - a repeater halfway along each slice's last clock feed wire, hold and setup repair, every net routed again on its guides (commit ``49ab60d``); whole sign-off at ``49ab60d``: OPEN on ``ir`` and ``constrained`` only; edges at the slices' ``clk`` pins 36 to 53 ps (FF); flat hold misses only at the top's input ports
     - +13.2 (sign-off, SS)
     - 0
     - +9.8 (sign-off, SS), +7.1 (FF); ``shift`` met
     - 0
     - 0 router violations, 0 antenna violations, 0 slew pins
     - 36,473 cells
   * - `top_eco <top_eco.rst>`_, round 8, eco6
     - ``lda_top``
     - the slices' input pins buffered under 288 ps, hold at the inputs repaired over the flat design's budgets, every net routed again on its guides (commit ``b86d532``); flow only
     - -37.2 (flow, SS, five inputs behind hold buffers)
     - -105.1
     - +27.6 (flow, SS), +7.1 (FF)
     - 0
     - 0 router violations
     - 37,468 cells
   * - `top_eco <top_eco.rst>`_, round 8, eco7
     - ``lda_top``
     - setup by threshold and size swaps and hold over the flat budgets on eco6's extraction, every net routed again on its guides (commit ``989874f``); flow only
     - -6.7 (flow, SS, one input)
     - -6.7
     - +29.1 (flow, SS), +8.2 (FF)
     - 0
     - 0 router violations
     - 37,500 cells
   * - `top_eco <top_eco.rst>`_, round 8, eco8
     - ``lda_top``
     - threshold swaps on eco7's wires for the input paths under 5 ps of setup (commit ``85ad98f``); whole sign-off at ``85ad98f``: OPEN on ``ir`` and ``constrained`` only; flat hold -2.4 ps (SS, one input) and -1.5 ps (FF, behind ``m_axis_tready``), ``shift`` met
     - +7.0 (sign-off, SS)
     - 0
     - +29.1 (sign-off, SS), +8.2 (FF); ``shift`` met
     - 0
     - 0 router violations (eco7), 0 slew pins
     - 37,500 cells
   * - `top_rebuild <top_rebuild.rst>`_, whole sign-off run
     - ``lda_top``
     - final stage, whole sign-off (SIGNOFF FAIL on hold)
     - +12.0
     - 0
     - -7.0
     - 0
     - 0 router violations, ``drc`` passes
     - 53.9% of 85,357 um2, 30,296 cells
   * - `top_round2 <top_round2.rst>`_, whole sign-off run
     - ``lda_top``
     - eco stage (one driver swap for slew, one for hold, no routing), whole sign-off: SIGNOFF OPEN, open only on the ``tool:`` rows; flat timing met in every mode
     - +19.1
     - 0
     - +2.3 (FF), +18.1 (SS)
     - 0
     - 0 router violations, ``drc`` passes
     - 53.6% of 85,357 um2, 29,652 cells
   * - `router_cost <router_cost.rst>`_, router probe and grid trial
     - ``lda_top``
     - first detailed-route pass without the rail vias (12.7 GB against 23.2); trial grid with M1 rails only, routed and signed off in part: drop 6.59% and ``V1.S.3`` markers, not taken
     - -5.0 (trial)
     - -5.0 (trial)
     - +3.1 (trial, FF)
     - 0
     - 0 router violations (trial), ``drc`` fails on ``V1.S.3``
     - 29,640 cells (trial)
   * - `slice_base_route <slice_base_route.rst>`_, commit ``37699d5``
     - ``lda_slice``
     - base route with the global route's repairs, whole sign-off: failed ``electrical`` (scan enable slew, 12 pins at SS)
     - +66.1
     - 0
     - +1.8 (FF)
     - 0
     - 0 router violations, ``drc`` passes
     - 3,681 um2 of cells
   * - `slice_base_route <slice_base_route.rst>`_, ``scan_en`` multicycle
     - ``lda_slice``
     - detailed route stopped after 31 passes with 3 violations at a macro's pin edge and a clock gate
     - not routed
     - not routed
     - not routed
     - 0
     - 3 router violations
     - not routed
   * - `slice_base_route <slice_base_route.rst>`_, commit ``50e1ccc``
     - ``lda_slice``
     - pin edges kept off M5, routed in 11 passes, whole sign-off: failed ``electrical`` (2 pins at 331 and 323 ps)
     - +35.7
     - 0
     - +2.8 (FF)
     - 0
     - 0 router violations, ``drc`` passes
     - 59.3% of 10,106 um2, 26,457 cells
   * - `slice_base_route <slice_base_route.rst>`_, commit ``cdd5f10``, product
     - ``lda_slice``
     - extracted M2 and M3 resistance in repair's estimate, routed in 10 passes, whole sign-off: SIGNOFF OPEN, open only on the ``tool:`` rows
     - +50.0
     - 0
     - +6.2 (FF)
     - 0
     - 0 router violations, ``drc`` passes
     - 59.8% of 10,106 um2, 26,969 cells
   * - `router_cost <router_cost.rst>`_, spaced rail cuts
     - ``lda_top``
     - trial builds with one V1 cut every 0.54 um (drop 2.40% on VSS, not taken) and every 0.18 um (detailed route 16.3 GB against 25.4, drop 2.15%, ``drc`` passes), not in the product
     - +16.0 (0.18 um)
     - 0
     - +3.3 (FF, 0.18 um)
     - 0
     - 0 router violations, ``drc`` passes
     - product's cells
   * - `top_round3 <top_round3.rst>`_, first build on the base route (commit ``50e1ccc``)
     - ``lda_top``
     - eco stage, whole sign-off: SIGNOFF FAIL on hold at FF, ``aclk`` to ``clk``
     - +6.6 (flow's report)
     - 0
     - -2.3 (FF)
     - 0
     - 0 router violations, ``drc`` passes
     - not read
   * - `top_round3 <top_round3.rst>`_, whole sign-off run
     - ``lda_top``
     - eco stage (two driver swaps for slew, no routing), whole sign-off: SIGNOFF OPEN, open only on the ``tool:`` rows; flat timing met in every mode
     - +18.3
     - 0
     - +6.0 (FF), +21.3 (SS)
     - 0
     - 0 router violations, ``drc`` passes
     - 53.8% of 85,357 um2, 29,546 cells
   * - `release_1_0 <release_1_0.rst>`_, ``make signoff`` from a clean checkout of commit ``526051a``
     - both
     - both levels to GDS in 3 h 51 min, whole sign-off SIGNOFF OPEN at both levels on the ``tool:`` rows alone, own checks pass; ``--release`` SIGNOFF FAIL on ``power``, ``ir`` (and the top's ``levels``) alone; hand-off written
     - +50.0 (slice), +18.3 (top)
     - 0
     - +6.2 (slice, FF), +6.0 (top, FF)
     - 0
     - 0 router violations, ``drc`` passes
     - 26,969 and 29,546 cells
   * - `top_slice_levelling <top_slice_levelling.rst>`_
     - ``lda_top``
     - eco stage levels the slices by their branch buffers' flavour: slices within 12.3 ps of the top's registers at SS and FF; whole sign-off SIGNOFF OPEN on the ``tool:`` rows; stand-in VSS 1.990%
     - +18.3
     - 0
     - +6.0 (FF), +26.6 (SS)
     - 0
     - 0 router violations, ``drc`` passes
     - 29,546 cells
   * - `router_cost <router_cost.rst>`_, spaced rail cuts on the product's build
     - ``lda_top``
     - 0.18 um: route identical at 16.3 GB, whole sign-off as the product's, stand-in VSS 2.248% (0.002% under the limit), not taken; 0.108 um with the levelled slices: 18.3 GB, whole sign-off as the product's, VSS 2.666%, fails
     - +18.3
     - 0
     - +6.0 (FF, 0.18 um)
     - 0
     - 0 router violations, ``drc`` passes (0.18 um)
     - 29,546 cells
   * - `router_cost <router_cost.rst>`_, feed buffers between the straps (commit ``9fe44ed``)
     - ``lda_top``
     - 0.18 um rail cuts with each feed buffer midway between a VDD and a VSS strap, and setup swaps in the eco stage: detailed route 16.1 GB against 24.7, stand-in VSS 1.835% (feed buffers at most 5.1 mV), whole sign-off SIGNOFF OPEN on the ``tool:`` rows, flat timing met in every mode
     - +5.7
     - 0
     - +6.2 (FF), +24.2 (SS)
     - 0
     - 0 router violations, ``drc`` passes
     - 29,571 cells
   * - `release_1_1 <release_1_1.rst>`_, ``make signoff`` from a clean checkout of commit ``4af5380``
     - both
     - both levels to GDS in 3 h 43 min with the slices levelled in the eco stage, whole sign-off SIGNOFF OPEN at both levels on the ``tool:`` rows alone, own checks pass; ``--release`` SIGNOFF FAIL on ``power``, ``ir`` (and the top's ``levels``) alone; hand-off written
     - +50.0 (slice), +18.3 (top)
     - 0
     - +6.2 (slice, FF), +6.0 (top, FF)
     - 0
     - 0 router violations, ``drc`` passes
     - 26,969 and 29,546 cells
   * - `release_1_2 <release_1_2.rst>`_, ``make signoff`` from a clean checkout of commit ``9fe44ed``
     - both
     - both levels to GDS in 3 h 49 min with 0.18 um rail cuts and the feed buffers between the straps at the top (detailed route 16.6 GB), whole sign-off SIGNOFF OPEN at both levels on the ``tool:`` rows alone, own checks pass; ``--release`` SIGNOFF FAIL on ``power``, ``ir`` (and the top's ``levels``) alone; hand-off written
     - +50.0 (slice), +5.7 (top)
     - 0
     - +6.2 (slice, FF), +6.2 (top, FF)
     - 0
     - 0 router violations, ``drc`` passes
     - 26,969 and 29,571 cells
   * - `rtl_repair <rtl_repair.rst>`_, top rebuilt at commits ``2378b69`` and ``cd123ec`` on the slice of the clean ``make signoff`` of ``8ce3311``
     - both
     - the register port closed by the core reset registered on ``aclk``, the switch no longer waiting for end markers, decisions kept while they wait; the trial of ``8ce3311`` missed the ready outputs' budget by 122 ps and was stopped; the eco stage's hold swaps pass over stuck paths and time with OCV; whole sign-off SIGNOFF OPEN at both levels on the ``tool:`` rows alone, own checks pass; ``--release`` SIGNOFF FAIL on ``power``, ``ir`` (and the top's ``levels``) alone; hand-off written
     - +50.0 (slice), +19.4 (top)
     - 0
     - +6.2 (slice, FF), +3.4 (top, FF)
     - 0
     - 0 router violations, ``drc`` passes
     - 26,969 and 30,121 cells
   * - `core_reset <core_reset.rst>`_, clean ``make signoff`` of ``b6e12de`` continued at ``92ec8f1``, then the top rebuilt at ``0b4962e`` on an equal slice
     - both
     - the core reset at the first ``aclk`` edge after the first sample of ``rst_n``; the first top of ``b6e12de`` missed hold by 3.8 ps on a scan input and the build of ``92ec8f1`` missed flat timing by 0.5 ps on a digest input, each mended by the flow's margin on those inputs; whole sign-off of ``0b4962e`` SIGNOFF OPEN at both levels on the ``tool:`` rows alone, own checks pass, hand-off written
     - +50.0 (slice), +27.8 (top)
     - 0
     - +6.2 (slice, FF), +3.2 (top, FF)
     - 0
     - 0 router violations, ``drc`` passes
     - 26,969 and 29,989 cells
   * - `clean_signoff <clean_signoff.rst>`_, ``make signoff`` from a clean checkout of commit ``0b09df4``
     - both
     - both levels to GDS with the limits that set no ``[power]`` table, byte for byte the build of ``0b4962e``; whole sign-off SIGNOFF PASS at both levels, power 59.8 mW a slice and 260.0 mW in all, drop 0.570% (slice) and 2.018% (top, VSS), own checks pass; hand-off written
     - +50.0 (slice), +27.8 (top)
     - 0
     - +6.2 (slice, FF), +3.2 (top, FF)
     - 0
     - 0 router violations, ``drc`` passes
     - 26,969 and 29,989 cells
   * - `bist_edge_signoff <bist_edge_signoff.rst>`_, ``make signoff`` from a clean checkout of commit ``355dcb9``
     - both
     - both levels to GDS with the testbench's ``BIST_DONE`` edge check; whole sign-off SIGNOFF PASS at both levels, every figure on sign-off's figures line that of ``0b09df4``, the new check passing on the netlists in ``gatesim`` and ``make march-netlist``, own checks pass; hand-off not written
     - +50.0 (slice), +27.8 (top)
     - 0
     - +6.2 (slice, FF), +3.2 (top, FF)
     - 0
     - 0 router violations, ``drc`` passes
     - 26,969 and 29,989 cells
