Top rebuilt with its clock, drivers and scan chains designed in
================================================================

The top of ``runs/top_eco.rst`` reached its sign-off only through eight ECO stages after its route, six of them
full routes of 44 to 57 minutes. Their causes lay in the base stages: one station register drove each broadcast
into all four slices, the register tree was delayed at its root until long feeds from the west edge met it, and
the chains were stitched by location before the tree existed, so hold repair added thousands of buffers. This run
record follows the top rebuilt from synthesis with each of those fixed in the stage where it arises, on the same
slice views (the slice's ECO, round 4 of ``runs/slice_eco.rst``). Every timing figure rests on the macro's
typical-only view and on the slice's views, so it is an estimate.

Commands
--------

.. code-block:: text

   make top-final NUM_CORES=6 TOP_ONLY=1
   signoff run signoff/lda_top.toml -j 4

Causes and fixes
----------------

**Broadcasts into the slices.** The top's floorplan database held 93 nets that feed more than one slice. Besides
``clk``, ``scan_en`` and ``test_mode``, 91 came from ``g_pipe[0].u_station``: flat synthesis had merged the four
pipes' equal station registers (``ep_base0``, ``ep_base1``, ``ep_tag``, ``ep_run``, ``ep_late_ok``, ``exp_start``,
``slice_rst_n`` and the BIST controls) into one, whose ``INVx1`` outputs crossed the spine into all four slices. Each
station is now kept as a module (``SYNTH_KEEP_MODULES``), so every slice has its own copy, 288 flops more (6,305
in all, 25,462 cells at synthesis). The only nets left into several slices are ``clk``, ``scan_en`` and
``test_mode``, and the last two get a ``BUFx4f`` beside each slice's pin before global placement
(``flow/lda_top/place_before.tcl``). The SDC sets the library's 320 ps as the design's transition limit, so that
repair sees the slices' input pins, whose views give none. With the stations kept as modules the BIST enable's
case analysis is set at the enable registers' outputs, found by cell name, since no net named ``bist_en`` is left at
the top.

**Outline.** The kept stations grew the synthesized area, and the utilization-derived die to 337.95 x 260.95 um
(88,191 um^2), over the limit of 88,000 um^2. The die and core are now fixed at the RTL freeze's outline,
337.485 x 260.591 um with the core 2.16 um inside.

**Clock.** ``clk`` entered on the west edge at the south band's height, so each slice's feed was a chain of 214 to
382 um, and the register tree was delayed at its root by eight buffers until the latest feed could meet it (541 ps
of insertion at SS). The slices' registers lag their clock pins by their views' latency (236.6 ps at SS, 174.8 ps at
FF), so their pins must lead the registers' mean by about that much. ``clk`` now enters on the north edge at the
spine's centre. A trunk buffer at the port drives a hub at the height of the four slice pins, which drives a branch
buffer beside each pin (``flow/lda_top/cts_after.tcl``). The register tree is built by the tree builder from the same
port. The views' latency scales less between SS and FF than a tree does, so the register tree is built of SLVT
buffers and the feeds of RVT buffers, and delay buffers at the register tree's root then centre the slices' offset
between the two corners. The DMA macro's clock pins get their buffer beside them, hung on a tree net within 60 um.

The steps that led there, at the clock tree stage (placement parasitics, clock wires on M5):

.. list-table::
   :header-rows: 1

   * - Clock entry and feeds
     - Slices' offset SS (ps)
     - Slices' offset FF (ps)
     - Registers' mean SS (ps)
   * - west edge, hub tapped from the register tree (earliest net near the hub at 156.9 ps)
     - +120.6
     - +107.1
     - 391.5
   * - north edge, LVT tree and LVT feeds, 4 root delay buffers
     - -19.0
     - +22.3
     - 409.0
   * - north edge, SLVT tree and RVT feeds, 8 root delay buffers
     - -14.1
     - +2.7
     - 433.3

**Scan chains.** The chains were stitched by location at global placement. Hold on a link whose two flops hang on
different leaves of the tree loses most of its slack to the 5% derates on the tree's unshared part, so after the
tree is built the flops of the top's own 24 chains are stitched again, domain by domain, leaf by leaf
(``flow/lda_top/scan_order.tcl``), and the path is cut into the domain's chains of equal length. The script checks
that no functional load moved. A first form took the first buffer after a chain's last flop for the port's own, and
moved a buffer that also drove ``u_slice1/eg_time[29]``, which sign-off's ``equiv`` caught on the first route of
this rebuild (``1 of 1018 macro inputs differ from the synthesised netlist``). It now moves only the buffers that
serve the scan output port alone, and the check fails on the first form's choice (6 nets changed on that run's clock
tree database).

