One clean make signoff with power and drop
==========================================

The locked limits of both levels set no ``[power]`` table from commit ``b381fe0``, so sign-off's ``power`` and ``ir``
checks run at both levels. Commit ``0b09df4`` adds the power figures to ``runs/signoff.csv``, which sign-off's
``record`` check compares every whole run with. This record gives one ``make signoff`` of ``0b09df4`` from a fresh
clone, which signed off both levels, and the runs before it. The RTL, constraints and flow are those of the build of
``0b4962e`` (run record Core reset at the first aclk edge, and input hold margins). The macro has only a typical model
and the top is timed on the slice's views, so every timing, power and drop figure here is an estimate.

.. image:: images/lda_top_clean_signoff.png

The picture is the top's eco-stage database of this run (``eco/6_final.odb``).

Commands
--------

.. code-block:: text

   git clone <repository> src && cd src && git checkout 0b09df4
   ln -s <empty folder under /var/cache> build
   HOME=<empty folder> make signoff NUM_CORES=6
   HOME=<empty folder> make handoff NUM_CORES=6

The clone sat where the locked limits' source resolves, so ``lock`` ran at both levels. The first clean ``make
signoff`` of ``b381fe0`` (below) ran beside this one until 22:04 and a CI run from 22:05 to 22:16, so the slice's
stages ran slower than on an idle machine.

Wall time
---------

