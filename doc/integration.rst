Integration notes
=================

``lda_top`` is delivered as one hard block with the four ``lda_slice`` partitions and the DMA buffer macro placed
inside it. Chip integration places the block with its south edge against the pipe cluster, connects the signal pins
along that edge, brings the clocks and resets to the west edge, and feeds the supply through bumps onto the block's M9
straps. The block routes signals on M1 to M7 and uses M8 and M9 for power only.

Outline
-------

The core is derived at the floorplan from the synthesized area at 52% utilization and 1.3:1, with every slice counted
at its outline (123.12 x 82.62 um in the slice's first abstract). A margin of 2.16 um surrounds the core. The figures
below are from a placement on that abstract, and move with the synthesized area and the slice outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - die
     - 337.49 x 260.59
   * - core
     - 333.13 x 256.23, origin at (2.16, 2.16)
   * - spine between the slice columns
     - 86.89
   * - south band below the lower slices
     - 86.40
   * - channel between the lower and upper slice of a column
     - 3.78

Slices 0 and 2 stand against the west core edge in orientation R0, and slices 1 and 3 against the east core edge in
MY, so that every slice's pins face the spine. Slices 0 and 1 form the lower pair. A slice's origin must lie on a multiple of 2.16 um for its M2 and
M4 pins to meet the top's tracks, so the upper pair stands within 2.16 um of the north core edge and the channel is the
least gap that keeps the lower pair on that grid. The channel lies inside the row halos of both slices, holds no row and
carries no signal, since no slice has pins on its north or south edge. The DMA buffer macro (``u_dma_buffer.u_sram.u_macro``) stands upright in the south band, 8.64 um above
the core edge, centred over the ``m_axis_tdata`` pins, with its pin edge facing west toward the divider.

Pins
----

Every signal port except ``clk``, ``aclk``, ``rst_n`` and ``aresetn`` is on the south edge, spread evenly from 2 um
inside the west die corner to 2 um inside the east one, and alternating between M5 and M7 on their own tracks. The
committed pin-order file lists them one bit a line from west to east, and the floorplan reads it. Within each bus bit 0
is westmost.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - pipe 0 to pipe 3, in turn
     - ``ig<p>_valid``, ``ig<p>_flow``, ``ig<p>_time``, ``ig<p>_epoch``, then the same for ``eg<p>``
     - 408
   * - epoch and time
     - ``epoch_out``, ``tod_ns``
     - 34
   * - record stream
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - 67
   * - register port
     - ``s_axil_*`` in the order aw, w, b, ar, r
     - 106
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 210
   * - total
     -
     - 825

The clocks and resets are on the west edge on M6, 2 um apart from north to south in the order ``clk``, ``aclk``,
``rst_n``, ``aresetn``, at the middle of the south band, where the register block and the reset synchronizers sit.

Clocks and resets
-----------------

``clk`` runs at 889 ps. ``aclk`` runs at 1,778 ps from the same source, and its rising edges must arrive at the block's
pin together with every other rising edge of ``clk``. Every transfer between the two is a timed path, and the block
balances their trees against each other, so the two pins must be driven with no skew beyond the budgets below. In scan
shift both clocks run at 10 ns.

``rst_n`` and ``aresetn`` are asynchronous and active low. Each reaches only its own two-stage synchronizer
(``u_rst_sync`` in the ``clk`` domain, ``u_aresetn_sync`` in the ``aclk`` domain), and the path from the pin to the
first stage is held to 889 ps. The minimum reset lengths are those of the interface specification.

Port budgets
------------

Each budget is the part of the cycle that is spent outside the block, counted from the mean clock arrival at the
block's registers. Inputs are driven by ``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Load (fF)
   * - ``ig*``, ``eg*``
     - ``clk``
     - 400
     -
     -
   * - ``epoch_out``
     - ``clk``
     -
     - 400
     - 4
   * - ``tod_ns``
     - ``clk``
     - 445
     -
     -
   * - ``m_axis_*``
     - ``clk``
     - 480
     - 480
     - 10
   * - ``s_axil_*``
     - ``aclk``
     - 800
     - 800
     - 6
   * - ``scan_in``, ``scan_out`` (shift only)
     - ``clk`` at 10 ns
     - 3,000
     - 3,000
     - 4

The block's own sign-off counts these budgets from its own registers, where the slices enter as timing views. Flat
timing of the whole block counts them from the mean over every register, the slices' included; on the top after eco5
that reference stood 57.7 ps before the top's own at SS and 25.6 ps before it at FF. From eco6 the top's hold repair
at the digest, time-of-day and scan inputs works against the flat reference, so the block meets hold at those inputs
counted either way; ``m_axis_tready``, whose paths have little setup slack at SS, is repaired against the flat
reference without the hold margin (``runs/top_eco.rst``, round 8). A parent that budgets the inputs from its own clock
at the block's pin should take the flat figures.

Slice budgets
-------------

Every slice port is driven by a register of the spine station of its pipe (``g_pipe[p].u_station``) and every slice
output is captured by a station register, so a slice budget covers one register's clock-to-output and the wire across
the spine. The station of each pipe is meant to stand in the spine at the height of its slice pair.

.. list-table::
   :header-rows: 1

   * - Direction
     - Outside the slice, max (ps)
     - Outside the slice, min (ps)
   * - slice inputs
     - 350
     - 40
   * - slice outputs
     - 350
     - 0

The slice keeps 889 - 350 = 539 ps for the path from its pin into its port register, less the uncertainty of 25 ps.
After placement the longest arrival at a slice input is 328 ps (into ``u_slice1/eg_time[30]``), which leaves only
22 ps of the input budget, because the placer puts some station registers between the south input registers and the
slices rather than at the slice pair's height.

The slice's sign-off drives its inputs from a BUFx2, and its views give the input pins no slew limit. In the top the
``ep_base`` broadcasts, one spine driver to all four slices, reached the slices' pins with up to 616 ps at SS on eco5,
168 pins over the library's 320 ps. eco6 buffers the nets whose slice pins were over 288 ps, 90% of that limit. On
eco8's sign-off extraction 17 slice input pins are over 288 ps at SS and 4 at FF; the 4 over 320 ps, all at SS, are
slice scan inputs (worst 335 ps at ``u_slice3/scan_in[5]``), which toggle only in shift at 10 ns
(``runs/top_eco.rst``, round 8).

Scan
----

The scan ports carry 104 chains, each of at most 300 flops and each in one clock domain. Both clocks run at 10 ns in
shift, with ``scan_en`` and ``test_mode`` high and the functional inputs held still. The shift mode's constraints hold
the ``ig*_valid`` and ``eg*_valid`` inputs high and the other functional inputs low: the clock gates pass the clock
with ``test_mode`` high whatever their enables, but the timer takes a gate whose enable is held low as shut.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Chains
   * - 0 to 23
     - the top's own logic
   * - 24 + 20 s to 43 + 20 s
     - chains 0 to 19 of slice ``s``, through a buffer at each port and at each slice ``scan_out`` pin

The top's own chains are stitched by the flow after global placement, one chain of ``aclk`` flops (116) and 23 of
``clk`` flops (246 to 258). In the RTL ``scan_out[23:0]`` is tied low and ``scan_in[23:0]`` is unread until then.

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are the M9 straps, 1.9 um wide, with a VDD and a VSS strap
in every 5.8 um starting 2.7 um inside the core's west edge, running the full core height. The standard cell rows have
M1 and M2 rails joined by via stacks to M5 straps 0.12 um wide, a VDD and a VSS strap in every 10.8 um. M8 straps
1.7 um wide, a VDD and a VSS strap in every 5.4 um, run east-west over the rows, the slices and the DMA buffer macro;
they join the M5 straps, the slices' M5 supply pins and the M5 straps that cross the macro's M4 pins through stacks of
eight rows of cuts, and the M9 straps of their net at every crossing. M8 and M9 carry no signal.

Chip integration feeds the straps from bumps of 16 um at a pitch of 32.4 um for each net, with the VSS array shifted
by half a pitch in both directions. The drop check takes these bumps as feed points on the straps under each pad, in
steps of 4 um. The list is generated from the floorplan database into ``flow/lda_top/bumps.toml``. The top's share of
the static drop limit is 2.25%, because the slices' 0.75% adds to it.

Hand-off views
--------------

``make handoff`` writes each level's views into ``build/handoff/lda_slice`` and ``build/handoff/lda_top``: the GDS, a
LEF abstract, Liberty at the slow, typical and fast corners, the netlist, the extracted SPEF and one SDC for each mode
(``func``, ``bist``, ``shift``). Each Liberty view is written in a session with one corner loaded, with propagated
clocks and without a driving cell on the inputs, so that its arcs hold the block's own clock latency and no driver
delay. The slice's Liberty views are those of ``make slice-abstract`` and cover every mode. The top's views model ``func``.
The SDC files are written out by the timing tool after the project's constraints are read, so they name the
reference registers of the port budgets and need no project script. The macro's timing view is typical only, so every
timing view is an estimate.

The Liberty views hold scalar arcs taken with an ideal edge at the ``clk`` port. A slow edge at that pin delays the
block's own root buffer, which the view does not show: in this top, whose feed reaches the slices' ``clk`` pins with
edges of 121 to 229 ps at FF, flat timing of the top after eco3 read hold at the slices' input registers 12.0 to
22.0 ps worse than the top timed with the slice's fast view (``runs/top_eco.rst``, round 6). A parent that times a
slice by its views should drive its ``clk`` pin with a sharp edge from a buffer near it, or keep that much hold
margin at the slice's inputs and check the result with flat timing (``make flat-sta``). The top after eco5 does the
first as well as the second: a repeater halfway along each feed's last wire gives the pins edges of 36 to 53 ps at
FF, and eco4's margins stay (``runs/top_eco.rst``, round 7).