.. list-table::
   :header-rows: 1

   * - Scan order after the tree (each from the chains as stitched by location)
     - Links between leaves
     - Link wire (um)
     - Hold endpoints
     - Hold buffers
   * - each chain again, the nearest flop clocked no later (20 of 24 chains)
     - not counted
     - not counted
     - 3,215
     - 4,988
   * - each chain again, leaf by leaf (20 of 24 chains)
     - 3,219 to 1,048
     - 13,330 to 18,578
     - 1,716
     - 3,234
   * - all chains of a domain, leaf by leaf (24 chains)
     - 4,067 to 518
     - 16,053 to 20,343
     - 819
     - 1,818

The first two forms missed four chains, whose port buffer drives a repair buffer before the first flop.

Route
-----

The commit that built it is ``98a7c76``. Global route overflowed nothing (7.3% of the routing resources used), and
its repairs left setup at +10.0 ps and hold at +10.0 ps on the global route's estimate with 191 hold buffers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1270161        170866           13.45%             0 /  0 /  0
   M3             1659794        263718           15.89%             0 /  0 /  0
   M4             1256835         83014            6.61%             0 /  0 /  0
   M5             1229145         70225            5.71%             0 /  0 /  0
   M6             1218476          5752            0.47%             0 /  0 /  0
   M7             1619254          8043            0.50%             0 /  0 /  0
   Total          8253665        601618            7.29%             0 /  0 /  0

Detailed routing ended with no violation after 9,010, 780, 309, 9, 4, 4 and 0 violations, in 39.5 minutes at a peak
of 24.4 GB on six threads, as the old base route did (44 minutes, 24.0 GB). Its cost lies in the router's first two
passes over the whole die, not in the number of cells.

.. list-table:: Wall time of the top's stages on six threads (build of ``98a7c76``)
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 2
   * - placement
     - 8
   * - clock tree, scan order and repair
     - 5
   * - global route and repair
     - 4
   * - detailed route
     - 42
   * - final stage, GDS and reports
     - 8

The flow's final report (``reports/asap7/lda_top/base/final_timing.txt``, ``func``, the flow's extraction): setup
+12.0 ps (SS), hold -2.8 ps (SS) and -3.4 ps (FF) at a few inputs, 30,296 standard cells (37,500 after eco8),
SLVT 13.8%, 54% of the core.

The clock report on the extracted layout (``clock_final.txt``):

.. code-block:: text

   clk    slow       6189    384.0    402.2    432.7     48.7        576       30.5
   clk    fast       6189    252.6    269.2    295.2     42.6        576       25.9
   aclk mean minus clk mean, slow: +10.8 ps
   aclk mean minus clk mean, fast: -20.2 ps
   worst clock pin slew of the registers, any corner: 43.2 ps
   pin                                corner   arrival   latency registers    offset      slew
   u_dma_buffer.u_sram.u_macro/wclk   slow      390.2       0.0     390.2     -12.1      31.7
   u_dma_buffer.u_sram.u_macro/wclk   fast      260.3       0.0     260.3      -8.9      31.7
   u_slice0/clk                       slow      164.6     236.6     401.1      -1.1      23.1
   u_slice0/clk                       fast      100.2     174.8     275.0      +5.8      23.1
   u_slice1/clk                       slow      164.3     236.6     400.8      -1.4      23.0
   u_slice1/clk                       fast       99.9     174.8     274.7      +5.5      23.0
   u_slice2/clk                       slow      169.8     236.6     406.3      +4.1      23.4
   u_slice2/clk                       fast      104.5     174.8     279.3     +10.1      23.4
   u_slice3/clk                       slow      169.0     236.6     405.6      +3.4      23.3
   u_slice3/clk                       fast      103.8     174.8     278.6      +9.4      23.3

.. list-table:: Clock before and after (slow corner unless named)
   :header-rows: 1

   * - Figure
     - eco8 (``runs/top_eco.rst``)
     - rebuilt base
   * - ``clk`` mean insertion
     - 541.3 ps
     - 402.2 ps
   * - slices' registers against the top's, SS
     - -65.9 to -36.6 ps
     - -1.4 to +4.1 ps
   * - slices' registers against the top's, FF
     - -16.5 to +21.0 ps
     - +5.5 to +10.1 ps
   * - DMA macro's clock pins, slew
     - 383 ps
     - 32 ps
   * - slices' clock pins, slew
     - 36 to 53 ps (FF, eco5)
     - 23 ps
   * - ``clk`` skew at the registers
     - 37.4 ps
     - 48.7 ps

