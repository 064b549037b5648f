Slice base route
================

The slice's product is its base variant, routed after the global route stage's own repairs, with no ECO stage. Five
builds of the base variant are recorded here. The first (commit ``e7b9729``) reached a global route without overflow
and routed clean. The second (commit ``37699d5``) fixed its clock and hold misses and routed clean, but left slew over
the limit at the scan enables. The third adds a multicycle path on ``scan_en`` to the flow's constraints, and its
detailed route stopped at three violations that it could not clear. The fourth (commit ``50e1ccc``) keeps M5 off the
macros' pin edges and routed clean, but left two pins over the slew limit. The fifth (commit ``cdd5f10``) gives the
repair's wire estimate the extracted M2 and M3 resistance, and is the product: its whole sign-off is open only on the
power rows that sign-off refuses to run. The macro has only a typical timing view, so every timing figure here is an
estimate.

.. image:: images/lda_slice_base_route.png

The picture is the routed database of the build of commit ``cdd5f10`` (``base/6_final.odb``), the product.

Commands
--------

.. code-block:: text

   make slice-final NUM_CORES=4
   signoff run signoff/lda_slice.toml -j 4 --out build/signoff/slice-base2
   signoff run signoff/lda_slice.toml --only slack,clocks,electrical -j 4 --out build/signoff/slice-r2

Global route with its repairs
-----------------------------

With the derate of M4 at 15% (``flow/lda_slice/fastroute.tcl``), the scan ports buffered through the corridor
(``flow/lda_slice/scan.tcl``) and clock leaves of at most 9 um, the global route of commit ``e7b9729`` ended without
overflow, and its repairs stayed in the stage:

.. code-block:: text

   Total           891544        299721           33.62%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 87 buffers in 50 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 395 hold buffers.
   [INFO FLW-0973] global route: 261460 guides, none over a macro below M5

Detailed routing ended with no violation after 1 h 42 min on four threads, at a peak of 13.8 GB. The whole sign-off
run failed on hold (-7.1 ps at FF into a macro's read address), on clock slew at 43 register clock pins (101.5 ps
against 60 ps at TT), on port skew (45.4 ps against 44.45 ps) and on one pin at 0.32 ns of slew. Every macro clock pin
loaded a register leaf, and the eastern half was packed at 65 to 95% in 5.4 um bins. Commit ``37699d5`` puts the macro
clock pins on their own copies of a leaf buffer and sets the placement density to 0.55. Its sign-off, run with
``--only slack,clocks,electrical``, passed slack (setup +66.1 ps at SS, hold +1.8 ps at FF) and clocks (clock slew
37.7 ps, port skew 33.0 ps), and failed electrical.

Slew at the scan enables
------------------------

Sign-off of commit ``37699d5`` found 12 pins over 320 ps at SS, 9 at TT and 26 at FF:

.. code-block:: text

   slew/func/SS fail 12 pins over; worst clone5989/A 0.3691 ns (at most 0.32), place2794/A 0.3661 ns
   slew/func/FF fail 26 pins over; worst clone5989/A 0.3846 ns (at most 0.32), place2794/A 0.3812 ns

Every pin at FF lies on two nets of the ``scan_en`` tree. On ``net725`` the port's buffer ``input726`` (``BUFx12``
at the east edge) drives 19 loads, among them the tree buffers ``place2793``, ``place2794`` and ``place2796``, the
clone ``clone5989`` and five scan enables of ``u_pipe_ig_r1``, 62 to 71 um to the west. The other 17 are scan enables of
``u_pipe_ig_r1`` on ``net2794``, whose ``BUFx24`` (``place2795``) takes its input from ``net725``. At SS three more pins lie on
``push_record[63]`` and ``push_record[70]``, each an ``INVx1`` of the pairing that drives one load of the queue 75 um
to the east over 87 to 101 um of wire.

The global route log shows why repair left them. The flow times ``scan_en`` at one core period with the ports'
350 ps budget, and setup repair treated the scan enables of the far pipeline as the worst endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 52 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -38.852 | ... | u_pipe_ig_r1/u_index\[5\]$_DFF_P_/SE
   [INFO RSZ-0059] Removed 3 buffers.
   [INFO RSZ-0049] Cloned 1 instances.

