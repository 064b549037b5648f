Project checks
==============

The sign-off command judges each level on its own. Two scripts of the project cover what it does not measure: the
targets of the statement of work that have no check there, and timing across both levels with the slices' internals in
place. Both read the databases that the flow has built and change nothing. An item that fails is a failure of its make
target unless ``signoff/pending`` lists it under the key given below, with its figure and cause.

Targets
-------

``scripts/check_targets.py`` runs in ``openroad -python`` on one level's database and prints one line per target with
its figure, its limit and ``PASS``, ``FAIL`` or ``OPEN``. ``make check-targets-slice`` and ``make check-targets-top``
read each level's ``6_final.odb``, and ``TARGETS_STAGE=3_place`` (or ``SLICE_TARGETS_ODB`` and ``TOP_TARGETS_ODB``)
names another database. The floorplan and synthesized databases are taken from the same folder. The top's check also
reads the slice's database, because the chains through the slices are counted there.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Item
     - Limit
     - Figure
   * - ``utilization``
     - slice 54%, top 52%, each within 2 points
     - Area of the cells, macros and slices over the core area, on the floorplan database (``2_floorplan.odb``), which
       holds the synthesized netlist with its scan flops. Tap cells, fillers and decaps are not counted. This is the
       specification's definition, in which the slices count with their outlines. The line also gives the cells alone
       over the core less the macros and slices, and the figure on the judged database.
   * - ``aspect_ratio``
     - slice 1.5:1, top 1.3:1, within 1%
     - Width over height of the outline (die area). The slice's outline is one row taller than its core, so it reads
       1.490:1. The core's ratio is printed beside it.
   * - ``channels`` (top)
     - 12 um
     - Vertical gap between each pair of stacked slices, with the number of cells inside it. The spine between the
       columns is printed but not judged, since it is not a plain channel.
   * - ``slvt``
     - 35% of the cells
     - Cells with an ``_SL`` master over all cells of the level, macros, slices, taps, fillers and decaps aside.
   * - ``scan_chains``
     - 300 flops, slice 20 chains, top 24 own and 80 through the slices
     - Each chain is traced in the database from ``scan_in[i]`` through buffers, inverters, delay cells and lockup
       latches to the scan input of the next flop or slice, until it reaches ``scan_out[i]``. A chain that forks,
       stops, meets a flop twice or ends at another port fails, and so does any scan flop outside every chain or any
       flop without scan. A chain that enters a slice at ``scan_in[j]`` must leave it at ``scan_out[j]`` and counts
       that slice chain's flops.
   * - ``cells``
     - twice the estimate (22,000 slice, 15,000 top's own logic)
     - Cells in the synthesized database (``1_synth.odb``) against the ceiling, which the specification sets on the
       synthesized netlist. The count in the judged database, with repair and clock tree buffers, is printed with its
       ratio but not judged. The top counts its own cells only.

Open items use the keys ``slice_targets_ITEM`` and ``top_targets_ITEM``. A listed item that passes fails, so that the
list stays true.

Flat timing
-----------

``scripts/flat_sta.tcl`` times ``lda_top`` with its four slices in OpenSTA, one session for each mode and corner. It
reads the ASAP7 Liberty of the corner (``SS`` for slow, ``FF`` for fast, LVT, RVT and SLVT), the macro's only view,
which carries the SDC's 10% derate at both corners, the slice's netlist and the top's, and links ``lda_top``. It then
reads the top's SPEF and the slice's SPEF four times with ``-path u_slice0`` to ``u_slice3``, and sources
``constraints/lda_top/MODE.sdc`` with propagated clocks. ``scripts/flat_sta.py`` runs the six sessions, three at a
time, and writes ``summary.txt`` with one row per mode and corner and the worst paths in ``MODE_CORNER/timing.txt``.

``make flat-sta`` reads ``layout/final.v`` and ``parasitics/CORNER.spef`` of each level's sign-off run under
``build/signoff``. The variables ``FLAT_TOP_NETLIST``, ``FLAT_SLICE_NETLIST``, ``FLAT_TOP_SPEF`` and
``FLAT_SLICE_SPEF`` name others, such as the flow's ``6_final.v``, and a SPEF path may hold ``{corner}`` (slow, fast) or ``{process}`` (SS, FF), as sign-off names its files.
``make flat-sta-place`` writes the netlists of the placed levels with parasitics estimated from placement and times
them with ideal clocks, which serves only until the levels are routed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Fails when
   * - ``run``, ``log``
     - the session does not finish, or its log has any warning or error, such as an unread SPEF line or an SDC
       command that matches nothing
   * - ``link``
     - a cell other than a tap, filler or decap has no timing view, or a slice is not linked
   * - ``parasitics``
     - a driver with loads has no parasitics or only some of them, or the parasitics are estimated rather than
       extracted
   * - ``slice_modes``
     - the case analysis of the top's SDC does not reach the slices' ``scan_en``, ``test_mode`` and ``bist_en``
       loads with the value of the mode, which the slices' own SDC would set
   * - ``gates`` (shift)
     - a clock gate is not reached from ``test_mode``
   * - ``unconstrained``
     - a register or macro pin has no timing check (an input bounded by ``set_max_delay`` counts as timed)
   * - ``unconstrained_ports``
     - an output port has no output delay
   * - ``checks``
     - ``check_setup`` finds an unclocked register, a loop or a generated-clock problem
   * - ``setup``, ``hold``
     - the worst slack is negative

Every transfer across the slice boundary is timed with the wires on both sides, because OpenSTA joins the top's and
the slice's parasitic networks at the slice's pins. The port budgets of the top's SDC count from the mean clock
arrival at every register of the flat design, slices included, and the summary names the reference register of each
clock. That is the reference that the SDC's own procedure finds in a flat netlist, and the one that a chip-level run
over the flat design would use, whereas the top's sign-off counts the budgets from the top's own registers, with the
slices as views. The flat run keeps the flat reference, since that is where a chip-level run would count from. The
two references meet when the slices' registers stand level with the top's in the mean, which the top's clock tree
aims at (the specification, section Top clock tree): the slice's abstract stage writes its registers' mean latency
beside each view (``lda_slice_CORNER.clock``), and the top levels each slice's pin arrival plus that mean with its
own registers' mean. The flow therefore repairs the inputs against the top's own reference and keeps no margin for
the flat one. Levelled by the views' ``max_clock_tree_path`` (the slice's latest register) instead, as before, the
slices' registers stood 40 to 45 ps before the top's in flat timing, and the flat reference about 30 ps before the
top's own, which was the whole of the flat run's hold miss at the inputs. In ``shift`` the clock gates are open, since ``test_mode`` holds their SE pins high. OpenSTA passes no clock
through an ICG whose SE is held at 1 or whose ENA is held at 0, so in that mode the script disconnects ENA and SE of
every gate that ``test_mode`` reaches before it reads the SDC, and these pins are not counted as unconstrained. The
same edit made after the SDC left most gates without a clock edge. Open items use the keys
``flat_sta_MODE_CORNER_ITEM``, in which ``*`` may stand for any part.

