Top: the slices levelled on the routed database
===============================================

The top's round 3 (``runs/top_round3.rst``) left the upper slices' registers 17.2 and 17.0 ps after the top's
registers' mean at SS, beyond the 15 ps that the clock structure aims at, while the lower pair stood at +11.8 and
+12.2 ps. This run reads why, and levels the slices in the top's eco stage from figures that the stage measures on the
database it loads. Every timing figure rests on the macro's typical-only view and on the slice's views, so it is an
estimate.

The build is round 3's folder (slice built at commit ``cdd5f10``, top at ``6293ced``) with only the eco stage run
again, so the layout is round 3's (``runs/images/lda_top_round3.png``) with two cells in another threshold flavour.

Commands
--------

.. code-block:: text

   make top-eco NUM_CORES=6
   make signoff-top NUM_CORES=6
   make flat-sta NUM_CORES=6

Cause
-----

The tree step places a trunk buffer at the port, a hub buffer at the height of the four slice clock pins' centre and a
branch buffer beside each pin, all ``BUFx24_ASAP7_75t_R``; at that step the four pins stood within 1.2 ps of each other
(195.6 to 196.8 ps at SS). The routed hub net is symmetric: 43.1 um of M5 from the hub to each pair's height and 81
um of M4 across each pair, with 1,655 and 1,699 ohm from the hub to the lower and upper branch inputs in the
extracted network. Timed on the flow's extraction at SS, the hub reaches the upper branch buffers' inputs with 67 to 69
ps of slew against 60 to 62 ps at the lower ones, and the upper branches come out 5.9 ps later:

.. code-block:: text

   clkhub/Y           560.17 (both)
   clkfeed_u_slice0/Y +71.48  (hub wire and branch buffer)     u_slice0/clk 631.69
   clkfeed_u_slice2/Y +77.37                                  u_slice2/clk 637.57
   branch buffer alone, rise/fall: lower 47.2 / 53.2 ps, upper 49.4 / 55.6 ps

The hub net drives 27 fF of wire over 80 um with a 60 ps edge, so a few fF of coupling on one side shift the far pins
by several ps; the tree step's estimate, which prices clock wires on M5 alone, does not see it.

Change
------

``flow/lda_top/eco.tcl`` levels the slices before its slew and hold swaps. For each slice it takes the clock pin's
arrival plus the view's mean register latency, less the top's registers' mean, at SS and FF, on the database and
extraction that it loads. A slice beyond 15 ps at either corner has its branch buffer moved to a faster flavour when
late, or a slower one when early, of the same footprint, so that no wire changes; a swap stays only if it brings the
worse of the two corners' figures closer to zero.

.. code-block:: text

   [INFO FLW-0978] eco: u_slice0 registers +11.8 ps (slow) and -4.5 ps (fast) from the top's mean
   [INFO FLW-0978] eco: u_slice1 registers +12.2 ps (slow) and -4.2 ps (fast) from the top's mean
   [INFO FLW-0979] eco: clkfeed_u_slice2 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L, slice's registers from +17.2 / -0.1 to +4.4 / -6.1 ps (slow / fast)
   [INFO FLW-0979] eco: clkfeed_u_slice3 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L, slice's registers from +17.2 / -0.2 to +4.3 / -6.2 ps (slow / fast)
   [INFO FLW-0977] eco: 2 feed buffers swapped to level the slices

The stage's slew and hold swaps then did as in round 3 (two drivers swapped for slew, none for hold). The eco stage
took 6 min 33 s.

Results
-------

The final clock report (``clock_final.txt`` of the eco stage, on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Slices' registers against the top's mean
     - Round 3, SS
     - Round 3, FF
     - This run, SS
     - This run, FF
   * - ``u_slice0``, ``u_slice1``
     - +11.8, +12.2
     - -4.5, -4.2
     - +11.9, +12.3
     - -4.5, -4.2
   * - ``u_slice2``, ``u_slice3``
     - +17.2, +17.0
     - -0.1, -0.3
     - +4.5, +4.3
     - -6.0, -6.2

The slices now stand within 12.3 ps of the top's registers at both corners; the upper pins' slew fell from 23.2 to
21.5 ps. ``signoff run signoff/lda_top.toml -j 4`` (``make signoff-top``, 38 min 15 s) on this stage:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 471 s
   PASS  clocks       24 of 24 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 2286 s
   figures: ... setup_slack_ns=0.018266 hold_slack_ns=0.006045 ...
   SIGNOFF OPEN lda_top (not signed off): 27 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 3
     - This run
   * - setup, SS
     - +18.3 ps
     - +18.3 ps
   * - hold, SS
     - +21.3 ps (station to ``u_slice3/ig_time[24]``)
     - +26.6 ps (``ig0_flow[4]`` to its input register)
   * - hold, TT
     - +11.8 ps (station to ``u_slice3/ig_time[24]``)
     - +17.9 ps
   * - hold, FF
     - +6.4 ps
     - +6.4 ps
   * - flat setup (SS), every mode
     - +16.6 ps
     - +17.6 ps
   * - flat hold (SS / FF), every mode
     - +11.6 / +3.1 ps
     - +25.5 / +3.2 ps
   * - port skew, clock slew
     - 22.8 ps, 32.9 ps
     - 22.8 ps, 32.9 ps
   * - worst slew
     - 296.1 ps (``u_slice3/scan_in[11]``)
     - 296.1 ps

The hold figure of 6.0 ps in the record line is the whole run's worst, in ``bist`` or ``shift``. The hold misses that
the upper slices' late clock had made the closest paths at SS and TT (the stations' outputs into ``u_slice3``) are no
longer among the worst. ``make flat-sta`` passed in all three modes at both corners (144 s).

Drop
----

``make signoff-power-standin`` on this stage (8 min 56 s):

.. code-block:: text

   lda_top drop/VDD: PASS 1.793 % (at most 2.25), 12.6 mV at u_slice3 (243.95, 215.635)
   lda_top drop/VSS: PASS 1.9897 % (at most 2.25), 13.9 mV at clkfeed_u_slice3 (209.088, 221.94)
   lda_top power: 260.1 mW

The LVT branch buffers draw 22.3 uW each against 19.1 uW in RVT (the stand-in's ``instances.tsv``), and the worst
point on VSS moves to ``clkfeed_u_slice3``, 0.072% above round 3's 1.917%, with 0.26% left under the limit. The
buffers stand at the ends of the spine's rails, about 9 um of rail from the nearest VSS strap that crosses them
(``runs/router_cost.rst``).

What was not run
----------------

The own checks other than flat timing, and a build from a clean checkout with this change. The 27 checks that passed
include ``drc`` on 184 of 918 windows.
