Release 1.1: one clean ``make signoff``
======================================

Release 1.1 is commit ``4af5380``: release 1.0 with the top's eco stage levelling the slices by their branch buffers'
flavour (``runs/top_slice_levelling.rst``) and ``march-netlist-fault`` as the last of ``make signoff``'s own checks.
It was cloned afresh, its ``build/`` linked to an empty folder under ``/var/cache``, and ``make signoff NUM_CORES=6``
ran from it once with an empty HOME: both levels from synthesis to GDS, ``signoff run`` on each, the power stand-in
and the project's own checks. ``signoff run --release`` then ran at both levels and ``make handoff`` wrote the
hand-off files, all on that folder. The design is not signed off: sign-off refuses the locked macro power of 0.0, so
``power`` and ``ir`` cannot run at either level (the ``tool:`` rows in ``signoff/pending``), and a release admits no
open row. Every timing figure rests on the macro's typical-only view and, at the top, on the slice's views, so it is
an estimate.

.. image:: images/lda_top_release_1_1.png

The picture is the top's eco-stage database of this run (``eco/6_final.odb``).

Commands
--------

.. code-block:: text

   git clone <repository> src && cd src && git checkout 4af5380
   ln -s <empty folder under /var/cache> build
   HOME=<empty folder> make signoff NUM_CORES=6
   HOME=<empty folder> signoff run signoff/lda_slice.toml --release -j 4 --out <folder outside build>
   HOME=<empty folder> signoff run signoff/lda_top.toml --release -j 4 --out <folder outside build>
   HOME=<empty folder> make handoff NUM_CORES=6

The clone sat where the locked limits' source resolves, so ``lock`` ran in every run. A trial build of the top
(``runs/router_cost.rst``, feed buffers between the straps) and, from 21:42, a second clean ``make signoff`` of a later
commit shared the machine, so the stages ran slower than on an idle machine. The release runs began while the later
stages of ``make signoff`` ran.

Wall time
---------

``make signoff`` started at 19:49:19 on 2026-12-26 and ended at 23:31:52, 3 h 42 min 33 s (13,353 s) in all, within
the five hours that the flow is held to. The times are the log's, one target at a time as ``make signoff`` runs them;
the slice's sign-off runs beside the top's stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Elapsed
   * - slice synthesis, floorplan, placement, tree
     - 19:56:31
     - 7 min 12 s
   * - slice global and detailed route (detailed route 1 h 9 min 14 s, 12.3 GB, 10 passes)
     - 21:13:29
     - 1 h 16 min 58 s
   * - slice final stage, clock report, views of three corners
     - 21:16:53
     - 3 min 24 s
   * - slice sign-off (beside the top's stages)
     - 21:28:47
     - 11 min 53 s
   * - top synthesis, floorplan, placement, tree
     - 21:27:31
     - 10 min 37 s
   * - top global and detailed route (detailed route 41 min 56 s, 24.5 GB, 7 passes)
     - 22:13:25
     - 45 min 54 s
   * - top final stage and eco stage
     - 22:25:51
     - 12 min 26 s
   * - top sign-off
     - 23:00:39
     - 34 min 45 s
   * - power stand-in
     - 23:11:59
     - 11 min 15 s
   * - own checks
     - 23:31:52
     - 19 min 53 s (``march-netlist`` 11 min 18 s, ``march-netlist-fault`` 52 s)

``make signoff`` ended with exit status 0. The release runs and the hand-off took:

.. list-table::
   :header-rows: 1

   * - Run
     - Started
     - Elapsed
   * - ``signoff run signoff/lda_slice.toml --release -j 4``
     - 21:29:17
     - 11 min 39 s
   * - ``signoff run signoff/lda_top.toml --release -j 4``
     - 23:00:57
     - 38 min 51 s
   * - ``make handoff NUM_CORES=6``
     - 23:39:49
     - 3 min 27 s

Each build stage gave the same result as release 1.0's run and as the levelled build of the same code (the run
records Release 1.0 and Top: the slices levelled on the routed database): the slice's detailed route left 9,938,
1,946, 1,472, 117, 60, 59, 59, 13, 13 and 0 violations, the top's 8,046, 685, 293, 10, 4, 4 and 0, and the eco stage
swapped the same two feed buffers and the same two drivers for slew, with the same sign-off figures.

Sign-off in ``make signoff``
----------------------------

