Core reset at the first aclk edge, and input hold margins
=========================================================

Commit ``b6e12de`` moves the core reset one stage earlier, so that the register port closes from the ``aclk`` edge
after the one at which the core reset becomes active as the statement of work's rule and the interface specification
ask, with no path shorter than an ``aclk`` cycle to the ready outputs. Commit ``92ec8f1`` widens the flow's hold margin
on the scan inputs after the first build of ``b6e12de`` missed hold at sign-off on one of them, and commit ``0b4962e``
on the digest inputs after flat timing of the build of ``92ec8f1`` missed hold on one of them. This record gives the
change, its tests, the three builds of the top and the whole sign-off of the last. The macro has only a typical timing view and the
top is timed on the slice's views, so every timing and drop figure here is an estimate.

.. image:: images/lda_top_core_reset.png

The picture is the top's eco-stage database of the build of ``0b4962e`` (``eco/6_final.odb``).

Core reset
----------

Up to ``2378b69`` the core reset was the two-stage ``clk`` synchronizer's output registered on ``aclk``. With
``rst_n`` falling after edge 198 the synchronizer's output fell at 200, the ``aclk`` register took it at 202, and a
write's data and a read presented for 202 were taken there (run record Register port, switch and guard repairs).

From ``b6e12de`` the ``aclk`` register takes the synchronizer's second place: ``rst_n`` is sampled by one ``clk``
register (``core_rst_sync_first_n``) and that register's output by the ``aclk`` register ``core_rst_n``, which is the
core reset. The core reset becomes active at the first ``aclk`` edge after the ``clk`` edge that first samples
``rst_n`` low: with ``rst_n`` falling after edge e, at e + 2 when e is even and at e + 3 when e is odd, and it becomes
inactive by the same count. In the case above it becomes active at 200, and nothing is taken from 202 until the edge
after the one at which it becomes inactive. The second stage has at least one ``clk`` cycle (889 ps) to resolve, as
the second ``clk`` stage had, and the ready outputs are still driven over a path of a whole ``aclk`` cycle from an
``aclk`` register, inside their locked 800 ps budget. A transfer taken at the edge at which the core reset becomes
active is completed, and a ``BIST_START`` written there runs after release (the BIST controller's copy of the toggle
holds during the core reset). An earlier point is not possible with a two-stage synchronizer: after an odd edge the
first ``aclk`` edge comes one ``clk`` cycle after the first sample, which the synchronizer needs to resolve.

The first stage's next stage is in the ``aclk`` domain, so no ``clk`` scan chain may end on it (sign-off's
``crossings`` fails a chain that ends on a synchronizer's first stage). The scan stitch and the scan order after the
tree move such a register (``*_sync_first``) to the start of its chain where it would come last.

Tests
-----

The register-port phase of the run ``resets`` now also requires the core reset to become active at the reset table's
edge, and checks that nothing is taken after that edge while the release is still ahead (the check had compared with
the last release's edge, which lay in the past at that point).

.. list-table:: Runs of the testbench of ``b6e12de``
   :header-rows: 1

   * - RTL
     - ``resets``
     - ``waits``
   * - ``9fa6093`` (frozen)
     - fails (38 misses)
     - fails (9 misses)
   * - ``2378b69`` (the core reset at the second ``clk`` stage)
     - fails (60 misses: the core reset two edges late after an even edge, ready outputs high at the following edge)
     - passes
   * - ``b6e12de``
     - passes
     - passes

In the run of ``b6e12de`` the register-port phase printed:

.. code-block:: text

   [resets] rst_n fell after edge 30416, core reset active from 30418, write data taken at 30452, read at 30452
   [resets] rst_n fell after edge 32293, core reset active from 32296, write data taken at 32296, read at 32296

The first is the case above (fall after an even edge, data presented one ``aclk`` edge after the core reset became
active, taken after release); the second presents the data at the edge at which the core reset becomes active, where
it is taken, and the start then runs to ``BIST_DONE`` after release.

Builds
------

.. code-block:: text

   git clone <repository> src && cd src && git checkout b6e12de && ln -s <empty folder under /var/cache> build
   make signoff NUM_CORES=6                          # stopped once slice-abstract had ended
   git checkout 92ec8f1 && make signoff NUM_CORES=6  # slice stages up to date by content, top from synthesis

The slice's stages ran once, in the clean ``make signoff`` of ``b6e12de`` (12:41 to 14:14 on 2026-12-27; detailed
route 1 h 15 min, 12.5 GB, violations 9,938, 1,946, 1,472, 117, 60, 59, 59, 13, 13 and 0). Its ``6_final.v`` and
``6_final.def`` are byte for byte those of the clean run of ``8ce3311`` (run record Register port, switch and guard
repairs), as the RTL of the slice did not change. The later commits change no input of the slice's stamps, so the
second ``make signoff`` in the same folder found the slice's stages up to date and ran the top from synthesis, then the
slice's sign-off beside the top's flow, the top's sign-off, the power stand-in and the own checks.

