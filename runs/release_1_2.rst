Release 1.2: one clean ``make signoff``
======================================

Release 1.2 is commit ``9fe44ed``: release 1.1 with the top's rail cuts spaced to one every 0.18 um, each slice's feed
buffer placed midway between two straps, and the eco stage mending a routed setup miss by faster flavours
(``runs/router_cost.rst``, feed buffers between the straps). It was cloned afresh, its ``build/`` linked to an empty
folder under ``/var/cache``, and ``make signoff NUM_CORES=6`` ran from it once with an empty HOME: both levels from
synthesis to GDS, ``signoff run`` on each, the power stand-in and the project's own checks. ``signoff run --release``
then ran at both levels and ``make handoff`` wrote the hand-off files, all on that folder. The design is not signed
off: sign-off refuses the locked macro power of 0.0, so ``power`` and ``ir`` cannot run at either level (the ``tool:``
rows in ``signoff/pending``), and a release admits no open row. Every timing figure rests on the macro's typical-only
view and, at the top, on the slice's views, so it is an estimate.

.. image:: images/lda_top_release_1_2.png

The picture is the top's eco-stage database of this run (``eco/6_final.odb``).

Commands
--------

.. code-block:: text

   git clone <repository> src && cd src && git checkout 9fe44ed
   ln -s <empty folder under /var/cache> build
   HOME=<empty folder> make signoff NUM_CORES=6
   HOME=<empty folder> signoff run signoff/lda_slice.toml --release -j 4 --out <folder outside build>
   HOME=<empty folder> signoff run signoff/lda_top.toml --release -j 4 --out <folder outside build>
   HOME=<empty folder> make handoff NUM_CORES=6

The clone sat where the locked limits' source resolves, so ``lock`` ran in every run. The clean ``make signoff`` of
release 1.1 ran beside this one until 23:32, with its release runs and a CI run after it, so the stages ran slower
than on an idle machine. The release runs began while the later stages of ``make signoff`` ran.

Wall time
---------