The slices' offsets are estimates, since they rest on the views' latency. The register tree's skew grew by 11 ps,
which the sign-off's port-skew limit still meets (section Sign-off below).

.. image:: images/lda_top_rebuild_clocks.png

The clock nets on the extracted layout: ``clk`` from the north edge down the spine, ``aclk`` from the west edge.

Sign-off
--------

``signoff run signoff/lda_top.toml -j 4`` on the rebuilt base at commit ``81dc438`` (the flow's inputs as at
``98a7c76``): SIGNOFF FAIL, with 25 checks passed, ``slack`` failed and ``power``, ``ir`` and ``levels`` open on the
rows that sign-off's refusal of the limits' macro power needs. ``equiv``, ``lvs``, ``drc``, ``routing``,
``electrical``, ``clocks``, ``constrained``, ``sdc``, ``gatesim`` and ``mutants`` (29 of 30, 18 of 20 in control
logic) pass, and ``goals`` reads the die at 87,946 um^2.

.. code-block:: text

   pass setup/func/SS 0.011976 ns (at least 0), u_epoch_timer.tod_q[2]$_DFF_P_/QN to u_epoch_timer.ep_base1[3]$_DFFE_PP_/D
   fail hold/func/SS -0.006491 ns (at least 0), ig0_time[29] to g_pipe[0].u_ig_input.out_time[29]$_DFF_P_/D; 3 of 13474 endpoints miss
   fail hold/func/FF -0.00648 ns (at least 0), ig0_time[29] to g_pipe[0].u_ig_input.out_time[29]$_DFF_P_/D; 6 of 13474 endpoints miss
   fail hold/shift/SS -0.006967 ns (at least 0), scan_in[9] to u_divider.count[0][85]$_DFF_P_/SI; 1 of 13130 endpoints miss
   fail hold/shift/FF -0.003153 ns (at least 0), scan_in[18] to u_counters.eg_drop[88]$_SDFF_PN0_/SI; 4 of 13130 endpoints miss
   slew/func/SS 0 pins over; worst g_pipe[1].u_ig_input.out_flow[12]$_DFF_P_/D 0.3102 ns (at most 0.32)
   port_skew/func/SS/clk 0.030486 ns (at most 0.04445), g_pipe[0].u_eg_input.out_valid$_DFF_P_/CLK at 0.4327, mean 0.4022

The slices' input pins now carry the design's 320 ps limit, and none is over it. ``make check-targets-top``,
``make scan-shift-top`` (104 of 104 chains), ``make four-state-layout`` and ``make march-netlist`` (33 of 33 macros)
pass on this build.

Flat timing (``make flat-sta`` on the sign-off's views and the slice's ECO) meets setup (+12.0 ps at SS) and finds
every output constrained in every mode, but misses hold at the inputs: -35.5 ps at SS (81 endpoints) and -33.9 ps at
FF (249) in ``func`` and ``bist``, -36.0 ps at SS at scan inputs in ``shift``. Its budgets count from the mean of every
register, the slices' included, and the slices' registers stand later than the views' latency on which the top
levels them: the slice's own clock report reads a register mean of 268.9 ps at SS against the views' 236.6 ps, which
puts the flat reference about 23 ps after the top's.

The ECO stage
-------------

The first form of ``make top-eco`` repaired hold on the flow's extraction (14 endpoints, 8 hold buffers, hold from -3.4
to +4.2 ps at FF) and routed the touched nets again on the kept wires of the rest. The router did not keep them: it
assigned tracks to all 215,000 wires again, read 455 violations after its first pass (14 minutes, 24.6 GB) and 454
after its second, and was stopped. The stage now mends hold by threshold swaps of the same footprint, with no
routing, while setup keeps 5 ps. On this build it swapped one cell and found none with a slower flavour on the scan
input's path:

.. code-block:: text

   eco before: slow setup 12.0 hold -3.2, fast setup 177.1 hold -3.4 ps
   eco: input335 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R on the path to g_pipe[0].u_ig_input.out_time[29]$_DFF_P_/D (hold slack -3.4 ps)
   eco: no cell with a slower flavour left on the path to u_divider.count[0][85]$_DFF_P_/SI (hold slack -3.2 ps)
   eco after: slow setup 12.0 hold -3.2, fast setup 177.1 hold -1.8 ps

The ECO variant is therefore not the product, and the last hold misses stay open.

What was not run
----------------

The whole sign-off of the slice with the new limits fails only on the rows that sign-off's refusal of the macro power
needs, and the slice was not rebuilt this round. ``make signoff`` from a clean checkout was not run.
