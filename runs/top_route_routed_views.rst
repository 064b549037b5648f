Top to GDS on the routed slice views
====================================

``lda_top`` rebuilt from synthesis to GDS on the views of the routed slice (``make slice-abstract``: LEF, and Liberty
written one corner a session from an SDC without ``set_driving_cell``), with the slice's GDS merged. Two builds are
recorded: a trial, which ran the flow's stages directly on the first versions of the changes below and went through a
partial sign-off, and the build that the table at the end and the whole sign-off run describe. The macro has only a
typical timing view and the slices enter through their Liberty views, so every timing figure here is an estimate.

.. image:: images/lda_top_final.png

Slice placement and M4 tracks
-----------------------------

The slice's own floorplan lays its M4 tracks through its macros' pin centres, 30 nm off the platform's, and the
routed slice's M4 pins stand on those tracks. ``place_macro`` without ``-exact`` moved each slice 126 nm south to bring
its M4 pins onto the platform's tracks, which took its M2 pins off the top's M2 tracks by half a pitch. No shift puts
both on the platform's tracks (the M2 and M4 pitches, 36 and 48 nm, leave a 12 nm lattice, and the offset is 18 nm).
``flow/lda_top/floorplan.tcl`` now places the slices exactly on 2.16 um, puts the DMA buffer's M4 pins on the same grid
(30 nm higher), lays the top's M4 tracks again through the slice's ``clk`` pin and checks every block pin on M4:

.. code-block:: text

   placed u_dma_buffer.u_sram.u_macro R0 at 186.980 10.830 to 195.340 44.430
   placed u_slice0 R0 at 2.160 88.560 to 125.280 171.180
   [INFO FLW-0923] floorplan: 1014 block pins on the M4 tracks, 0 off them

The top's own pins are on M5, M6 and M7, so the new M4 tracks move none of them.

Power grid
----------

The whole sign-off run of the previous top found 193 deck markers in the via stacks from M5 to M8 over the slices and
the DMA buffer: M6 pads as tall as the 1.6 um M8 strap (``M6.W.2``, at most 0.64 um) and V7 cuts at a strap's edge
short of their M7 enclosure (``V7.M7.EN.1``). The M8 straps of the two macro grids are now 0.576 um wide, with four
rows of cuts in the middle of each stack (``flow/lda_top/pdn.tcl``). On the floorplan the stacks' M6 pads measure
0.288 um and their M5 to M6 vias 0.576 um.

With the bumps of ``flow/lda_top/bumps.toml`` as the drop check's sources (``include`` in ``signoff/lda_top.toml``),
the trial's drop was 29.7% on VDD at the DMA buffer and 6.2% on VSS at ``u_slice2``. The core grid had M9 straps and
the rows' stacks only, so between two M9 straps of a net, and from a bump's strap to its neighbours, the current ran
in the M2 rails. ``flow/lda_top/pdn_mesh.tcl`` (after pdngen, which stops with ``PDN-0179`` on M8 in the core grid)
draws 1.6 um M8 straps over the rows at the macro grids' pitch, 1 um short of every block, each joined to every M9
strap of its net that it crosses with the macro grids' M8 to M9 via:

.. code-block:: text

   [INFO FLW-0931] power grid: 54 M8 straps over the rows, joined to M9 by 760 vias

Scan ports
----------

The flow buffers ports before global placement, when the scan ports are still unread or tied, so seven of the top's
scan ports met logic with no buffer, and ``scan_in[7]`` missed hold in shift by 20 ps. The slices drive their
``scan_out`` pins straight from a register, and the slew at the top's first buffer, 20 to 35 um away, reached
0.45 ns. ``flow/lda_top/scan_stitch.tcl`` now gives each unbuffered scan port a ``BUFx4f`` at the port, and each
slice ``scan_out`` pin a ``BUFx4f`` beside it in the spine:

.. code-block:: text

   [INFO FLW-0946] scan stitch: 80 slice scan outputs buffered at the pin

Clock trees
-----------

