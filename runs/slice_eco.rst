Slice ECO after routing
=======================

The routed slice of ``slice_routed`` failed sign-off on setup from ``rst_n``, hold on the scan links, data slew on
the scan enables, port buffers, clock slew at 19 register clock pins and static IR drop. All but the drop came from
the repairs of the global route stage, which that run left out so that detailed routing could start over the
corridor's overflow. ``make slice-eco`` repairs the routed database in one scripted session
(``flow/lda_slice/eco.tcl``), removes every signal wire and routes the slice again from a fresh global route. Its
result is the flow variant ``eco``, which is the slice's product from commit ``e3aa184`` on: ``signoff/lda_slice.toml``,
the slice's views, its GDS in the top and the hand-off read it. Rounds 1 to 3 were checked with
``signoff/lda_slice_eco.toml``, which was ``signoff/lda_slice.toml`` with the database and GDS of the ``eco`` variant
and was folded into it.

The stage has been run in four rounds. Round 1 repaired hold on the extracted parasitics, with the clock buffer
copies at the centre of their far sinks, and missed hold at sign-off behind those copies. Round 2 places the copies
beside their leaf buffers and repairs slew, setup and hold again on the parasitics of the new global route. Round 3
runs on a slice rebuilt from its floorplan with strap pairs at the channel edges, and places a copy whose far group
lies across a macro at that group. The sections Edits to IR drop describe round 1, section Round 2 its changes, and
section Round 3 the present grid, and section Round 4 the present script and the whole sign-off of its result,
``SIGNOFF PASS``.

Commands
--------

.. code-block:: text

   make slice-eco NUM_CORES=6
   signoff run signoff/lda_slice.toml -j 3 --record                  # round 4, whole
   signoff run signoff/lda_slice_eco.toml --only slack,clocks,electrical,ir,routing,drc,lvs -j 4 --out build/signoff/slice-eco   # rounds 1 and 2

The stage reads ``base/6_final.odb`` with ``6_final.spef`` at the slow, typical and fast corners, times the functional mode
(``constraints/lda_slice/func.sdc``), writes ``eco/5_route.odb`` and then runs the flow's own finish and GDS steps for
the variant, which write ``6_final.odb``, ``.gds``, ``.spef`` and ``.v`` there. The router runs on six threads.
The layout picture (``runs/images/lda_slice_eco.png``) is round 4's, in its section.

Edits
-----

The stage works on the extracted parasitics of the routed slice. Read in one session with ``func.sdc``, they gave
-54.6 ps of setup and 876 slew violations at the slow corner and -21.7 ps of hold at the fast one, against
sign-off's -59.5 ps, 871 and -21.7 ps.

**Clock slew.** Each failing register clock pin sits on a leaf net that reaches a second group of sinks away from its
buffer. The worst, ``clknet_leaf_63_clk_regs``, drives six flops of ``u_pipe_ig_r1`` beside its buffer at x = 44 um and
five of ``u_pipe_ig_r0`` at x = 20 to 24 um, across the macro column. Resizing cannot help, since every leaf buffer is
already ``BUFx24``. Each leaf net with a register clock pin over 55 ps at the slow corner is split instead: a copy of
its buffer on the same parent net drives the sinks that lie farther than the mean distance, from their centre. Nine
leaf nets were split:

.. code-block:: text

   [INFO FLW-0962] eco: clknet_leaf_63_clk_regs (79.9 ps) gives 5 of its 12 sinks, 11.0 um from its buffer on average, to clkbuf_eco_5
   [INFO FLW-0962] eco: clknet_leaf_118_clk_regs (83.0 ps) gives 4 of its 22 sinks, 5.1 um from its buffer on average, to clkbuf_eco_4

**Port buffers.** Sign-off's 30 ports without a buffer are 12 ``scan_in`` ports, each wired straight to the first
flop of its chain, and 18 ``scan_out`` ports, each driven by the last flop of its chain, which also feeds logic.
``buffer_ports`` skips the scan inputs, and ``insert_buffer`` stops with a segmentation fault on a database read
without its hierarchy, so the stage puts a ``BUFx2_ASAP7_75t_R`` at each such port through odb.

**Data slew.** ``repair_design`` found 144 nets and buffered them (95 buffers, 47 cells resized), but 485 pins still
broke the limit. With the routed parasitics it times the nets that it builds with no wire (``EST-0027``), so it leaves
the nets whose routed wire alone breaks the limit. The worst is ``net2714``: a ``BUFx10`` at x = 74 um drives 72 scan
enables of ``u_pipe_ig_r1`` at x = 44 to 59 um, 0.95 ns at the far pins. The stage gives each of the 46 such nets new
buffers, one for each group of at most 16 loads at the group's centre, or halfway along the wire where a net has four
loads or fewer (82 buffers).

**Setup and hold.** After the wire buffers the session read +40.6 ps of setup, and ``repair_timing -setup`` found
nothing to do. Hold binds at the fast corner only. Before the edits, 90 endpoints missed there and 443 lay within
10 ps, against a worst of +1.4 ps and 40 endpoints within 10 ps at the slow corner. Most are scan links (309 ``SI``
pins) and macro inputs. The two earlier attempts repaired hold to 10 ps and inserted 483 buffers for 351 endpoints.
Round 1 repaired to 6 ps, which covers the 4 to 6 ps that flat timing across both levels loses on hold inside a block,
and inserted 254 buffers for 146 endpoints:

.. code-block:: text

   [INFO FLW-0960] eco after repair_timing: setup 40.6 ps, hold 6.0 ps (slow corner 7.3 ps), slew violations 10, capacitance violations 0

Every cell that kept its master and place is locked while the 470 new and 47 resized cells are legalized, each
with one free site on either side (at most 9.8 um of movement).

Routing
-------

The two earlier attempts kept the old wires and routed only the 1,351 nets whose pins had changed, from
``global_route -start_incremental`` and ``-end_incremental``. Both stopped, for these reasons:

- The incremental global route counts the old wires as blockages, so it saw less than half of M2 (89,951 against
  193,322) and 62% of M4, and its 1,258 nets overflowed 2,790 edges, 2,313 of them on M4.
- The detailed router did not stay with those nets. After its first pass it held 181,475 um of wire, the whole
  slice's, with 8,420 violations, and each pass took as long as in the slice's first route (11 minutes).
- The old wires that it ripped up and rebuilt left an untouched input net in pieces (``DRT-0206`` on ``ig_flow[10]``),
  and a new cell abutting an old one left a pin without access (``DRT-1231``).

The stage now removes every signal wire, clock nets included, after legalization and runs the same global route as
the slice's first route (``-congestion_iterations 30 -allow_congestion``), then ``detailed_route`` with the slice's
settings. Each change was judged at global route first, in sessions that ran the stage's edits up to its global
route. Those sessions ran from trial scripts that are not kept in the repository; only the stage itself is:

.. list-table::
   :header-rows: 1

   * - Global route
     - Hold margin
     - Hold buffers
     - Cells legalized
     - Overflowed edges
   * - incremental, old wires kept (attempts 1 and 2)
     - 10 ps
     - 483
     - 746
     - 2,790 (2,313 on M4)
   * - fresh, every signal wire removed
     - 10 ps
     - 483
     - 746
     - 0
   * - fresh, every signal wire removed (round 1)
     - 6 ps
     - 254
     - 517
     - 0

.. code-block:: text

   M2              193322         90102           46.61%             0 /  0 /  0
   M3              270557        125934           46.55%             0 /  0 /  0
   M4              211792         63164           29.82%             0 /  0 /  0
   M5              198679         20738           10.44%             0 /  0 /  0
   Total           874350        299938           34.30%             0 /  0 /  0

None of the nine clock buffer copies and none of the 82 wire buffers stand in the corridor (y = 33.9 to 48.8 um,
west of the eastern half). Of the 470 new cells, 17 do: seven hold buffers and ten of ``repair_design``'s buffers.

The router ended with no violation after 34 iterations. It took 1 hour 40 minutes and 8.5 hours of processor time,
against 57 minutes and 5.3 hours in ``slice_routed``, while other jobs shared the machine. The first four iterations
took 60 minutes (51 in ``slice_routed``), and the rest 39 (6), of which 18 went to the eighth. Its memory peaked at
12.2 GB. The whole stage, edits and GDS included, took 1 hour 47 minutes.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 8
     - 11 to 16
     - 17
     - 18 to 32
     - 33
   * - attempt 1, old wires kept
     - 8,369
     - 1,168
     - stopped (``DRT-1231``)
     -
     -
     -
     -
     -
     -
     -
     -
   * - attempt 2, old wires kept
     - 8,420
     - 1,181
     - 1,003
     - stopped (``DRT-0206``)
     -
     -
     -
     -
     -
     -
     -
   * - round 1, every wire removed
     - 10,927
     - 2,093
     - 1,674
     - 101
     - 25
     - 13
     - 4
     - 1
     - 4
     - 2
     - 0

The last violations lay at the pin edge (``ig_flow[10]`` and ``ep_base0[24]`` against neighbouring nets on M2) and
beside the export queue's clock gates (the root nets of their gated clocks against VDD and VSS).

Sign-off
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 75 s
   FAIL  slack        48 of 54 items passed, 297 s
           fail hold/func/TT: -0.006928 ns (at least 0), u_pipe_ig_r0/a_valid$_SDFF_PN0_/QN to u_pipe_ig_r0/a_time[28]$_DFF_P_/SI; 2 of 9145 endpoints miss, by 0.007568 ns in all
           fail hold/func/FF: -0.021389 ns (at least 0), u_pipe_ig_r1/u_bank_p1/u_collar.wr_addr[4]$_DFF_P_/QN to u_pipe_ig_r1/u_bank_p1/u_sram/u_macro/waddr_in[4]; 31 of 9145 endpoints miss, by 0.1283 ns in all
   FAIL  electrical   10 of 19 items passed, 297 s
           fail slew/func/SS: 25 pins over; worst u_pipe_ig_r0/u_bank_p0/_335_/B 0.4205 ns (at most 0.32), u_pipe_ig_r0/u_bank_p1/_331_/B 0.4203 ns (at most 0.32)
   PASS  routing      6 of 6 items passed, 298 s
   PASS  clocks       15 of 15 items passed, 450 s
   FAIL  ir           0 of 2 items passed, 536 s
           fail drop/VDD: 0.86186 % (at most 0.75), 6.03 mV at clkbuf_eco_8 (45.522, 74.52)
           fail drop/VSS: 0.84614 % (at most 0.75), 5.92 mV at clkbuf_eco_8 (45.522, 74.79)
   PASS  drc          3 of 3 items passed, 651 s
           note: the deck ran on 36 of the die's 117 windows; --seed draws others
           note: 12961 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL lda_slice_eco (not signed off): 4 passed; failed: ir, slack, electrical; not applicable: antenna; ...