``make signoff`` started at 21:07:23 on 2026-12-27 and ended at 00:32:52 on 2026-12-28, 3 h 25 min 29 s in all.
The times are the logs', one target at a time as ``make signoff`` runs them; the slice's sign-off runs beside the top's
stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Elapsed
   * - slice synthesis, floorplan, placement, tree
     - 21:15:08
     - 7 min 45 s
   * - slice global and detailed route (detailed route 1 h 5 min 11 s, 12.1 GB, 10 passes)
     - 22:27:59
     - 1 h 12 min 51 s
   * - slice final stage, clock report, views of three corners
     - 22:31:59
     - 4 min 0 s
   * - slice sign-off (beside the top's stages)
     - 22:47:57
     - 15 min 58 s
   * - top synthesis, floorplan, placement, tree
     - 22:45:00
     - 13 min 1 s
   * - top global and detailed route (detailed route 44 min 0 s, 16.1 GB, 5 passes)
     - 23:33:50
     - 48 min 50 s
   * - top final stage and eco stage
     - 23:42:39
     - 8 min 49 s
   * - top sign-off
     - 00:10:33
     - 27 min 54 s
   * - own checks
     - 00:32:52
     - 22 min 19 s

``make signoff`` ended with exit status 0.

Result
------

.. code-block:: text

   SIGNOFF PASS lda_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... synth_cells=22355 ... power_mw=59.766 period_ns=0.889 setup_slack_ns=0.049978 hold_slack_ns=0.006176 ...
   SIGNOFF PASS lda_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=25674 ... power_mw=259.95 period_ns=0.889 setup_slack_ns=0.02781 hold_slack_ns=0.003179 ...

``record`` passed at both levels (every figure within 2% of ``runs/signoff.csv``), and the top's ``levels`` read the
slice's ``PASS``.

Both levels' ``6_final.v`` and ``6_final.def`` (the top's base and eco stages, the slice's base) are byte for byte
those of the build of ``0b4962e``, so its figures stand: slice setup +50.0 ps (SS), hold +6.2 ps (FF); top setup
+27.8 ps (SS, ``g_pipe[3].u_rx_buffer.rd_ptr[1]`` to ``u_arbiter.out_data[70]``), hold +26.1 ps (SS) and +14.2 ps
(TT) on ``g_pipe[2].u_station/u_ig.out_time[24]`` into ``u_slice2``, and +3.2 ps (FF) on ``u_axil_regs.guard_ns[30]``
into ``u_epoch_timer.guard_length[30]``; worst slew 301.3 ps at ``u_slice3/scan_in[1]`` (SS, limit 320); register
clock slew 34.2 ps (TT); port skew 21.0 ps (``clk``, against 44.5) and 11.6 ps (``aclk``).

Routing: global route without overflow at both levels (slice 33.76% of its capacity used, top 7.26%); the slice's detailed
route took 1 h 5 min at 12.1 GB (violations 9,938, 1,946, 1,472, 117, 60, 59, 59, 13, 13 and 0), the top's 44 min at
16.1 GB (8,428, 832, 317, 4 and 0). ``routing`` found 0 violations, shorts and opens at each level, ``lvs`` 0 opens and shorts, and
``drc`` ran its 258 rules at each level with no marker outside the classes that stock blocks show.

Power and drop (sign-off's own checks):

.. code-block:: text

   lda_slice total: pass 59.77 mW on the run test=workload, mode func, corner TT
   lda_slice drop/VDD: pass 0.57014 % (at most 0.75), 3.99 mV at clkbuf_regs_0_clk (62.586, 41.58)
   lda_slice drop/VSS: pass 0.46657 % (at most 0.75), 3.27 mV at clkbuf_leaf_28_clk_regs (43.362, 44.55)
   lda_top total: pass 260 mW on the run test=workload, mode func, corner TT
   lda_top note: each lda_slice counts with the 59.77 mW of its own run
   lda_top drop/VDD: pass 1.7927 % (at most 2.25), 12.5 mV at u_slice3 (243.95, 215.635)
   lda_top drop/VSS: pass 2.018 % (at most 2.25), 14.1 mV at clkbuf_leaf_38_clk_regs (206.928, 221.4)

The slice's 59.8 mW is 49.6 mW in its eight macros, 4.3 mW of clock and 1.1 mW of leakage; the top's own 20.9 mW
beside its four slices is 6.2 mW in the DMA buffer macro, 8.2 mW of clock and the rest in its logic. Sign-off notes that the activity comes from a
run without cell delays, so glitch power is left out, and that the macro's power is only what its model states.

Mutants: slice 30 of 30 (one more proved equivalent) and 20 of 20; top 29 of 30 and 19 of 20, with the epoch-base
fault (``u_slice1.u_port.ep_base1_q[21]`` inverted) and ``!trailer_pending`` stuck at 1 surviving, two of the three
known survivors (``doc/verification.rst``). Coverage: slice 100% of lines and branches, top 99.7% of lines (749 of 751)
and of branches (292 of 293).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``check-targets-slice``, ``check-targets-top``
     - pass (0 items failed at each level): the slice's 20 chains of 201 to 217 flops; the top's 24 own chains of 116
       to 270 flops and 80 through the slices
   * - ``flat-sta``
     - pass in all three modes: setup +19.7 ps (SS, ``m_axis_tready`` into ``u_stream_out.spare_data[0]``), hold
       +18.8 ps (SS) and +1.3 ps (FF, ``u_slice0/u_port.u_ingress/cnt_ok`` into ``g_pipe[0].u_station/cnt_ig_ok``)
   * - ``scan-shift-slice``, ``scan-shift-top``
     - 20 of 20 and 104 of 104 chains shift (4,241 and 23,270 scan flops, none outside a chain)
   * - ``four-state``, ``four-state-layout``
     - no control output unknown after reset, on RTL and on both levels' routed netlists
   * - ``march-netlist``, ``march-netlist-fault``
     - 33 of 33 macros pass (build 376 s, run 460 s); the fault run reads fail bit 22 alone

``make handoff`` then wrote the ten files of each level and the slice's three ``.clock`` files from this build,
00:33:06 to 00:35:55, exit status 0.

Runs before it
--------------

A ``make signoff`` of ``b381fe0`` (the limits without ``[power]``, ``runs/signoff.csv`` without power figures) from a
fresh clone, 18:42 to 22:04 on 2026-12-27 (3 h 22 min), built both levels byte for byte as above and passed every own
check, but sign-off failed ``record`` at both levels and the top's ``levels`` on the slice's failed run:

.. code-block:: text

   FAIL  record       14 of 15 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL lda_slice (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL lda_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

``signoff run --record`` at both levels, on the build of ``0b4962e`` with a checkout of ``531ffdf`` (the same inputs),
gave ``SIGNOFF PASS`` at both levels and wrote ``runs/signoff.csv``: the power figures, and the top's rows brought
from an earlier build to this one (setup 0.02781 ns, hold 0.003179 ns, 25,674 cells at synthesis). Commit
``0b09df4`` is that file.

What was not run
----------------

``signoff run --release`` on this build (nothing is pending, and no fault is marked for releases only). ``drc``
checked a sample of the top's windows, as sign-off does for a die of this size.
