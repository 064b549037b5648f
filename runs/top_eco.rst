Top ECO stage, routed again from a fresh global route
=====================================================

``make top-eco NUM_CORES=6 TOP_ONLY=1`` (``flow/lda_top/eco.tcl``, flow variant ``eco``) on the routed top of commit
``6d31aab`` (``runs/top_grid.rst``), built on the routed slice's views of commit ``9fa6093``. From commit ``ede15ac`` the
eco variant is the top that sign-off (``signoff/lda_top.toml``), the hand-off views, the scan shift and four-state
checks on the layout and the target checks read. Every figure that rests on the macro's typical-only timing view, on
its Liberty power or on a slice view is an estimate.

Why every wire is routed again
------------------------------

The first form of the stage kept the old wires and routed only the nets of its 70 new or changed cells. The router
still worked over the whole die (621 violations after its first pass, 19 min, 25 GB) and stopped in its third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin g_pipe\[3\].u_rx_buffer.g_entry\[0\].entry_q\[2\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin g_pipe\[3\].u_eg_input.out_time\[6\]$_DFF_P_/SI does not have access point

The stage now removes every signal wire after its repairs and legalization, routes the top from a fresh global route
(the flow's own settings: 30 congestion iterations), repairs again on the global route's parasitics, and routes in
detail with the flow's antenna loop, as the slice's ECO does (``runs/slice_eco.rst``).

Round 1 (commit ``ede15ac``)
----------------------------

The session's figures (``FLW-0970`` lines of ``5_eco.log``; the flow's mode, in which ``scan_en`` is free):

.. code-block:: text

   eco before: slow setup 12.8 hold -15.0, fast setup 164.3 hold -6.6, typ setup 114.8 hold -8.5 ps; slew violations 17
   eco after hold repair: slow setup 12.8 hold 14.9, fast setup 164.3 hold 8.0, typ setup 114.8 hold 12.6 ps; slew violations 16
   eco on extracted wires: 70 new or changed cells
   eco at global route: slow setup -268.3 hold 5.6, fast setup -130.2 hold -6.3, typ setup -177.4 hold 1.6 ps; slew violations 16
   eco at global route: 28 new or changed cells
   eco before detailed routing: slow setup -268.3 hold 5.6, fast setup -130.2 hold 4.1, typ setup -177.4 hold 10.5 ps

The setup figures at global route are the estimate's, not the layout's. The worst path (``scan_in[71]`` into
``u_slice2/scan_in[7]``) ran through a 24x buffer that the first ``repair_design`` had put on that net, and the global
route's estimate gave its 89 fF net a slew of 1.82 ns. The same estimate on the base top, with no ECO cell (a scratch
session, not kept), read -7.4 ps. After detailed routing the flow's extraction reads setup +4.4 ps (SS).

Global route, 0 overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1272050        147239           11.57%             0 /  0 /  0
   M3             1659794        264959           15.96%             0 /  0 /  0
   M4             1256835         84184            6.70%             0 /  0 /  0
   M5             1229219         67533            5.49%             0 /  0 /  0
   M6             1220956         11000            0.90%             0 /  0 /  0
   M7             1619316         12203            0.75%             0 /  0 /  0

Detailed routing: 5,324, 519, 248, 8 and 0 violations after its five passes (20, 23, 6, 2.5 and 0 min; 24.3 GB at
most, beside two slice routes), then 0 antenna violations. 310,714 vias.