Timing exceptions
-----------------

Every exception in the constraints is listed here with its reason. Each relaxes a path that sign-off's modes never
time with a changing value, so none of them widens what sign-off accepts.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Exception
     - File
     - Reason
   * - ``set_max_delay 889 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and ``aresetn``
     - ``constraints/lda_top/lda_top.tcl``
     - Both resets are asynchronous and reach only the first stage of their two-stage synchronizers, so the wire into
       that stage is bounded to one core period instead of carrying a port budget. Hold has no meaning for an
       asynchronous input. The synchronizers are checked by sign-off's ``crossings``.
   * - ``set_multicycle_path -setup 11`` and ``-hold 10`` from ``scan_en``
     - ``constraints/lda_slice/flow.sdc`` (flow only)
     - Sign-off holds ``scan_en`` constant in every mode (0 in ``func`` and ``bist``, 1 in ``shift``), so this setting
       changes only what the flow's repair aims for. ``scan_en`` changes only while the chains are clocked at the shift
       rate of 100 MHz (the specification, section Clocks), so a change launched at one clock edge is captured at
       the next, 10 ns later, and 11 core periods are 9.78 ns. The hold setting keeps the hold check at the launch
       edge, as for a single-cycle path. At one core period, setup repair at global route removed buffers from the
       slice's scan enable tree and left 26 pins at up to 385 ps of slew (run record Slice base route).