The ``bist`` and ``shift`` modes fail hold and slew exactly as ``func`` does. Round 1 also named ``antenna``,
which is N/A, since the kit has no antenna rules. Timing of paths that touch the macro is an estimate, since the macro has only a typical view.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_routed``, sign-off
     - round 1, ECO session before routing (estimate)
     - round 1, sign-off
   * - setup, slow corner
     - -59.5 ps, 12 endpoints
     - +40.6 ps
     - +26.7 ps
   * - hold, fast corner
     - -21.7 ps, 90 endpoints
     - +6.0 ps
     - -21.4 ps, 31 endpoints
   * - hold, typical corner
     - not recorded
     - not timed
     - -6.9 ps, 2 endpoints
   * - pins over the slew limit, slow corner
     - 871, worst 0.95 ns
     - 10
     - 25, worst 0.42 ns
   * - ports meeting logic with no buffer
     - 30
     - 0
     - 0
   * - ``clocks``
     - 19 register clock pins over 60 ps, worst 77.4 ps
     - 9 leaf nets split
     - pass
   * - static IR drop, VDD and VSS
     - 0.86% and 0.90%
     - not analyzed
     - 0.86% and 0.85%
   * - router violations
     - 0
     - not routed
     - 0
   * - ``routing``, ``drc``, ``lvs``
     - pass
     - not run
     - pass
   * - cells (fill excluded)
     - 26,147
     - 26,617
     - 26,617

The worst setup path runs from ``u_engine/u_pair_r0/keep`` through a buffered net of the export queue (fanouts of 43,
50 and 32) into the enable of the clock gate of ``u_queue/g_entry[0]``, with +26.7 ps. The worst hold paths are:

.. code-block:: text

   u_pipe_ig_r1/u_bank_p1/u_collar.wr_addr[4]$_DFF_P_ -> u_pipe_ig_r1/u_bank_p1/u_sram/u_macro           -21.4 ps
   u_pipe_ig_r0/a_valid$_SDFF_PN0_ -> u_pipe_ig_r0/a_time[28]$_DFF_P_                                     -16.1 ps
   u_pipe_ig_r0/u_bank_p0/u_collar.wr_addr[3]$_DFF_P_ -> u_pipe_ig_r0/u_bank_p0/u_collar.wr_addr[6]$_DFF_P_  -8.5 ps

Each of them ends on a clock buffer copy of the clock slew repair. The copies hang on the tree's level-4 nets, 13 to
37 um from those nets' drivers, and seven of the nine took both clock pins of a macro into their far group. The ECO
session timed the new clock nets with no wire, so hold was repaired against the old arrivals. Routed, the copies
clock their sinks late:

.. code-block:: text

     12   53.4   39.4  132.1 ^ clkbuf_4_13_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
      5    4.6   65.9  198.0 ^ clkbuf_eco_5/Y (BUFx24_ASAP7_75t_L)
                  0.3  198.3 ^ u_pipe_ig_r0/a_time[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

     12   53.4   39.4  132.1 ^ clkbuf_4_13_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
     10   57.3   43.6  175.7 ^ clkbuf_eco_7/Y (BUFx24_ASAP7_75t_L)
                 14.6  190.3 ^ u_pipe_ig_r1/u_bank_p1/u_sram/u_macro/wclk (fakeregfile_128x64)

The launching flops stay on their leaf nets and are clocked at 135 to 145 ps. The remaining slew misses lie in the
ingress pipelines, at their A stage's digest inputs (``a_flow``, ``a_time``, ``a_parity``) and at two gates of each
bank. The worst net, ``net6376``, runs from ``repair_design``'s ``BUFx2`` ``wire6379`` at x = 91 um to six loads of
``u_pipe_ig_r0`` at x = 21 um, a buffer that ``repair_design`` chose with no wire in view.

IR drop
-------

The drop is the grid's, and the ECO leaves it as it was (0.86% on VDD, 6.03 mV, at ``clkbuf_eco_8`` at the west edge
of ``u_pipe_ig_r1``'s channel). It peaks where a rail is fed from one end only. The M5 straps stand at a pitch of 5.4
um from an offset of 0.3 um, and the rows stop at each macro's halo, so at two channel edges the nearest strap pair
lies over the halo, where there is no rail to join:

.. list-table::
   :header-rows: 1

   * - channel edge
     - rails start or end at
     - nearest VDD strap on the rail
     - rail fed from one end over
     - drop at the edge (``slice_routed``, VDD)
   * - west edge of ``u_pipe_ig_r1``'s channel (macro at 34.84 to 43.20 um)
     - 44.23 um
     - 49.03 um
     - 4.8 um
     - 6.0 mV (0.86%)
   * - east edge of ``u_pipe_ig_r0``'s channel (macro at 26.42 to 34.78 um)
     - 25.38 um
     - 22.03 um
     - 3.4 um
     - 5.4 mV

Away from the channel edges most rail points lie within 2.7 um of a strap on either side, and the interior of the
same channel reads at most 3.2 mV. The same two edges in the south macro row have the same short rail ends and read
2.7 mV and 5.1 mV, the second just under the limit of 5.25 mV. Two more groups of rails were fed from one end, with
less current: those east of the last macro column start at 70.63 um, where a VDD strap ends exactly at the rail end
and takes no via, so their VDD is fed from 76.03 um, and the rails at the pin edge end 3.8 to 4.0 um past their last
stack.

The grid change is a VDD and VSS strap pair on M5 just inside each rail end at a macro's halo that no regular pair
feeds within 0.6 um, found from the macro boxes and the rows, with M2 to M5 stacks on every rail. Since the drop of a
rail fed from one end grows with the square of its length, the peak at the edges should fall to about a third. The
grid is built at floorplan, and new M5 straps on a routed database would cut the signal wires on M5, so the change
cannot be made by the ECO. Round 3 rebuilds the slice with it, and sign-off of that build's ``base`` variant read
0.71% on VDD and 0.55% on VSS, with the peak moved into the corridor (section Round 3).

Round 2
-------

Round 2 changes three things in ``flow/lda_slice/eco.tcl``. Macro clock pins stay on their leaf nets, and only
register clock pins go to a copy. Each copy is placed beside the leaf buffer that it copies and legalized there. Slew,
setup and hold are then repaired a second time after the fresh global route, on its parasitics
(``estimate_parasitics -global_routing``), so that the new clock nets and the nets that ``repair_design`` builds are
timed with their wire. Hold is repaired to 6 ps. The session also loads the typical corner (``CORNERS`` of the
stage's run step), so that hold repair sees it. The new and changed cells are legalized between
``global_route -start_incremental`` and ``-end_incremental``.

.. code-block:: text

   make -o slice-final slice-eco NUM_CORES=6
   signoff run signoff/lda_slice_eco.toml --only slack,clocks,electrical,ir,routing,drc,lvs -j 4 --out build/signoff/slice-eco

``-o slice-final`` keeps make from running the base variant's placement and clock reports again, whose stamps were out
of date. Every base stage was up to date, and the ECO stage's own stamp is written as with plain ``make slice-eco``.

The session's worst slacks, from its ``FLW-0960`` lines:

.. list-table::
   :header-rows: 1

   * - Point in the session
     - Parasitics
     - Setup, slow corner
     - Hold, fast
     - Hold, typical
     - Hold, slow
     - Slew violations
   * - before the edits
     - extracted
     - -54.6 ps
     - -21.7 ps
     - -13.7 ps
     - +1.4 ps
     - 876
   * - after the wire buffers and setup repair
     - extracted, new nets without wire
     - +40.6 ps
     - -32.2 ps
     - -13.7 ps
     - +1.4 ps
     - 10
   * - fresh global route
     - global route
     - -31.5 ps
     - -52.1 ps
     - -45.7 ps
     - -28.9 ps
     - 178
   * - after repair at global route
     - global route
     - +36.9 ps
     - +6.0 ps
     - +7.9 ps
     - +6.1 ps
     - 43
   * - before detailed routing
     - global route
     - +29.1 ps
     - +6.0 ps
     - +7.9 ps
     - +6.1 ps
     - 43

At global route ``repair_design`` found 72 slew violations and inserted 134 buffers. ``repair_timing -hold`` found
419 endpoints and inserted 715 hold buffers (254 in round 1, repaired on the extracted parasitics). Of the 43 slew
violations left at global route, the worst are scan enables of ``u_engine/u_pair_r1`` (363 ps against 320 ps).
The two legalizations moved 263 and 851 cells, at most 9.8 and 5.6 um. The fresh global route overflowed 23 edges
(0 in round 1), which detailed routing cleared.

The router ended with no violation after 12 iterations. It took 1 hour 7 minutes and 5.9 hours of processor time,
and its memory peaked at 12.6 GB. The whole stage, edits and GDS included, took 1 hour 27 minutes.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 and 7
     - 8 to 10
     - 11
   * - round 2
     - 11,479
     - 1,906
     - 1,416
     - 108
     - 34
     - 28
     - 27
     - 2
     - 0

Sign-off of round 2:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 83 s
   PASS  routing      6 of 6 items passed, 303 s
   PASS  electrical   19 of 19 items passed, 352 s
   PASS  slack        54 of 54 items passed, 352 s
   FAIL  clocks       12 of 15 items passed, 501 s
           fail slew/func/TT: 115.62 ps (at most 60), u_pipe_ig_r0/a_time[28]$_DFF_P_/CLK; 5 of 4241 pins over
   FAIL  ir           0 of 2 items passed, 552 s
           fail drop/VDD: 0.82414 % (at most 0.75), 5.77 mV at u_pipe_ig_r1/d_index[4]$_DFF_P_ (45.279, 78.84)
           fail drop/VSS: 0.85886 % (at most 0.75), 6.01 mV at u_pipe_ig_r1/d_index[3]$_DFF_P_ (45.225, 78.57)
   PASS  drc          3 of 3 items passed, 662 s
           note: the deck ran on 36 of the die's 117 windows; --seed draws others
   SIGNOFF FAIL lda_slice_eco (not signed off): 5 passed; failed: ir, clocks; ...

The ``bist`` and ``shift`` modes fail clock slew exactly as ``func`` does. Timing of paths that touch the macro is an
estimate, since the macro has only a typical view.

.. list-table::
   :header-rows: 1

   * - Figure
     - round 1, sign-off
     - round 2, ECO session before routing (estimate)
     - round 2, sign-off
   * - setup, slow corner
     - +26.7 ps
     - +29.1 ps
     - +41.3 ps
   * - hold, fast corner
     - -21.4 ps, 31 endpoints
     - +6.0 ps
     - +0.5 ps
   * - hold, typical corner
     - -6.9 ps, 2 endpoints
     - +7.9 ps
     - +10.3 ps
   * - hold, slow corner
     - met, figure not recorded
     - +6.1 ps
     - +11.4 ps
   * - pins over the slew limit, slow corner
     - 25, worst 0.42 ns
     - 43
     - 0
   * - ``clocks``
     - pass
     - not checked
     - 5 register clock pins over 60 ps at the typical corner, worst 115.6 ps
   * - static IR drop, VDD and VSS
     - 0.86% and 0.85%
     - not analyzed
     - 0.82% and 0.86%
   * - router violations
     - 0
     - not routed
     - 0
   * - ``routing``, ``drc``, ``lvs``
     - pass
     - not run
     - pass
   * - cells (fill excluded)
     - 26,617
     - not counted
     - 27,211

The worst paths of round 2 at sign-off:

.. code-block:: text

   setup/func/SS: +41.3 ps, rst_n to u_pipe_ig_r0/u_bank_p0/u_collar.rd_en$_SDFF_PN0_/D
   hold/func/FF:   +0.5 ps, u_pipe_ig_r1/u_bank_p1/u_collar.wr_bit$_DFF_P_/QN to u_pipe_ig_r1/u_bank_p1/u_sram/u_macro/wdata_in[61]
   hold/func/TT:  +10.3 ps, u_pipe_ig_r1/d_flow[15]$_DFF_P_/QN to u_pipe_ig_r1/d_flow[14]$_DFF_P_/SI
   hold/func/SS:  +11.4 ps, u_queue/read_pointer[0]$_SDFFE_PN0P_/QN to u_queue/g_entry[12].stored[42]$_DFF_P_/SI

The 6 ps margin at global route left 0.5 ps at the fast corner once extracted, on a write data pin of a macro whose
clock arrives 59 ps after its collar's flops (202.3 ps against 143.0 ps in the flow's final report). The five pins
over the clock slew limit are all the sinks of ``clkbuf_eco_5``, the copy of ``clkbuf_leaf_63_clk_regs``. Placed
beside its leaf buffer at x = 47.1 um, it drives five flops of ``u_pipe_ig_r0`` at x = 19.8 to 24.0 um, across the
macro column, over one wire. The other eight copies reach their sinks within the limit. A copy whose far group lies
across a macro needs to stand at that group, as in round 1, which is safe now that hold is repaired on the global
route's parasitics with the copy's wire in view.

Round 3
-------

Round 3 builds the slice again from synthesis in its own work folder, with the channel-edge straps in
``flow/lda_slice/pdn.tcl``, and runs the ECO stage on that build:

.. code-block:: text

   make slice-final SLICE_WORK=build/slice_r3 NUM_CORES=6
   make slice-check-grid slice-check-grid-fault SLICE_WORK=build/slice_r3
   signoff run slice_r3_base.toml --only ir -j 1 --out build/signoff/slice-r3-base
   make slice-eco SLICE_WORK=build/slice_r3 NUM_CORES=6

``slice_r3_base.toml`` is ``signoff/lda_slice_eco.toml`` with the paths of the ``base`` variant of
``build/slice_r3``, and is not kept in the repository. The ECO stage was stopped in detailed routing (below), so
its sign-off was not run. Placement and the clock tree gave the same
figures as in ``slice_detailed_route`` (+73.7 ps of setup and +9.7 ps of hold after the tree), since the placer
does not see the M5 straps.

**Grid.** ``pdn.tcl`` finds every rail end at a macro's halo from the macro boxes and the rows. Where the nearest
regular pair over the rails has its farther strap more than 0.6 um from the end, it adds a pair 0.1 um inside the
end, since a strap at the very end of a rail takes no via. A new pair that meets a regular one steps past it:
pdngen dropped, without a message, a new strap 0.072 or 0.144 um from a regular strap of the other net and kept it
at 0.148 um, so the step leaves 0.15 um. The straps have the regular straps' width (0.12 um) and spacing (0.072
um), and run the whole height of the slice, north channel, corridor and south channel:

.. code-block:: text

   [INFO FLW-0919] power grid: strap pair at 9.496 to 9.808 um for the rails ending at 9.396 um, fed from 1.90 um before
   [INFO FLW-0919] power grid: strap pair at 24.968 to 25.280 um for the rails ending at 25.380 um, fed from 3.48 um before
   [INFO FLW-0919] power grid: strap pair at 44.326 to 44.638 um for the rails ending at 44.226 um, fed from 4.87 um before
   [INFO FLW-0919] power grid: strap pair at 70.902 to 71.214 um for the rails ending at 70.632 um, fed from 5.46 um before

The east edge of ``u_pipe_ig_r1``'s channel (rails ending at 60.26 um) keeps its regular pair, 0.56 um from the
end. ``flow/lda_slice/pdn_corridor.tcl`` removes the stacks of three rails in four near the channel edges in the
corridor. A rail that ends at a macro's halo now keeps its stacks there, since its end is fed from them alone, so the
corridor's rows next to the macro rows keep the new pairs' stacks; 964 vias and pads are removed (528 with the old
grid, whose corridor had fewer straps near the edges).

**Grid check.** ``scripts/check_rail_ends.py`` fails when an M2 rail of VDD or VSS that ends at a macro's halo has no
V2 cut within 0.6 um of that end; ``make slice-check-grid`` runs it after ``scripts/check_grid.py`` (a rail with no
cut, or a VDD shape on a VSS shape) on the floorplan. Both pass on this build:

.. code-block:: text

   VDD: 404 M2 rails, 2963 V2 cuts, 0 rails with no cut
   VSS: 409 M2 rails, 2999 V2 cuts, 0 rails with no cut
   VDD to VSS overlaps: 0 {}
   PASS
   VDD: 404 M2 rails, 636 rail ends at a macro halo, farthest cut 0.522 um from such an end, 0 over 0.6 um; farthest from any other rail end 3.828 um
   VSS: 409 M2 rails, 644 rail ends at a macro halo, farthest cut 0.564 um from such an end, 0 over 0.6 um; farthest from any other rail end 4.020 um
   PASS

It was seen to fail on the same floorplan with the grid of round 2 (pdngen run again in a trial session from the
earlier ``pdn.tcl`` and ``pdn_corridor.tcl``), and ``make slice-check-grid-fault`` checks that it fails at a reach of
0.3 um:

.. code-block:: text

   VDD: 404 M2 rails, 636 rail ends at a macro halo, farthest cut 5.772 um from such an end, 506 over 0.6 um; farthest from any other rail end 3.828 um
     rail end at (60.264, 48.591) um, nearest cut 5.772 um
     rail end at (70.632, 82.071) um, nearest cut 5.460 um
   VSS: 409 M2 rails, 644 rail ends at a macro halo, farthest cut 5.268 um from such an end, 512 over 0.6 um; farthest from any other rail end 4.020 um
   FAIL

**Drop before routing.** A trial session on the placed database (``3_place.odb``) ran ``analyze_power_grid`` at the
typical corner with every M5 node as a source, the cells' Liberty power at OpenSTA's default activity, and the
macros' Liberty power, once with the new grid and once with the four new pairs and their stacks removed. Its power
is not sign-off's, so its figures are estimates that compare the two grids only:

.. list-table::
   :header-rows: 1

   * - Worst cell drop, trial analysis of the placed slice
     - VDD, without the new pairs
     - VDD, with them
     - VSS, without the new pairs
     - VSS, with them
   * - west edge of ``u_pipe_ig_r1``'s channel
     - 21.7 mV
     - 7.4 mV
     - 19.2 mV
     - 7.6 mV
   * - west edge of ``u_pipe_eg_r1``'s channel
     - 22.1 mV
     - 7.6 mV
     - 22.6 mV
     - 7.4 mV
   * - east edge of ``u_pipe_ig_r0``'s channel
     - 14.8 mV
     - 6.5 mV
     - 14.6 mV
     - 5.1 mV
   * - east of the last macro column
     - 10.7 mV
     - 4.2 mV
     - 14.3 mV
     - 4.7 mV
   * - whole slice
     - 22.1 mV, ``u_pipe_eg_r1`` (45.1, 24.3)
     - 17.4 mV, ``u_engine/u_pair_r0`` (28.3, 43.7)
     - 22.6 mV, ``u_pipe_eg_r1`` (45.0, 25.6)
     - 15.3 mV, ``u_engine/u_pair_r1`` (43.7, 46.2)

With the new pairs the peak moved into the corridor, near the channel edges.

**Route of the base variant.** Global routing left 13 overflowed edges at the corridor's mouth, as in
``slice_routed``, and detailed routing cleared them. The router ended with no violation after 8 iterations, in 1
hour 13 minutes (6.3 hours of processor time), and its memory peaked at 16.3 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - round 3, ``base``
     - 11,320
     - 1,800
     - 1,363
     - 78
     - 38
     - 19
     - 19
     - 0

Sign-off of the ``base`` variant for IR drop alone measures the grid:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 383 s
           note: static, with ideal supplies: VDD over its 81 pin shapes on M5; VSS over its 81 pin shapes on M5
   drop/VDD: 0.70743 % (at most 0.75), 4.95 mV at clkbuf_4_6_0_clk_regs (28.566, 39.42)
   drop/VSS: 0.55457 % (at most 0.75), 3.88 mV at clkbuf_leaf_19_clk_regs (25.866, 39.69)

Both peaks lie at clock buffers in the corridor, near x = 26.4 um, the line of the east edges of the row 0
channels. The trial analysis also put its peaks in the corridor. The channel edges no longer lead.

**ECO stage.** ``flow/lda_slice/eco.tcl`` changes in two ways. A clock buffer copy stands at the centre of its far
group when the straight line from the leaf buffer to that centre crosses a macro or the group lies more than 15 um
away, and beside the leaf buffer otherwise. Hold is repaired to 10 ps at global route (6 ps in round 2). Repair
stays on the global route's parasitics. Eight leaf nets were split, and one copy went to its far group:

.. code-block:: text

   [INFO FLW-0962] eco: clknet_leaf_63_clk_regs (94.1 ps) gives 5 of its 12 register sinks, 11.0 um from its buffer on average, to clkbuf_eco_5 at its far group (22.5, 71.5 um)
   [INFO FLW-0962] eco: clknet_leaf_118_clk_regs (93.9 ps) gives 10 of its 20 register sinks, 3.3 um from its buffer on average, to clkbuf_eco_4 beside its leaf buffer (51.6, 19.2 um)

The session's worst slacks, from its ``FLW-0960`` lines:

.. list-table::
   :header-rows: 1

   * - Point in the session
     - Parasitics
     - Setup, slow corner
     - Hold, fast
     - Hold, typical
     - Hold, slow
     - Slew violations
   * - before the edits
     - extracted
     - -94.1 ps
     - -27.5 ps
     - -19.4 ps
     - -4.0 ps
     - 939
   * - after the wire buffers and setup repair
     - extracted, new nets without wire
     - +45.8 ps
     - -33.2 ps
     - -19.4 ps
     - -4.0 ps
     - 6
   * - fresh global route
     - global route
     - -28.9 ps
     - -36.1 ps
     - -28.1 ps
     - -18.2 ps
     - 172
   * - after repair at global route
     - global route
     - +29.8 ps
     - +10.0 ps
     - +11.3 ps
     - +12.2 ps
     - 49
   * - before detailed routing
     - global route
     - +29.8 ps
     - +9.8 ps
     - +11.3 ps
     - +12.2 ps
     - 49

The ``base`` variant of this build starts further from setup than that of ``slice_routed`` (-94.1 ps against
-54.6 ps in the same session). On the extracted parasitics ``repair_design`` buffered 150 nets (101 buffers, 46
cells resized) and the wire buffers took 39 nets (77 buffers). At global route ``repair_design`` inserted 125
buffers on 69 nets, and ``repair_timing -hold`` found 721 endpoints and inserted 957 hold buffers (715 in round 2).
The two legalizations moved 262 and 1,087 cells, at most 9.8 and 4.6 um. The fresh global route overflowed 24 edges
(23 in round 2).

The router was stopped during its 21st iteration, 1 hour 28 minutes in, with 12 violations left, because its
memory had reached 16.3 GB and the run could not have reached sign-off within its time. No ``eco`` database, GDS or
sign-off of round 3 exists:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 and 6
     - 7 to 10
     - 11 to 16
     - 17 to 20
   * - round 3, ``eco``
     - 11,407
     - 1,886
     - 1,644
     - 95
     - 58
     - 50
     - 6
     - 5
     - 12

The clock slew behind ``clkbuf_eco_5``, hold at the fast corner after extraction and the drop with the ECO's cells
are therefore not measured for round 3. The base variant's IR drop above is the only sign-off figure of this round.

Round 4
-------

Round 4 runs on the same ``base`` build as round 3, now the slice's own work folder: the build of ``build/slice_r3``
was made from the committed inputs of commit ``152908a`` (every stamp of ``make slice-final
SLICE_WORK=build/slice_r3`` up to date), and was moved to ``build/lda_slice`` with its stamps written for that
folder's commands. The ECO stage is the slice's product from commit ``e3aa184``: its views, GDS, sign-off, hand-off
and the scan, four-state and target checks read the ``eco`` variant, and ``signoff/lda_slice.toml`` names it.

**Why round 3 stopped.** The router's reports at its 15th and 20th passes named three places, each from the 15th
pass on:

.. code-block:: text

   Short  net:net6510 with u_pipe_eg_r1/u_bank_p1/u_sram/u_macro, VDD and VSS on M4, (61.32, 23.36) to (69.58, 26.07)
   Short  net:egress_data\[41\] with VDD and u_pipe_eg_r0/u_bank_p0/u_sram/u_macro on M4 at (8.20, 10.64)
   Short  net:ep_base0[24] with net:net2647 on M2 at (122.86, 41.35)

A session that ran the stage up to detailed routing and wrote its database showed the first. ``net6510`` is the
output of ``wire6513``, a buffer that ``repair_design`` put at (70.79, 19.44) um, on the east edge of
``u_pipe_eg_r1/u_bank_p1`` (61.27 to 69.63 um), driving one scan input, ``u_pipe_eg_r0/u_bank_p1/u_collar``'s
``expect_stage2`` at (23.92, 20.52) um, 47 um west across two macro columns. Its guides cross the macro on M4 at y =
27.4 um, and the global route's report lists 14 overflowed edges of capacity 0 on it. The macros block M1 to M4,
and M5 runs north and south only, so the only way west lies through the corridor (y = 33.87 to 48.75 um), where the
fresh global route overflowed at x = 42.2 to 42.8 um (capacity 18, usage 19). The router cannot follow such a guide.
The other two lie at a macro's data pin and at an input port's pin edge, where round 1's route also spent its last
passes before it cleared.

