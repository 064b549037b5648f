Top power grid on M5, M8 and M9, and the top ECO stage
=====================================================

The top of commit ``6d31aab``, built with ``make top-final NUM_CORES=6`` on the routed slice's views (slice commit
``9fa6093``), and its whole sign-off run, ``signoff run signoff/lda_top.toml -j 4 --out build/signoff/top-mesh``.
Every figure that rests on the macro's typical-only timing view, on its Liberty power or on a slice view is an
estimate.

Why the grid changed
--------------------

The build with the mesh script of commit ``b85ab65`` (``flow/lda_top/pdn_mesh.tcl``) routed to 0 violations, but its
final report stopped on ``PSM-0069``: VDD did not connect. The script removed the other net's rail stacks under each
M8 strap so that they would not short to it. One M8 strap crosses every M9 strap of the other net along its row, so
every rail under it lost all of its stacks:

.. code-block:: text

   scripts/check_grid.py on that floorplan
   VDD: 545 M2 rails, 6272 V2 cuts, 81 rails with no cut
   VSS: 545 M2 rails, 5849 V2 cuts, 108 rails with no cut
   FAIL

``flow/lda_top/pdn.tcl`` now draws the whole mesh with pdngen: rails, M5 straps, M8 straps across rows, slices and the
DMA buffer, and M9 straps. The rails' stacks end on M5, so no shape of one net stands on M6 to M8 under a strap of the
other. ``scripts/check_grid.py`` runs after each floorplan and fails on a rail with no V2 cut or on any overlap of VDD
and VSS shapes, via pads included; it was seen to fail on the old floorplan above and on a floorplan with one added
VSS shape over a VDD strap (``VDD to VSS overlaps: 3 {'M8': 3}``). On this build's floorplan:

.. code-block:: text

   VDD: 545 M2 rails, 7318 V2 cuts, 0 rails with no cut
   VSS: 545 M2 rails, 7023 V2 cuts, 0 rails with no cut
   VDD to VSS overlaps: 0 {}
   PASS

Sizes. No signal runs on M8 or M9, so their straps take the deck's largest width, 2 um (``M8.W.5``, ``M9.W.5``), at
its 1 um spacing for wide shapes: M8 straps of 1.7 um at 5.4 um for each net, M9 straps of 1.9 um at 5.8 um. The
stacks from the slices' M5 pins keep eight rows of cuts, the most whose M6 pads stay within the 0.64 um of
``M6.W.2`` (54 x 600 nm). The DMA buffer's grid now has no halo and no M8 of its own, so the core's M8 straps run over
it; its own grid had left it one M9 strap. Scratch drop analyses of the floorplan with only the blocks drawing current
guided these choices; they are not the sign-off check, and the figures below are the sign-off run's. ``bumps.toml``
was generated again by ``make top-bumps`` from this floorplan (928 VDD and 868 VSS points).