Final stage (``reports/asap7/lda_top/eco/final_timing.txt``, ``func``, the flow's extraction): setup +4.4 ps (SS),
hold +5.8 ps (SS) and +0.6 ps (FF); 35,736 standard cells, 2,059 SLVT (5.8%); 54% of the core. Clocks
(``clock_final.txt``): ``clk`` mean 557.1 ps at SS, skew 39.9 ps; ``aclk`` 19.9 ps after ``clk`` at SS and 21.2 ps
before it at FF; the slices' registers 31 to 76 ps before the top's at SS.

.. image:: images/lda_top_eco.png

Whole sign-off of round 1: ``signoff run signoff/lda_top.toml -j 4 --record`` (commit ``5e9338c``; 46 min):
``SIGNOFF OPEN``, 24 checks pass, open ``ir``, ``slack``, ``electrical``, ``constrained`` and ``levels``.

.. list-table::
   :header-rows: 1

   * - check
     - round 1
     - base (``runs/top_grid.rst``)
   * - slack
     - setup +1.6 ps (SS, ``ig2_valid`` into the clock gate of ``g_pipe[2].u_ig_input``); hold -1.4 ps (FF,
       ``ig1_time[11]`` into ``g_pipe[1].u_ig_input.out_time[11]``, 2 endpoints, ``func`` and ``bist``); ``shift``
       met
     - setup met; hold -2.2 ps (FF), -19.8 ps in ``shift``
   * - electrical
     - 18 pins over 0.32 ns: the 16 buffers beside the slices' ``scan_out`` pins 2, 4, 5 and 8 (worst 0.397 ns), and
       ``place5767/Y`` (0.334 ns) and ``place5787/Y`` (0.326 ns)
     - 17 pins
   * - ir
     - 2.89% VDD at ``u_slice3``, 2.53% VSS at ``u_slice2``
     - the same
   * - drc, routing, lvs
     - pass (drc on 184 of 918 windows)
     - pass
   * - levels
     - open: the slice's whole run is OPEN
     - open
   * - constrained
     - open: the locked limits' output budgets by mode
     - open

``make check-targets-top``, ``make scan-shift-top`` and ``make four-state-layout`` pass on the eco top.

The setup path of +1.6 ps reaches the clock gate's enable over a net of 32.6 fF with a slew of 0.29 ns, behind a
hold buffer on the input. The session's last ``repair_design`` had run on the old route's extraction, and the
global route stage repaired hold only, to 4 ps.

Round 2 (commit ``5808fc3``)
----------------------------

Round 2 repairs slew again at the fresh global route (``repair_design`` with a 20% slew and 10% capacitance margin)
and raises the hold margin there from 4 to 10 ps. The first part of the session is that of round 1, whose repairs
are the same (70 cells); at the global route:

.. code-block:: text

   [INFO RSZ-0034] Found 58 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 14 buffers in 54 nets.
   [INFO RSZ-0032] Inserted 143 hold buffers.
   eco at global route: 161 new or changed cells
   eco before detailed routing: slow setup -268.3 hold 11.6, fast setup -130.2 hold 9.9, typ setup -177.4 hold 14.5 ps

The global route had 0 overflow (the same usage as round 1). Detailed routing: 5,174, 458, 246, 4 and 0 violations
(20, 22, 6, 2.5 and 0 min; 24.9 GB at most); 0 antenna violations.

Final stage (the flow's extraction, ``func``): setup +13.9 ps (SS), hold +5.2 ps (SS) and +0.4 ps (FF, the same
``ig1_time[11]`` endpoint as round 1); 35,865 standard cells, SLVT 5.7%. Clocks: ``clk`` mean 557.0 ps at SS, skew
42.1 ps; ``aclk`` 20.2 ps after ``clk`` at SS and 21.0 ps before it at FF; the slices' registers 31 to 76 ps before the
top's at SS. The picture above is of round 2.

Whole sign-off of round 2: ``signoff run signoff/lda_top.toml -j 3 --record`` (commit ``5808fc3``).

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - ``func``, ``bist``
     - +13.9 / +108.7 / +157.3
     - +5.3 / +2.5 / -1.4 (2 endpoints: ``ig1_time[11]`` -1.4, and -0.5)
   * - ``shift``
     - +749.4 / +789.3 / +810.3
     - +16.8 / +8.7 / +4.0

``electrical`` now finds only the 16 buffers beside the slices' ``scan_out`` pins (worst 0.397 ns); no net of the
top's own is over. The verdict is ``SIGNOFF OPEN`` (58 min): 24 checks pass, among them ``drc`` (184 of 918 windows),
``lvs``, ``routing``, ``clocks``, ``gatesim``, ``mutants`` and ``coverage``; open are ``slack``, ``electrical``,
``ir`` (2.89% VDD, 2.53% VSS, as before), ``constrained`` and ``levels``. ``make check-targets-top`` (35,865 cells,
SLVT 5.7%), ``make scan-shift-top`` and ``make four-state-layout`` pass on it.

The hold repair at the global route saw ``ig1_time[11]`` above its 10 ps margin, and after detailed routing the
flow's extraction reads +0.4 ps and sign-off -1.4 ps there. The input's budget counts from the clock arrival of the
registers, which the global route's estimate of the clock nets puts elsewhere than the extraction does, so a hold
margin at the global route does not carry to the input paths. What closes it is a repair on the routed database's
own extraction with only the changed nets routed again; the incremental route of the first form of this stage
stopped on DRT-1231, which has not been traced.

Round 3: the inputs' hold budgets at the global route
-----------------------------------------------------

A scratch session on round 2's routed ``eco`` database (``6_final.odb`` with its ``6_final.spef`` at the slow, fast
and typical corners, the flow's SDC, the same views) read the inputs' hold four ways. The SDC's port budgets count
from a register clock pin that ``at_mean_arrival`` picks on the timing it finds when the SDC is sourced:

.. list-table::
   :header-rows: 1

   * - Parasitics, and when the SDC was sourced
     - ``ig1_time[11]`` into ``g_pipe[1].u_ig_input.out_time[11]``, hold at FF
     - ``ig1_time[9]``
   * - extracted; SDC sourced before the SPEF was read (the ECO stage of round 2)
     - -1.16 ps
     - -0.21 ps
   * - extracted; SDC sourced after the SPEF (as ``final_report.tcl`` does)
     - +0.41 ps
     - +1.36 ps
   * - fresh global route's estimate; SDC from the extraction
     - +11.73 ps
     - +11.77 ps
   * - fresh global route's estimate; SDC sourced again
     - +15.84 ps
     - +15.88 ps

The estimate moves the capture clock 40 ps later (required time 387.0 to 427.3 ps) and the data 53 ps later, so at
the global route these inputs read about 11 ps better than after extraction, and sourcing the SDC again there does
not close the gap. The ECO stage (commit ``2f7f4d1``) now sources the SDC after the old route's parasitics, and for
the hold repair at the global route alone it lowers the minimum input delays of every timed input (digests,
``tod_ns``, ``m_axis_tready``, ``scan_in`` at ``clk``, the register port's inputs at ``aclk``) by 12 ps, then
sources the SDC again. A second scratch session checked the step on the same database: with it the two inputs read
-11.59 and -10.64 ps, and +0.41 and +1.36 ps again once the SDC was sourced anew. Sign-off and the final report
read the SDC's own budgets.

Round 4: the top on the slice's ECO views
-----------------------------------------

``make top-eco NUM_CORES=6`` rebuilt the top from synthesis on the views of the slice's ECO variant (round 4 of
``runs/slice_eco.rst``), with the ECO stage of commit ``2f7f4d1`` and the clock report of commit ``2d7d7b9``. The
base build's global route had no overflow; its final report read setup +15.1 ps (SS) and hold -9.1 ps (SS) and
-17.7 ps (FF). The ECO session read:

.. code-block:: text

   eco before: slow setup 15.1 hold -9.1, fast setup 155.4 hold -17.7, typ setup 108.1 hold -7.5 ps; slew violations 27
   eco after hold repair: slow setup 15.1 hold 11.0, fast setup 155.4 hold 8.1, typ setup 108.1 hold 10.8 ps; slew violations 1
   eco at global route: slow setup -17.0 hold 0.4, fast setup 147.0 hold -3.3, typ setup 95.4 hold 2.0 ps; slew violations 1
   eco with the inputs' hold budgets 12 ps lower: slow setup -17.0 hold -3.8, fast setup 147.0 hold -10.5, typ setup 95.4 hold -5.1 ps
   eco before detailed routing: slow setup -17.5 hold 15.9, fast setup 155.4 hold 10.0, typ setup 96.2 hold 17.8 ps; slew violations 0

Detailed routing ended with no violation after 5 iterations (8,045, 749, 345, 8, 0; 47 minutes, 26.3 GB at its
peak), and no antenna violation. The flow's final report on the extracted parasitics reads setup -4.9 ps (SS,
``u_stream_out.m_axis_tdata[46]``, total -16.8 ps) and hold -2.8 ps (SS) and -6.0 ps (FF, ``ig3_time[27]`` into
``g_pipe[3].u_ig_input.out_time[27]``); 36,214 standard cells, SLVT 5.9%. The clock report: ``clk`` mean 541.3 ps and
skew 45.3 ps at SS, ``aclk`` 14.3 ps after ``clk`` (SS) and 22.7 ps before it (FF); with the views' latency added,
the slices' registers stand 18 to 52 ps before the top's at SS and 1 to 54 ps after them at FF, which the fast
view's latency, now read, shows for the first time. An input's hold still misses after the lowered budgets, so the
11 ps found on round 2's database does not hold for every input.

