Register port, switch and guard repairs
========================================

Three faults of the frozen RTL (commit ``9fa6093``) were shown at the ports of ``lda_top`` and are repaired in commits
``8ce3311`` and ``2378b69``. This record gives each fault, the repair, the trial build that changed the first repair,
and the build of both levels that carries them, with its whole sign-off. The macro has only a typical timing view and
the top is timed on the slice's views, so every timing and drop figure here is an estimate.

.. image:: images/lda_top_rtl_repair.png

The picture is the top's eco-stage database of this build (``eco/6_final.odb``).

Faults and repairs
------------------

**Register port in the core reset.** ``lda_axil_regs`` closed its three ready outputs with the core reset registered
on ``aclk`` (``core_seen_n``), so they fell one ``aclk`` edge after the core reset had become active. With ``rst_n``
falling after edge 198, the core reset became active at 200 and a write's data and a read presented for edge 202 were
both taken. The ``BIST_START`` toggle written there was lost: ``lda_bist_ctrl`` masks the request while the core is in
reset, and its copy of the toggle followed the toggle meanwhile.

The first repair (``8ce3311``) gated the ready outputs with the clk-domain core reset as well. The top's build of that
commit read this at the clock-tree stage:

.. code-block:: text

   Startpoint: u_rst_sync.stage[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: s_axil_awready (output port clocked by aclk)
        889.0  clock clk (rise edge)      1339.1  clock network delay (propagated)
         75.7  u_rst_sync.stage[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
          6.6  _33415_/Y (INVx13)   37.3  _33621_/Y (AND3x4)   35.6  _35534_/Y (AND3x4)   21.3  output745/Y (BUFx6f)
       1778.0  clock aclk (rise edge) ... -800.0  output external delay
       -122.2  slack (VIOLATED)

A ``clk`` edge between two ``aclk`` edges leaves 889 ps to the next ``aclk`` edge, of which the locked budget gives
800 ps to the outside, and the scan flop's clock-to-output alone took 75.7 ps. No placement mends that, so the build
was stopped during the top's detailed route.

The second repair (``2378b69``) registered the synchronizer's output on ``aclk`` (``core_rst_n`` in ``lda_top``),
which drives the core as before and closes the port directly. The core reset then became active and inactive at the
first ``aclk`` edge after the second ``clk`` edge after ``rst_n`` changes, and the ready outputs were low at every
``aclk`` edge after the one at which it became active, up to and including the one at which it became inactive. The
BIST controller's copy of the toggle holds during the core reset alone, so a start taken at the edge at which the core
reset becomes active runs after release. In the case above the core reset became active at 202 and the write was taken
there, so nothing was taken from 204 until the reset ended. Commit ``b6e12de`` replaced the synchronizer's second
``clk`` stage by the ``aclk`` register, so that the core reset becomes active at 200 in that case and nothing is taken
from 202 (``runs/core_reset.rst``); the build in this record is of the earlier form.

**Switch waiting for end markers.** ``lda_epoch_timer`` required ``!markers_pending`` for the end of an export, so a
switch waited until the arbiter had taken the previous export's end markers, although its sweeps had ended. With 160
records of epoch A held behind ``m_axis_tready``, epoch B stayed open past its edge and counted an overrun. The term now
holds only the guard's end (which the specification extends for the markers), an open after the idle tag and a BIST
start.

**Decision dropped by a tod_ns step.** The timer formed its wish to switch from the current ``tod_ns`` at every edge of
a wait, so a step back (or a wrap) undid a decision that was waiting for the previous export. A flag now keeps the
decision, from an elapsed epoch or a cleared ``CTRL.ENABLE``, until the switch, and another keeps the guard's end while
the guard waits for the markers.

Tests
-----

The top's testbench checks each fault at the ports. The run ``resets`` ends with the register-port case, with ``rst_n``
falling after an even and an odd edge, and a scoreboard rule that the ready outputs are low at every edge that the
interface specification closes. The run ``waits`` holds 160 records behind ``m_axis_tready`` and requires the next
switch at its natural edge, the held guard to accept a retired digest and to end with the markers after ``tod_ns`` has
stepped back into it, and then a switch decided during a wait to follow the held export after a step of ``tod_ns`` to
the epoch's start plus 5 ns, and after ``CTRL.ENABLE`` cleared and set again.

.. list-table:: Runs of the testbench of ``2378b69``
   :header-rows: 1

   * - RTL
     - ``resets``
     - ``waits``
   * - ``9fa6093`` (frozen)
     - fails (41 misses: ready outputs high in the core reset, the start lost, counters of the old reset timing)
     - fails (8 misses)
   * - ``2378b69`` with the copy's hold removed
     - fails (2 misses, the start lost)
     - passes
   * - ``2378b69`` with the guard's flag removed
     - passes
     - fails (5 misses, the retired digest accepted after the markers)
   * - ``2378b69``
     - passes
     - passes

The last line of each is the only one that sign-off's ``bench`` runs. The middle two were copies of the RTL made for
this check and are not in the tree.

Build
-----

.. code-block:: text

   git clone <repository> src && cd src && git checkout 8ce3311 && ln -s <empty folder under /var/cache> build
   HOME=<empty folder> make signoff NUM_CORES=6                        # stopped in the top's detailed route
   git checkout 2378b69 && HOME=<empty folder> make top-eco NUM_CORES=6 TOP_ONLY=1
   git checkout cd123ec && HOME=<empty folder> make top-eco NUM_CORES=6 TOP_ONLY=1   # the eco stage alone
   signoff run signoff/lda_slice.toml -j 3                               # at 2378b69
   signoff run signoff/lda_top.toml -j 4
   make -o slice-final -o slice-abstract -o top-eco ... signoff-power-standin own-checks handoff TOP_ONLY=1

The slice's stages ran once, in the clean ``make signoff`` of ``8ce3311`` (07:29 to 08:59 on 2026-12-27, detailed
route 1 h 8 min, 12.5 GB, violations 9,938, 1,946, 1,472, 117, 60, 59, 59, 13, 13 and 0, as in releases 1.1 and 1.2).
The later commits leave every input of the slice's layout unchanged except the RTL of the top's own modules, which the
slice's stamps also read, and the slice's synthesis on the RTL of ``2378b69`` wrote a ``1_2_yosys.v`` byte for byte
equal to the clean run's. The top's stages were therefore run with ``TOP_ONLY=1`` on the slice's views of that run,
and ``make -o`` kept the slice's stamps from rerunning; a fresh ``make signoff`` of ``cd123ec`` would run the slice's
stages again and, being deterministic at six threads, should repeat them, but it was not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - top synthesis to clock tree (``2378b69``)
     - 09:36:44 to 09:46:33, 9 min 49 s
   * - top global route
     - to 09:51:44, 5 min 11 s
   * - top detailed route (38 min, 16.3 GB, violations 8,864, 850, 339, 25 and 0)
     - to 10:29:43
   * - top final stage and eco stage
     - to 10:39:03; the eco stage again at ``cd123ec``, 11:00:02 to 11:04:55
   * - slice sign-off (``2378b69``), top sign-off (``cd123ec``)
     - 10:39 to 10:57; 11:05 to 11:33
   * - power stand-in, own checks, hand-off
     - 11:05 to 11:14; 11:05 to 11:28, and ``flat-sta`` again at 11:34 (2 min 13 s); 11:33 to 11:36

The global route used 7.24% of the resources with no overflow.

Eco stage and the hold miss
---------------------------

The first sign-off of the top (eco stage of ``2378b69``) failed ``slack`` on one path, in all three modes at FF:

.. code-block:: text

   fail hold/func/FF: -0.001519 ns (at least 0), u_axil_regs.guard_ns[24]$_SDFFE_PN0P_/QN to
        u_epoch_timer.open_guard_length[24]$_DFFE_PP_/D; 1 of 13478 endpoints miss, by 0.001519 ns in all

The eco stage's hold swaps had stopped at their first path without a slower flavour left, a scan link into
``u_divider.loss[5][5]`` (-8.4 ps in the eco's own timing, +2.9 ps in flat timing and passing at sign-off), and timed
without OCV, where the miss above stood within the margin. At ``cd123ec`` the stage passes over such a path and times
hold with sign-off's 5% OCV:

.. code-block:: text

   eco before: slow setup 19.4 hold 4.1, fast setup 167.0 hold -10.2 ps
   eco: _39028_ OA21x2_ASAP7_75t_SL to OA21x2_ASAP7_75t_L on the path to u_epoch_timer.open_guard_length[24]$_DFFE_PP_/D (hold slack -1.5 ps)
   eco: _39028_ OA21x2_ASAP7_75t_L to OA21x2_ASAP7_75t_R on the path to u_epoch_timer.open_guard_length[24]$_DFFE_PP_/D (hold slack 0.7 ps)
   eco: 100 cells swapped, 0 refused for setup
   eco after: slow setup 19.4 hold 13.6, fast setup 167.0 hold -8.4 ps

33 paths were passed over, most of them inputs that the flow's constraints give a minimum delay of -20 ps where
sign-off gives 0. No feed buffer and no driver was swapped, and no cell for setup.

Sign-off
--------

.. code-block:: text

   figures: ... synth_cells=22355 die_area_um2=10172 ... setup_slack_ns=0.049978 hold_slack_ns=0.006176 ...
   SIGNOFF OPEN lda_slice (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels

   figures: ... synth_cells=25479 die_area_um2=87946 ... setup_slack_ns=0.019411 hold_slack_ns=0.00338 ...
   SIGNOFF OPEN lda_top (not signed off): 27 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

Slice: as in release 1.2, setup +50.0 ps (SS), hold +16.6 ps (SS), +14.7 ps (TT) and +6.2 ps (FF); mutants 30 of 30.
Top, in ``func`` and ``bist``: setup +19.4 ps (SS) on ``g_pipe[3].u_station/cnt_eg_drop`` to ``u_counters.eg_drop[31]``,
hold +28.4 ps (SS), +17.7 ps (TT) and +3.4 ps (FF); ``shift`` setup +752.0 ps. Worst slew 295.1 ps at SS
(``g_pipe[2].u_station/ep_base0[3]``), register clock slew 41.6 ps at TT (at ``core_rst_n``, the new ``aclk``
register), port skew 30.6 ps (``clk``, against 44.5) and 14.2 ps (``aclk``), clock skew 59.8 ps. ``drc`` ran on 184 of
the top's 918 windows and found no marker outside the classes that stock blocks show. The top's mutants caught 29 of
30 and 19 of 20, the epoch-base and ``!trailer_pending`` faults surviving as before.

Power stand-in and own checks
-----------------------------

.. code-block:: text

   lda_slice drop/VDD: PASS 0.57014 % (at most 0.75), 3.99 mV at clkbuf_regs_0_clk (62.586, 41.58)
   lda_slice drop/VSS: PASS 0.46657 % (at most 0.75), 3.27 mV at clkbuf_leaf_28_clk_regs (43.362, 44.55)
   lda_top drop/VDD: PASS 1.793 % (at most 2.25), 12.6 mV at u_slice3 (243.95, 215.635)
   lda_top drop/VSS: PASS 2.1584 % (at most 2.25), 15.1 mV at clkbuf_leaf_43_clk_regs (208.602, 195.48)
   lda_top power: 260.0 mW
   power stand-in: PASS

The top's VSS drop rose from 1.835% in release 1.2 to 2.158%, at a clock leaf buffer that the rebuilt tree placed
20 um lower, and keeps 0.09 points of margin. The cause was not looked into further.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``check-targets-slice``, ``check-targets-top``
     - pass: top 52.7% and 1.295:1, channels 3.78 um, 14.2% SLVT, 104 chains (24 own of 116 to 270 flops), 25,479
       cells at synthesis, 30,121 after routing; the slice as in release 1.2
   * - ``flat-sta``
     - pass in all three modes: setup +19.4 ps (SS), hold +25.2 ps (SS), +3.4 ps (FF, ``func`` and ``bist``) and
       +2.9 ps (FF, ``shift``, ``scan_in[10]`` into ``u_divider.loss[5][5]``). The first run failed, since it read
       sign-off's parasitics while the top's sign-off ran beside it and had emptied its folder; it passed when run
       again after it
   * - ``scan-shift-slice``, ``scan-shift-top``
     - 20 of 20 and 104 of 104 chains shift
   * - ``four-state``, ``four-state-layout``
     - no control output unknown after reset, on RTL and on both levels' routed netlists
   * - ``march-netlist``, ``march-netlist-fault``
     - 33 of 33 macros pass (475 s of simulation); the fault run reads fail bit 22 alone

``make handoff`` wrote the ten files of each level and the slice's three ``.clock`` files.

Release runs
------------

``signoff run --release`` ran at both levels on the same folder, with the clone at commit ``c526c3b`` (documents and
run records after ``cd123ec``), from 11:37:56: the slice's in 16 min 29 s, the top's in 27 min 6 s.

.. code-block:: text

   ERROR power        0 of 1 items passed, 578 s
   ERROR ir           0 of 1 items passed, 578 s
   SIGNOFF FAIL lda_slice (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels

   ERROR power        0 of 1 items passed, 595 s
   ERROR ir           0 of 1 items passed, 595 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL lda_top (not signed off): 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

A release admits no open row, so the ``tool:`` rows fail, and every other check passed with the figures above. The
slice's mutants caught 29 of 30 and 20 of 20, with the epoch base bit 22 stuck at 1 surviving as in releases 1.1 and
1.2 (the slice testbench catches it at the slice's ports); the top's caught 29 of 30 and 19 of 20, with the two
survivors known from release 1.0.

What was not run
----------------

``power`` and ``ir`` at either level, which sign-off refuses on the locked limits, and a fresh ``make signoff`` of the
final commit, whose slice stages would repeat the clean run's. ``drc`` checked a
sample of windows, as sign-off does for a die of this size.
