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
(bench, coverage, mutants, gatesim and the rest) were not run, since its RTL and synthesis are the product's.

Spaced rail cuts
----------------

The next form keeps the M1 and M2 rails and joins each pair by a single row of V1 cuts 0.54 um apart
(``add_pdn_connect -layers {M1 M2} -cut_pitch 0.54`` in ``flow/lda_top/pdn.tcl``) instead of the full array at the
minimum pitch of 0.036 um. Nothing else in the grid or the flow changed.

The pitch was chosen from three figures. The top's own cells draw about 15 mW of the stand-in's 260 mW, about 21 mA at
0.7 V over 77,400 um of rail of each net, which is 0.27 uA per um of rail. A cut then collects about 0.15 uA through at
most 0.27 um of M1 (70 ohm/um in the platform's RC table) and one V1 (17 ohm), well under 0.1 mV even at ten times the
average density. The controlled run's rate is about 2.4 kB of router memory per cut, so at 0.54 um the rail cuts hold
about 0.7 GB, and a wider pitch could save no more than that. The pitch also equals the rails' own pitch.

The floorplan stage counts 287,502 rail cuts (143,519 on VDD, 143,983 on VSS) on the 1,090 rail shapes. Every rail
shape has cuts, no two neighbouring cuts are more than 0.540 um apart, and no rail end lies more than 0.243 um beyond
its last cut. ``scripts/check_grid.py`` passed in that stage. The router's region query shows the same count plus the
94,839 V1 shapes that the controlled run left, so the product's rails carry 4,307,270 cuts (4,402,109 less
94,839).

Builds: commit ``96f7b35`` (0.54 um) and then commit ``9b70f69`` (0.18 um, below), each built by ``make top-eco
NUM_CORES=6 TOP_ONLY=1`` from the floorplan on, in a build folder of their own on the product's slice views. Neither is
merged:

.. list-table::
   :header-rows: 1

   * - Item
     - Round 2 top (product)
     - Trial, M1 rails to M5 by stacks
     - Spaced cuts, 0.54 um
     - Spaced cuts, 0.18 um
   * - V1 shapes in the region query
     - 4,402,109
     - 137,862
     - 382,341
     - 956,785
   * - M2 routing resource at global route
     - 1,270,161
     - 1,472,897
     - 1,270,161
     - 1,270,161
   * - detailed route: passes, elapsed, peak memory (stage)
     - 5, 45 min 19 s, 25.4 GB
     - 4, 37 min 15 s, 14.5 GB
     - 5, 40 min 33 s, 14.9 GB
     - 5, 45 min 25 s, 16.3 GB
   * - first pass: elapsed, peak memory
     - 15 min 27 s, 23.2 GB
     - 13 min 50 s, 12.7 GB
     - 13 min 32 s, 13.3 GB
     - 14 min 39 s, 14.6 GB
   * - violations after the first pass
     - 8,700
     - 8,194
     - 8,700
     - 8,798
   * - flow's final report: setup (SS), hold (FF)
     - +19.1 ps, +2.3 ps
     - -5.0 ps, +3.1 ps
     - +19.1 ps, +2.3 ps
     - +16.0 ps, +3.3 ps
   * - flow's own drop estimate (``6_report``, VDD / VSS)
     - 2.46% / 2.51%
     - 8.35% / 5.78%
     - 2.86% / 2.99%
     - 2.67% / 2.69%
   * - stand-in drop (``make signoff-power-standin``, VDD / VSS)
     - 1.79% / 2.01%
     - 6.59% / 4.58%
     - 1.97% / 2.40%
     - 1.82% / 2.15%
   * - ``drc``
     - passed
     - failed, 47 ``V1.S.3``
     - passed
     - passed

The product's first-pass figures are those of the controlled run. The router's memory fell by 10.5 GB and its time by
almost 5 minutes, as the controlled run predicted, while the violations after the first pass and the final report's
slack equal the product's.

The 0.54 um build's sign-off run (``--only`` drc, grid, lvs, routing, slack, electrical) passed all six checks. Its
``drc`` ran on 184 of the die's 918 windows and found no marker outside the rules that stock blocks also break. A second
draw of 184 windows (``--only drc --seed 2``) passed as well, so the spaced cuts, which keep their M2 rail above them,
do not show the trial's ``V1.S.3``. Its ``slack`` read +19.1 ps of setup and
+2.3 ps of hold, and its ``electrical`` put the worst slew at ``u_slice3/scan_in[14]`` (306 ps against 320 ps).

