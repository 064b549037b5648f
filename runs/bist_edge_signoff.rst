One clean make signoff with the BIST_DONE edge check
===================================================

Commit ``355dcb9`` adds one check to the testbench's ``+test=bist`` run: two more marches, each with one ``STATUS``
read taken exactly 1,698 and 1,700 ``clk`` edges after the edge that takes the ``BIST_START`` write
(``doc/verification.rst``, Mutants). It changes no RTL, constraint or flow file. This record gives one ``make
signoff`` of ``355dcb9`` from a fresh clone, which ran that check on the netlists of both levels and signed off both
levels. The macro has only a typical model and the top is timed on the slice's views, so every timing, power and drop
figure here is an estimate.

The picture of the top's eco-stage database (``eco/6_final.odb``) of this run is pixel for pixel that of the run of
``0b09df4`` (``runs/clean_signoff.rst``), so it is not committed again:

.. image:: images/lda_top_clean_signoff.png

Commands
--------

.. code-block:: text

   git clone <repository> src && cd src && git checkout 355dcb9
   ln -s <empty folder under /var/cache> build
   HOME=<empty folder> make signoff NUM_CORES=6

The clone sat where the locked limits' source resolves, so ``lock`` ran at both levels. A CI run (``.ci/run`` of
``c939182``, 840 s) shared the machine during the first quarter hour. ``make handoff`` was not run on this build.

Wall time
---------

``make signoff`` started at 11:30:01 on 2026-12-28 and ended at 15:30:54, 4 h 0 min 53 s in all, with exit status 0
(peak resident memory 16.3 GB, in the top's detailed route). The slice's detailed route took 1 h 27 min 56 s (10
passes, 12.9 GB), the top's 43 min 33 s (5 passes, 16.3 GB).

Result
------

.. code-block:: text

   SIGNOFF PASS lda_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... synth_cells=22355 ... power_mw=59.766 period_ns=0.889 setup_slack_ns=0.049978 hold_slack_ns=0.006176 ...
   SIGNOFF PASS lda_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=25674 ... power_mw=259.95 period_ns=0.889 setup_slack_ns=0.02781 hold_slack_ns=0.003179 ...

Every figure that sign-off printed on its ``figures`` line is that of the run of ``0b09df4``, at both levels. The
netlists and DEF were not compared byte for byte with that build, which was not kept.

``gatesim`` passed at both levels (slice 22 of 22 items, top 24 of 24). At the top, each ``+test=bist`` run on the
synthesized and on the final netlist logged the two new reads with the values that the RTL gives:

.. code-block:: text

   [bist] edge 10150: BIST_START write taken at edge 8450, STATUS read at 10148 (+1698): 0x10
   [bist] edge 11928: BIST_START write taken at edge 10226, STATUS read at 11926 (+1700): 0x03

Routing: the slice's detailed route ended with 0 violations after 10 passes (9,938, 1,946, 1,472, 117, 60, 59, 59,
13, 13 and 0), the top's after 5 (8,428, 832, 317, 4 and 0); ``routing``, ``lvs`` and ``drc`` passed at each level.

Power and drop (sign-off's own checks), the same as in the run of ``0b09df4``:

.. code-block:: text

   lda_slice drop/VDD: pass 0.57014 % (at most 0.75), 3.99 mV at clkbuf_regs_0_clk (62.586, 41.58)
   lda_slice drop/VSS: pass 0.46657 % (at most 0.75), 3.27 mV at clkbuf_leaf_28_clk_regs (43.362, 44.55)
   lda_top drop/VDD: pass 1.7927 % (at most 2.25), 12.5 mV at u_slice3 (243.95, 215.635)
   lda_top drop/VSS: pass 2.018 % (at most 2.25), 14.1 mV at clkbuf_leaf_38_clk_regs (206.928, 221.4)

Mutants: slice 30 of 30 (the lost reset of ``u_pipe_ig_r0.r_valid`` proved equivalent) and 20 of 20; top 29 of 30 and
19 of 20, with the epoch-base fault (``u_slice1.u_port.ep_base1_q[21]`` inverted) and ``!trailer_pending`` stuck at 1
surviving (``doc/verification.rst``). Coverage: slice 100% of lines and branches, top 99.7% of lines and of branches.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``check-targets-slice``, ``check-targets-top``
     - pass (0 items failed at each level): 26,969 cells after routing in the slice and 29,989 in the top, SLVT 21.2% and
       13.2%, channels 3.78 um
   * - ``flat-sta``
     - pass in all three modes: setup +19.7 ps (SS, ``m_axis_tready`` into ``u_stream_out.spare_data[0]``), hold
       +18.8 ps (SS) and +1.3 ps (FF, ``u_slice0/u_port.u_ingress/cnt_ok`` into ``g_pipe[0].u_station/cnt_ig_ok``)
   * - ``scan-shift-slice``, ``scan-shift-top``
     - pass
   * - ``four-state``, ``four-state-layout``
     - pass
   * - ``march-netlist``, ``march-netlist-fault``
     - 33 of 33 macros pass (build 424 s, run 409 s, 15,262 ``clk`` edges), the two new reads giving 0x10 and 0x03 as
       above; the fault run reads fail bit 22 alone

What was not run
----------------

``signoff run --release`` and ``make handoff`` on this build. ``drc`` checked a sample of the top's windows (184 of
918), as sign-off does for a die of this size.