Power and drop
--------------

Sign-off's own ``power`` and ``ir`` checks measure both levels; the project adds no check of its own. The limits
set no ``[power]`` table: the macro model's own power at full rate, above 6 mW a macro, already exceeds the 3 mW a
macro that the requirements take for the drop, so nothing is added to it. At the top each slice counts with its own
sign-off run's power. The figures are in the integration notes, section Figures of the current build.

Fault runs
----------

Each check was seen to fail on a bad input, and the runs stay in the make fragment. ``make check-targets-faults``
tightens one limit at a time with ``--limit NAME=VALUE`` and doctors copies of the databases with
``scripts/fault_targets.py``, and it fails unless every run prints ``FAIL`` for its item. ``make flat-sta-faults``
doctors copies of the views that ``make flat-sta-place`` wrote and times ``func`` at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Bad input
     - Line printed
     - Item
   * - ``--limit utilization=60`` (slice), ``48`` (top)
     - ``54.4% at the floorplan ..., target 60.0% +- 2.0``
     - ``utilization``
   * - ``--limit aspect_ratio=1.55`` (slice), ``1.33`` (top)
     - ``1.490:1 (3.86% off), target 1.55:1 within 1.0%``
     - ``aspect_ratio``
   * - ``u_slice0`` moved 10 um south
     - ``13.78 um between u_slice0 and u_slice2``
     - ``channels``
   * - ``--limit slvt_pct=20`` (slice), ``2`` (top)
     - ``5669 of 21983 cells SLVT in 3_place (25.8%), limit 20.0%``
     - ``slvt``
   * - scan input of the 100th flop of slice chain 3 cut
     - ``chain 3 ends at net u_pipe_eg_r0/_0395_``, 110 scan flops outside the chains
     - ``scan_chains``
   * - ``--limit chain_flops=200``, ``--limit chains=21`` (slice)
     - ``limit 200``; ``scan_in[20] drives nothing``
     - ``scan_chains``
   * - ``--limit cell_estimate=10000`` (slice), ``12000`` (top)
     - ``22355 at synthesis (2.24 of the estimate of 10000)``
     - ``cells``
   * - a slice SPEF line naming a net that does not exist
     - ``Warning 1650: ... net no_such_net__000_ not found.``
     - ``log``, ``parasitics``
   * - one buffer of the top's netlist given a master without a view
     - ``1 cells without a timing view``
     - ``link``
   * - one net left out of the slice's SPEF
     - ``4 drivers unannotated``
     - ``parasitics``

The missing output delays were seen on the real design (below), and so were unconstrained pins: with the clock gates
opened after the SDC had been read, 13,283 register pins in ``shift`` had no clock edge. A pending row that passes was
seen to fail with a scratch pending list.

Results
-------

The first runs were on placed databases: ``lda_slice`` built from the
working tree at commit ``9ec4830``, and ``lda_top`` placed on the slice abstract that was then in
``build/lda_slice/abstract``. The target runs were ``make check-targets-slice`` and ``make check-targets-top`` with
``SLICE_TARGETS_ODB`` and ``TOP_TARGETS_ODB`` set to copies of those ``3_place.odb``, and every target passed.

