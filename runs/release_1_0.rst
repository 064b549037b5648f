Release 1.0: one clean ``make signoff``
======================================

Release 1.0 is commit ``526051a``. It was cloned afresh, its ``build/`` linked to an empty folder under
``/var/cache``, and ``make signoff NUM_CORES=6`` ran from it once with an empty HOME: both levels from synthesis to
GDS, ``signoff run`` on each, the power stand-in and the project's own checks. ``signoff run --release`` then ran at
both levels and ``make handoff`` wrote the hand-off files, all on that folder. The design is not signed off: sign-off
refuses the locked macro power of 0.0, so ``power`` and ``ir`` cannot run at either level (the ``tool:`` rows in
``signoff/pending``), and a release admits no open row. Every timing figure rests on the macro's typical-only view and,
at the top, on the slice's views, so it is an estimate.

.. image:: images/lda_top_release_1_0.png

The picture is the top's routed database of this run (``base/6_final.odb``; the eco stage changes only the flavour of
two cells).

Commands
--------

.. code-block:: text

   git clone <repository> src && cd src && git checkout 526051a
   ln -s <empty folder under /var/cache> build
   HOME=<empty folder> make signoff NUM_CORES=6
   HOME=<empty folder> signoff run signoff/lda_slice.toml --release -j 4 --out <folder outside build>
   HOME=<empty folder> signoff run signoff/lda_top.toml --release -j 4 --out <folder outside build>
   HOME=<empty folder> make handoff NUM_CORES=6

Builds and sign-off runs of trial variants of the top shared the machine for the whole of ``make signoff``, so its
stages ran slower than on an idle machine; the release runs began while its later stages ran.

Wall time
---------

``make signoff`` started at 14:56:29 on 2026-12-26 and ended at 18:47:46, 3 h 51 min 17 s (13,877 s) in all, within
the five hours that the flow is held to. The times below are the stamps' and the log's, one target at a time as ``make signoff`` runs them; the slice's
sign-off runs beside the top's stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Elapsed
   * - slice synthesis, floorplan, placement, tree
     - 15:04:29
     - 8 min 0 s
   * - slice global and detailed route (detailed route 1 h 17 min 43 s, 12.2 GB, 10 passes)
     - 16:31:12
     - 1 h 26 min 43 s
   * - slice final stage, clock report, views of three corners
     - 16:34:53
     - 3 min 41 s
   * - slice sign-off (beside the top's stages)
     - 16:48:25
     - 13 min 32 s
   * - top synthesis, floorplan, placement, tree
     - 16:47:15
     - 12 min 22 s
   * - top global and detailed route (detailed route 43 min 51 s, 24.7 GB, 7 passes)
     - 17:35:25
     - 48 min 10 s
   * - top final stage and eco stage
     - 17:47:06
     - 11 min 41 s
   * - top sign-off
     - 18:21:44
     - 34 min 38 s
   * - power stand-in
     - 18:31:33
     - 9 min 49 s
   * - own checks
     - 18:47:46
     - 16 min 13 s (``march-netlist`` 9 min 22 s)

``make signoff`` ended with exit status 0. The release runs and the hand-off took:

.. list-table::
   :header-rows: 1

   * - Run
     - Started
     - Elapsed
   * - ``signoff run signoff/lda_slice.toml --release -j 4``
     - 17:04:25
     - 11 min 54 s
   * - ``signoff run signoff/lda_top.toml --release -j 4``
     - 17:54:46
     - 34 min 41 s
   * - ``make handoff NUM_CORES=6``
     - 18:26:53
     - 2 min 57 s

Each build stage gave the same result as the build of the same code one target at a time (the run records Slice base
route and Top, round 3): the slice's detailed route left 9,938, 1,946, 1,472, 117, 60, 59, 59, 13, 13 and 0 violations,
the top's 8,046, 685, 293, 10, 4, 4 and 0, and the eco stage, the clock reports and the sign-off figures are equal.

Sign-off in ``make signoff``
----------------------------

.. code-block:: text

   figures: ... synth_cells=22355 die_area_um2=10172 ... setup_slack_ns=0.049978 hold_slack_ns=0.006176 ...
   SIGNOFF OPEN lda_slice (not signed off): 27 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels

   figures: ... synth_cells=25462 die_area_um2=87946 ... setup_slack_ns=0.018266 hold_slack_ns=0.006045 ...
   SIGNOFF OPEN lda_top (not signed off): 27 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

The slice's run found no copy of the locked limits' source beside the fresh checkout's folder, so its ``lock`` was not
applicable. ``signoff lock`` passed once that source was provided (``LOCK PASS``, 0 of 2 locked files missing or
changed), before the top's run and the release runs, which all passed ``lock``. A first release run of the slice,
started before that, was not applicable on ``lock`` in the same way and is not counted; the slice's release run above
is the second.

Slice: setup +50.0 ps (SS), hold +6.2 ps (FF), worst slew 301.2 ps, port skew 38.4 ps. Top: setup +18.3 ps (SS), hold
+21.3 ps (SS), +11.8 ps (TT) and +6.0 ps (FF), worst slew 296.1 ps at ``u_slice3/scan_in[11]``, port skew 22.8 ps,
register clock slew 32.9 ps. ``drc`` ran on 36 of the slice's 117 windows and 184 of the top's 918, and found no marker
outside the rules that stock blocks break.

Release runs
------------

A release admits no open row, so the pending rows' checks fail:

.. code-block:: text

   ERROR power        0 of 1 items passed, 464 s
   ERROR ir           0 of 1 items passed, 464 s
   SIGNOFF FAIL lda_slice (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels

   ERROR power        0 of 1 items passed, 575 s
   ERROR ir           0 of 1 items passed, 575 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL lda_top (not signed off): 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

Every other check passed at both levels, ``lock``, ``mutants`` (the top's three survivors as before) and ``faults``
among them, with the same figures as the runs in ``make signoff``. ``power`` and ``ir`` fail because sign-off refuses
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
   lda_top drop/VSS: PASS 1.9173 % (at most 2.25), 13.4 mV at clkbuf_2_0__f_g_pipe[2].u_eg_input.payload_clk (129.33, 154.98)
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
     - pass in all three modes: setup +16.6 ps (SS), hold +11.6 ps (SS) and +3.1 ps (FF), no unconstrained pin or
       output, no unannotated driver
   * - ``scan-shift-slice``, ``scan-shift-top``
     - 20 of 20 and 104 of 104 chains shift
   * - ``four-state``, ``four-state-layout``
     - no control output unknown after reset, on RTL and on both levels' routed netlists
   * - ``march-netlist``
     - the march over AXI4-Lite passes on 33 of 33 macros on the whole design's final netlists (252 s of simulation)
   * - ``march-netlist-fault`` (after ``make signoff``)
     - the same simulation with one macro bit stuck reads fail bit 22 (``u_slice2.u_pipe_eg_r1.u_bank_p0``) alone, 32 of 33 macros pass, as the fault run expects (43 s)

Hand-off
--------

``make handoff`` wrote ten files for each level into ``build/handoff`` (GDS, LEF, Liberty at slow, typical and fast,
netlist, SPEF and one SDC for each of ``func``, ``bist`` and ``shift``), with the slice's three ``.clock`` files
besides. The slice's LEF and Liberty are the views that the top was built with.

What was not run
----------------

``power`` and ``ir`` at either level, which sign-off refuses on the locked limits. ``drc`` checked a sample of windows
at each level, as sign-off does for a die of this size at a release too. The trial variants that ran beside this run
(``runs/top_slice_levelling.rst``, ``runs/router_cost.rst``) are not part of release 1.0.
