Top to GDS on the placed slice views
====================================

``make top-final`` took ``lda_top`` from synthesis to GDS with scan chains, clock trees, routing and fill while the
slice was still being routed, so the slices enter through the views written from the placed slice and the slice
cells stay empty in the GDS. Every figure here rests on those views and on the macro's typical-only model, so every
figure is an estimate. Two runs are recorded: the first reached GDS with the DMA buffer's ground cut off the mesh, and
the second, with that fixed, is the one that the table at the end and the sign-off check describe.

.. image:: images/lda_top_final.png

Scan
----

``flow/lda_top/scan_swap.tcl`` (after floorplan) swaps the top's 6,017 flops to ``SDFHx1`` and ties their scan
enables to ``scan_en``. ``flow/lda_top/scan_stitch.tcl`` (after global placement) traces each flop's clock back through
clock gates and buffers to ``clk`` or ``aclk``, shares the 24 chains out by domain, cuts each domain into vertical
strips of equal count, and runs each chain north through the western half of its strip and back south, so that both
ends stay on the south edge. The second stage of each synchronizer follows its first stage in the chain, so that no
chain ends on a first stage.

.. code-block:: text

   [INFO FLW-0944] scan stitch: chain 0, aclk, 116 flops, from u_axil_regs.aw_addr\[10\]$_SDFFE_PN0P_ to ...
   [INFO FLW-0944] scan stitch: chain 1, clk, 257 flops, from g_pipe\[0\].u_eg_input.out_time\[10\]$_DFF_P_ to ...
   [INFO FLW-0944] scan stitch: chain 8, clk, 258 flops, from u_rst_sync.stage\[0\]$_DFF_P_ to ...
   [INFO FLW-0944] scan stitch: chain 23, clk, 246 flops, from u_counters.ig_ok\[127\]$_SDFF_PN0_ to ...

One chain of 116 flops takes ``aclk`` and 23 chains of 246 to 258 flops take ``clk``. The stitch was seen to fail on
bad settings: with a limit of 200 flops it stops with ``[ERROR FLW-0941] scan stitch: 5901 flops of clk do not fit 23
chains of 200``, and with 20 chains with ``5901 flops of clk do not fit 19 chains of 300``.

The timing-driven placer stopped on the scan enable's 6,022 loads (``[CRITICAL RSZ-2008] buffering pin input563/Y:
wire step options empty``), with or without an input delay on ``scan_en``. The net is held ``dont_touch`` through
global placement (``flow/lda_top/place_before.tcl``) and buffered by ``repair_design`` afterwards. The flow's own mode
(``constraints/lda_top/flow.sdc``) leaves ``scan_en``, ``test_mode`` and the BIST enable free and times the scan ports
at the core clock with the shift mode's hold budget, so that hold repair covers every scan path.

Clock trees
-----------

The tree builder puts hardened blocks and SRAMs on a macro tree of their own. ``flow/lda_top/cts_before.tcl`` takes
the clock pins of the four slices and the DMA buffer off the clock net, and ``flow/lda_top/cts_after.tcl`` hangs each
macro, through a buffer of its own, on the tree net whose arrival puts the macro's registers at the registers' mean
arrival: the DMA buffer at the mean, and each slice earlier by the latency that its view includes in its arcs. The
placed view is written with ideal clocks (its clock-to-output arcs of about 109 ps are shorter than its
``max_clock_tree_path`` of 237 ps), so its registers count as clocked at the pin. The earlier of ``clk`` and ``aclk``
then gets a chain of buffers at its root until their mean arrivals, averaged over both corners, meet. Timing is
repaired on the built tree with the SDC sourced again. ``flow/lda_top/clock_report.tcl`` reports both trees.

The placed view loads the slice's clock pin with 1,566 fF, its whole unbuffered clock net. On that view the slices'
clock pins arrived at 686 to 732 ps against a register mean of 383 to 500 ps, and hold repair stopped at its buffer
limit:

.. code-block:: text

   [INFO FLW-0963] clock tree: u_slice3 hung below wire7222/Y, clock pin at 722.1 ps for a target of 383.7 ps
   [INFO RSZ-0032] Inserted 6524 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

For these runs the views were copied to ``build/lda_top/placed_views`` with the clock pin's capacitance set to 10 fF,
about a root buffer's input, and the flow was run with ``SLICE_VIEWS=build/lda_top/placed_views``. Sign-off reads the
slice's own views. In the first run each macro's buffer stood at the macro and its long input wire loaded the tree
net, which pulled that net's registers late (skew 86.6 ps at the slow corner after repair, 49.8 ps between the port
registers and the mean). The buffer now stands at the tree net's driver and drives the long wire itself:

.. code-block:: text

   clock  corner registers      min     mean      max     skew  port_regs   port_dev
   clk    slow       5901    362.6    376.4    409.1     46.5        576       31.6
   clk    fast       5901    228.0    242.2    270.5     42.5        576       27.3
   aclk   slow        116    388.2    389.7    391.4      3.2        115        1.7
   aclk   fast        116    230.3    231.5    232.9      2.6        115        1.5

   aclk mean minus clk mean, slow: +13.3 ps
   aclk mean minus clk mean, fast: -10.7 ps

The DMA buffer's clock pins arrive 9 ps after the mean at the slow corner and 58 ps after it at the fast corner, since
the long wire behind their buffer does not speed up with the cells.

Power grid
----------

The first run reached detailed routing with no violation, and then the final report stopped:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_dma_buffer.u_sram.u_macro/VSS at location (193.614um, 27.360um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The DMA buffer's M8 straps end at its edges (189.67 to 197.35 um), and only the VDD strap of M9 crossed them: the VSS
straps stood at 187.66 to 189.26 um and 198.46 to 200.06 um. The M9 straps of the two nets alternate every 5.4 um, so
``flow/lda_top/floorplan.tcl`` now starts the 8.36 um macro 1.48 um west of one strap's center, which puts one strap
of each net across it (186.98 to 195.34 um; VSS at 187.66 um, VDD at 193.06 um).

Results
-------

Each stage is a make target with a content stamp (``flow/lda_top/top.mk``): ``top-cts``, ``top-route`` and
``top-final``. The second run was ``make top-final NUM_CORES=6 TOP_ONLY=1 SLICE_VIEWS=build/lda_top/placed_views``,
about 60 minutes from synthesis to GDS, 36 of them in detailed routing at a peak of 22.3 GB.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1271587        141960           11.16%             0 /  0 /  0
   M3             1652690        268079           16.22%             0 /  0 /  0
   M4             1257821         82827            6.58%             0 /  0 /  0
   M5             1228069         63879            5.20%             0 /  0 /  0
   Total          8229014        578339            7.03%             0 /  0 /  0

   [INFO DRT-0199]   Number of violations = 7914.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.        (fourth pass)

   func mode, extracted parasitics of 6_final.spef at each corner
   slow  worst setup slack    18.8 ps, total negative       0.0 ps, worst hold slack     2.5 ps
   fast  worst setup slack   148.4 ps, total negative       0.0 ps, worst hold slack    -4.0 ps
   g_pipe[0].u_ig_input.out_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  243.26  239.21   -4.05 (VIOLATED)
   g_pipe[1].u_station.rec_data[62]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  254.50  253.48   -1.02 (VIOLATED)

   clock  corner registers      min     mean      max     skew  port_regs   port_dev
   clk    slow       5901    310.5    325.8    351.5     41.0        576       18.9
   clk    fast       5901    198.8    212.0    237.1     38.3        576       17.1
   aclk   slow        116    329.3    331.3    334.1      4.8        115        2.8
   aclk   fast        116    195.9    197.4    200.3      4.4        115        2.8
   aclk mean minus clk mean, slow: +5.5 ps
   aclk mean minus clk mean, fast: -14.5 ps

The worst setup paths end in the epoch timer's sequence counter, the arbiter's output register and the stream's
output register. The tree stage added 5,138 hold buffers and global routing 703 more, most of them on scan inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - first run
     - second run
   * - DMA buffer's VSS
     - off the mesh (``PSM-0069``)
     - connected
   * - clock skew, slow, after the tree
     - 86.6 ps
     - 46.5 ps
   * - port registers from the mean, slow, after the tree
     - 49.8 ps
     - 31.6 ps
   * - setup WNS, slow, extracted
     - +27.0 ps
     - +18.8 ps
   * - hold WNS, fast, extracted
     - +0.5 ps
     - -4.0 ps (2 endpoints)
   * - overflow at global route
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells without taps and fill, SLVT
     - 32,557, 6.1%
     - 33,400, 6.0%
   * - design area
     - 45,986 um2 (54%)
     - 46,045 um2 (54%)

Sign-off check
--------------

``signoff run signoff/lda_top.toml --only timing,layout -j 4 --out build/signoff/top-flow`` on the second run's
``6_final.odb`` reads the slice's own placed views, whose clock pin carries 1,566 fF and whose ``scan_en`` carries
5,155 fF, so every item at the slice boundary reflects those views:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 233 s
   PASS  placement    4 of 4 items passed, 256 s
   FAIL  electrical   0 of 19 items passed, 296 s
           fail slew/func/SS: 17 pins over; worst wire12372/Y 5.034 ns (at most 0.32), wire12371/Y 4.896 ns (at most 0.32)
           fail capacitance/func/SS: 4 pins over; worst clkmacro_u_slice2/Y 1587 fF (at most 1475), ...
   FAIL  slack        39 of 54 items passed, 296 s
           fail setup/func/SS: -5.2047 ns (at least 0), u_slice3/bist_fail[5] to g_pipe[3].u_station.bist_fail[5]$_DFF_P_/D; ...
           fail hold/func/FF: -6.1818 ns (at least 0), g_pipe[3].u_station.u_ig.out_flow[0]$_DFF_P_/QN to u_slice3/ig_flow[0]; ...
   PASS  macros       11 of 11 items passed, 443 s
   PASS  routing      6 of 6 items passed, 492 s
   FAIL  ir           0 of 2 items passed, 564 s
           fail drop/VDD: 27.004 % (at most 2.25), 189 mV at clkmacro_u_slice3 (153.306, 125.55)
           fail drop/VSS: 13.648 % (at most 2.25), 95.5 mV at clkmacro_u_slice0 (164.322, 95.04)
   PASS  clocks       24 of 24 items passed, 686 s
   FAIL  constrained  20 of 26 items passed, 686 s
           fail output_delay/func: 104 outputs have no set_output_delay: scan_out[0], ...
           fail endpoints/func: 1 endpoints are unconstrained: scan_out[1]
   PASS  sdc          33 of 33 items passed, 686 s

The worst setup and hold misses, the capacitance misses and the worst drop all sit on the slices' clock and
``scan_en`` drivers, which the placed views load with their unbuffered nets. The drop check fed the mesh at its M9
pins, not at the bumps of ``flow/lda_top/bumps.toml``. The ``output_delay`` items are those listed in
``signoff/pending``. The unconstrained ``scan_out[1]`` in every mode is new and was not traced further: chain 1 ends
on ``g_pipe[0].u_ig_input.out_time[9]``, a register behind the ingress port's payload clock gate.

Not checked
-----------

- The routed slice views and the slice's GDS: the slice was still in detailed routing, so its cells are empty in this
  GDS (``GDS_ALLOW_EMPTY`` takes ``lda_slice`` while ``build/lda_slice/results/asap7/lda_slice/base/6_final.gds`` is
  missing) and the slices' clock pins were hung for a view without latency.
- Two hold misses at the fast corner after extraction (-4.05 and -1.02 ps). No ECO stage was run.
- Slew after routing: the four drivers of the slices' ``scan_en`` see the placed view's 5,155 fF pin (5.0 ns), and
  13 outputs of ``u_stream_out``'s ``m_axis_tdata`` register reach 354 to 422 ps against 320 ps.
- The DMA buffer is clocked 50 ps after the registers' mean at the fast corner.
- Detailed routing took 22.3 GB, over the 18 GB planned for it.

Whole sign-off run
------------------

``signoff run signoff/lda_top.toml -j 4 --record`` on this run's database, in ``func``, ``bist`` and ``shift``, took
35 minutes. Sign-off reads the slice's own placed views, not the copies with the 10 fF clock pin. Of 28 checks, 23
passed (among them equivalence, structure, crossings, LVS, routing, the bench on the synthesized and final netlists,
coverage and mutants), and five failed:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 17 pins over; worst wire12372/Y 5.034 ns (at most 0.32)
                      capacitance/func/SS: 4 pins over; worst clkmacro_u_slice2/Y 1587 fF (at most 1475)
   FAIL  slack        setup/func/FF: -5.662 ns, u_slice3/bist_fail[5] to g_pipe[3].u_station.bist_fail[5]$_DFF_P_/D
                      hold/func/FF: -6.1818 ns, g_pipe[3].u_station.u_ig.out_flow[0]$_DFF_P_/QN to u_slice3/ig_flow[0]
   FAIL  ir           drop/VDD: 27.004 % (at most 2.25), 189 mV at clkmacro_u_slice3 (153.306, 125.55)
   FAIL  drc          rule/M6.W.2: 162 of 'Max. vertical width of M6 : 640nm' at (187.47, 40.50) ...
                      rule/V7.M7.EN.1: 31 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   FAIL  constrained  output_delay/func: 104 outputs have no set_output_delay: scan_out[0] ...
                      endpoints/func: 1 endpoints are unconstrained: scan_out[1]

``wire12372`` drives ``u_slice0/scan_en`` alone, and the placed view gives that pin the slice's whole unbuffered
scan-enable net, 5,155 fF. The clock buffers of the slices drive the placed views' 1,566 fF clock pins. The slack
misses sit at the slices' pins, where the placed views' arcs come from unbuffered nets. All three go with the routed
slice's views, whose clock pin carries 15.3 fF (slow) and whose ``scan_en`` carries 1.3 fF.

The deck's markers are the pads of the power grid's via stacks from M5 to M8 over the slices and the DMA buffer: their
M6 pads are as tall as an M8 strap is wide, 1.54 um against a limit of 0.64 um. ``levels`` was not judged, because
the slice's ``[[macro]]`` names no GDS while the top's database rests on the placed views. The first run of this
database with the configuration before the structure allowances also failed ``structure`` on the register port's
constant response bit 0 and its unread address bits 1:0, which the interface specification defines, so they are
listed under ``[[allow]]``.