The whole sign-off of this build (``signoff run signoff/lda_top.toml -j 4``, commit ``caf6eae``) ended SIGNOFF OPEN
with 25 checks passed and ``ir``, ``slack``, ``electrical`` and ``constrained`` open. ``levels`` now passes, since the
slice's whole run passes.

.. code-block:: text

   fail setup/func/SS: -0.006089 ns, m_axis_tready to u_stream_out.m_axis_tdata[46]$_DFFE_PP_/D; 9 of 12909 endpoints miss
   fail hold/func/FF: -0.007593 ns, ig3_time[27] to g_pipe[3].u_ig_input.out_time[27]$_DFF_P_/D; 1 of 12907 endpoints miss
   fail slew/func/SS: 3 pins over; worst g_pipe[1].u_station.bist_fail[1]$_DFF_P_/D 0.353 ns (at most 0.32), place5985/A 0.335 ns
   fail drop/VDD: 2.513 % (at most 2.25), 17.6 mV at u_slice3 (243.95, 215.635)

Sign-off read setup 1.2 ps and hold 1.6 ps worse than the flow's final report (-4.9 and -6.0 ps). Hold also missed
at SS (-4.9 ps) and TT (-1.8 ps) on the same input; ``shift`` met everywhere (hold +4.2 ps at FF). The VSS drop now
passes. The three slew pins are the loads of the slices' ``bist_fail[1]`` outputs, whose views give a 38 fF output
pin, and a BUFx3 that drives ``ep_base0[20]`` into all four slices. DRC passed with no marker beyond the stock classes.

Round 5: a second and a third ECO on the routed top
---------------------------------------------------

Round 4's misses were few and local, so they were mended on its routed database rather than by another full
ECO. ``make top-eco2`` (``flow/lda_top/eco2.tcl``, commit ``02a845d``) reads the eco variant with the flow's own
extraction in each corner and the SDC sourced after it, as ``eco.tcl`` does. The flow's ``repair_design`` found no
parasitics of its own on those wires (EST-0027) and changed nothing, so slew is mended by the script. A pin over 90%
of the limit has its driving buffer sized up one step at a time, and a net that a slice's output drives gets a
BUFx4f beside that pin. Hold is then repaired with an 8 ps margin and setup with 6 ps, since sign-off read round 4
1.2 ps (setup) and 1.6 ps (hold) worse than the flow did.

.. code-block:: text

   eco2 before: slow setup -4.9 hold -2.8, fast setup 165.6 hold -6.0, typ setup 109.1 hold -2.0 ps; slew violations 3
   eco2 after slew: slow setup -4.9 hold -2.8, fast setup 165.6 hold -6.0, typ setup 109.1 hold -2.0 ps; slew violations 2
   eco2 after hold repair: slow setup -4.9 hold 10.4, fast setup 165.6 hold 8.1, typ setup 109.1 hold 10.9 ps
   eco2 after setup repair: slow setup 7.2 hold 10.4, fast setup 165.6 hold 8.1, typ setup 109.2 hold 10.9 ps
   eco2: 50 new or changed cells
   eco2: 102 nets changed, globally routed again

The slew pass added four buffers after the slices' ``bist_fail[1]`` and sized up ten BUFx2 and BUFx3 drivers of
the ``ep_base`` broadcast. Hold took 25 buffers at 22 endpoints; setup took 11 threshold or size changes and one pin
swap. The two slew pins left at this point were the slices' ``bist_fail[1]`` nets, whose kept wire still hung on the
slice's side of the new buffer.