The removed buffers lay on the scan enable paths, and no slew repair follows setup repair in the stage. The flow's final report still had this path as its worst (``scan_en`` through ``input726`` and four buffers to
``u_pipe_ig_r0/w_data[38]$_DFF_P_/SE``, +6.1 ps at SS). The two ``push_record`` nets were never buffered. Repair
works on estimated wires against 256 ps (320 ps less the 20% margin), and with placement parasitics they read 214
and 216 ps against 336 and 323 ps extracted. Fitted on the extracted parasitics of that database, M2 has
82 ohm/um and M3 54 ohm/um (vias included) against the platform's 46 and 36 ohm/um for the estimate.

The fix is in ``constraints/lda_slice/flow.sdc``. ``scan_en`` changes only between the shifts of a test and every
sign-off mode holds it constant, so its paths take 11 core periods (setup) and 10 (hold) in the flow. The global route
of the rebuilt slice then found no setup violation, and no buffer was removed:

.. code-block:: text

   [INFO RSZ-0034] Found 98 slew violations.
   [INFO RSZ-0038] Inserted 160 buffers in 92 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 590 hold buffers.

On that global route, timed with its own guides, no input pin reaches 230 ps at SS or FF. With the fitted M2 to M5
resistance and capacitance in place of the platform's, the worst pin reads 271 ps at SS and 268 ps at FF. The
``push_record[63]`` net of the rebuilt slice has a repair buffer (``u_queue/wire5879``). This was read on the
global-routed database only. No extracted slew of the rebuilt slice exists, because its detailed route did not end.

Detailed route of the rebuilt slice
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5, 6
     - 7, 8
     - 9, 10
     - 11 to 31
   * - commit ``37699d5``
     - 9,499
     - 1,868
     - 1,408
     - 155
     - 72
     - 33, 28
     - 28, 0
     -
     -
   * - rebuilt with the multicycle
     - 10,132
     - 1,823
     - 1,402
     - 123
     - 78
     - 59, 59
     - 7, 7
     - 5, 5
     - 3

The run was stopped in its 32nd iteration after 2 h 48 min of detailed routing, with 3 violations left from the 11th
iteration on. Two of them are one wire of ``ingress_data[150]``, the read data output ``rdata_out[22]`` of
``u_pipe_ig_r1/u_bank_p0`` (MY, pins on its east edge at x = 43.2 um) to a gate of the pipeline and to
``u_engine/u_pair_r1/_1568_`` in the corridor just below the macro. The pin stands at y = 51.97 um, and the net's M5
guide (x = 42.75 to 43.32 um) lies over the macro's edge. From the 7th pass on, the router leaves an M4 segment from
x = 42.90 to 43.15 um inside the macro, which shorts the macro's M4 obstruction (which ends at 43.10 um) and its
supply strap (which ends at 43.152 um). The segment moved north from y = 54.17 um in the 7th pass to 58.73 um in the
27th, away from the pin, and never left the macro. The third is a spacing violation on M4 between the gated clock
root ``clknet_0_u_queue/g_entry[2].entry_clk`` and a VDD via at (103.1, 24.3) um.

.. code-block:: text

   violation type: Short
       srcs: net:ingress_data\[150\] inst:u_pipe_ig_r1/u_bank_p0/u_sram/u_macro
       bbox = (42.9010, 57.1980) - (43.1000, 57.2220) on Layer M4
   violation type: Metal Spacing
       srcs: net:VDD net:clknet_0_u_queue\/g_entry\[2\].entry_clk
       bbox = (103.0400, 24.3120) - (103.1440, 24.3180) on Layer M4

The build of commit ``37699d5`` met the same places with another placement. Of the 28 violations left after its
7th iteration, 17 lay at the corner of the same macro by the corridor (43, 48 um) and 9 in the queue at (102, 22) to
(103, 23) um, and its 8th iteration cleared them all. A global route that leads a net onto M5 over the edge of a
macro's pin column therefore leaves the detailed router an access that it may or may not find. The next run should keep guides of nets off the last micrometre of each macro's pin edge,
for example with a routing blockage on M5 there, and check that ``route_check.tcl`` fails on such a guide.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - commit ``e7b9729``
     - commit ``37699d5``
     - rebuilt with the multicycle
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup repair at global route
     - none needed
     - 52 endpoints, 3 buffers removed, 1 clone
     - none needed
   * - slew buffers, hold buffers at global route
     - 87 on 50 nets, 395
     - 97 on 59 nets, 526
     - 160 on 92 nets, 590
   * - detailed route
     - 0 violations, 1 h 42 min, 13.8 GB
     - 0 violations, 1 h 22 min, 10.8 GB
     - 3 violations, stopped after 2 h 48 min, 13.1 GB
   * - setup, hold at sign-off
     - +34.0 ps (SS), -7.1 ps (FF)
     - +66.1 ps (SS), +1.8 ps (FF)
     - not routed
   * - clock slew at TT, port skew
     - 101.5 ps, 45.4 ps
     - 37.7 ps, 33.0 ps
     - not routed
   * - pins over 320 ps of slew (SS, TT, FF)
     - 1, 0, 0
     - 12, 9, 26
     - none at 230 ps or more on the global route estimate