``make signoff`` started at 21:42:33 on 2026-12-26 and ended at 01:31:22 on 2026-12-27, 3 h 48 min 49 s (13,729 s) in all, within the five hours that
the flow is held to. The times are the log's, one target at a time as ``make signoff`` runs them; the slice's sign-off
runs beside the top's stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Elapsed
   * - slice synthesis, floorplan, placement, tree
     - 21:49:58
     - 7 min 25 s
   * - slice global and detailed route (detailed route 1 h 11 min 41 s, 12.2 GB, 10 passes)
     - 23:08:50
     - 1 h 18 min 52 s
   * - slice final stage, clock report, views of three corners
     - 23:12:49
     - 3 min 59 s
   * - slice sign-off (beside the top's stages)
     - 23:28:05
     - 15 min 14 s
   * - top synthesis, floorplan, placement, tree
     - 23:25:44
     - 12 min 53 s
   * - top global and detailed route (detailed route 46 min 9 s, 16.6 GB, 5 passes)
     - 00:16:58
     - 51 min 14 s
   * - top final stage and eco stage
     - 00:27:44
     - 10 min 46 s
   * - top sign-off
     - 00:58:40
     - 30 min 53 s
   * - power stand-in
     - 01:08:02
     - 9 min 14 s
   * - own checks
     - 01:31:22
     - 23 min 20 s (``march-netlist`` 13 min 29 s, ``march-netlist-fault`` 55 s)

``make signoff`` ended with exit status 0. The release runs and the hand-off took:

.. list-table::
   :header-rows: 1

   * - Run
     - Started
     - Elapsed
   * - ``signoff run signoff/lda_slice.toml --release -j 4``
     - 23:44:47
     - 15 min 27 s
   * - ``signoff run signoff/lda_top.toml --release -j 4``
     - 00:58:44
     - 34 min 27 s
   * - ``make handoff NUM_CORES=6``
     - 01:33:11
     - 3 min 25 s

The top's detailed route peaked at 16.6 GB while the slice's sign-off, release 1.1's top sign-off and its release run
shared the machine; the slice's detailed route of release 1.1 ran beside this run's. Each build stage gave the same
result as the builds it repeats: the slice's as release 1.1's (detailed-route violations 9,938, 1,946, 1,472, 117, 60,
59, 59, 13, 13 and 0), the top's as the trial build of the run record Detailed-route memory of the top, feed buffers
between the straps (8,304, 856, 279, 1 and 0; the same eco swaps; the same clock report and sign-off figures).

Sign-off in ``make signoff``
----------------------------

.. code-block:: text

   figures: ... synth_cells=22355 die_area_um2=10172 ... setup_slack_ns=0.049978 hold_slack_ns=0.006176 ...
   SIGNOFF OPEN lda_slice (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels

   figures: ... synth_cells=25462 die_area_um2=87946 ... setup_slack_ns=0.005709 hold_slack_ns=0.006193 ...
   SIGNOFF OPEN lda_top (not signed off): 27 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

Slice: as release 1.1, setup +50.0 ps (SS), hold +16.6 ps (SS), +14.7 ps (TT) and +6.2 ps (FF). Top: setup +5.7 ps
(SS) on ``g_pipe[3].u_station/cnt_ig_drop`` to ``u_counters.ig_drop[31]`` after the eco stage's one setup swap, hold
+24.2 ps (SS), +17.5 ps (TT) and +6.2 ps (FF), worst slew 298.7 ps at ``u_slice3/scan_in[0]``, port skew 22.3 ps,
register clock slew 33.3 ps. The slices' registers stand +4.8 to +12.9 ps from the top's mean at SS and -5.2 to
-3.1 ps at FF in the final clock report, and the slices' clock pins see 23.4 to 26.6 ps of slew. ``drc`` ran on 36 of
the slice's 117 windows and 184 of the top's 918, and found no marker outside the rules that stock blocks break.

The eco stage's log::

   eco: clkfeed_u_slice2 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L, slice's registers from +17.1 / +0.4 to +4.7 / -5.4 ps (slow / fast)
   eco: clkfeed_u_slice3 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L, slice's registers from +17.7 / +0.8 to +5.2 / -5.0 ps (slow / fast)
   eco: _22747_ NOR3x1_ASAP7_75t_R to NOR3x1_ASAP7_75t_L on the path to u_counters.ig_drop[31]$_SDFF_PN0_/D (setup slack -0.1 ps)
   eco: 1 cells swapped for setup, worst setup slack 5.7 ps

Release runs
------------

A release admits no open row, so the pending rows' checks fail:

.. code-block:: text

   ERROR power        0 of 1 items passed, 607 s
   ERROR ir           0 of 1 items passed, 607 s
   SIGNOFF FAIL lda_slice (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels

   ERROR power        0 of 1 items passed, 731 s
   ERROR ir           0 of 1 items passed, 731 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL lda_top (not signed off): 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

Every other check passed at both levels, ``lock``, ``mutants`` and the slice's ``faults`` among them, with the same
figures as the runs in ``make signoff``. ``power`` and ``ir`` fail because sign-off refuses the limits' macro power of
0.0, and the top's ``levels`` because it reads the slice's run, which fails on those two. These are the ``tool:`` rows
of ``signoff/pending``. The mutants are drawn for each run: in ``make signoff`` the top caught 29 of 30 and 18 of 20,
with the three survivors known from release 1.0. In the release run it caught 29 of 30 and 19 of 20, the first two surviving and the third not drawn. The slice's release run caught 28 of 30 and 20 of 20: the epoch
base bit 22 stuck at 1 survived, as in release 1.1's slice release run (the slice's mutants run through the top's
testbench, at whose ports it cannot show; the slice testbench catches it), and the lost reset of
``u_pipe_ig_r0.r_valid``, drawn in this run, survived as well. The verification notes (Survivors at the top) give the
reasoning for both; no test was added.

Power stand-in and own checks
-----------------------------

.. code-block:: text

   lda_slice drop/VDD: PASS 0.57014 % (at most 0.75), 3.99 mV at clkbuf_regs_0_clk (62.586, 41.58)
   lda_slice drop/VSS: PASS 0.46657 % (at most 0.75), 3.27 mV at clkbuf_leaf_28_clk_regs (43.362, 44.55)
   lda_slice power: 59.8 mW
   lda_top drop/VDD: PASS 1.793 % (at most 2.25), 12.6 mV at u_slice3 (243.95, 215.635)
   lda_top drop/VSS: PASS 1.8353 % (at most 2.25), 12.8 mV at clkbuf_leaf_43_clk_regs (207.792, 216)
   lda_top power: 260.1 mW
   power stand-in: PASS

The feed buffers read at most 5.1 mV on VSS, against 13.9 mV in release 1.1.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``check-targets-slice``, ``check-targets-top``
     - pass: slice 54.4% and 1.490:1, 21.2% SLVT, 20 chains of 201 to 217 flops, 22,355 cells at synthesis; top
       52.7% and 1.295:1, channels 3.78 um, 14.2% SLVT, 104 chains, 25,462 cells at synthesis, 29,571 after routing
   * - ``flat-sta``
     - pass in all three modes: setup +5.7 ps (SS), hold +23.8 ps (SS) and +6.2 ps (FF), no unconstrained pin or
       output, no unannotated driver
   * - ``scan-shift-slice``, ``scan-shift-top``
     - 20 of 20 and 104 of 104 chains shift
   * - ``four-state``, ``four-state-layout``
     - no control output unknown after reset, on RTL and on both levels' routed netlists
   * - ``march-netlist``
     - the march over AXI4-Lite passes on 33 of 33 macros on the whole design's final netlists (325 s of simulation)
   * - ``march-netlist-fault``
     - the same simulation with one macro bit stuck reads fail bit 22 (``u_slice2.u_pipe_eg_r1.u_bank_p0``) alone, 32
       of 33 macros pass, as the fault run expects (52 s of simulation)

Hand-off
--------

``make handoff`` wrote ten files for each level into ``build/handoff`` (GDS, LEF, Liberty at slow, typical and fast,
netlist, SPEF and one SDC for each of ``func``, ``bist`` and ``shift``), with the slice's three ``.clock`` files
besides, and checked that none is missing or empty. The slice's LEF and Liberty are the views that the top was built
with. The top's netlist carries the eco stage's levelled feed buffers (``clkfeed_u_slice2`` and ``clkfeed_u_slice3``
LVT, the lower two RVT) and its setup swap.

What was not run
----------------

``power`` and ``ir`` at either level, which sign-off refuses on the locked limits. ``drc`` checked a sample of windows
at each level, as sign-off does for a die of this size at a release too.