The drop fails on VSS. The stand-in's lines (260.2 mW, each slice at 59.8 mW)::

   lda_top drop/VDD: PASS 1.9704 % (at most 2.25), 13.8 mV at clkbuf_leaf_84_clk_regs (198.45, 9.45)
   lda_top drop/VSS: FAIL 2.3987 % (at most 2.25), 16.8 mV at clkbuf_leaf_41_clk_regs (208.17, 234.9)

Against the product this is 1.3 mV more on VDD and 2.7 mV more on VSS, far above the estimate above, and the worst
points are clock leaf buffers, where one cell's current is far above the rail's average. The product's margin on VSS is
0.24% (1.7 mV), so a spaced connection must add less than that at the worst leaf buffer. The pitch of 0.54 um is
therefore not taken.

Second pitch
~~~~~~~~~~~~

A cell's current runs along M1 to its nearest cuts, so the drop that the spacing adds at a cell grows with the pitch.
Scaled from the 0.39% that 0.54 um added on VSS, a pitch of 0.18 um (five times the minimum) should add about 0.13%,
for about 2.14% on VSS. Commit ``9b70f69`` sets ``-cut_pitch 0.18`` and changes nothing else.

The floorplan stage counts 861,946 rail cuts (430,277 on VDD, 431,669 on VSS), a fifth of the full array's 4,307,270.
Every rail shape has cuts, no two neighbouring cuts are more than 0.180 um apart, and no rail end lies more than
0.063 um beyond its last cut. ``scripts/check_grid.py`` passed in that stage. The router's region query holds 956,785
V1 shapes, which is the same count plus the 94,839 of the controlled run.

The drop now passes on both nets. The stand-in's lines (260.2 mW, each slice at 59.8 mW)::

   lda_top drop/VDD: PASS 1.817 % (at most 2.25), 12.7 mV at clkbuf_leaf_84_clk_regs (198.45, 9.45)
   lda_top drop/VSS: PASS 2.1464 % (at most 2.25), 15 mV at clkbuf_leaf_41_clk_regs (208.17, 234.9)

VSS reads 0.14% above the product and 0.10% (0.7 mV) under the limit, within 0.01% of the estimate, and the worst
points are the same two leaf buffers.

The detailed route peaked at 16.3 GB and its first pass at 14.6 GB, 1.4 GB and 1.3 GB above the 0.54 um build and
9.1 GB and 8.6 GB under the product. It needed five passes as before. Its elapsed time of 45 min 25 s matches the
product's, but other routes shared the machine during the run, and the router's CPU time (user and system) grew only
from 3 h 53 min at 0.54 um to 4 h 3 min.

The build's sign-off run (``--only`` drc, grid, lvs, routing, slack, electrical) passed all six checks. Its ``drc``
ran on 184 windows with the default seed, as the first build's run did, and found no marker outside the stock rules
(52,870 markers against 52,934) and none of ``V1.S.3``. Its ``slack`` read +16.0 ps of setup and +3.3 ps of hold,
and its ``electrical`` put the worst slew at ``u_slice3/scan_in[14]`` again (306 ps against 320 ps). The pitch of
0.18 um therefore meets the drop limit and frees about 9 GB of the router's memory, with 0.10% of margin left on VSS.

Equivalence, placement, antennas, parasitics, clocks and the rest of the sign-off were not run on either build, and
the slice's grid was not changed. The drop and timing figures rest on the slice's abstract view and the typical-only
SRAM model, so they are estimates. The product still carries the full array.

On the product's build
----------------------

The 0.18 um pitch was built again on the product: the folder of the top's round 3 (``runs/top_round3.rst``, slice
built at commit ``cdd5f10``) with ``-cut_pitch 0.18`` in ``flow/lda_top/pdn.tcl`` and nothing else changed, so that the
top ran again from its floorplan (``make top-eco``, ``make signoff-top``, ``make signoff-power-standin``, six threads,
other runs on the machine).

The route came out the same as the product's. The detailed route's passes left 8,046, 685, 293, 10, 4, 4 and 0
violations, as round 3's did, and the eco stage read the same slack (setup +18.3 ps at SS, hold -3.1 ps at FF with
its margins counted). The detailed route took 46 min 53 s at a peak of 16.3 GB, against 45 min and 24.5 GB. The
whole sign-off was ``SIGNOFF OPEN lda_top`` with 27 checks passed and the same figures as round 3's (setup +18.3 ps,
hold +6.0 ps), open only on ``power``, ``ir`` and ``levels``. ``grid`` passed, and ``drc`` ran on 184 of 918 windows
with no marker outside the stock rules (53,364 markers).