.. list-table::
   :header-rows: 1

   * - Target
     - ``lda_slice``
     - ``lda_top``
   * - starting utilization
     - 54.4% (53.7% placed)
     - 52.5% (52.9% placed)
   * - outline
     - 123.12 x 82.62 um, 1.490:1
     - 337.49 x 260.59 um, 1.295:1
   * - channels between stacked slices
     -
     - 3.78 um in both columns, no cell; spine 86.89 um
   * - SLVT, placed
     - 25.8% of 21,983
     - 6.6% of 26,397
   * - scan chains
     - 20 of 201 to 217 flops
     - 24 own of 116 to 258, 80 through the slices of 201 to 217
   * - cells at synthesis, placed
     - 22,355 (1.02 of the estimate), 21,983
     - 25,000 (1.67), 26,397

``scripts/flat_sta.py`` with ``--top-odb`` and ``--slice-odb`` on the same databases, as ``make flat-sta-place`` runs
it, gave the figures below. They rest on ideal clocks, parasitics estimated from placement and the macro's typical
view, so they are estimates and no sign-off figure, and hold was not yet repaired. Every driver with loads had
parasitics, no cell lacked a timing view, and the slices' test and BIST pins took the value of each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Unconstrained pins and ports
   * - ``func``
     - slow
     - -18.1
     - -120.5
     - +20.9
     - 0
     - 0 and 104
   * - ``func``
     - fast
     - +184.2
     - 0
     - -14.9
     - -3,117.4
     - 0 and 104
   * - ``bist``
     - slow
     - -18.1
     - -120.5
     - +20.9
     - 0
     - 0 and 104
   * - ``bist``
     - fast
     - +184.2
     - 0
     - -14.9
     - -3,117.4
     - 0 and 104
   * - ``shift``
     - slow
     - +695.7
     - 0
     - +13.1
     - 0
     - 0 and 107
   * - ``shift``
     - fast
     - +772.9
     - 0
     - -14.9
     - -3,117.4
     - 0 and 107

The 17 failing setup endpoints lie in the top's own logic, the worst from ``g_pipe[2].u_rx_buffer.rd_ptr[0]`` to
``u_arbiter.out_data[44]``. The worst hold path ends at a slice macro's read address pin
(``u_slice0/u_pipe_ig_r1/u_bank_p0/u_sram/u_macro/raddr_in[1]``), which needs the hold buffers that the flow adds after
the clock tree. The unconstrained ports are the outputs that the locked budgets leave without a delay in a mode,
``scan_out`` in ``func`` and ``bist`` and the functional outputs in ``shift``, as the early sign-off already lists at
the top. In ``shift`` all 148 clock gates were opened.

A trial after the clock trees, with propagated clocks, ran the same script with ``--top-odb`` and ``--slice-odb`` on
copies of each level's ``4_cts.odb``. The top's tree had been built on the abstract of an earlier slice placement,
neither level had its hold repair, and the wires were estimated, so these figures are estimates too.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, ``bist``
     - slow
     - -188.1
     - -26,346.7
     - -205.9
     - -52,748.7
   * - ``func``, ``bist``
     - fast
     - -10.4
     - -140.0
     - -213.3
     - -91,976.5 (``bist`` -92,043.0)
   * - ``shift``
     - slow
     - +701.2
     - 0
     - -205.9
     - -50,656.5
   * - ``shift``
     - fast
     - +774.8
     - 0
     - -213.3
     - -88,661.4

The worst hold path crosses into a slice, from the spine station register ``g_pipe[1].u_station.u_ig.out_valid`` to
``u_slice1/u_port.u_ingress/valid_q``. The clock reaches the station register at 420.7 ps and the slice's port register
at 760.6 ps (slow corner), so the slice's own tree is not balanced by the top's, which only flat timing shows. The worst
setup paths start at ``m_axis_tready``, whose budget counts from the mean arrival at every register, and that mean now
lies inside the slices (reference register ``u_slice2/u_engine/sweep_wr_en`` at the slow corner).