A first build of this grid also raised the hold margin to 25 ps and set a 20% slew margin. Its tree stage's hold
repair stalled at -54.9 ps on ``g_pipe[1].u_station.rec_data[44]`` for 11,000 iterations and kept 4 buffers (worst
hold -39.5 ps after the stage), so it was stopped in detailed routing and the margins went back to 10 ps and none
(commit ``6d31aab``).

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree
     - 6,906 hold buffers; setup +10.6 ps, hold +9.1 ps (flow's mode, estimated wires)
   * - global route
     - 0 overflow; 1,002 hold buffers
   * - detailed route
     - 8,427, 704, 275, 3, 0 violations; 46 min 27 s, 24.8 GB
   * - final (flow's extraction, ``func``)
     - setup +12.8 ps (SS), hold +3.9 ps (SS), -0.8 ps (FF); 35,639 standard cells, SLVT 5.8%; 54% of the core

Global route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1272050        147056           11.56%             0 /  0 /  0
   M3             1659794        267099           16.09%             0 /  0 /  0
   M4             1256835         83504            6.64%             0 /  0 /  0
   M5             1229219         64947            5.28%             0 /  0 /  0
   M6             1220956         10826            0.89%             0 /  0 /  0
   M7             1619316         10407            0.64%             0 /  0 /  0

Clocks after extraction (``reports/.../clock_final.txt``): ``clk`` mean 554.3 ps at SS, skew 43.5 ps; ``aclk``
22.6 ps after ``clk`` at SS.

.. image:: images/lda_top_grid.png

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - this build
     - build of commit ``32343fb``
   * - routing, lvs
     - pass but for the pending rows of the short, which no longer fail (rows removed)
     - VDD to VSS short on M8
   * - ir
     - 2.89% VDD at ``u_slice3``, 2.53% VSS at ``u_slice2`` (20.2 and 17.7 mV)
     - 6.58% and 6.09%
   * - slack
     - setup met everywhere; hold -2.2 ps (FF, one input), -19.8 ps in ``shift`` (SS, ``scan_in[6]``)
     - hold -7.0 ps (SS), -6.9 ps in ``shift``
   * - electrical
     - 17 slew pins, worst 0.397 ns
     - 81 pins
   * - drc
     - no marker beyond the classes that stock blocks show (184 of 918 windows); the three M8 and V8 rows removed
     - 436 ``M8.L.1``, 204 ``V8.S.1-2``, 876 ``V8.W.1``
   * - levels
     - open: the slice's own whole run is OPEN
     - open
   * - clocks, sdc, exceptions, grid, placement, equiv, gatesim, bench, coverage, mutants, power
     - pass
     - pass

The run's verdict was ``SIGNOFF FAIL`` only on the five pending rows of the short and of the mesh's M8 and V8
markers, which no longer fail and are removed; with them gone every failure is on the pending list (``ir``,
``slack``, ``electrical``, ``constrained``, ``levels``).

Each slice draws 83.5 mW in its own run, 73.6 mW of it in its eight macros (9.2 mW each from the macro's
typical-only Liberty, an estimate; the specification takes 3 mW a macro). The worst hold path in ``shift`` is an
input: ``scan_in[6]`` through its port buffer straight into ``u_divider.remainder[0][74]/SI`` (arrival 0.582 ns
against a clock at 0.602 ns, SS). Sixteen of the slew pins are the buffers beside the slices' ``scan_out`` pins 2,
4, 5 and 8, which the slice drives from a register; the slice's ECO variant buffers those ports.

The ``exceptions`` figure rose from 10 to 11 at commit ``c6b84a3``: the check counts case analysis, and that commit
added ``set_case_analysis 1`` on the valid inputs in ``shift``.

Top ECO stage
-------------

``make top-eco`` (``flow/lda_top/eco.tcl``, variant ``eco``) reads the routed top with the flow's SPEF, loads the
typical corner as well, and repairs slew, hold (8 ps margin) and setup in the flow's mode, where ``scan_en`` is free.
On this build the session read:

.. code-block:: text

   eco before: slow setup 12.8 hold -15.0, fast setup 164.3 hold -6.6, typ setup 114.8 hold -8.5 ps; slew violations 17
   eco after hold repair: slow setup 12.8 hold 14.9, fast setup 164.3 hold 8.0, typ setup 114.8 hold 12.6 ps; slew violations 16
   eco: 70 new or changed cells
   eco: 67 nets routed again

The sixteen slew pins that remain are the slices' ``scan_out`` drivers, which no top edit reaches. Detailed routing of
the ECO works on the whole die with the old wires kept (621 violations after its first pass, 19 min, 25 GB) and had
not ended when this record was written. It later stopped on DRT-1231; the stage was changed to route every net
again, and its runs and sign-off are in ``runs/top_eco.rst``.

Left open
---------

- The drop at the slices, 2.89% and 2.53% against 2.25%, with the macro model's power.
- Hold in ``shift`` and at one input, until the ECO stage is routed and signed off.
- The 16 slew pins behind the slices' ``scan_out``, until the top takes the slice's ECO views.
- ``levels``, until the slice's own run passes.
