Slice detailed route does not converge
======================================

``make slice-final NUM_CORES=6`` with the macro columns between M5 tracks (``slice_macro_pin_access``). The floorplan
check passed every item on this run's placement. Detailed routing found a path to every macro pin this time, but its
violations stayed near 11,000 for five iterations, and the run was stopped in its sixth, after about an hour of
routing.

Placement, clock tree and global route
--------------------------------------

.. code-block:: text

   cells 21980 (taps aside), macros 8, scan flops 4241
   worst setup slack 150.8 ps
   utilization 54.2% (cells, taps and macros over the core of 10106 um^2)
   PASS floorplan check: 0 items failed

   [INFO FLW-0916] power grid: 528 rail vias and pads removed in the corridor at channel edges 8.36, 43.20, 26.42, 61.27 and in the mouth
   [INFO FLW-0955] clock tree: registers' mean arrival 276.6 ps at the slow corner
   [INFO RSZ-0046] Found 2700 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3448 hold buffers.
   worst slack max 82.46
   worst slack min 9.93

Global routing ended without overflow, but only after all 30 of its extra iterations: the overflowed cells went from
1,495 after five to 6 after thirty, all in the corridor at x = 42.2, 59.3 to 61.0 and 65.0 um. Its own repairs then
added 92 buffers for slew and capacitance and 546 hold buffers. The trial route after placement, at the stricter
adjustment of 0.3, gave a total overflow of 45 (36 on M4), now spread along the whole mouth, about two for each column
of global routing cells from x = 59.3 to 68.4 um.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 20,906
     - 12,479
     - 11,988
     - 10,718
     - 10,652

Each iteration took 8 to 10 minutes on six threads at 10.6 GB. The report after the fifth iteration
(``5_route_drc.rpt-5.rpt``) holds 10,598 markers:

.. code-block:: text

   Lef58EolKeepOut 4243, Metal Spacing 2408, Rect Only 1932, Lef58SpacingEndOfLine 672,
   Lef58CutSpacingTable 567, Cut Short 507, Short 209, Corner Spacing 44
   M4 5895, M5 3590, V4 1074, M2 38, M3 1

   x = 8.3 to 8.4 um    2625    first column's pin edge
   x = 26.4 to 26.5 um  2625    second column's pin edge
   x = 43.1 to 43.2 um  2637    third column's pin edge
   x = 61.2 to 61.3 um  2668    fourth column's pin edge
   elsewhere              43    (3 of them in the corridor)

Diagnosis
---------

Nearly every marker sits on a macro's pin edge, about 1,300 for each macro, between the access wires of neighbouring
pins (``egress_data[70]`` and ``egress_data[71]`` on M5, for one). The corridor itself routed. The macro's pins are 24
nm squares on M4 with a pitch of 144 nm, and with the macros flush with the core edges their centres stand 30 nm off
the platform's M4 tracks (``DRT-0418``) in both rows. The router therefore reached each pin by a via from M5, and the
M5 stubs of a whole pin column fall on one or two tracks, where they break the end-of-line and spacing rules against
each other. Moving the columns between M5 tracks (previous run) only removed the case in which no path was found at
all.

Fix
---

``flow/lda_slice/floorplan.tcl`` lays the M4 tracks again through the macro pins' centres (offset 42 nm instead of 12
nm, same 48 nm pitch), which serves both macro rows, since they stand 1,010 tracks apart, and checks every macro
against them. ``flow/lda_slice/pins.tcl`` takes the offset of its M4 pins from the same track grid. The slice's M4
port pins therefore move by 30 nm, so the top must place the slices on its own M4 tracks by their pins, as
``place_macro`` without ``-exact`` does.

The interim views of this run's global-routed database, written with ``ABSTRACT_STAGE=5_1_grt`` into
``build/lda_slice/abstract_grt``, are estimates for the top until a routed abstract exists.

Run with the new M4 tracks
--------------------------

The next ``make slice-final NUM_CORES=6`` placed and built the tree as before (setup +151.8 ps after placement,
3,533 hold buffers, +73.7 ps setup and +9.7 ps hold after the tree), but global routing stopped after its 30 extra
iterations:

.. code-block:: text

   M2              193322         94476           48.87%             1 /  0 /  3
   M3              270557        137394           50.78%             0 /  4 /  4
   M4              211792         57260           27.04%             1 /  0 /  4
   M5              198679         20188           10.16%             0 /  2 /  2
   Total           874350        309318           35.38%             2 /  6 / 13
   [ERROR GRT-0116] Global routing finished with congestion.

Six edges of one track lie in the corridor at x = 37.6 to 42.8 and 59.3 um, and four tracks of vertical overflow in
one cell at (61.0, 33.1) um, where the row 1 egress channel meets the corridor beside the fourth column's pins.
Whether the new tracks clear the pin markers is therefore not shown yet.

Left open
---------

No routed database, GDS or routed abstract exists, and sign-off was not run. Global routing of the corridor passes
or fails by a few tracks from one placement to the next (0 after 30 extra iterations in this run's predecessor,
13 here), so the corridor needs real relief before detailed routing can be judged:

- fewer nets across it: the two pairing units send 2 x 76 record bits east, and the digest buses with the hash
  indexes send about 130 bits west, so the record width and the place of the hash units set most of the demand;
- a taller corridor, which needs a larger slice outline at 1.5:1 and a new review of the top's floorplan;
- fewer cells in it: the scan links' hold buffers (about 2,000 of the 3,500) sit beside their flops, and the
  pairing's flops among them stand in the corridor.