The first version of the stage routed only the changed nets and kept every other wire. The router stopped twice in
its third iteration, each time after about 20 minutes, on a scan pin that had not been touched:

.. code-block:: text

   [ERROR DRT-1231] Pin g_pipe\[3\].u_rx_buffer.g_entry\[6\].entry_q\[19\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_pipe\[3\].u_rx_buffer.g_entry\[6\].entry_q\[28\]$_DFF_P_/SI does not have access point

The second was met after that net's wires had been removed, and round 1 had stopped the same way on flops of
``g_pipe[3].u_rx_buffer``. The stage now removes every signal wire after the incremental global route and routes all
nets on its guides: 5 iterations (8,000, 764, 309, 4, 0), 48 minutes, 26.0 GB at the peak, and no antenna violation.
The flow's final report on eco2 read setup +6.3 ps (SS), hold +11.2 ps (SS) and +7.1 ps (FF), with two BUFx3
drivers of the ``ep_base0`` broadcast over the slew limit (0.328 and 0.326 ns at SS), whose wires the new route
had lengthened.

``make top-eco3`` (``flow/lda_top/eco3.tcl``, commit ``7892085``) swaps such drivers to a faster threshold
flavour of the same footprint, so no wire is routed again. It took ``place5772`` and ``place5763`` from LVT to SLVT:

.. code-block:: text

   eco3 before: slow setup 6.3 hold 11.2, fast setup 171.3 hold 7.1, typ setup 114.8 hold 11.0 ps; slew violations 2
   eco3 after: slow setup 6.3 hold 11.2, fast setup 171.3 hold 7.1, typ setup 114.8 hold 11.0 ps; slew violations 0

The final report of eco3 reads the same slack with no slew pin, 36,244 standard cells and SLVT 5.9%. The clock
report reads ``clk`` at 541.2 ps mean with 44.1 ps skew (SS), ``aclk`` 14.2 ps after it (SS) and 22.8 ps before it
(FF), and the slices' registers 18 to 52 ps before the top's at SS and 0 to 54 ps after them at FF.
``make check-targets-top``, ``scan-shift-top`` and ``four-state-layout`` pass on eco3.

The whole sign-off of eco3 (``signoff run signoff/lda_top.toml -j 5 --record``, commit ``d9e8ea0``, 43 minutes)
ended SIGNOFF OPEN with 27 checks passed and only ``ir`` and ``constrained`` open, both on the pending list.
``slack`` and ``electrical`` pass, and their pending rows were removed once a first run of this build had flagged
them as no longer failing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - ``func``, ``bist``
     - +5.3
     - +9.1
     - +11.3
     - +5.5
   * - ``shift``
     - +724.7
     - +14.3
     - +13.1
     - +8.1

No pin is over the slew limit (worst ``place5776/Y`` at 0.312 ns, SS), every port is buffered, the clocks' worst
register slew is 28.6 ps, and ``drc``, ``lvs`` and ``routing`` pass. Sign-off read setup 1.0 ps and hold 1.6 ps
worse than the flow's final report, as in round 4. The drop is unchanged at 2.513% on VDD (17.6 mV at
``u_slice3``), with 356.7 mW in all, 344.3 mW of it in the slices and the DMA macro. With each slice at 34.2 mW
(``make signoff-top-ir-estimate``) the same grid reads 1.66% on VDD and 1.76% on VSS at 158.4 mW, an estimate.

.. image:: images/lda_top_eco3.png


Round 6: hold at the slices' inputs from flat timing
----------------------------------------------------