**Changes** (commit ``f93b348``). After the incremental global route, whose guides are then in the database, a net
with a guide on M1 to M4 more than 1.2 um inside a macro has its driver, if a buffer, moved into the corridor at its
own x, 1 um inside the nearer edge, legalized, and routed again; this runs at most twice, and the stage stops
before detailed routing if such a net is left. The check was seen to find ``net6510`` on round 3's database and
no net on the ``base`` variant's routed database. After detailed routing, violations that are left have every
signal net named in them lose its wire, keeping its guides, and the router runs again, at most twice; the parser
was seen to read round 3's report (``ep_base0[24]``, ``net2647``, ``net6510``, ``egress_data\[41\]``) and to fail on
a report naming a net that the database does not have. A session up to detailed routing with these changes read:

.. code-block:: text

   [INFO FLW-0978] eco: global route pass 1: 1 nets over a macro on M1 to M4 net6510
   [INFO FLW-0976] eco at global route, pass 1: wire6513, driving net6510 over a macro, moved from (70.79, 19.57) into the corridor at y = 34.87 um
   [INFO FLW-0968] eco: 1 new or changed cells legalized
   [INFO FLW-0978] eco: global route pass 2: 0 nets over a macro on M1 to M4
   [INFO FLW-0960] eco before detailed routing: setup 29.8 ps, hold 9.8 ps (typical corner 11.3 ps, slow corner 12.2 ps), slew violations 49, capacitance violations 0

**Route.** ``make slice-eco NUM_CORES=6`` (commit ``f93b348``) ran the same repairs as round 3 up to the global
route: 30 ports buffered, 101 buffers on 150 nets from ``repair_design`` on the extracted wires, 77 wire buffers on
39 nets, then at the global route 125 buffers on 69 nets and 957 hold buffers, with 262 and 1,087 cells legalized.
One net was over a macro and was moved off it in the first pass, as in the session above. The router ended with
no violation after its 44th iteration (1 hour 21 minutes, 7.1 hours of processor time, 20.2 GB at its peak), so the
second routing of the violations' nets (``FLW-0980``) was not needed. Its report at the 40th iteration still named
``ep_base0[24]`` against ``net2647`` on M2 at the pin edge and ``egress_data[41]`` at its macro pin:

.. code-block:: text

   iteration  0      1     2     3   4   5  6  7  8  9 to 20  21 to 27  28 to 40        41  42  43
   violations 11384  1854  1541  86  50  49 49 7  7  3        2         1 (2 at 35)       2   1   0

The flow's own final report on the ``eco`` variant (``reports/eco_summary.txt``): setup +6.8 ps and hold +10.7 ps
at the slow corner, setup +134.5 ps and hold +6.0 ps at the fast corner.

.. image:: images/lda_slice_eco.png
   :width: 600

**Sign-off.** ``signoff run signoff/lda_slice.toml -j 3 --record`` on the ``eco`` variant first failed only on the
four pending rows of ``slack``, ``electrical``, ``clocks`` and ``ir``, each with "nothing fails under the pending
row". With those rows removed, the same command (19 minutes) gave:

.. code-block:: text

   SIGNOFF PASS lda_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - check
     - round 4 (``eco`` variant of the grid with channel-edge straps)
     - before (``base`` variant of the earlier grid, ``slice_routed``)
   * - slack
     - setup +40.0 ps (SS, ``u_engine/u_pair_r0/keep`` to a queue entry's clock gate enable), hold +6.0 ps (FF,
       ``u_pipe_ig_r1/w_data[22]`` to ``d_time[5]/SI``), +10.1 ps (TT), +13.1 ps (SS); the same in ``bist`` and
       ``shift``
     - setup -59 ps, hold -22 ps
   * - electrical
     - 0 pins over; worst slew 0.3095 ns (SS) against 0.32 ns; every port buffered
     - 871 pins, 30 ports without a buffer
   * - clocks
     - worst register clock slew 57.2 ps (TT) against 60 ps; port skew 23.3 ps (SS) against 44.5 ps
     - 19 pins over 60 ps
   * - ir
     - 0.706% on VDD (4.94 mV at ``clkbuf_4_6_0_clk_regs``), 0.521% on VSS (3.64 mV), against 0.75%
     - 0.86% and 0.90%
   * - drc, lvs, routing
     - pass; the deck ran on 36 of 117 windows, 13,939 markers in the 13 classes that stock blocks show
     - pass

Every figure that rests on the macro's typical-only timing view or on its Liberty power (73.6 of the slice's 83.8
mW) is an estimate. The placed cells number 27,445 (21.0% SLVT), and the core is 60% full. ``make
check-targets-slice`` and ``make scan-shift-slice`` pass on the ``eco`` variant (20 chains of 201 to 217 flops).

Left open
---------

- The clock slew keeps 2.8 ps of margin (57.2 ps against 60 ps at TT), VDD drop 0.044 points (0.706% against 0.75%)
  and hold 6.0 ps at FF, of which flat timing across both levels has been seen to take 4 to 6 ps inside a block.
- The detailed router peaked at 20.2 GB, against 16.3 GB in round 3 and 12.6 GB in round 2.
- ``signoff/lda_slice.toml`` has no ``[frozen]`` table, since every wire of the slice is routed again, and ``drc``
  ran on 36 of the die's 117 windows.
- The port buffers stand at the pin edge beside the input buffers, where the router spent its last iterations.