**First build of the top** (``b6e12de``, on the same slice, with ``TOP_ONLY=1`` on the clone of the earlier record
beside the clean run): the whole top passed sign-off but ``slack``, in ``shift`` at every corner:

.. code-block:: text

   fail hold/shift/SS: -0.003771 ns (at least 0), scan_in[4] to u_divider.remainder[0][126]$_DFF_P_/SI
   fail hold/shift/FF: -0.00242 ns (at least 0), scan_in[4] to u_divider.remainder[0][126]$_DFF_P_/SI

The chain's first register hangs on a leaf clocked 68 ps after the reference register of the scan inputs' budget,
about 170 um from the pin's buffer, which is already of the slowest flavour, so the eco stage passed it over
(``eco: no cell with a slower flavour left on the path to u_divider.remainder[0][126]$_DFF_P_/SI (hold slack -23.7
ps)`` in its timing with the flow's -20 ps). The repair at the global route had left it the flow's 30 ps, and the
route took 34 of them. Commit ``92ec8f1`` gives the scan inputs 50 ps in the flow's mode (shift runs at 10 ns), and
the eco stage times them with the 20 ps of the other inputs. ``crossings`` passed on this build, with no chain ending on the
core reset's first stage.

**Build of** ``92ec8f1`` (top 14:14 to 15:13: synthesis to tree 9 min, global route 5 min, detailed route 37 min at
16.4 GB with violations 8,201, 732, 342, 4 and 0, eco stage 5 min). Placement was that of the first build, and the
tree's repair added 23 more hold buffers (273). Whole sign-off:

.. code-block:: text

   SIGNOFF OPEN lda_slice (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels
   figures: ... synth_cells=25674 die_area_um2=87946 ... setup_slack_ns=0.023346 hold_slack_ns=0.003229 ...
   SIGNOFF OPEN lda_top (not signed off): 27 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

Top: setup +23.3 ps (SS, ``g_pipe[3].u_rx_buffer.rd_ptr[1]`` to ``u_arbiter.out_data[72]``), hold +13.3 ps (SS),
+9.5 ps (TT) and +3.2 ps (FF), each on ``ig3_time[24]`` into ``g_pipe[3].u_ig_input.out_time[24]``; ``shift`` hold
+5.7 ps (FF). Worst slew 311.6 ps at ``u_slice3/scan_in[0]`` (SS, limit 320), register clock slew 34.7 ps (TT), port
skew 20.0 ps (``clk``) and 11.8 ps (``aclk``). Mutants 29 of 30 and 18 of 20 with the three known survivors; coverage
99.7% of lines and branches. The stand-in read the top at 1.793% VDD and 2.026% VSS (259.9 mW), the slice as before.
The own checks passed but ``flat-sta``:

.. code-block:: text

   FAIL func fast hold: WNS -0.5 ps, TNS -0.5 ps, 1 endpoints, worst ig3_time[24] g_pipe[3].u_ig_input.out_time[24]$_DFF_P_/D
   FAIL bist fast hold: WNS -0.5 ps, TNS -0.5 ps, 1 endpoints, worst ig3_time[24] g_pipe[3].u_ig_input.out_time[24]$_DFF_P_/D

Flat timing counts the budget from the mean of every register of both levels, and reads the path 3.7 ps shorter in
margin than sign-off. The eco stage had read it at -15.3 ps with the flow's -20 ps and found no slower flavour on it.
The digest inputs had the same 20 ps of flow margin as the others, and the route took about 27 ps of this one. Commit
``0b4962e`` gives the digests 40 ps in the flow's mode (a digest's register is the first on its path, so a hold buffer
there costs no needed setup), with 20 ps again at the eco stage.

**Build of** ``0b4962e``, **the current product** (top from synthesis with ``TOP_ONLY=1`` and ``make -o`` on the
slice's stamps, on the clone of the earlier record, whose slice ``6_final.v`` and ``6_final.def`` are byte for byte
those of the clean run above; the slice's sign-off ran again there beside the top's flow, 15:57 to 16:15, and
passed as in the clean run):

.. code-block:: text

   git checkout 0b4962e && make -o slice-synth ... -o slice-abstract top-eco NUM_CORES=6 TOP_ONLY=1
   signoff run signoff/lda_slice.toml -j 3        # beside the top's flow
   signoff run signoff/lda_top.toml -j 4
   make -o ... -o top-eco signoff-power-standin own-checks handoff TOP_ONLY=1

Top 15:57 to 17:01: synthesis to tree 12 min (514 hold buffers at the tree, against 273), global route 4 min with 0
overflow (7.26% used), detailed route 38 min at 16.0 GB with violations 8,428, 832, 317, 4 and 0, final and eco stage
8 min. The eco stage read ``slow setup 27.8 hold 14.5, fast setup 174.1 hold 0.7 ps`` before and ``fast hold 3.2
ps`` after its 35 swaps (timed with the flow's -20 ps on every input), swapped one feed buffer to level the slices
and two drivers for slew. Clock (final clock report): ``clk`` mean insertion 347.8 ps and skew 38.6 ps at SS (356.6
and 59.8 in the earlier record), ``aclk`` +0.2 ps (SS) and -9.9 ps (FF) from ``clk``, the slices' registers +3.3 to
+14.6 ps (SS) and -6.5 to -1.1 ps (FF) from the top's mean.

Sign-off of this build:

.. code-block:: text

   SIGNOFF OPEN lda_slice (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels
   figures: ... synth_cells=25674 die_area_um2=87946 ... setup_slack_ns=0.02781 hold_slack_ns=0.003179 ...
   SIGNOFF OPEN lda_top (not signed off): 27 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

Slice: setup +50.0 ps (SS), hold +6.2 ps (FF), mutants 30 of 30 (one more proved equivalent) and 20 of 20, coverage
100%. Top, in ``func`` and ``bist``: setup +27.8 ps (SS, ``g_pipe[3].u_rx_buffer.rd_ptr[1]`` to
``u_arbiter.out_data[70]``), hold +26.1 ps (SS) and +14.2 ps (TT) on ``g_pipe[2].u_station/u_ig.out_time[24]`` into
``u_slice2``, and +3.2 ps (FF) on ``u_axil_regs.guard_ns[30]`` into ``u_epoch_timer.guard_length[30]``; ``shift``
setup +751.1 ps with the same hold. The digest input ``ig3_time[24]``, the path that flat timing had missed, is no
longer the worst. Worst slew 301.3 ps at ``u_slice3/scan_in[1]`` (SS), register clock slew 34.2 ps (TT, at
``core_rst_n``), port skew 21.0 ps (``clk``, against 44.5) and 11.6 ps (``aclk``). ``crossings`` passed. ``drc`` ran
on 184 of the top's 918 windows and found no marker outside the classes that stock blocks show. Mutants 29 of 30 and
19 of 20 (the epoch-base and ``!trailer_pending`` faults surviving; the ``&ready_fell`` fault, a survivor in the run
of ``92ec8f1``, was caught in this one), coverage 99.7% of lines and 99.7% of branches.

Power stand-in and own checks
-----------------------------

.. code-block:: text

   lda_slice drop/VDD: PASS 0.57014 % (at most 0.75), 3.99 mV at clkbuf_regs_0_clk (62.586, 41.58)
   lda_slice drop/VSS: PASS 0.46657 % (at most 0.75), 3.27 mV at clkbuf_leaf_28_clk_regs (43.362, 44.55)
   lda_top drop/VDD: PASS 1.793 % (at most 2.25), 12.6 mV at u_slice3 (243.95, 215.635)
   lda_top drop/VSS: PASS 2.018 % (at most 2.25), 14.1 mV at clkbuf_leaf_38_clk_regs (206.928, 221.4)
   lda_top power: 260.0 mW
   power stand-in: PASS

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``check-targets-slice``, ``check-targets-top``
     - pass: top 52.7% and 1.295:1, channels 3.78 um, 13.2% SLVT, 104 chains (24 own of 116 to 270 flops), 25,674
       cells at synthesis, 29,989 after routing; the slice as in release 1.2
   * - ``flat-sta``
     - pass in all three modes: setup +19.7 ps (SS, ``m_axis_tready`` into ``u_stream_out.spare_data[0]``), hold
       +18.8 ps (SS) and +1.3 ps (FF, ``u_slice0/u_port.u_ingress/cnt_ok`` into ``g_pipe[0].u_station/cnt_ig_ok``)
   * - ``scan-shift-slice``, ``scan-shift-top``
     - 20 of 20 and 104 of 104 chains shift
   * - ``four-state``, ``four-state-layout``
     - no control output unknown after reset, on RTL and on both levels' routed netlists
   * - ``march-netlist``, ``march-netlist-fault``
     - 33 of 33 macros pass; the fault run reads fail bit 22 alone

The stand-in and the own checks ran side by side after the top's sign-off, 17:29 to 17:55, and ``make handoff``
wrote the ten files of each level and the slice's three ``.clock`` files by 17:58.

What was not run
----------------

``power`` and ``ir`` at either level, which sign-off refuses on the locked limits; a single ``make signoff`` of
``0b4962e``, whose slice stages would repeat the clean run's; and ``signoff run --release`` on this build. ``drc``
checked a sample of windows, as sign-off does for a die of this size.