Flat timing of eco3 (``make flat-sta``, ``doc/signoff.rst``) missed hold by 12.7 ps at FF on 87 input registers of
``u_slice3`` that the top's own timing with the slice's fast view met. The same path read in both (``eg_time[10]``
into ``u_port.u_egress/time_q[10]``, sign-off's FF parasitics of eco3) shows why:

.. code-block:: text

   top with the slice's fast view                       flat, both netlists and both extractions
   161.2 ^ clkfeed_u_slice3_2/Y (BUFx24)                 161.3 ^ clkfeed_u_slice3_2/Y (BUFx24)
   237.0 ^ u_slice3/clk, slew 229.3                      281.6 ^ u_slice3/clkbuf_regs_0_clk/Y (BUFx24)
   124.9   library hold time (the view's scalar arc)     391.1 ^ u_slice3/u_port.u_egress/time_q[10]/CLK
     9.3   slack (MET)                                   -12.7   slack (VIOLATED)

The view's hold arcs are scalars, written with an ideal edge at the slice's ``clk`` port. The top's feed reaches
the four ``clk`` pins with edges of 121, 168, 184 and 229 ps at FF (the view's timing), and 149 to 260 ps at the
slices' root buffers at SS (flat timing), which delay each slice's own tree beyond what the view holds. For the
``eg_time[10]`` register of slices 0 to 3, flat timing read hold 12.0, 15.4, 16.5 and 22.0 ps worse than the view.

``make top-eco4`` (``flow/lda_top/eco4.tcl``, commit ``1bb1b04``) loads eco3 as ``eco2.tcl`` loads eco, and gives
each slice's ``clk`` pin a hold uncertainty of the SDC's 8 ps plus that difference and 3 ps (23, 27, 28 and 33 ps),
in its own session only. Its slew pass sized three ``ep_base`` drivers up one step (``place5776``, ``place5785``
BUFx3 to BUFx4f, ``place5820`` BUFx2 to BUFx3); hold repair with eco2's 8 ps margin then inserted 220 buffers at
110 endpoints, and setup repair found nothing to do:

.. code-block:: text

   eco4 before: slow setup 6.3 hold 11.2, fast setup 171.3 hold -16.8, typ setup 114.8 hold 11.0 ps; slew violations 0
   eco4 after hold repair: slow setup 6.3 hold 11.2, fast setup 171.3 hold 8.0, typ setup 114.8 hold 12.9 ps
   eco4: 223 new or changed cells
   eco4: 440 nets changed, globally routed again

Every signal wire was then removed and routed again on the guides, as in eco2: 4,986 violations after the first
pass, then 494, 240, 7 and 0, with no antenna violation, in 44 minutes at a peak of 26.7 GB. The flow's final report
reads setup +3.3 ps (SS) and hold +8.3 ps (SS) and +7.0 ps (FF), with no slew pin, 36,464 standard cells and SLVT
5.9%. The clock report reads ``clk`` at 541.3 ps mean with 47.7 ps skew (SS, 44.1 on eco3), since the clock nets
were routed again too. eco3's threshold swaps for slew, run again on eco4 as a trial, found no pin over the limit,
so eco4 became the product without that stage.

The whole sign-off of eco4 (``signoff run signoff/lda_top.toml -j 5 --record``, commit ``1bb1b04``, 38 minutes)
ended SIGNOFF OPEN with 27 checks passed and only ``ir`` and ``constrained`` open, as on eco3:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - ``func``, ``bist``
     - +2.1
     - +6.3
     - +11.8
     - +6.4
   * - ``shift``
     - +724.2
     - +14.1
     - +13.7
     - +7.3

The worst setup path runs from the input ``ig2_valid`` into the enable of ``g_pipe[2].u_ig_input``'s clock gate,
whose pin sees a 0.288 ns edge behind ``wire2267``. No pin is over the slew limit (worst ``place5826/Y`` at 0.300 ns,
SS), the clocks' worst register slew is 29.2 ps and the worst port skew 31.4 ps (at most 44.5), and ``drc``,
``lvs`` and ``routing`` pass. The drop is unchanged at 2.513% on VDD, with 356.75 mW in all.

``make flat-sta`` on eco4's sign-off views meets hold at the fast corner in every mode: +1.4 ps in ``func`` and
``bist`` (the input ``ig3_time[8]`` into ``g_pipe[3].u_ig_input``) and +1.9 ps in ``shift`` (a scan link inside
``u_slice3``); no input register of a slice is among the 20 worst. Setup is +16.4 ps (SS, 24.8 on eco3). The
slow-corner hold at the top's inputs (-34.8 ps) stays on the pending list.

.. image:: images/lda_top_eco4.png

The routing congestion map of the flow's final report on eco4 (the slices' areas are blocked and show full); the
spine is busiest in a band at the lower slice pair's north edge and around the DMA macro near the south edge:

.. image:: images/lda_top_eco4_congestion.png


Round 7: a repeater on each slice's clock feed
---------------------------------------------

Round 6 mended the view's optimism with margins; round 7 removes its cause. The last stage of each slice's clock feed
is a single M5 wire of 98 to 128 um (Manhattan) from a BUFx24 to the slice's ``clk`` pin: for slice 3, from
``clkfeed_u_slice3_2`` at (209.4, 97.3) up the spine to the pin at (212.3, 221.6), 75.8 ps of wire at FF. A scratch
trial on eco4 with placement parasitics put a BUFx24 halfway along that wire: the edge at slice 3's pin fell from 241
to 100 ps, and the pin's arrival moved by 1 ps at FF and 16 ps at SS.

``make top-eco5`` (``flow/lda_top/eco5.tcl``, commit ``49ab60d``) loads eco4, adds ``clkfeed_u_sliceN_repeater``
(the feed's own BUFx24 master) halfway between each slice's last feed buffer and its ``clk`` pin, keeps eco4's
hold uncertainty at the four pins, and then repairs as eco4 does, with a setup margin of 10 ps in place of 6, since
eco4's new route had taken 3 ps of the flow's setup slack. The new feed wires had no parasitics in this session.

.. code-block:: text

   eco5 before: slow setup 3.3 hold 8.3, fast setup 159.8 hold 6.8, typ setup 103.6 hold 10.9 ps
   eco5: clkfeed_u_slice0_repeater halfway between clkfeed_u_slice0_1 (111.5, 49.0) and u_slice0/clk (125.2, 135.2)
   eco5: clkfeed_u_slice1_repeater halfway between clkfeed_u_slice1_2 (201.3, 49.0) and u_slice1/clk (212.3, 135.2)
   eco5: clkfeed_u_slice2_repeater halfway between clkfeed_u_slice2_2 (129.4, 124.3) and u_slice2/clk (125.2, 221.6)
   eco5: clkfeed_u_slice3_repeater halfway between clkfeed_u_slice3_2 (209.4, 97.3) and u_slice3/clk (212.3, 221.6)
   eco5 after hold repair: slow setup 3.3 hold 8.3, fast setup 159.8 hold 8.0, typ setup 103.6 hold 12.2 ps
   eco5 after setup repair: slow setup 12.8 hold 8.3, fast setup 165.9 hold 8.0, typ setup 114.1 hold 12.2 ps
   eco5: 15 new or changed cells
   eco5: 29 nets changed, globally routed again

The slew pass sized ``place5826`` (BUFx2 to BUFx3) and ``place5766`` (BUFx3 to BUFx4f) up, hold repair inserted 5
buffers and setup repair swapped 4 cells to a faster threshold flavour. The log's ``FLW-0972`` lines print the pins'
arrival and slew 10^12 times too large (the property is read in picoseconds and formatted again); read in
picoseconds, the pins' worst arrival before the change was 271.5, 282.3, 289.7 and 306.2 ps with edges of 121.2,
167.5, 184.6 and 231.9 ps. Detailed routing of every signal net on the guides went 4,958, 526, 296, 2 and 0
violations in 56 minutes (the machine was shared), at a peak of 26.5 GB, with no antenna violation.

The flow's final report reads setup +12.9 ps (SS), hold +9.9 ps (SS) and +7.1 ps (FF), 36,473 standard cells and SLVT
5.9%. The clock report reads ``clk`` at 540.9 ps mean with 45.1 ps skew (SS). The slices' ``clk`` pins now take
163.7 to 193.3 ps at FF (169.3 to 223.1 on eco4), and the slices' registers stand 33 to 51 ps before the top's at
SS and from 5 ps before to 24 ps after them at FF (0 to 54 ps after on eco4), with the views' latency added.
Timed with sign-off's FF parasitics and the slice's fast view, the edges at the four ``clk`` pins are 39.5, 35.5,
52.9 and 48.9 ps (121 to 229 ps on eco3).

The whole sign-off of eco5 (``signoff run signoff/lda_top.toml -j 6 --record``, commit ``49ab60d``, 30 minutes)
ended SIGNOFF OPEN with 27 checks passed and only ``ir`` and ``constrained`` open, as on eco4:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - ``func``, ``bist``
     - +13.2
     - +9.8
     - +12.9
     - +7.1
   * - ``shift``
     - +725.5
     - +15.7
     - +12.4
     - +7.1

The worst setup path runs from the input ``m_axis_tready`` into ``u_stream_out.m_axis_tdata[45]``, and the worst
hold from ``g_pipe[2].u_ig_input.out_flow[15]`` into the station's ``out_flow[0]`` (FF). No pin is over the slew
limit (worst ``_32516_/A`` at 0.295 ns). The clocks' worst register slew is 28.7 ps and the
worst port skew 28.3 ps (at most 44.5), and ``drc``, ``lvs`` and ``routing`` pass. The drop is 2.513% on VDD, as
before, with 356.8 mW in all. With each slice at 34.2 mW (``make signoff-top-ir-estimate``) the drop reads 1.66% on
VDD and 1.15% on VSS at 158.5 mW, an estimate; on eco3 and eco4 the worst VSS point was the last feed buffer of
slice 3 (1.76%), and on eco5 it is that slice's new repeater.

``make flat-sta`` on eco5's views meets setup (+20.9 ps at SS) and has no hold miss on any path from a register, the
slices' input registers included. Every hold miss starts at an input port of the top and ends at its input register:
-47.8 ps at SS (169 endpoints) and -15.6 ps at FF (109 endpoints) in ``func`` and ``bist``, and -41.8 and -13.8 ps
from ``scan_in[7]`` in ``shift``. The flat port budgets count from the mean clock arrival of every register of the
flat design, which the slices' registers now pull before the top's at FF too; on eco4 that reference was a top
register at FF and hold there read +1.4 ps. The top's sign-off, whose budgets count from its own registers, meets
these inputs, and the pending row ``flat_sta_*_*_hold`` carries the figures.

.. image:: images/lda_top_eco5.png

The clock nets of eco5, from the flow's final report: the feeds run east along the south channel and up the spine to
the four ``clk`` pins, beside the register tree of the stations and the export logic.

.. image:: images/lda_top_eco5_clocks.png


Round 8: the slices' input slews and the inputs' flat hold
----------------------------------------------------------

Two weaknesses that the top's sign-off does not judge remained on eco5. Both were measured again on eco5's sign-off
views (the top's netlist and SPEF with the slice's views, ``func``, scratch sessions of OpenSTA):

- The ``ep_base`` broadcasts reach the slices' input pins with slews of up to 616 ps at SS (``u_slice2/ep_base0[14]``);
  168 slice input pins are over the library's 320 ps at SS and 82 at FF. Each such net has one driver in the spine and a
  60 to 73 fF wire to all four slices: ``place5776`` (BUFx4f) drives ``ep_base0[14]`` into a 70.4 fF wire, which
  adds 205 ps of wire delay to slice 2's pin. The slice's views give their input pins no limit, and the slice's own
  sign-off drives them from a BUFx2.
- Flat timing misses hold at the top's inputs (round 7). For the worst paths of each corner, the flat design reads
  57.7 ps less slack at SS and 25.6 ps less at FF than the top's own session: the flat port budgets count from a slice
  register that stands that much before the top's reference register (``u_arbiter.out_data[53]``, min arrival 502.5
  ps at SS and 319.9 ps at FF, against 444.9 and 294.4 ps).
- The DMA macro's ``wclk`` and ``rclk`` pins see 383.6 ps at SS and 375.8 ps at FF. Their BUFx24,
  ``clkmacro_u_dma_buffer.u_sram.u_macro``, stands beside its tree branch at (164.8, 136.4), 116 um (Manhattan) from
  the pins at (187.0, 42.6), and its wire adds 170 ps at SS. Moving it to the pins would bring the macro's clock about
  that much earlier, where the paths into the macro have 119 ps of setup slack at SS, so it is left for a round that
  can time the move on its own wires.

One minimum input delay cannot differ by corner, and a margin of 57.7 ps at every corner took 2,797 changed cells in a
scratch trial to global route and still left -10.7 ps at FF. A reference pin can differ by corner: the output of
``clkbuf_1_1_0_clk_regs``, the first branch of the top's register tree, stands 99.9 ps before the top's reference at SS
and 66.8 ps before it at FF, so a minimum delay of 41.7 ps counted from it places the inputs' data where the flat
reference does, to within 0.5 ps at both corners (42.2 and 41.2 ps are exact).

``make top-eco6`` (``flow/lda_top/eco6.tcl``, commit ``b86d532``) loads eco5 and keeps eco4's margins at the slices'
``clk`` pins. It sets the design's slew limit to 288 ps (90% of the library's 320 ps) for one ``repair_design``, which
buffered 129 nets with 217 buffers and left no slice input pin over 288 ps (239 before, at the worst corner). It then
sets the minimum delays of the digest, time-of-day and scan inputs to 41.7 ps from that pin (``m_axis_tready`` 8 ps
more, since its paths have 13 ps of setup slack at SS) and repairs hold with eco5's 8 ps margin, then puts the SDC's
budgets back and repairs setup with a 10 ps margin:

.. code-block:: text

   eco6 before: slow setup 12.9 hold 9.9, fast setup 170.8 hold 7.1, typ setup 116.1 hold 12.9 ps
   eco6 before: slices' input pins over 288 ps 239, worst 615.7 ps (worst corner)
   eco6 after slew repair: slices' input pins over 288 ps 0, worst 288.0 ps (worst corner)
   eco6 with the inputs' minimum delays from the flat reference: slow setup 20.9 hold -48.3, fast setup 249.2 hold -44.9, typ setup 208.6 hold -30.5 ps
   eco6 after hold repair, the inputs from the flat reference: slow setup 20.9 hold 8.1, fast setup 240.0 hold 8.0, typ setup 185.8 hold 11.1 ps
   eco6 after setup repair: slow setup 10.9 hold 26.7, fast setup 171.2 hold 8.2, typ setup 118.1 hold 15.5 ps
   eco6: 1000 new or changed cells
   eco6: 1715 nets changed, globally routed again

Hold repair inserted 778 buffers at 380 endpoints. Detailed routing of every net on its guides went 8,183, 669, 304
and 0 violations in 54 minutes at a peak of 28.0 GB. The flow's final report on eco6 read hold +27.6 ps (SS) and +7.1
ps (FF) but setup -37.2 ps at SS on five inputs (``ig3_time[26]`` into ``g_pipe[3].u_ig_input.out_time[26]`` the
worst), 37,468 cells and SLVT 5.8%. The session had timed the new nets without wires (``EST-0027``: wire load
models), and legalization beside cells that kept their places had spread the hold buffers: ``ig3_time[26]`` now
passes nine buffers whose output wires carry up to 9.4 fF, 388 ps at SS, with a hold slack of 252 ps at SS and 89 ps
at FF over the flat budgets. Over the same budgets ``g_pipe[3].u_ig_input.out_flow[0]`` read -23.2 ps at SS and
``u_stream_out.spare_data[21]`` -2.7 ps at FF.

``make top-eco7`` (``flow/lda_top/eco7.tcl``, commit ``989874f``) repairs on eco6's own extraction. It sets the
inputs' budgets from the stand-in pin with their maximum delays moved by the difference between the SDC's reference
register and that pin at SS (118.6 ps, read in the session), and checks that setup at SS reads the same with either
set of budgets (-37.2 ps both). Setup repair only swaps and sizes cells: with the other wires kept, its buffer removal
stopped on an 84-pin net for which the incremental global route had no route tree (``RSZ-0074``), and without the
incremental global route the router's database callbacks crashed on the first swap. Hold repair then runs over the
flat budgets:

.. code-block:: text

   eco7 before: slow setup -37.2 hold 27.6, fast setup 163.9 hold 7.1, typ setup 112.2 hold 17.0 ps
   eco7 with the inputs' budgets from the flat reference: slow setup -37.2 hold -23.2, fast setup 123.8 hold 0.4, typ setup 86.5 hold -3.3 ps
   eco7 after setup repair: slow setup 10.4 hold -23.2, fast setup 123.8 hold 0.4, typ setup 86.5 hold -3.3 ps
   eco7 after hold repair: slow setup 10.4 hold 8.1, fast setup 123.8 hold 8.1, typ setup 86.5 hold 10.6 ps
   eco7 after repair, the SDC's budgets: slow setup 10.4 hold 27.6, fast setup 163.9 hold 8.2, typ setup 112.2 hold 17.0 ps
   eco7: 45 new or changed cells
   eco7: 89 nets changed, globally routed again

Setup repair moved 13 cells to a faster flavour and sized one up; hold repair worked on 32 endpoints. Detailed
routing of every net went 8,177, 665, 373, 1 and 0 violations in 57 minutes at a peak of 27.1 GB. The flow's final
report on eco7 read hold +29.1 ps (SS) and +8.2 ps (FF) and setup -6.7 ps at one input,
``g_pipe[3].u_ig_input.out_flow[13]``, whose last hold buffer drives a 6.6 fF wire (65.8 ps at SS).

``make top-eco8`` (``flow/lda_top/eco8.tcl``) works on eco7's wires as eco3 does: for each endpoint under 5 ps of
setup slack it moves the cell with the largest stage delay on the worst path to a faster flavour of the same
footprint and times the path again, so no wire is routed again.

.. code-block:: text

   eco8 before: slow setup -6.7 hold 29.1, fast setup 163.9 hold 8.2, typ setup 112.4 hold 16.9 ps
   eco8: hold16785 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L on the path to g_pipe[3].u_ig_input.out_flow[13]$_DFF_P_/D (slack -6.7 ps, stage 65.8 ps)
   eco8 after, the SDC's budgets: slow setup 9.0 hold 29.1, fast setup 163.9 hold 8.2, typ setup 112.4 hold 16.9 ps
   eco8 after, the inputs' budgets from the flat reference: slow setup 9.0 hold 1.7, fast setup 124.2 hold 6.6, typ setup 86.9 hold 9.7 ps

eco8's final report reads setup +9.0 ps (SS), hold +29.1 ps (SS) and +8.2 ps (FF), 37,500 standard cells and SLVT
5.8%; the clock report reads ``clk`` at 541.3 ps mean with 37.4 ps skew (SS).

The whole sign-off of eco8 (``signoff run signoff/lda_top.toml -j 6 --record``, commit ``85ad98f``, 33 minutes at a
peak of 11.3 GB) ended SIGNOFF OPEN with 27 checks passed and only ``ir`` and ``constrained`` open, as on eco5:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - ``func``, ``bist``
     - +7.0
     - +29.1
     - +16.9
     - +8.2
   * - ``shift``
     - +724.8
     - +29.1
     - +16.9
     - +8.2

The worst setup path runs from the input ``ig2_time[4]`` into ``g_pipe[2].u_ig_input.out_time[4]``, behind the
inputs' new hold buffers, and the worst hold at FF from ``g_pipe[0].u_rx_buffer.g_entry[5].entry_q[6]`` into the next
entry's scan input. No pin is over the slew limit (worst ``g_pipe[2].u_ig_input.u_payload_gate.u_icg/ENA`` at 0.293
ns, SS). The clocks' worst register slew is 29.0 ps and the worst port skew 21.0 ps (at most 44.5), and ``drc``,
``lvs``, ``routing``, ``gatesim`` (with the new backpressure phase) and ``mutants`` pass. The drop is 2.513% on VDD
(VSS 2.202%) with 356.9 mW in all. ``make check-targets-top``, ``make scan-shift-top`` (104 of 104 chains) and
``make four-state-layout`` pass on eco8, and ``make handoff-top`` wrote its views.

