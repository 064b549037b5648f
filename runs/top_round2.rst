Top, round 2: slices levelled by their registers' mean
=======================================================

The rebuilt top (``runs/top_rebuild.rst``) failed its sign-off only on hold at a few inputs (-6.5 to -7.0 ps), and
flat timing across both levels missed hold at the inputs by about 35 ps. This round finds one cause behind each,
fixes it in the stage where it arises, and builds the top again from synthesis on the same slice views (the slice's
ECO, round 4 of ``runs/slice_eco.rst``). Every timing figure rests on the macro's typical-only view and on the slice's
views, so it is an estimate.

Commands
--------

.. code-block:: text

   make slice-abstract NUM_CORES=6
   make top-final NUM_CORES=6 TOP_ONLY=1
   signoff run signoff/lda_top.toml -j 4          # on the final stage
   make top-eco NUM_CORES=6 TOP_ONLY=1
   signoff run signoff/lda_top.toml -j 4          # on the eco stage, the product
   make flat-sta check-targets-top scan-shift-top four-state-layout march-netlist march-netlist-fault

The flow's inputs are those of commit ``50e321b``; the eco stage's slew section and the product switch follow in the
commit that adds this record.

Causes and fixes
----------------

**Flat reference.** A probe of the flat design (both netlists, sign-off's extraction) read the clock arrival at every
register by group:

.. code-block:: text

   corner  group     registers   min     mean    max   (ps)
   slow    top         6190     384.0   402.2   432.7
   slow    u_slice0    4249     335.3   358.4   398.4
   slow    u_slice2    4249     340.5   363.7   403.6
   fast    top         6190     252.6   269.2   295.2
   fast    u_slice0    4249     213.3   227.4   271.5
   fast    u_slice2    4249     217.6   231.7   275.8

The slices' latest registers stood level with the top's mean, and their mean 40 to 45 ps before it. The top's tree had
levelled each slice by its view's ``max_clock_tree_path``, which is the latest register. Flat timing counts the port
budgets from the mean of every register, two thirds of them in the slices, so its reference sat about 30 ps before the
top's own, which was the whole of its hold miss at the inputs. Both levels' budgets count from their registers' mean,
so the means are what must stand level. The slice's abstract stage now writes the mean beside each view, in the same
one-corner session (``lda_slice_CORNER.clock``), and the top's tree reads it:

.. code-block:: text

   corner  registers  mean    min     max   (ps, from the slice's clk pin, ideal edge, no derate)
   slow      4241    189.8   167.1   227.5
   typ       4241    149.3   132.7   181.1
   fast      4241    126.3   112.3   158.2

The Liberty views themselves are unchanged (byte for byte), so the top's synthesis did not see a new slice.

**Input hold.** Loaded at its global route with the stage's own estimate, the top's worst sign-off miss
(``ig0_time[29]`` into ``g_pipe[0].u_ig_input.out_time[29]``) read +22.2 ps at SS and +11.8 ps at FF; sign-off read
-6.5 ps. The input buffer stands at the pin and the register 99 um away, on M4. The estimate priced that wire at 19.5 fF,
extraction at 7.9 fF, so the data path lost 36 ps, and the clock's skew between the reference register and the
capture register, which share no path below the tree's first level and so get no common-path credit, lost 11 ps more.
A fit of sign-off's extraction against the routed lengths of 9,336 nets gives 0.134 to 0.175 fF/um on M2 to M5, against
the platform's 0.154 to 0.189, and an isolated long wire lies well below the fit. The scan input ``scan_in[9]`` (157 um
into ``u_divider.count[0][85]``) lost 28 ps the same way. Repairing every path to a wider margin would have cost
buffers at 5,721 endpoints that read under 20 ps at FF; the input paths alone are the ones with a long wire and no
common clock path. The flow's SDC (mode ``flow``) now sets their minimum input delay to -20 ps, so that the tree's and
the global route's repairs hold them 20 ps beyond the flow's hold margin of 10 ps; sign-off's modes keep the
specification's 0.

Clock tree
----------

.. code-block:: text

   clock tree: slice view latency 189.8 ps (slow) and 126.3 ps (fast), included in its arcs
   clock tree: slices fed from the port, offset +82.4 ps (slow) and +35.2 ps (fast)
   clock tree: 4 delay buffers at the register tree's root and 0 in the slices' trunk, slices' offset +7.5 ps (slow)
               and -6.6 ps (fast), registers' mean 378.6 ps (slow) and 254.7 ps (fast)
   clock tree: aclk mean arrival -5.0 ps from clk after 10 buffers at the root of aclk

The register tree needs four delay buffers at its root instead of eight. After the tree the flow's repair inserted
1,091 hold buffers (1,698 in the rebuilt top) and 37 setup buffers. The final clock report on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - Slow (ps)
     - Fast (ps)
     - Before, slow / fast
   * - ``clk`` mean insertion at the top's registers
     - 346.8
     - 234.6
     - 402.2 / 269.2
   * - ``clk`` skew at the top's registers
     - 50.0
     - 43.1
     - 48.7 / 42.6
   * - slices' registers (pin arrival plus their mean) against the top's mean
     - +7.8 to +13.0
     - -8.0 to -3.7
     - -1.4 to +4.1 / +5.5 to +10.1, with the views' latest register
   * - DMA buffer's clock pins against the top's mean
     - -11.3 to -10.4
     - -8.2 to -7.4
     - -12.1 to -11.2 / -8.9 to -8.1
   * - ``aclk`` mean less ``clk`` mean
     - -5.2
     - -25.0
     - +10.8 / -20.2
   * - largest distance of a port path's register from the mean
     - 31.4
     - 26.8
     - 30.5 / 25.9

The slices' and the DMA buffer's clock pins see 23 and 32 ps of slew, and the worst register clock pin 46.3 ps (43.2
before).

Route
-----

Global route: 0 overflow (7.26% of the resource used); its repair inserted 75 setup buffers and 168 hold buffers (191
before). Detailed route: 8,700 violations after the first pass, then 687, 325, 3 and 0, in 45 min 19 s at 25.4 GB peak
on six threads. 29,652 cells without taps and fill (30,296 before), 13.9% SLVT. The final report on the flow's
extraction, in ``func``: setup +19.1 ps (SS) and +178.6 ps (FF), hold +18.1 ps (SS) and +2.3 ps (FF).

.. image:: images/lda_top_round2.png
   :width: 600

Sign-off of the final stage
---------------------------

``signoff run signoff/lda_top.toml -j 4`` on the final stage: SIGNOFF FAIL, with 25 checks passed, ``power``, ``ir``
and ``levels`` open on the rows that sign-off's refusal of the limits' macro power needs, and two failures. ``slack``
failed only because nothing failed under the pending row for the old hold misses; every slack item passed, setup
+19.1 ps and hold +2.3 ps at the worst. ``electrical`` failed on one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_slice3/scan_in[14] 0.3205 ns (at most 0.32)

The pin ends a 167 um net from ``place6217`` (``BUFx3_ASAP7_75t_L``), a repeater of chain 94 into slice 3. The flow's
own extraction reads the same 320.54 ps, so the repair at the global route, on its estimate, had left it just under
the limit.

The ECO stage
-------------

``make top-eco`` now begins with slew: every pin within 5% of the 320 ps limit gets its driver moved to a faster
flavour of the same footprint, with no new wire, while hold keeps its margin; the hold swaps follow and leave those
drivers alone. Its hold margin counts under the flow's SDC, whose inputs carry the 20 ps above, so it reads those
inputs at -6.1 ps where sign-off reads +14 ps or better:

.. code-block:: text

   eco before: slow setup 19.1 hold 6.7, fast setup 178.6 hold -6.1 ps
   eco: place6217 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, slew at u_slice3/scan_in[14] from 320.5 to 306.0 ps
   eco: 1 drivers swapped for slew, 1 pins left over 304 ps
   eco: place6089 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R on the path to g_pipe[3].u_ig_input.out_time[12]$_DFF_P_/D (hold slack -6.1 ps)
   eco: no cell with a slower flavour left on the path to u_divider.count[0][85]$_DFF_P_/SI (hold slack -5.1 ps)
   eco: 1 cells swapped, 0 refused for setup
   eco after: slow setup 19.1 hold 6.7, fast setup 178.6 hold -5.1 ps

No wire changed, and the stage with its final report took 6 minutes. The eco variant is now the top's product.

Sign-off of the product
-----------------------

``signoff run signoff/lda_top.toml -j 4`` on the eco stage, 37 minutes: SIGNOFF OPEN, with 27 checks passed and only
``power``, ``ir`` and ``levels`` open, each on its ``tool:`` row (sign-off refuses the limits' macro power of 0.0, and
the top's ``levels`` reads the slice's run, which ends open on the same rows). ``equiv``, ``lvs``, ``drc`` (184 of 918
windows, as sign-off draws them), ``routing``, ``slack``, ``electrical``, ``clocks``, ``constrained``, ``sdc``,
``gatesim``, ``coverage``, ``mutants`` (29 of 30, 18 of 20 in control logic, the same three survivors), ``goals``
(87,946 um^2) and ``record`` pass. ``record`` no longer fails on its measured power, so that pending row is removed.

.. code-block:: text

   pass setup/func/SS 0.0191 ns (at least 0), g_pipe[1].u_rx_buffer.rd_ptr[1]$_SDFFE_PN0P_/QN to u_arbiter.out_data[63]$_DFF_P_/D
   pass hold/func/SS 0.018109 ns (at least 0), g_pipe[3].u_station/u_eg.out_time[2]$_DFF_P_/QN to u_slice3/eg_time[2]
   pass hold/func/FF 0.002311 ns (at least 0), g_pipe[0].u_station/rec_data[19]$_DFF_P_/QN to g_pipe[0].u_rx_buffer.g_entry[6].entry_q[19]$_DFF_P_/D
   pass hold/shift/FF 0.002311 ns (at least 0), as in func
   pass slew/func/SS 0 pins over; worst u_slice3/scan_in[14] 0.306 ns (at most 0.32)
   pass port_skew/func/SS/clk 0.031381 ns (at most 0.04445), g_pipe[0].u_eg_input.out_valid$_DFF_P_/CLK at 0.3781, mean 0.3468
   pass slew/func/TT 42.728 ps (at most 60), g_pipe[0].u_eg_input.out_valid$_DFF_P_/CLK; 0 of 6305 pins over

No worst hold path of any mode and corner starts at an input any more: at SS it runs from a station into slice 3,
at FF from a station into a receive buffer. Setup reads +19.1 ps at SS, against +12.0 ps before.

Flat timing
-----------

``make flat-sta`` on the product's sign-off views and the slice's ECO: every mode at both corners passes, and every
output is constrained in every mode. The flat reference register of ``clk`` is now one of the top's at the slow corner
(``u_divider.remainder[0][130]``) and one of slice 2's at the fast corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``func``, ``bist``
     - slow
     - +18.9
     - +8.7
   * - ``func``, ``bist``
     - fast
     - +180.6
     - +1.3
   * - ``shift``
     - slow
     - +748.4
     - +8.7
   * - ``shift``
     - fast
     - +811.2
     - +1.3

The worst hold path is now into a slice: ``g_pipe[3].u_station/u_eg.out_time[12]`` into
``u_slice3/u_port.u_egress/time_q[12]`` at FF. The slices moved about 45 ps later against the top's registers, which
took that much hold from the paths into them; the top's repair, which times them through the views' arcs, covered it.

Own checks
----------

On the product (eco stage) and the slice's ECO:

.. code-block:: text

   make check-targets-top      PASS top targets: 0 items failed (29,652 cells, 13.9% SLVT, 104 chains)
   make scan-shift-top         FIGURE scan_chains_passed 104 of 104, SCAN SHIFT PASS
   make four-state-layout      FOUR-STATE PASS
   make march-netlist          march-netlist: PASS 33 of 33 macros
   make march-netlist-fault    march-netlist: FAIL 32 of 33 macros pass (the stuck bit's macro alone), and the target
                               passes: the stuck bit in u_slice2.u_pipe_eg_r1.u_bank_p0 fails its own fail bit alone
   make top-check-floorplan    PASS top floorplan check: 0 items failed (on the placed database)
   make top-check-floorplan-fault  FAIL scan_chains on a copy with chain 3 cut at its 100th flop

What was not run
----------------

The slice was not rebuilt this round, and ``make signoff`` from a clean checkout was not run.