The routed top came next: the flow's ``6_final.v`` and ``6_final.spef`` of ``lda_top``, with the slice of the trial
above (``4_cts.odb``, estimated wires) under it. The top's netlist and its extracted SPEF were read with no warning,
every driver with loads had parasitics, and every cell linked. ``make check-targets-top`` on the same routed database
with ``TOP_TARGETS_ODB`` set to a copy of it passed every target, with 32,557 of the top's own cells in ``6_final`` (2.17 of the estimate, against 25,000 at
synthesis) and 6.1% of them SLVT.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, ``bist``
     - slow
     - -131.9
     - -14,565.2
     - -184.9
     - -23,066.1
   * - ``func``, ``bist``
     - fast
     - +39.6
     - 0
     - -166.5
     - -46,587.1 (``bist`` -46,600.9)
   * - ``shift``
     - slow
     - +747.4
     - 0
     - -184.9
     - -22,648.8
   * - ``shift``
     - fast
     - +811.0
     - 0
     - -166.5
     - -44,912.0

The worst hold path again crosses into a slice, from ``g_pipe[3].u_station.u_eg.out_time[13]`` to
``u_slice3/u_port.u_egress/time_q[13]``, with the clock at 292.2 ps at the station and 594.7 ps at the slice's
register (slow corner).

Both levels routed
~~~~~~~~~~~~~~~~~~

``make flat-sta`` on the views of the whole sign-off runs (``build/signoff/lda_slice`` on the routed slice of commit
``9fa6093``, ``build/signoff/lda_top`` on the top of commit ``32343fb``, built on the routed slice's views), with each
level's extracted SPEF. Every item not listed in ``signoff/pending`` passed, among them the link, the annotation of
every driver, the slice pins' modes and, in ``shift``, all 148 clock gates open.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, ``bist``
     - slow
     - +4.2
     - 0
     - -56.2
     - -4,793.4
   * - ``func``, ``bist``
     - fast
     - +179.5
     - 0
     - -22.6
     - -5,272.6
   * - ``shift``
     - slow
     - +750.5
     - 0
     - -56.1
     - -409.0
   * - ``shift``
     - fast
     - +810.5
     - 0
     - -22.6
     - -4,546.5

The worst slow-corner hold paths start at the inputs ``ig1_time[29]`` and ``scan_in[7]``. The flat run counts the
input budgets from the mean arrival at all 22,981 registers, most of them the slices', which the top clocks 38 to 67 ps
before its own (the reference register is ``u_slice2/u_queue/g_entry[16].stored[29]``); sign-off of the top alone,
which counts from the top's registers, reads -7.0 ps on the same path. The worst fast-corner hold paths are the
slice's own scan links in the export queue (``u_slice3/u_queue/g_entry[6].stored[64]`` to
``u_slice3/u_port.bist_cmd_q[6]``), which the slice's sign-off lists. The worst hold path of each mode and corner now
stays on one side of the slice boundary, across which the top built on the placed views missed by up to 159 ps.

Top after its ECO stage
~~~~~~~~~~~~~~~~~~~~~~~

``make flat-sta`` on the views of the whole sign-off run of the top after its ECO stage (commit ``5808fc3``,
``runs/top_eco.rst`` round 2) and of the routed slice of commit ``9fa6093``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, ``bist``
     - slow
     - +4.9
     - 0
     - -49.0 (210 endpoints)
     - -3,520.4
   * - ``func``, ``bist``
     - fast
     - +175.6
     - 0
     - -23.3 (527 endpoints)
     - -5,091.9
   * - ``shift``
     - slow
     - +749.4
     - 0
     - -37.5 (7 endpoints)
     - -93.7
   * - ``shift``
     - fast
     - +810.3
     - 0
     - -23.3 (414 endpoints)
     - -4,530.7