The routed slice's view includes its tree's latency in its arcs (``max_clock_tree_path`` 243.5 ps at the slow corner),
so each slice's clock pin must arrive that much before the top's registers. Hung on the register tree as before, the
slices' pins arrived at 172 to 307 ps against targets of 135 to 145 ps, and hold repair stopped at its buffer limit
(``RSZ-0060`` after 6,527 buffers, 3,516 endpoints at the slices' inputs).

``flow/lda_top/cts_after.tcl`` now feeds each slice's clock pin from the clock port by a chain of the tree's
``BUFx24``, one every 140 um at most, along the channel south of the slices and up the spine. At the slow corner a
stage took 37 ps for 55 um and 72 ps for 127 um, and even so the feeds arrive late, so the register tree is delayed at
its root until the latest feed meets its target, and each earlier feed gets ``BUFx2`` at its start. After extraction
the trial's registers came out 93 ps earlier than the estimate at the tree stage, while the feeds held within 3 ps:

.. code-block:: text

   trial, extracted   corner  registers' mean  slices' registers against it
   clk                slow    479.9 ps         +29.3 to +55.4 ps
   clk                fast    306.0 ps         +65 to +100 ps (with the fast view's 181.5 ps)

which left 119 slice input pins short of hold at the fast corner at sign-off, by up to 20 ps. The feeds now aim 75 ps
before the estimate's target, and the register tree took nine buffers at its root in place of six:

.. code-block:: text

   [INFO FLW-0970] clock tree: register tree delayed by 9 buffers at its root, latest feed +0.0 ps
   [INFO FLW-0963] clock tree: u_slice3 fed with 1 added buffers, clock pin at 308.4 ps for 296.2 ps (latency 243.5 ps)
   [INFO FLW-0963] clock tree: u_slice0 fed with 6 added buffers, clock pin at 276.4 ps for 274.2 ps (latency 243.5 ps)

The feeds' long M5 wires are what sets the tree's insertion delay, about 480 ps at the slow corner after extraction in
the trial. Feeds on M7, whose resistance is lower, were not tried.

Shift mode
----------

``scan_out[1]`` was untimed in every mode. Chain 1 ends behind the payload clock gate of pipe 0's ingress port, whose
enable is the ``ig0_valid`` input. The shift mode held every digest input at 0, and with its enable held low the
timer takes the gate as shut although its test enable is high, so the gated registers had no clock. The shift mode
now holds the valid inputs at 1 (``constraints/lda_top/lda_top.tcl``); on the previous top's database
``report_checks -to scan_out[1]`` then times the path, clocked by ``clk``.

Trial
-----

The trial ran the flow's tree, route, final and GDS steps directly on the top's placed database, with feeds aimed at
the estimate's target. Global routing ended with no overflow and detailed routing with no violation after four
passes (5,334, 567, 238, 0). Its final report, on extracted parasitics: setup +16.5 ps at the slow corner, hold
-20.0 ps at the fast corner. ``signoff run signoff/lda_top.toml --only
slack,clocks,electrical,constrained,power,ir,drc,levels -j 4 --out build/signoff/top-trial``:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 24 pins over; worst place5956/A 0.4506 ns (at most 0.32)
                      port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[7], scan_out[0], ...
   OPEN  slack        hold/func/FF: -0.020011 ns, g_pipe[3].u_station.u_eg.out_time[27]$_DFF_P_/QN to
                      u_slice3/eg_time[27]; 119 of 12907 endpoints miss
                      hold/shift/SS: -0.020362 ns, scan_in[7] to u_divider.count[0][81]$_DFF_P_/SI
   PASS  power
   OPEN  ir           drop/VDD: 29.666 % (at most 2.25), 208 mV at u_dma_buffer.u_sram.u_macro (191.16, 27.774)
                      drop/VSS: 6.1696 % (at most 2.25), 43.2 mV at u_slice2 (99.835, 216.246)
   PASS  clocks
   FAIL  constrained  output_delay/*: the rows in signoff/pending; endpoints: none unconstrained

Whole build
-----------

``make top-final NUM_CORES=6`` from synthesis, on commit ``1add1db``'s flow, with the final stage run again on commit
``32343fb`` (the flow's own GDS merge given no ``ADDITIONAL_GDS``; ``flow/lda_top/backend.mk`` back to the content that
the tree and route stages were stamped with, so that only the final stage ran again). Global routing ended with no
overflow; its repair left setup at -18.8 ps on two endpoints (``u_slice3/rst_n``) and added 1,142 hold buffers.
Detailed routing took 51 minutes at a peak of 23.2 GB and ended with no violation after five passes (8,234, 689, 309,
2, 0).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1271637        145373           11.43%             0 /  0 /  0
   M3             1652777        273349           16.54%             0 /  0 /  0
   M4             1257281         83186            6.62%             0 /  0 /  0
   M5             1228083         59656            4.86%             0 /  0 /  0
   Total          8238672        580943            7.05%             0 /  0 /  0

   func mode, extracted parasitics of 6_final.spef at each corner
   slow  worst setup slack    19.4 ps, total negative       0.0 ps, worst hold slack    -3.8 ps
   fast  worst setup slack   165.4 ps, total negative       0.0 ps, worst hold slack    -2.6 ps
   standard cells without taps and fill 35150, SLVT 2016 (5.7%)

   clock  corner registers      min     mean      max     skew  port_regs   port_dev
   clk    slow       5901    536.0    551.4    585.2     49.2        576       32.3
   clk    fast       5901    334.8    350.4    379.3     44.5        576       28.1
   aclk   slow        116    576.1    578.2    581.5      5.4        115        3.3
   aclk   fast        116    332.7    334.5    337.5      4.8        115        2.9

   pin                                corner   arrival   latency registers    offset
   u_slice0/clk                       slow      270.2     243.5     513.7     -37.7
   u_slice3/clk                       slow      241.3     243.5     484.8     -66.6

   merge_slice: lda_slice merged from build/lda_slice/results/asap7/lda_slice/base/6_final.gds: 377004 instances,
   12 via cells renamed, 149 library cells taken from the top, 13 copied

The slices' registers now stand 38 to 67 ps before the top's at the slow corner. At the fast corner the report gives no
latency for the slice's fast view; with its ``max_clock_tree_path`` of 181.5 ps they stand 5 to 37 ps after the top's.

Whole sign-off run
------------------

``signoff run signoff/lda_top.toml -j 6 --record`` on this database, in ``func``, ``bist`` and ``shift``, took about
29 minutes. Of 34 checks, 21 passed, among them equivalence, the RTL match, structure, crossings, the bench on the
synthesized and final netlists, coverage, mutants, clocks, sdc, exceptions, grid and placement; 5 are open under
``signoff/pending``, 3 failed, and 5 had nothing to judge (frozen, antenna, rebuilt, faults, record):

.. code-block:: text

   OPEN  slack        hold/func/SS: -0.006998 ns, ig1_time[29] to g_pipe[1].u_ig_input.out_time[29]$_DFF_P_/D
                      hold/func/FF: -0.004123 ns, 6 of 12907 endpoints
                      hold/shift/SS: -0.006897 ns, scan_in[7] to u_divider.count[0][81]$_DFF_P_/SI
                      setup: met in every mode and corner, +19.4 ps at SS
   OPEN  electrical   slew/func/SS: 81 pins over; worst slicescan_u_slice2_scan_out_2_/A 0.3972 ns (at most 0.32)
                      slew/func/TT: 62 pins over; worst _32812_/A 0.3778 ns (at most 0.32)
   OPEN  ir           drop/VDD: 6.583 % (at most 2.25), 46.1 mV at u_slice0 (95.289, 129.214)
                      drop/VSS: 6.0921 % (at most 2.25), 42.6 mV at u_slice2 (99.835, 216.246)
   OPEN  constrained  output_delay/*: the rows in signoff/pending
   OPEN  levels       lda_slice: build/signoff/lda_slice/report.json says OPEN
   FAIL  routing      shorts: 1 shorts: VDD to VSS on M8 at 4.860 4.870 um
   FAIL  lvs          shorts: 1 shorts: VDD to VSS
   FAIL  drc          rule/M8.L.1: 436, rule/V8.S.1-2: 204, rule/V8.W.1: 876

The GDS now holds the slice as drawn in its own GDS (``gds/cells`` passed), and the M4 markers inside the slices, the
M6 pads and the V7 enclosures are gone. The short and the three M8 and V8 rules come from the M8 mesh over the rows:
each strap of one net crosses the other net's M9 straps, under which pdngen joins that net's rails by stacks with
pads on M8, and a diagnostic script that is not kept (``odb``, every VDD against every VSS shape on M8 and V7/V8)
found 6,868 overlaps. ``flow/lda_top/pdn_mesh.tcl`` now removes the other net's stacks under each strap, 25,380 shapes, and
the same check on the new floorplan finds none; that build was not finished in time to be judged.

The drop is now highest at the slices, each of which draws the 83.5 mW of its own run (the specification's estimate is
about 46 mW): they are fed through the macro grid's 0.576 um M8 straps and stacks of four rows of cuts. The drop with
the short removed has not been measured.

The slew misses at the slices' ``scan_out`` buffers come from the slice's unbuffered scan outputs (the slice's own
``electrical`` row); ``_32812_`` is one of the 124 loads of ``place6250``, a ``BUFx10`` from placement.

Own checks
----------

On this database: ``make check-targets-top`` passed every target (utilization 52.5% at the floorplan, outline
1.295:1, channels 3.78 um, SLVT 5.7%, 104 chains of at most 258 flops, 35,150 cells in ``6_final``); ``make
scan-shift-top`` shifted all 104 chains; ``make four-state-layout`` found no control output unknown; ``make
flat-sta`` failed nothing outside ``signoff/pending`` (``doc/signoff.rst``).

Build with the mesh fix
-----------------------

``make top-final NUM_CORES=6`` on commit ``b85ab65`` laid the floorplan again with the other net's stacks removed
(``[INFO FLW-0931] power grid: 54 M8 straps over the rows, joined to M9 by 760 vias; 25380 shapes of the other net's
rail stacks under them removed``), and the same diagnostic found no overlap of the two nets on M8 or its vias. The
tree stage then stopped: hold repair found 3,933 endpoints, against 3,668 on the build above, and reached the default
limit of 20% of the instances (``[ERROR RSZ-0060] Max buffer count reached`` after 6,555 buffers, -30.6 ps left at
``g_pipe[1].u_station.rec_data[16]``). The limit is now 30% (commit ``cf4cc79``). Built again with it, the tree stage
passed and global routing ended with no overflow; its repair left setup at -22.1 ps on four endpoints at
``u_slice3/rst_n`` and added 707 hold buffers, and the diagnostic found no overlap of the two nets in the global
route's database. Detailed routing, the final stage and sign-off of that build had not ended when this record was
written.

Not checked
-----------

- The top with the mesh fix through routing and sign-off: its short, its M8 and V8 markers and its drop.
- The fast-corner latency of the slice views in ``flow/lda_top/clock_report.tcl``, which reads the slow view only.
- Feeds on M7, and a slice grid with wider M8 over the slices.
