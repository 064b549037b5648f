Slice clock tree and first global route
=======================================

``make slice-final NUM_CORES=6`` took ``lda_slice`` from the fenced floorplan through the clock tree and stopped in
global routing. It was the first run with the flow SDC ``constraints/lda_slice/flow.sdc``, which leaves ``bist_en``,
``scan_en`` and ``test_mode`` free so that repair sees all three modes at the core period, and with the slow and fast
corners loaded together (``CORNERS = slow fast``, hold margin 10 ps).

Clock tree
----------

The macros' ``wclk`` and ``rclk`` pins leave ``clk`` before the tree is built (``flow/lda_slice/cts_before.tcl``) and
join a leaf net of the register tree afterwards (``flow/lda_slice/cts_after.tcl``). The placement fences are removed
at the same point, so that clock and repair buffers are legalized next to their loads. Timing is repaired only after
the SDC is read again with ``::clock_tree_built`` set, so the port budgets count from the registers' mean arrival.

.. code-block:: text

   [INFO RSZ-0046] Found 2644 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3252 hold buffers.
   worst slack max 82.98
   worst slack min 9.70

In this run each macro clock pin took the leaf of its nearest register. Estimated from placement, that left the
ingress macros 44 to 64 ps after the registers' mean at the fast corner. From the next run on, the pin takes the leaf
within 30 um whose registers arrive closest to the mean.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              194567         84649           43.51%             1 /  0 /  1
   M3              270222        122982           45.51%             0 /  0 /  0
   M4              211779         63315           29.90%             1 /  0 / 22
   M5              199030         21044           10.57%             0 /  1 /  3
   Total           875598        291990           33.35%             2 /  1 / 26
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed edge lies in the corridor, in three columns of global routing cells: x = 43.32 um (3), 59.28 um (7)
and 64.98 um (4), and three more beside the first two. Each column holds a pair of the M5 supply straps (x = 43.63,
59.83 and 65.23 um). Where a strap crosses a rail of its net, the grid drops a stack of vias from M2 to M5, and the
stack's pad takes an M4 track. A pair of straps has such a stack in every row. Along the rest of the corridor no edge
overflowed, though the corridor runs close to its capacity over its whole length: about 400 nets cross it at the
back-to-back macros and at the mouth.

The three columns are where the row 1 channels meet the corridor (x = 43.14 and 61.18 um) and the mouth over the last
macro column, where every net between the macro block and the eastern logic passes. Every net of a channel turns from
vertical to horizontal at the channel's edges, so the corridor's horizontal tracks are scarcest there.

Attempts that failed
--------------------

Two changes to the pairing fences were tried on placement alone, with the trial global route of
``flow/lda_slice/report.tcl`` (layer adjustment 0.3, stricter than the flow's 0.25), which gave a total overflow of 96
on this run's placement.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - split between the pairing fences moved from the west edge to the middle of the back-to-back macros, to keep
       the row 1 pairing's read data off the corridor there
     - ``GPL-0301`` (utilization 108.9%): global placement counts the mouth's soft blockage (126.6 um2) as fixed
       area inside the row 1 pairing fence, which then holds 196 um2 of cells in 307 um2
   * - row 1 pairing fenced between its own channels and 2.5 um into their ends, soft blockage replaced by moving
       logic out of the mouth before detailed placement
     - 1,748 overflowed edges, 1,399 on M4: 269 cells were moved out of the mouth and crowded its east side

Fix
---

``flow/lda_slice/pdn_corridor.tcl`` (``POST_PDN_TCL``) thins the rail via stacks in the corridor within 1.5 um of each
channel edge and in the mouth, where only every fourth rail of each net keeps its stack (608 vias and pads removed).
The straps over the last macro column reach the grid only through the mouth, so none of them loses all its stacks. The
script finds the corridor, the channel edges and the mouth from the macros.

Global routing of this run's clock tree database with the thinned grid, at the flow's adjustment of 0.25:

.. list-table::
   :header-rows: 1

   * - Figure
     - Grid as built
     - Stacks thinned at the channel edges and the mouth
   * - overflow (M2, M3, M4, M5)
     - 1, 0, 22, 3 (flow, after 30 extra iterations)
     - 0, 0, 0, 0 (28 s)
   * - supply connectivity (``check_power_grid``)
     - every shape connected
     - every shape connected

Left unchecked here: the drop on the thinned rails, which the sign-off ``ir`` item measures on the routed slice.