The worst slow-corner hold path starts at the input ``ig1_time[9]``, whose flat budget counts from a slice register,
and the worst fast-corner path is again the slice's own scan link (``u_slice2/u_queue/g_entry[6].stored[64]`` to
``u_slice2/u_port.bist_cmd_q[6]``). Setup's worst path runs from ``g_pipe[3].u_station.slice_rst_n`` into the BIST
collar of ``u_slice3``, the slice's open ``rst_n`` item.

Top after eco3, on the slice's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-sta`` on the views of the whole sign-off runs of the top after eco3 (commit ``7892085``,
``runs/top_eco.rst`` round 5) and of the slice after its ECO (``runs/slice_eco.rst`` round 4):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, ``bist``
     - slow
     - +24.8
     - 0
     - -33.2 (110 endpoints)
     - -1,248.9
   * - ``func``, ``bist``
     - fast
     - +179.7
     - 0
     - -12.7 (87 endpoints)
     - -558.5
   * - ``shift``
     - slow
     - +724.6
     - 0
     - -28.1 (6 endpoints)
     - -63.8
   * - ``shift``
     - fast
     - +786.7
     - 0
     - -12.7 (87 endpoints)
     - -558.5

The worst fast-corner paths are no longer the slice's own scan links. The worst slow-corner hold path starts at the input ``eg2_valid``, whose
flat budget counts from a slice register, as before. The 20 worst fast-corner misses that the report lists run from the top's
registers in ``g_pipe[3].u_station`` into the input registers of ``u_slice3`` (worst ``out_time[10]`` into
``u_port.u_egress/time_q[10]``, -12.7 ps). Flat timing clocks those slice registers 75 ps after the launching top
registers at FF, while the top timed with the slice's fast view meets hold on the same paths (worst +5.5 ps in the
top's sign-off). The view's input hold arcs read these paths about 20 ps better than flat timing, so the top's hold
repair at the slices' inputs needs a margin taken from flat timing.

Top after eco4, on the slice's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The view's hold arcs are scalars written with an ideal edge at the slice's ``clk`` port, while the top's feed
reaches the four ``clk`` pins with slow edges (121 to 229 ps at FF), which delay each slice's root buffer. eco4
(``runs/top_eco.rst`` round 6) repaired hold at the slices' inputs with each ``clk`` pin given the difference that
flat timing of eco3 read (12.0 to 22.0 ps) plus 3 ps. ``make flat-sta`` on the views of the whole sign-off runs of
the top after eco4 (commit ``1bb1b04``) and of the slice after its ECO:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, ``bist``
     - slow
     - +16.4
     - 0
     - -34.8 (102 endpoints)
     - -1,147.0
   * - ``func``, ``bist``
     - fast
     - +168.2
     - 0
     - +1.4
     - 0
   * - ``shift``
     - slow
     - +724.2
     - 0
     - -26.9 (5 endpoints)
     - -70.1
   * - ``shift``
     - fast
     - +786.4
     - 0
     - +1.9
     - 0