The stand-in's drop (260.1 mW, each slice at 59.8 mW)::

   lda_top drop/VDD: PASS 1.793 % (at most 2.25), 12.6 mV at u_slice3 (243.95, 215.635)
   lda_top drop/VSS: PASS 2.2481 % (at most 2.25), 15.7 mV at clkfeed_u_slice3 (209.088, 221.94)

against the product's 1.793% and 1.9173% (13.4 mV at ``clkbuf_2_0__f_g_pipe[2].u_eg_input.payload_clk``). The worst
point on VSS is now one of the slices' feed buffers, the ``BUFx24`` cells that the round's clock structure added
beside each slice's clock pin, which the earlier trial builds did not have. Such a cell draws the largest current of
any cell from its rails, and the spaced cuts leave 9 cuts along its 1.62 um of rail in place of 45. With 0.002% left
under the limit, 0.18 um is not taken.

Third pitch, with the slices levelled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third build took the pitch to 0.108 um, three times the full array's 0.036 um, on top of the eco stage that levels
the slices by their branch buffers' flavour (``runs/top_slice_levelling.rst``), which moves ``clkfeed_u_slice2`` and
``clkfeed_u_slice3`` from RVT to LVT. The router's region query held 1,531,229 V1 shapes; the detailed route again left
8,046, 685, 293, 10, 4, 4 and 0 violations, in 40 min 52 s at a peak of 18.3 GB. The stand-in's drop::

   lda_top drop/VDD: PASS 1.793 % (at most 2.25), 12.6 mV at u_slice3 (243.95, 215.635)
   lda_top drop/VSS: FAIL 2.6664 % (at most 2.25), 18.7 mV at clkfeed_u_slice3 (209.088, 221.94)

