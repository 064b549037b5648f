Top, round 3: on the slice's base route
=======================================

The slice's product became its base route (``runs/slice_base_route.rst``, build of commit ``cdd5f10``), whose views
differ from the ECO slice's in timing and in the registers' mean latency (192.8 ps at SS and 129.2 ps at FF against
189.8 and 126.3). The top was built again from synthesis on these views. A first build at commit ``50e1ccc``, on the
fourth slice build, failed its sign-off on hold at FF by 2.3 ps on a path from ``aclk`` to ``clk``, which led to the
one change of the top's flow in this round. Every timing figure rests on the macro's typical-only view and on the
slice's views, so it is an estimate.

.. image:: images/lda_top_round3.png

Commands
--------

.. code-block:: text

   make top-eco NUM_CORES=6
   signoff run signoff/lda_top.toml -j 4 --record
   make own-checks NUM_CORES=6
   make top-check-floorplan NUM_CORES=6
   make signoff-power-standin NUM_CORES=6 SIGNOFF_JOBS=3

The build folder started empty, and the slice's stages ran in it first (``make slice-abstract NUM_CORES=6``).

The aclk balance chain
----------------------

The first build's sign-off read hold at FF of -2.3 ps from ``u_axil_regs.guard_ns[30]`` (``aclk``) to
``u_epoch_timer.guard_length[30]`` (``clk``), with the launching register clocked at 191 ps and the capturing one at
257 ps. Its final clock report had ``aclk`` 8.8 ps before ``clk`` at SS and 28.5 ps at FF. The tree step balances the
two clocks' means over both corners by a chain of buffers at the root of the earlier clock, and the chain was LVT while
both trees are SLVT, so the chain's delay scaled differently between the corners. At the tree step the two corners were
already 30 ps apart (+11.8 and -18.4 ps).

``flow/lda_top/cts_after.tcl`` now builds the chain of ``BUFx4f_ASAP7_75t_SL``, the flavour of the trees and of the
register tree's root delay buffers. A trial of the tree step alone on the first build's placement gave +7.7 and -4.6 ps,
and the rebuilt top:

.. code-block:: text

   [INFO FLW-0964] clock tree: aclk mean arrival -136.2 ps from clk, over both corners, before balancing
   [INFO FLW-0966] clock tree: aclk mean arrival -0.6 ps from clk after 14 buffers at the root of aclk

.. list-table::
   :header-rows: 1

   * - ``aclk`` mean less ``clk`` mean
     - Tree step, SS
     - Tree step, FF
     - Final, SS
     - Final, FF
   * - LVT chain (first build, 10 buffers)
     - +11.8
     - -18.4
     - -8.8
     - -28.5
   * - SLVT chain (this build, 14 buffers)
     - +8.5
     - -3.7
     - +5.0
     - -4.7

Clock
-----

The slices' views put the registers' mean 192.8 ps (SS) and 129.2 ps (FF) behind their pins. The tree step fed the
slices from the port with an offset of +85.2 and +38.0 ps, levelled the register tree with four delay buffers at its
root, and put the slices' registers +10.3 ps (SS) and -3.8 ps (FF) from the top's mean. The final clock report on the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - Slow (ps)
     - Fast (ps)
   * - ``clk`` mean insertion at the top's registers, skew
     - 347.2, 45.0
     - 235.0, 42.9
   * - slices' registers (pin plus the view's mean) against the top's mean
     - +11.8 to +17.2
     - -4.5 to -0.1
   * - DMA buffer macro's clock pins against the top's mean
     - -10.5 to -9.6
     - -7.5 to -6.7
   * - ``aclk`` mean less ``clk`` mean
     - +5.0
     - -4.7

The worst register clock pin slew is 36.3 ps, the slices' pins see 23 ps and the DMA macro's 33 ps. Slices 2 and 3
stand 17.2 and 17.0 ps after the top's mean at SS, 2 ps beyond the 15 ps that the structure aims at. Their pins were
level with the lower pair's at the tree step (196.8 and 195.6 ps at SS) and arrive 5.4 ps after them once extracted
(171.6 against 166.2 ps), so the hub's branches to the upper pair are longer in the routed wire than in the estimate.

Route and eco stage
-------------------

Global route: 0 overflow (7.25% of the resource used). Its repair inserted 7 slew buffers, 74 setup buffers and 160
hold buffers. Detailed route: 0 violations after 7 passes (8,046, 685, 293, 10, 4, 4, 0), 45 min 5 s at a peak of
24.5 GB on six threads. The eco stage swapped two drivers for slew and none for hold:

.. code-block:: text

   [INFO FLW-0980] eco before: slow setup 18.3 hold 10.6, fast setup 172.8 hold -3.1 ps
   [INFO FLW-0987] eco: place6218 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, slew at u_slice3/scan_in[2] from 307.0 to 292.2 ps
   [INFO FLW-0987] eco: input588 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, slew at u_slice1/scan_in[1] from 304.1 to 288.5 ps
   [WARNING FLW-0984] eco: no cell with a slower flavour left on the path to u_divider.remainder[0][209]$_DFF_P_/SI (hold slack -3.1 ps)

The hold figure of the eco session counts the flow's margins (6 ps, and 20 ps at the inputs); the final report in
``func`` reads +6.4 ps at FF. The top has 29,546 cells without taps and fill, 13.9% of them SLVT.

Sign-off of the product
-----------------------

``signoff run signoff/lda_top.toml -j 4 --record`` on the eco stage (37 minutes, most of it in ``drc``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 553 s
   PASS  slack        54 of 54 items passed, 554 s
   PASS  clocks       24 of 24 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 2200 s
   OPEN  levels       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.018266 hold_slack_ns=0.006045 ...
   SIGNOFF OPEN lda_top (not signed off): 26 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +18.3 ps at SS and hold +21.3 ps (SS), +11.8 ps (TT) and +6.0 ps at FF. The path from ``aclk`` to ``clk``
that failed the first build is no longer among the worst. The worst slew is 296.1 ps at ``u_slice3/scan_in[11]``,
the register clock slew 32.9 ps at TT and the port skew 22.8 ps. ``drc`` ran on 184 of 918 windows and found no
marker outside the 17 rules that stock blocks break. ``power``, ``ir`` and ``levels`` are the ``tool:`` rows. The record's
14 figures were written to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 2 (product before)
     - First build on the base route (commit ``50e1ccc``)
     - Round 3 (product)
   * - setup (SS)
     - +19.1 ps
     - +6.6 ps (flow's report)
     - +18.3 ps
   * - hold (FF)
     - +2.3 ps
     - -2.3 ps, ``aclk`` to ``clk``
     - +6.0 ps
   * - ``aclk`` less ``clk`` (SS, FF)
     - -5.2, -25.0 ps
     - -8.8, -28.5 ps
     - +5.0, -4.7 ps
   * - worst slew (SS)
     - 306.0 ps
     - not read
     - 296.1 ps
   * - detailed route
     - 5 passes, 45 min, 25.4 GB
     - not read
     - 7 passes, 45 min, 24.5 GB
   * - cells without taps and fill
     - 29,652
     - not read
     - 29,546
   * - sign-off
     - OPEN, 27 passed
     - FAIL on ``slack``, 26 passed
     - OPEN, 26 passed (``record`` not applicable with ``--record``)

Flat timing and own checks
--------------------------

``make flat-sta`` (161 s) meets setup and hold in every mode at both corners: setup +16.6 ps at SS, hold +11.6 ps at
SS and +3.1 ps at FF, the worst at FF from slice 1 into its spine station. ``make check-targets-slice`` and
``check-targets-top``, ``make top-check-floorplan``, ``make scan-shift-slice`` (20 of 20 chains) and
``scan-shift-top`` (104 of 104), ``make four-state`` and ``four-state-layout``, ``make march-netlist`` (33 of 33
macros) and ``march-netlist-fault`` (fails on fail bit 22 alone) pass, and ``make handoff`` wrote both levels' files
in 3 min 2 s. The stand-in's drop (``make signoff-power-standin``, 11 min) is 1.79% on VDD and 1.92% on VSS at
260.1 mW for the top, and 0.570% and 0.467% at 59.8 mW for the slice.

The own checks were started while the top's sign-off ran, and ``flat-sta`` failed at first because the top's
extraction from that run was not yet written. Run again once it was, it passed. ``make own-checks`` took 17 minutes,
of which ``march-netlist`` was about 8.

Time
----

The folder's stages, one target at a time on six threads with other runs on the machine: the slice from synthesis to
its views 1 h 39 min (detailed route 1 h 18 min), its whole sign-off 16 minutes, the top from synthesis to its eco
stage 1 h 15 min (detailed route 45 min), its whole sign-off 37 minutes, the stand-in 11 minutes and the own checks 17
minutes. In ``make signoff`` the slice's sign-off runs beside the top's stages, so the sum of the serial steps is
about 4 hours. ``make signoff`` from a clean checkout was not run.

What was not run
----------------

``make signoff`` from a clean checkout, and ``signoff run --release`` at either level.