Stage cost of the rebuilt slice, on four threads: global route 12 min 20 s at 2.0 GB (``repair_design`` alone 488 s),
detailed route 2 h 48 min until stopped, at a peak of 13.1 GB (13.5 GB for the process). The machine's other runs
left as little as 12 GB available while it ran.

Whole sign-off of the base product
----------------------------------

The rebuilt slice has no routed database, so ``signoff run signoff/lda_slice.toml -j 4 --out
build/signoff/slice-base2`` ran on the base ``6_final`` of commit ``37699d5``. It took 20 minutes, and 26 checks
passed, among them DRC, LVS, routing, equivalence, slack, clocks, the bench on the synthesized and final netlists,
coverage, mutants and the floorplan fault. Four failed:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 12 pins over; worst clone5989/A 0.3691 ns (at most 0.32), place2794/A 0.3661 ns
                      slew/func/FF: 26 pins over; worst clone5989/A 0.3846 ns (at most 0.32), place2794/A 0.3812 ns
   ERROR power        power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   ERROR ir           power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   FAIL  record       measured: 1 recorded figures were not measured: power_mw
                      setup_slack_ns: 0.066134, recorded as 0.039979 (within 0.0178)
                      wire_length_um: 1.7375e+05, recorded as 1.7927e+05 (within 3.59e+03)
   figures: cell_area_um2=3681.4 wire_length_um=1.7375e+05 setup_slack_ns=0.066134 hold_slack_ns=0.001756

The same pins fail in ``func``, ``bist`` and ``shift``. Power and drop cannot run while the limits hold
``[power] macro_mw.fakeregfile_128x64 = 0.0``, which signoff 1.6d refuses. The recorded setup slack and wire length
are those of the ECO variant's run in ``runs/signoff.csv``. Clock skew is 66.3 ps, port skew 33.0 ps and clock slew
37.7 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Database
     - Result
   * - ``make scan-shift-slice``
     - base ``6_final`` of commit ``37699d5``
     - 20 of 20 chains pass, longest 217 flops, 4,241 scan flops all on chains
   * - ``make scan-shift-fault``
     - the same, chain 6 cut
     - chain 6 alone fails, as it must
   * - ``make four-state``
     - RTL
     - no control output unknown in 1,168 cycles after reset
   * - ``make slice-check-grid``
     - ``2_floorplan`` of the rebuilt slice
     - passes, no rail without a cut, no VDD to VSS overlap, farthest cut 0.564 um from a rail end at a macro
   * - ``make slice-check-grid-fault``
     - the same, reach 0.3 um
     - fails on the rail ends, as it must

Pin edges kept off M5
---------------------

The router of the third build left an M4 segment of ``rdata_out[22]`` inside the macro's obstruction because the
global route had led the net down M5 over the macro's pin edge. The macro's signal pins stand in the last 0.024 um of
its edge, and its M4 obstruction begins 0.1 um inside, so a via from M5 over the macro can reach the pin only across
the obstruction. ``flow/lda_slice/pin_edges.tcl`` (sourced after the grid) lays an M5 obstruction over the last
micrometre of each macro's pin edge, found from the side where its signal pins stand, so that both routers reach every
pin on M4 from the channel:

.. code-block:: text

   [INFO FLW-0977] pin edges: M5 kept off the pin edge of 8 macros, 1.0 um wide

The build of commit ``50e1ccc`` (merged with the multicycle path) routed to 0 violations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 7
     - 8 to 10
     - 11
   * - commit ``50e1ccc``
     - 9,783
     - 1,870
     - 1,525
     - 103
     - 48
     - 46, 45, 45
     - 2, 2, 2
     - 0
   * - commit ``cdd5f10``
     - 9,938
     - 1,946
     - 1,472
     - 117
     - 60
     - 59, 59, 13
     - 13, 0
     -