The denser cuts did not lower the drop at the feed buffer: it rose from 15.7 to 18.7 mV, while the buffer's power rose
from 19.1 to 22.3 uW with its LVT flavour (the stand-in's ``instances.tsv``); scaled by that power, 0.108 um reads
about what 0.18 um read. The same levelled eco stage on the full array reads 13.9 mV (1.990%) at the same buffer. The
feed buffers stand at the ends of the spine's rails, which stop at x = 210.0 um short of the slice; the VSS strap on
M5 at x = 210.8 um passes beyond that end, and the nearest one that crosses the rails is at x = 200.0 um, about 9 um
from ``clkfeed_u_slice3``. Their current therefore runs along 9 um of M1 and M2 rail, which the spacing of the cuts
alone does not mend: the feed buffers need a strap, or a rail connection, beside them. This build is not taken, and the
product keeps the full array. Its whole sign-off (``make signoff-top``, 26 min 30 s) was ``SIGNOFF OPEN lda_top`` with
27 checks passed, setup +18.3 ps and hold +6.0 ps, open only on the ``tool:`` rows, with ``grid`` passing and ``drc``
passing on 184 of 918 windows; the drop is the stand-in's, which sign-off cannot run.

Feed buffers between the straps
-------------------------------

Commit ``9fe44ed`` takes the 0.18 um pitch together with the fix at the feed buffers. The clock step
(``flow/lda_top/cts_after.tcl``, ``feed_x``) no longer puts each slice's feed buffer at its clock pin, which legalised
it at the spine rows' end; it finds the nearest VDD and the nearest VSS strap on M5 that cross the row of the pin and
centres the buffer midway between them, about 2.7 um from each. The buffer then drives 7.3 um (left slices) or 9.6 um
(right slices) of wire to the pin. The same commit lets the eco stage mend a setup miss without a new wire, as it mends
hold: cells of the failing path move to a faster flavour of the same footprint, the one with the largest stage delay
first, while hold keeps its margin (``flow/lda_top/eco.tcl``).

Build: branch commits ``8706a06`` and ``756cc8f``, equal to ``9fe44ed`` but for the numbers of two error messages and
two comments, built by ``make top-eco NUM_CORES=6 TOP_ONLY=1`` from the floorplan on, in a build folder of its own on
the slice views of release 1.0, then ``make signoff-top``, ``make signoff-power-standin`` and ``make flat-sta``. Two
clean ``make signoff`` runs shared the machine. The clock step's lines::

   clock tree: feed buffer for the pin at 212.266 um centred at 202.700 um, between straps at 205.400 (VDD) and 200.000 um (VSS)
   clock tree: feed buffer for the pin at 125.180 um centred at 132.500 um, between straps at 129.800 (VDD) and 135.200 um (VSS)

.. image:: images/lda_top_feed_straps.png

.. list-table::
   :header-rows: 1

   * - Item
     - Product (round 3, slices levelled, full array)
     - Feed buffers between the straps, 0.18 um
   * - V1 shapes in the router's region query
     - 4,402,109
     - 956,785
   * - detailed route: passes, elapsed, peak memory (stage)
     - 7, 43 min 51 s (release 1.0), 24.7 GB
     - 5, 37 min 56 s, 16.1 GB
   * - violations after each pass
     - 8,046, 685, 293, 10, 4, 4, 0
     - 8,304, 856, 279, 1, 0
   * - eco stage
     - 2 slew swaps, 2 feed buffers levelled
     - 2 slew swaps, 2 feed buffers levelled, 1 setup swap (``_22747_`` NOR3x1 RVT to LVT, setup -0.1 to +5.7 ps)
   * - sign-off setup (SS), hold (SS, TT, FF)
     - +18.3, +26.6, +17.9, +6.0 ps
     - +5.7, +24.2, +17.5, +6.2 ps
   * - slices' registers from the top's (SS / FF), after routing
     - +4.3 to +12.3 / -6.2 to -4.2 ps
     - +4.8 to +12.9 / -5.2 to -3.1 ps
   * - stand-in drop, VDD
     - 1.793% (12.6 mV at ``u_slice3``)
     - 1.793% (12.6 mV at ``u_slice3``)
   * - stand-in drop, VSS
     - 1.990% (13.9 mV at ``clkfeed_u_slice3``)
     - 1.835% (12.8 mV at ``clkbuf_leaf_43_clk_regs``)
   * - VSS drop at the four feed buffers
     - up to 13.9 mV
     - 2.7, 3.0, 4.5 and 5.1 mV

The whole sign-off (``make signoff-top``, 27 min) read::

   figures: ... die_area_um2=87946 ... setup_slack_ns=0.005709 hold_slack_ns=0.006193 ...
   SIGNOFF OPEN lda_top (not signed off): 27 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

open only on the ``tool:`` rows. ``grid``, ``routing`` (0 violations, 0 shorts, 0 opens) and ``lvs`` passed, and
``drc`` ran on 184 of 918 windows with no marker outside the stock rules (53,308 markers). Worst slew 298.7 ps at
``u_slice3/scan_in[0]`` (limit 320), port skew 22.3 ps, register clock slew 33.3 ps, the slices' clock pins 23.4 to
26.6 ps. The stand-in (260.1 mW, each slice at 59.8 mW)::

   lda_top drop/VDD: PASS 1.793 % (at most 2.25), 12.6 mV at u_slice3 (243.95, 215.635)
   lda_top drop/VSS: PASS 1.8353 % (at most 2.25), 12.8 mV at clkbuf_leaf_43_clk_regs (207.792, 216)

``make flat-sta`` passed in all three modes: setup +5.7 ps (SS), hold +23.8 ps (SS) and +6.2 ps (FF).

The fix works at its cause: the feed buffers' VSS drop fell from 13.9 to 5.1 mV at most, VSS now peaks at a clock leaf
buffer, 0.41% (2.9 mV) under the limit, and the router needs 8.6 GB less. This build's detailed route ran beside the slice's detailed route of a clean
``make signoff`` (12 GB) on this machine.

Setup margin
~~~~~~~~~~~~

The worst setup path is the product's: ``g_pipe[3].u_station/cnt_ig_drop`` to ``u_counters.ig_drop[31]``, a carry
chain of fourteen OR gates, launched at 390.1 ps in both builds. The repair after the tree left six of its OR3 stages
at ``x1`` drive where the product's had ``x2``; with their slower edges the chain arrives 16.8 ps later (1,210.7
against 1,193.9 ps), and the routed path missed by 0.1 ps at the eco stage. The eco stage's new setup swap took it to
+5.7 ps. The feed buffers do not touch the path; the base stages' repair took different choices from a placement that
changed in the clock step. The eco stage's setup aim is its margin of 5 ps, so a routed setup miss now ends at least
there or is reported (``FLW-0981``). A larger margin for this path would come from the repair's own aim in the base
stages, which was not changed.

What was not run on this build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own checks other than ``flat-sta`` (scan shift, four-state on the layout, target checks, the march) and
``signoff run --release``. The slice's grid keeps its full array. The drop and timing figures rest on the slice's views
and the typical-only SRAM model, so they are estimates. The clean ``make signoff`` of commit ``9fe44ed`` (release 1.2,
``runs/release_1_2.rst``) repeated this build's route, eco stage and sign-off figures, and ran the other own checks
and the release runs.
