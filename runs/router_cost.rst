Detailed-route memory of the top
================================

The top's detailed route takes 45 minutes and 25 GB on six threads for 29,652 cells and four slice abstracts, about
as much memory as a flat block twice its size. The router's own counts at its start named the suspect: its region
query holds 4.40 million V1 shapes, against 0.71 million M1 shapes and under 0.1 million on any layer from M2 to M7,
besides 1.33 million V8 cuts under the M9 straps.

The V1 shapes are the cuts between the M1 and M2 rails. ``flow/lda_top/pdn.tcl`` lays both rails along every row, as
the platform's own grid does, and ``add_pdn_connect -layers {M1 M2}`` fills their whole overlap with cuts: 1,090 via
arrays, one per rail, each the length of the core.

Controlled run
--------------

The round 2 top's global-route database (``runs/top_round2.rst``, build of
commit ``50e321b``) was loaded, the M1-to-M2 rail via arrays were removed from the supply nets' special wires and
nothing else was changed, and the router ran its first iteration with the flow's settings on six threads
(``detailed_route -droute_end_iter 1``). The database is a probe only: its M1 rails then hang loose, so it was not
routed further.

.. list-table::
   :header-rows: 1

   * - Item
     - Flow's route (first iteration)
     - Rail vias removed
   * - V1 shapes in the region query
     - 4,402,109
     - 94,839
   * - memory at 20% of the first iteration
     - 17.9 GB
     - 9.3 GB
   * - memory at 60%
     - 19.7 GB
     - 10.6 GB
   * - peak of the first iteration
     - 23.2 GB
     - 12.7 GB
   * - violations after the first iteration
     - 8,700
     - 8,679
   * - elapsed time of the first iteration
     - 15 min 27 s
     - 13 min 19 s

The rail vias take about 10.5 GB of the router's 23 GB and a seventh of its time, and change nothing in what it has to
route. The slice's grid lays the same rails with the same connection, so the slice's route carries the same load in
proportion.

Fix under trial
---------------

The rails need a connection to the straps, not along their whole length. A trial build of the top (floorplan onwards,
in a separate build folder) lays only the M1 rails and joins them to the M5 straps by via stacks at each crossing
(``add_pdn_connect -layers {M1 M5}``), which leaves a V1 cut every 10.8 um of rail instead of a continuous array, and
frees the M2 tracks over the row edges. ``scripts/check_grid.py`` takes the rail layer as an option for it.

Trial build: commit ``930b5b9`` with the grid change above and the check's rail layer set to M1 in the floorplan
stage, built by ``make top-final`` and ``make top-eco`` from the floorplan on in a build folder of its own, on the same
slice views. It is not merged:

.. list-table::
   :header-rows: 1

   * - Item
     - Round 2 top (product)
     - Trial, M1 rails to M5 by stacks
   * - V1 shapes in the region query
     - 4,402,109
     - 137,862
   * - M2 routing resource at global route
     - 1,270,161
     - 1,472,897
   * - detailed route: passes, elapsed, peak memory (stage)
     - 5, 45 min 19 s, 25.4 GB
     - 4, 37 min 15 s, 14.5 GB
   * - violations after the first pass
     - 8,700
     - 8,194
   * - flow's final report: setup (SS), hold (FF)
     - +19.1 ps, +2.3 ps
     - -5.0 ps, +3.1 ps
   * - flow's own drop estimate (``6_report``, VDD / VSS)
     - 2.46% / 2.51%
     - 8.35% / 5.78%

The route's memory fell by 11 GB and its time by 8 minutes, but the flow's own drop estimate more than tripled: without
the M2 rails and their continuous cuts, each M1 rail carries its row's current alone to a stack every 10.8 um. The
trial's sign-off run (``--only`` equiv, grid, placement, routing, drc, lvs, parasitics, slack, electrical, clocks)
passed ``grid``, ``lvs``, ``routing``, ``clocks`` and ``equiv``, and failed ``slack`` (setup -5.0 ps at one endpoint)
and ``electrical`` (two pins at 336 and 325 ps), misses of this one placement that its eco stage did not mend.
Its ``drc`` failed on a rule that the product passes: 47 markers of ``V1.S.3`` (corner-to-corner spacing of V1 cuts
without an M2 end-cap), which the product's grid does not show. The stand-in run of ``power``
and ``ir`` (``make signoff-power-standin`` in the trial's folder, 260.0 mW) confirmed the drop: 6.59% on VDD and 4.58%
on VSS against the limit of 2.25%, where the product reads 1.79% and 2.01%.

The trial therefore does not carry into the product as it stands. The rails' cuts are the router's load and the
rails' parallel M2 is the grid's strength, so the next form keeps the M2 rails and spaces their cuts
(``add_pdn_connect -layers {M1 M2}`` with a cut pitch of a few tenths of a micron, a fraction of today's count), with
the drop and the router's memory measured on it together.

What was not run
----------------

The slice's grid was not changed, and neither level's product carries the change. The trial's other sign-off checks
(bench, coverage, mutants, gatesim and the rest) were not run, since its RTL and synthesis are the product's. No cut
pitch for the M1 to M2 connection was tried.