``make flat-sta`` on eco8's views meets setup (+11.3 ps at SS) and meets ``shift`` (hold +14.3 ps at SS and +3.8 ps at
FF, -41.8 and -13.8 ps on eco5). In ``func`` and ``bist`` hold misses by 2.4 ps at SS at one input (``eg3_time[17]``
into ``g_pipe[3].u_eg_input.out_time[17]``) and by 1.5 ps at FF at 24 registers of ``u_stream_out`` behind
``m_axis_tready``, which took the flat budget without the margin (-47.8 ps and -15.6 ps on eco5, 169 and 109
endpoints). No path from a register misses hold. The slices' input pins, timed with sign-off's extraction and the
slice's views: 17 over 288 ps at SS and 4 at FF, 4 over 320 ps at SS, all slice scan inputs, worst 335 ps at
``u_slice3/scan_in[5]`` (616 ps and 168 pins over 320 ps on eco5). The DMA macro's clock pins read 383.0 ps at SS, as
before.

.. image:: images/lda_top_eco8.png

The cells that the flow's repairs inserted or resized, from eco8's final report: the slew buffers of eco6 in rows at
the slices' input pins along the spine, and the inputs' hold buffers along the south edge and around the input
registers.

.. image:: images/lda_top_eco8_resizer.png