The last violations of the fourth build lay at the corridor corners of two macros and at the queue's clock gate, as
before, and no wire entered a macro. Its whole sign-off passed 26 checks and failed ``electrical`` on two pins:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_pipe_ig_r0/a_time[13]$_DFF_P_/D 0.3314 ns (at most 0.32),
        u_pipe_ig_r1/a_time[13]$_DFF_P_/D 0.3227 ns (at most 0.32)

Both are loads of ``digest_time[13]``, which an ``XOR2x2`` of the port stage at x = 114 um drives, unbuffered, to the
two ingress pipelines' registers at x = 44 and 24 um. Repair at global route passed the net, since it prices wires
with the platform's resistance. A fit of the extracted resistance and capacitance over the routed nets of that build
(4,973 nets of 5 um or more, from the DEF and SPEF of ``6_final``) gave:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance fitted (ohm/um, vias included)
     - Platform (ohm/um)
     - Capacitance fitted (fF/um)
     - Platform (fF/um)
   * - M2
     - 77.3
     - 46.2
     - 0.185
     - 0.185
   * - M3
     - 56.9
     - 36.3
     - 0.166
     - 0.154
   * - M4
     - 20.6
     - 20.3
     - 0.200
     - 0.189
   * - M5
     - 18.8
     - 19.3
     - 0.145
     - 0.172

Extracted resistance and repair's estimate
-------------------------------------------

``flow/lda_slice/set_rc.tcl`` (the flow's ``LAYER_PARASITICS_FILE``) reads the platform's figures and sets M2 and M3 to
the fitted resistance, so that repair at global route prices those wires as extraction will. The fifth build, from
synthesis, found more to repair there:

.. code-block:: text

   [INFO RSZ-0034] Found 147 slew violations.
   [INFO RSZ-0038] Inserted 235 buffers in 143 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0046] Found 939 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1051 hold buffers.
   [INFO FLW-0973] global route: 264049 guides, none over a macro below M5

Its detailed route ended with no violation after 10 passes in 1 h 18 min at a peak of 12.6 GB on six threads, while
a top's route shared the machine. The whole sign-off (``signoff run signoff/lda_slice.toml -j 4 --record``) is
``SIGNOFF OPEN lda_slice``: 27 checks passed, and only ``power`` and ``ir`` are open, on their ``tool:`` rows. The
record's figures were written to ``runs/signoff.csv``, without the power that sign-off cannot measure, so the slice's
``record`` row in ``signoff/pending`` is removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - commit ``50e1ccc``
     - commit ``cdd5f10`` (product)
   * - slew buffers, hold buffers at global route
     - 164 on 94 nets, 610
     - 235 on 143 nets, 1,051
   * - detailed route
     - 0 violations, 11 passes, 1 h 13 min, 13.3 GB
     - 0 violations, 10 passes, 1 h 18 min, 12.6 GB
   * - setup (SS), hold (SS, TT, FF)
     - +35.7 ps; +13.7, +14.4, +2.8 ps
     - +50.0 ps; +16.6, +14.7, +6.2 ps
   * - worst slew at SS
     - 331.4 ps (2 pins over 320 ps)
     - 301.2 ps (``u_pipe_ig_r0/a_time[13]$_DFF_P_/D``)
   * - clock slew (TT), clock skew, port skew
     - 40.8 ps, 68.3 ps, 40.4 ps
     - 40.2 ps, 66.0 ps, 38.4 ps (against 44.45 ps)
   * - placed cells, cell area, wire length
     - 26,457, 3,693 um^2, 173,987 um
     - 26,969, 3,742 um^2, 174,597 um
   * - sign-off
     - 26 passed, failed ``electrical``
     - 27 passed, open ``power`` and ``ir`` (``tool:`` rows)

The slice stages took 99 minutes from synthesis to the abstract views, sharing the machine with a top's route: global
route 8 min 15 s, detailed route 1 h 18 min, the rest 13 minutes.

Left open
---------

- The detailed route still needs 10 or 11 passes, the last few at the corridor corners of two macros and at the queue's
  clock gate, where a root net of the gated clock with the tree's double-spacing rule passes a VDD via stack on M4.
- The resistance fit is of one build. A long net whose extracted resistance departs further from the fit can still
  pass repair and fail sign-off.
- Power and drop cannot run under sign-off while the limits hold a macro power of 0.0. The stand-in's figures are in
  the integration notes.