Hold at the fast corner is met in every mode. Its worst paths are the input ``ig3_time[8]`` into
``g_pipe[3].u_ig_input.out_time[8]`` (+1.4 ps) and scan links inside ``u_slice3`` and ``u_slice2`` (+1.9 and
+2.8 ps in the top's 20 worst), which the slice's own sign-off meets at +6.0 ps or better; no input register of a
slice is among those 20. The slow-corner hold misses at the top's inputs (worst ``eg2_valid``) are those of the
pending row ``flat_sta_*_slow_hold``: their flat budgets count from every register of the flat design, slices
included. The setup WNS is the top's own path from ``g_pipe[1].u_rx_buffer.rd_ptr[1]`` into
``u_arbiter.out_data[4]``.

Top after eco5, on the slice's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eco5 (``runs/top_eco.rst`` round 7) puts a repeater halfway along the last stage of each slice's clock feed, so the
slices' ``clk`` pins see edges of 36 to 53 ps at FF in place of 121 to 229 ps. ``make flat-sta`` on the views of the
whole sign-off runs of the top after eco5 (commit ``49ab60d``) and of the slice after its ECO:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, ``bist``
     - slow
     - +20.9
     - 0
     - -47.8 (169 endpoints)
     - -3,006.2
   * - ``func``, ``bist``
     - fast
     - +197.4
     - 0
     - -15.6 (109 endpoints)
     - -502.0
   * - ``shift``
     - slow
     - +725.5
     - 0
     - -41.8 (11 endpoints)
     - -175.6
   * - ``shift``
     - fast
     - +787.3
     - 0
     - -13.8 (15 endpoints)
     - -96.4

A scratch session of ``scripts/flat_sta.tcl`` listed the startpoint of every violating hold path in ``func`` and
``shift`` at both corners: each is an input port of the top (109, 169, 15 and 11 paths), and no path from a register
misses hold, across the slices' boundaries included. The fast corner's port budgets now count from a slice register
(``u_slice2/u_pipe_ig_r1/d_time[8]``), since the slices' registers stand from 5 ps before to 24 ps after the top's at
FF, and at SS 33 to 51 ps before them. The top's sign-off counts the same budgets from its own registers and meets
them. These misses are the pending row ``flat_sta_*_*_hold``.

Top after eco8, on the slice's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eco6 to eco8 (``runs/top_eco.rst`` round 8) repair hold at the top's inputs against the flat design's port-budget
reference, through a register-tree pin that stands where that reference stands plus 41.7 ps at SS and at FF alike.
``make flat-sta`` on the views of the whole sign-off runs of the top after eco8 (commit ``85ad98f``) and of the slice
after its ECO:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, ``bist``
     - slow
     - +11.3
     - 0
     - -2.4 (1 endpoint)
     - -2.4
   * - ``func``, ``bist``
     - fast
     - +194.6
     - 0
     - -1.5 (24 endpoints)
     - -17.2
   * - ``shift``
     - slow
     - +724.8
     - 0
     - +14.3
     - 0
   * - ``shift``
     - fast
     - +787.0
     - 0
     - +3.8
     - 0

The slow corner's miss is the input ``eg3_time[17]`` into ``g_pipe[3].u_eg_input.out_time[17]``; the fast corner's
are 24 registers of ``u_stream_out`` behind ``m_axis_tready``, which took the flat budget without the hold margin
because its paths had 13 ps of setup slack at SS. No path from a register misses hold. These misses are the pending
rows ``flat_sta_func_*_hold`` and ``flat_sta_bist_*_hold``; ``shift`` now meets hold and has no row.

Top, round 2, on the slice's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree levels each slice by its registers' mean latency (``runs/top_round2.rst``), so the flat reference and
the top's own meet: at the slow corner the flat reference register of ``clk`` is one of the top's
(``u_divider.remainder[0][130]``). The flow keeps no margin for the flat reference. ``make flat-sta`` on the views of
the whole sign-off run of the top's eco stage (commit ``967f3ff``) and of the slice after its ECO:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, ``bist``
     - slow
     - +18.9
     - 0
     - +8.7
     - 0
   * - ``func``, ``bist``
     - fast
     - +180.6
     - 0
     - +1.3
     - 0
   * - ``shift``
     - slow
     - +748.4
     - 0
     - +8.7
     - 0
   * - ``shift``
     - fast
     - +811.2
     - 0
     - +1.3
     - 0

Every mode meets setup and hold at both corners, and every output is constrained in every mode. The worst hold path
runs from a spine station into a slice (``g_pipe[3].u_station/u_eg.out_time[12]`` into
``u_slice3/u_port.u_egress/time_q[12]`` at FF). The ``flat_sta_*_hold`` rows are removed from the pending list.

Top, round 3, on the slice's base route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-sta`` on the views of the whole sign-off run of the top's round 3 (build and sign-off of commit
``6293ced``) and of the slice's base route (build of commit ``cdd5f10``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, ``bist``
     - slow
     - +16.6
     - 0
     - +11.6
     - 0
   * - ``func``, ``bist``
     - fast
     - +171.0
     - 0
     - +3.1
     - 0
   * - ``shift``
     - slow
     - +740.3
     - 0
     - +11.6
     - 0
   * - ``shift``
     - fast
     - +805.7
     - 0
     - +3.1
     - 0

Every mode meets setup and hold at both corners, and every output is constrained in every mode. The worst hold path
at FF runs from a slice into a spine station (``u_slice1/u_port.u_egress/cnt_ok`` into
``g_pipe[1].u_station/cnt_eg_ok``), and at SS from a station into slice 3. The worst setup path is the stream's
``m_axis_tready`` input into ``u_stream_out``. The run took 161 s.

Release 1.0
~~~~~~~~~~~

``make flat-sta`` inside the clean ``make signoff`` of release 1.0 (commit ``526051a``, the run record Release 1.0)
read the same figures as the table above in every mode and corner, and passed (2 min 22 s).

Top with the slices levelled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-sta`` on the top's eco stage that levels the slices by their branch buffers' flavour (the run record Top:
the slices levelled on the routed database), on round 3's routed top and the slice's base route: setup +17.6 ps at SS,
hold +25.5 ps at SS and +3.2 ps at FF, in all three modes, every output constrained. The hold path at SS from a
station into slice 3 is no longer the worst; the worst at FF is still from slice 1 into its spine station. The run
took 144 s.
``make flat-sta`` inside the clean ``make signoff`` of release 1.1 (commit ``4af5380``, the run record Release 1.1)
read the same figures in every mode and corner, and passed.

Feed buffers between the straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-sta`` on the build of commit ``9fe44ed``'s change (the run record Detailed-route memory of the top: feed
buffers between the straps): setup +5.7 ps at SS, on the counter path that bounds the top's own sign-off, hold
+23.8 ps at SS and +6.2 ps at FF, in all three modes, every output constrained. The run took 146 s. ``make
flat-sta`` inside the clean ``make signoff`` of release 1.2 (commit ``9fe44ed``, the run record Release 1.2) read the
same figures in every mode and corner, and passed.