.. code-block:: text

   figures: ... synth_cells=22355 die_area_um2=10172 ... setup_slack_ns=0.049978 hold_slack_ns=0.006176 ...
   SIGNOFF OPEN lda_slice (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels

   figures: ... synth_cells=25462 die_area_um2=87946 ... setup_slack_ns=0.018266 hold_slack_ns=0.006045 ...
   SIGNOFF OPEN lda_top (not signed off): 27 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

Slice: setup +50.0 ps (SS), hold +16.6 ps (SS), +14.7 ps (TT) and +6.2 ps (FF), worst slew 301.2 ps, port skew
38.4 ps, register clock slew 40.2 ps. Top: setup +18.3 ps (SS), hold +26.6 ps (SS), +17.9 ps (TT) and +6.0 ps (FF),
worst slew 296.1 ps at ``u_slice3/scan_in[11]``, port skew 22.8 ps, register clock slew 32.9 ps. ``drc`` ran on 36 of
the slice's 117 windows and 184 of the top's 918, and found no marker outside the rules that stock blocks break.

The eco stage's levelling, read in its log::

   eco: clkfeed_u_slice2 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L, slice's registers from +17.2 / -0.1 to +4.4 / -6.1 ps (slow / fast)
   eco: clkfeed_u_slice3 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L, slice's registers from +17.2 / -0.2 to +4.3 / -6.2 ps (slow / fast)

so the four slices' registers stand +4.3 to +12.2 ps from the top's registers' mean at SS and -6.2 to -4.2 ps at FF
in the eco stage's measure, and +4.3 to +12.3 ps and -6.2 to -4.2 ps in the final clock report.

Release runs
------------

A release admits no open row, so the pending rows' checks fail:

.. code-block:: text

   ERROR power        0 of 1 items passed, 533 s
   ERROR ir           0 of 1 items passed, 533 s
   SIGNOFF FAIL lda_slice (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels

   ERROR power        0 of 1 items passed, 506 s
   ERROR ir           0 of 1 items passed, 506 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL lda_top (not signed off): 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

Every other check passed at both levels, ``lock``, ``mutants`` and the slice's ``faults`` among them, with the same
figures as the runs in ``make signoff``. The mutants are drawn for each run: in ``make signoff`` the top caught 29 of 30
of its ``all`` draw and 18 of 20 of its ``control`` draw, with the three survivors known from release 1.0
(``u_slice1.u_port.ep_base1_q[21]`` inverted, ``!trailer_pending`` and ``&ready_fell`` stuck at 1); in the release
run it caught 29 of 30 and 19 of 20, the first two surviving and the third not drawn. The slice caught 29 of 30 (one
other proved equivalent) and 20 of 20 in its release run. ``power`` and ``ir`` fail because sign-off refuses
the limits' macro power of 0.0 (``power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above
zero``), and the top's ``levels`` because it reads the slice's run, which fails on those two. These are the ``tool:``
rows of ``signoff/pending``; nothing else is open.

Power stand-in and own checks
-----------------------------

.. code-block:: text

   lda_slice drop/VDD: PASS 0.57014 % (at most 0.75), 3.99 mV at clkbuf_regs_0_clk (62.586, 41.58)
   lda_slice drop/VSS: PASS 0.46657 % (at most 0.75), 3.27 mV at clkbuf_leaf_28_clk_regs (43.362, 44.55)
   lda_slice power: 59.8 mW
   lda_top drop/VDD: PASS 1.793 % (at most 2.25), 12.6 mV at u_slice3 (243.95, 215.635)
   lda_top drop/VSS: PASS 1.9897 % (at most 2.25), 13.9 mV at clkfeed_u_slice3 (209.088, 221.94)
   lda_top power: 260.1 mW
   power stand-in: PASS

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``check-targets-slice``, ``check-targets-top``
     - pass: slice 54.4% and 1.490:1, 21.2% SLVT, 20 chains of 201 to 217 flops, 22,355 cells at synthesis; top
       52.7% and 1.295:1, channels 3.78 um, 13.9% SLVT, 104 chains, 25,462 cells at synthesis
   * - ``flat-sta``
     - pass in all three modes: setup +17.6 ps (SS), hold +25.5 ps (SS) and +3.2 ps (FF), no unconstrained pin or
       output, no unannotated driver
   * - ``scan-shift-slice``, ``scan-shift-top``
     - 20 of 20 and 104 of 104 chains shift
   * - ``four-state``, ``four-state-layout``
     - no control output unknown after reset, on RTL and on both levels' routed netlists
   * - ``march-netlist``
     - the march over AXI4-Lite passes on 33 of 33 macros on the whole design's final netlists (304 s of simulation)
   * - ``march-netlist-fault``
     - the same simulation with one macro bit stuck reads fail bit 22 (``u_slice2.u_pipe_eg_r1.u_bank_p0``) alone, 32
       of 33 macros pass, as the fault run expects (47 s of simulation)

Hand-off
--------

``make handoff`` wrote ten files for each level into ``build/handoff`` (GDS, LEF, Liberty at slow, typical and fast,
netlist, SPEF and one SDC for each of ``func``, ``bist`` and ``shift``), with the slice's three ``.clock`` files
besides, and checked that none is missing or empty. The slice's LEF and Liberty are the views that the top was built
with. The top's files carry the eco stage's levelled feed buffers.

What was not run
----------------

``power`` and ``ir`` at either level, which sign-off refuses on the locked limits. ``drc`` checked a sample of windows
at each level, as sign-off does for a die of this size at a release too. The change that followed this commit on
``main`` (0.18 um rail cuts, feed buffers between the straps and setup swaps in the eco stage, ``runs/router_cost.rst``)
is not part of release 1.1.