Left open
---------

- The drop at the slices, 2.51% on VDD against 2.25% in the whole sign-off, where the locked macro power is added to
  the macro model's own 6.2 mW; 1.66% (VDD) and 1.15% (VSS) on eco5 with each macro at 3 mW
  (``signoff/lda_top_ir_estimate.toml``, an estimate).
- Flat timing: hold misses by 2.4 ps at one input at SS and by 1.5 ps behind ``m_axis_tready`` at FF, whose flat
  budgets count from every register of the flat design (``doc/signoff.rst``).
- The ``constrained`` row of ``signoff/pending``.
- The slices' registers stand 37 to 66 ps before the top's at SS and from 17 ps before to 21 ps after them at FF on
  eco8 (33 to 51 ps before and 5 ps before to 24 ps after on eco5; slice 1's ``clk`` pin arrives 14 ps earlier at SS
  since eco6 routed every net again): the feeds still carry more wire delay than the register tree, and wire delay
  does not scale between the corners as cell delay does.
- 4 slice scan input pins over 320 ps at SS on eco8, and the DMA macro's clock pins at 383 ps, 116 um from their
  buffer.
- The repairs of eco5 to eco7 timed their new nets without wires (``EST-0027``), which is how eco6's hold buffers
  came to cost 37 ps of setup after routing.
- ``eco5.tcl`` prints the ``FLW-0972`` figures 10^12 times too large.
- The incremental detailed route with the other wires kept, which stopped on DRT-1231 twice in round 5 and once in
  round 1, has not been traced further; eco7's repair could not remove buffers with the other wires kept
  (``RSZ-0074``).