RTL repairs
~~~~~~~~~~~

``make flat-sta`` on the build of commit ``cd123ec`` (the run record Register port, switch and guard repairs): setup
+19.4 ps at SS on the counter path, hold +25.2 ps at SS in all three modes, and +3.4 ps at FF in ``func`` and
``bist`` (``u_axil_regs.guard_ns[1]`` into ``u_epoch_timer.guard_length[1]``) and +2.9 ps in ``shift``
(``scan_in[10]`` into ``u_divider.loss[5][5]``), every output constrained. The run took 133 s.

Core reset and input margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-sta`` on the build of commit ``92ec8f1`` (the run record Core reset at the first aclk edge, and
input hold margins) missed hold by 0.5 ps at FF in ``func`` and ``bist``, from ``ig3_time[24]`` into
``g_pipe[3].u_ig_input.out_time[24]``, where sign-off read +3.2 ps; the flow's margin on the digest inputs was then
widened. On the build of commit ``0b4962e``: setup +19.7 ps at SS (``m_axis_tready`` into ``u_stream_out``), hold
+18.8 ps at SS and +1.3 ps at FF in all three modes (``u_slice0``'s ``cnt_ok`` into its spine station), every output
constrained. The clean ``make signoff`` of commit ``0b09df4`` (the run record One clean make signoff with power and drop),
whose netlists are those of that build, read the same figures.
