Slice detailed route stopped at two macro columns
=================================================

``make slice-final NUM_CORES=6`` with the rail vias thinned in the corridor (``slice_first_route``) and each macro
clock pin on the leaf whose registers arrive closest to the mean.

Clock tree and global route
---------------------------

.. code-block:: text

   [INFO FLW-0955] clock tree: registers' mean arrival 276.2 ps at the slow corner
   [INFO RSZ-0046] Found 2702 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3743 hold buffers.
   worst slack max 82.98
   worst slack min 9.74

Global routing found no overflow at the first pass, and none after its own repairs (68 buffers for slew and
capacitance, 331 more hold buffers). On the same placement the trial route at the stricter adjustment of 0.3 went from
a total overflow of 96 to 32, all of the rest at x = 41.6 to 42.8 um.

Of the hold buffers that the tree step inserted in the previous run, 2,073 of 2,202 drive a scan input: the flow SDC
leaves ``scan_en`` free, so every link of a chain is held to the fast corner's hold time plus the 8 ps uncertainty and
the 10 ps margin.

Detailed route
--------------

.. code-block:: text

   Failed to find a path between pin u_pipe_eg_r0/u_bank_p1/u_sram/u_macro/rdata_out[0] and source aps:
   ( 307 31 3 ) (Idx) / ( 23940 348 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net egress_data\[64\] in worker of routeBox ( 23940 0 ) ( 27930 3990 ).
   ...
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_64_clk_regs in worker of routeBox ( 39900 79800 ) ( 43890 82620 ).

All 20 failing workers lie in two columns, x = 23.94 to 27.93 um and 39.90 to 43.89 um, over the whole height: the pin
edges of the second and third macro columns (26.41 and 43.14 um). At the first and fourth columns' pin edges (8.36 and
61.18 um) the router found paths, though with many markers there too, as the next run showed. Every macro pin is a 24
nm square on M4, off the M4 tracks (DRT-0418). The two failing columns are exactly those where an M5 track crosses the
pins (at 26.412 and 43.116 um). In the other two the pins stand between two M5 tracks. The macros' x positions had
been snapped to the placement site (54 nm) alone.

Fix
---

``flow/lda_slice/floorplan.tcl`` moves the second, third and fourth macro columns east, by less than one M5 pitch (48
nm), until their pins stand midway between two M5 tracks. The first column stays flush with the core's west edge,
where its pins already stand between two tracks. The columns now start at 0, 26.424, 34.840 and 61.272 um, the
channels measure 18.02 and 18.07 um, and the macros stay flush with the north and south core edges.

A first version moved every column, the first one too (to 0.040 um). That run was stopped after its clock tree,
because the floorplan check (``scripts/check_floorplan.py``) failed two items on its placement:

.. code-block:: text

   FAIL macro_west: block from the west core edge to 69.63 um (4 macros and 2 channels of 18.0 um), 53.49 um east of it
   FAIL corridor_cells: 5 cells in the corridor other than the pairing, repeaters and registers (u_queue/_10726_ ...)

The five cells were queue gates that ``flow/lda_slice/fences.tcl`` had moved out of the mouth to the macro block's
east edge (69.632 um), which lies off the 54 nm site grid, so legalization put them one site west, at 69.606 um. The
script now moves such cells to the first site east of the macro block. The same run's trial route, at the stricter
adjustment of 0.3, gave a total overflow of 6.
