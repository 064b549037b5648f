Integration notes
=================

``lda_top`` is delivered as one hard block that contains the four ``lda_slice`` partitions and the DMA buffer macro.
Chip integration places it with its south edge against the pipe cluster. Every signal port except the clocks and resets
is on the south edge, ``clk`` enters on the north edge at the spine's centre, ``aclk`` and the resets enter on the west
edge, and the supply is fed through bumps onto the block's
M9 straps. The block routes signals on M1 to M7 and uses M8 and M9 for power only. Its LEF abstract blocks M1 to M9 from
the die's origin to the north-east corner of its core, so no wire of the parent may cross it.

The slice is handed off as well, as the block that the top places four times. Its views are needed for flat timing and
LVS of the hierarchy. The ports, registers and behaviour of both levels are given in the interface specification, and
what a port does is not repeated here.

Outline and placement
---------------------

The top's core is derived from its synthesized area at 52% utilization and 1.3:1, with each slice counted at its
outline, and a margin of 2.16 um surrounds it. The slice's outline is its core of 123.12 x 82.08 um (2,280 sites by 304
rows) with one row of margin north and south, which keeps the vias of the outer supply rails inside the outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - ``lda_top``
     - 337.485 x 260.591
     - 333.126 x 256.23, origin at (2.16, 2.16)
   * - ``lda_slice``
     - 123.12 x 82.62
     - 123.12 x 82.08, origin at (0, 0.27)

The slices take the upper part of the top's core in two columns, against the west and east core edges, with the spine
between them. Slices 0 and 1 form the lower pair. Every slice's pin edge faces the spine.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin (um)
     - Pin edge
   * - ``u_slice0``
     - R0
     - (2.16, 88.56)
     - east
   * - ``u_slice1``
     - MY
     - (212.166, 88.56)
     - west
   * - ``u_slice2``
     - R0
     - (2.16, 174.96)
     - east
   * - ``u_slice3``
     - MY
     - (212.166, 174.96)
     - west
   * - ``u_dma_buffer.u_sram.u_macro``
     - R0
     - (186.98, 10.83)
     - west

This leaves a spine of 86.89 um between the columns and a south band of 86.40 um below the lower pair, which holds the
digest input registers, the record path, the epoch timer, the register block and the BIST controller. A slice's origin
lies on a multiple of 2.16 um, so that its M2 and M4 pins meet the top's tracks. The upper pair therefore stands 0.81 um
below the north core edge, and the channel between the lower and the upper slice of a column is 3.78 um, the least gap
that keeps the lower pair on that grid. The channel lies inside the row halos of both slices, holds no row and carries
no signal, since no slice has pins on its north or south edge. The DMA buffer macro stands upright in the south band,
8.67 um above the core edge, beside the ``m_axis_tdata`` pins, with its pin edge facing the divider.

Pins
----

South edge
~~~~~~~~~~

Every signal port except ``clk``, ``aclk``, ``rst_n`` and ``aresetn`` is on the south edge. The pins are spread evenly
from 2 um inside the west die corner to 2 um inside the east one, one every 0.404 um, each snapped to a track of its
layer, and they alternate between M5 and M7. Their order is the pipe cluster's, and it is committed as
``flow/lda_top/south_pins.txt``, one bit a line from west to east, which ``flow/lda_top/pin_order.py`` generates from
the scan chain count in the RTL package and the floorplan reads. Within each bus bit 0 is westmost.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Span (um)
   * - pipe 0
     - ``ig0_valid``, ``ig0_flow``, ``ig0_time``, ``ig0_epoch``, then the same for ``eg0``
     - 102
     - 2.2 to 43.0
   * - pipe 1
     - the same for ``ig1`` and ``eg1``
     - 102
     - 43.5 to 84.2
   * - pipe 2
     - the same for ``ig2`` and ``eg2``
     - 102
     - 84.7 to 125.5
   * - pipe 3
     - the same for ``ig3`` and ``eg3``
     - 102
     - 125.9 to 166.7
   * - epoch and time
     - ``epoch_out``, ``tod_ns``
     - 34
     - 167.1 to 180.5
   * - record stream
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - 67
     - 180.9 to 207.6
   * - register port
     - ``s_axil_*`` in the order aw, w, b, ar, r
     - 106
     - 208.0 to 250.4
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 210
     - 250.8 to 335.3
   * - total
     -
     - 825
     -

West and north edges
~~~~~~~~~~~~~~~~~~~~

``aclk`` and the resets are on M6 at the west edge, level with the middle of the south band, where the register block
and the reset synchronizers sit. ``clk`` is on M7 at the north edge, at the centre of the spine between the upper
slices, where the slices' clock feeds start (section Clocks).

.. list-table::
   :header-rows: 1

   * - Port
     - Edge, layer
     - Centre (um)
   * - ``clk``
     - north, M7
     - x = 168.72
   * - ``aclk``
     - west, M6
     - y = 48.78
   * - ``rst_n``
     - west, M6
     - y = 46.74
   * - ``aresetn``
     - west, M6
     - y = 44.75

Slice pin edge
~~~~~~~~~~~~~~

All 329 slice pins, ``clk`` included, are on the edge that faces the spine (east at R0), on M2 and M4. Their order is
committed as ``flow/lda_slice/pin_order.txt``, one bit a line from north to south, and the slice's floorplan reads it
and fails if it misses or repeats a port. MY mirrors the slice about its vertical axis only, so slices 1 and 3 keep the
same north to south order on their west edge. The digest and record pins stand level with the slice's corridor (33.9 to
48.8 um), with the epoch bases beside them.

.. list-table:: Slice pin edge, north to south, heights in the slice at R0
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Span (um)
   * - BIST
     - ``bist_fail``, ``bist_cmd``, ``bist_en``
     - 28
     - 69.0 to 61.6
   * - reset and epoch control
     - ``rst_n``, ``exp_start``, ``ep_run``, ``ep_late_ok``, ``ep_tag``, ``ep_base1``
     - 38
     - 61.4 to 51.3
   * - ingress digest
     - ``ig_valid``, ``ig_epoch``, ``ig_flow``, ``ig_time``
     - 51
     - 51.3 to 46.8
   * - clock
     - ``clk``
     - 1
     - 46.65
   * - egress digest and base
     - ``eg_valid``, ``eg_epoch``, ``eg_flow``, ``eg_time``, ``ep_base0``
     - 83
     - 46.6 to 39.2
   * - export
     - ``rec_credit``, ``rec_valid``, ``rec_last``, ``rec_data``
     - 79
     - 39.1 to 32.1
   * - status
     - ``ready``, ``exp_done``, ``exp_stall``, ``cnt_*``
     - 7
     - 31.7 to 30.1
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 42
     - 29.7 to 18.8

Clocks
------

``clk`` runs at 889 ps and ``aclk`` at 1,778 ps, divided by two from the same source. The block's constraints take both
as ideal at their pins with a common origin, so the rising edge of ``aclk`` must arrive at its pin together with every
other rising edge of ``clk``. Every transfer between the two domains is a timed synchronous path, and the block balances
its ``aclk`` tree against its ``clk`` tree. Skew between the two pins takes from the setup uncertainty of 25 ps and the
hold uncertainty of 8 ps, which are all the margin that the block's sign-off keeps for it. In scan shift both clocks run
at 10 ns.

``clk`` enters at the north edge and drives the register tree of the top's own logic and a feed to each slice's ``clk``
pin: a trunk buffer at the port, a hub in the spine at the height of the slices' pins, and a buffer near each slice's
pin (7 to 10 um, in its row, midway between a VDD and a VSS strap, since it draws the most current of any cell), so that
the pin sees a sharp edge. The feed is timed so that the slice's pin arrival plus its registers' mean
latency comes level with the mean of the top's registers, at the slow and the fast corner, and the register tree's
root is delayed to centre that offset between the two. The slice's abstract stage writes that mean beside each view
(``lda_slice_CORNER.clock``, with the earliest and latest register), since the Liberty gives only the longest and
shortest branch; both levels' port budgets count from their registers' mean, so the budgets add up only when the
means stand level. The DMA buffer macro's clock pins hang on the register tree
through a buffer beside them. The slice's Liberty views hold scalar arcs taken with an ideal edge at its ``clk`` pin. A
slow edge at that pin delays the slice's own root buffer, which the views do not show, so a parent that times a slice by
its views must drive its ``clk`` pin with a sharp edge from a buffer near it, or keep hold margin at the slice's inputs
and check the result with flat timing (``make flat-sta``).

Every port budget counts from the mean clock arrival at the block's registers, not from the ``clk`` pin. The parent must
therefore see the block's registers at the pin's edge plus the block's insertion delay. A parent that times the block by
its Liberty views gets this from the views, whose arcs carry the block's own clock latency. A parent that works from the
budgets alone must clock the registers that face the block at the block's mean register arrival, or move the budgets by
the difference. The insertion delay of the current build is given under Figures of the current build.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous and active low. Each reaches only its own two-stage synchronizer: for
``rst_n`` a ``clk`` register (``core_rst_sync_first_n``) followed by an ``aclk`` register (``core_rst_n``), for
``aresetn`` two ``aclk`` registers (``u_aresetn_sync``). The path from the pin to the first stage is held to 889 ps,
with no hold requirement, and the second stage has at least one ``clk`` cycle to resolve. ``aresetn`` takes effect at
the second ``aclk`` edge after the pin changes, and ``rst_n`` at the first ``aclk`` edge after the first ``clk`` edge
after the pin changes. No ``clk`` scan chain ends on the first stage of ``rst_n`` (where it would come last, it is
moved to the start of its chain), since its next stage is in the ``aclk`` domain. Every functional register then resets synchronously, so
``aclk`` must run throughout either reset and ``clk`` throughout ``rst_n``. The core reset reaches the slices through
the spine stations as a synchronous signal on their ``rst_n`` pins, which are timed like any other slice input.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - ``rst_n``
     - ``clk``: slices, spine, epoch timer, record path, counters, BIST controller
     - 32 ``clk`` cycles
   * - ``aresetn``
     - ``aclk``: register block
     - 8 ``aclk`` cycles

The minimum lengths cover the synchronizer, the spine stations, the slice pipelines and the credit loop, as the
specification derives in its section Resets. What each reset does alone and together is given in the interface
specification, section Clocks and resets. After ``rst_n`` the slices clear their macros for 128 cycles before
``STATUS.READY`` rises, and the AXI4-Lite ready outputs stay low while the core reset is active.

Port budgets
------------

Each budget is the part of the cycle that is spent outside the block, counted from the mean clock arrival at the block's
registers. The block's sign-off drives every input from ``BUFx2_ASAP7_75t_R`` and loads every output with the
capacitance below. The functional budgets apply in ``func`` and ``bist``, and the scan budgets in ``shift``. Every
minimum delay is 0 ps.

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
   * - ``scan_in``, ``scan_out``
     - ``clk`` at 10 ns
     - 3,000
     - 3,000
     - 4

The block's own sign-off counts these budgets from the top's registers, with the slices entering as timing views. Flat
timing of the whole block counts them from the mean over every register, the slices' included. The two references differ
while the slices' registers are not level with the top's, and the block's hold repair at its digest, time-of-day, scan
and ``m_axis_tready`` inputs works against the flat reference. Where the two differ, flat timing is the closer model of
the block inside a chip, whose timing sees the clock arrival of every register.

Slice budgets
-------------

Every slice input is driven by a register of the spine station of its pipe (``g_pipe[p].u_station``) and every slice
output is captured by one. A slice budget therefore covers one station register and the wire between it and the slice's
pin, and the slice keeps the rest of the cycle for the path between its pin and its port register. The station registers
are placed by the timing-driven placer with no region of their own, so the wire share below holds only where the placer
puts them near the slice.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Station's share (ps)
     - Maximum delay (ps)
     - Minimum delay (ps)
     - Left inside the slice (ps)
   * - inputs
     - 250: clock to output 130, buffer and wire 80, clock arrival margin between the levels 40
     - 350
     - 40
     - 514
   * - outputs
     - 170: buffer and wire 80, station setup 50, clock arrival margin 40
     - 350
     - 0
     - 514

The 350 ps cover the station's share with 100 ps to spare on inputs and 180 ps on outputs. The slice keeps the period
less the budget and the setup uncertainty of 25 ps. The minimum input delay stays below the station's fastest clock to
output, about 54 ps at the fast corner with derate. The budgets count from the mean clock arrival at the slice's
registers, they are the values of the slice's constraints, and hold across the boundary is judged in flat timing.

The slice's sign-off drives its inputs from a BUFx2, and its views give the input pins no transition limit. A parent
must keep every slice input under the library's 320 ps at the slow corner itself. A net that feeds the same port of
several slices, such as the ``ep_base`` broadcasts, needs a driver sized for all of them.

Power
-----

The block has one supply pair, VDD and VSS, and no other supply pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
     - Role
   * - ``lda_top``
     - M9
     - straps 1.9 um wide, a VDD and a VSS strap in every 5.8 um, the first centred 2.7 um inside the core's west
       edge, over the full core height
     - supply pins, fed from the bumps
   * - ``lda_top``
     - M8
     - straps 1.7 um wide, a VDD and a VSS strap in every 5.4 um, east to west over the rows, the slices and the DMA
       buffer macro
     - join the M9 straps of their net at every crossing, and the M5 straps and the slices' M5 pins through stacks
       of eight rows of cuts
   * - ``lda_top``
     - M5
     - straps 0.12 um wide, a pair in every 10.8 um, and a pair in every 1.08 um across the DMA buffer macro
     - join the rows, and the macro's M4 supply pins
   * - ``lda_top``, ``lda_slice``
     - M1, M2
     - rails on every row
     -
   * - ``lda_slice``
     - M5
     - straps 0.12 um wide, 0.072 um apart, a pair in every 5.4 um over the full height, and a pair at each channel edge
       that faces a macro
     - supply pins, and join the macros' M4 supply pins

M8 and M9 carry no signal. Chip integration feeds the M9 straps from bumps of 16 um at a pitch of 32.4 um for each net,
VDD from (10.26, 10.26) um and VSS shifted by half a pitch in both directions. The drop check takes these bumps as feed
points on the straps under each pad, one every 4 um. The list is generated from the floorplan database by
``flow/lda_top/bumps.py`` into ``flow/lda_top/bumps.toml``. A parent that places the bumps differently must check the
drop again.

The static drop limit of 3% is shared out as 0.75% in the slice and 2.25% at the top, because the drops of the two
levels add at every slice cell. The measured drops are given under Figures of the current build.

Scan
----

The scan ports carry 104 chains, each of at most 300 flops and each in one clock domain. In shift both clocks run at 10
ns with ``scan_en`` and ``test_mode`` high. ``test_mode`` opens every clock gate. The shift mode's constraints hold the
``ig*_valid`` and ``eg*_valid`` inputs high and every other functional input low, and the tester must drive them so,
because the timer takes a gate whose enable is held low as shut. In functional operation ``scan_en`` and ``test_mode``
must be low. ``scan_en`` may change only while the clocks run at the shift rate, at least 10 ns before the next
rising edge of ``clk``, because the slice's layout times its scan enable tree to 11 core periods (9.78 ns) and not to
one.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Flops a chain
   * - 0
     - the top's ``aclk`` flops
     - 116
   * - 1 to 23
     - the top's ``clk`` flops
     - 269 to 270
   * - 24 + 20 s to 43 + 20 s
     - chains 0 to 19 of slice ``s``, with a buffer at each top port and at each slice ``scan_out`` pin
     - 201 to 217

The table gives the chains of the hand-off netlists. The slice's chains are stitched by the flow after global
placement, by location. The top's are stitched by location after global placement and again after the clock tree,
domain by domain in the order of the tree's leaves, and that order is the one in the netlist. In the RTL of each level
the scan outputs of its own chains are tied low and its scan inputs are unread, so scan patterns apply only to the
netlists of the hand-off.

BIST
----

The BIST controller marches all 33 macros at once at 1.125 GHz, started over AXI4-Lite. The rule that decides whether a
start is taken, and the fail bit of each macro, are given in the interface specification, section BIST. In outline,
software runs it as follows:

1. Clear ``CTRL.ENABLE`` and keep ``m_axis_tready`` high until the closed epoch's trailer has been sent, so that every
   buffer of the record path is empty.
2. Write 1 to ``CTRL.BIST_START``.
3. Read ``STATUS``. ``BIST_REFUSED`` means that the start was not taken and can be tried again, ``BIST_BUSY`` that the
   run goes on, and ``BIST_DONE`` that the march and the clear after it have finished.
4. Read ``BIST_FAIL_LO`` for the 32 slice macros and ``BIST_FAIL_HI`` bit 0 for the DMA buffer macro.

A run takes 1,544 cycles for the march and 128 for the clear, and ``STATUS`` shows ``BIST_DONE`` 1,700 cycles after
the write is taken (1.51 us). The macros are zero afterwards, and
epochs can be enabled again. The ``bist`` mode of the constraints times this run, and differs from ``func`` only by the
case analysis on the BIST enable.

Hand-off views
--------------

``make handoff`` writes each level's views into ``build/handoff/lda_slice`` and ``build/handoff/lda_top`` from the
level's product, the database that sign-off reads. ``make handoff-slice`` and ``make handoff-top`` write one level.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the product's GDS. The top's holds the slice's GDS merged into its four instances
   * - ``LEVEL.lef``
     - the abstract, with every occupied layer blocked. The slice's is the abstract that the top was built with
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views of the slow, typical and fast corners. The slice's are those that the top was built with and
       cover every mode. The top's model ``func``
   * - ``lda_slice_slow.clock``, ``lda_slice_typ.clock``, ``lda_slice_fast.clock``
     - the slice's register count and the mean, earliest and latest clock latency from its ``clk`` pin at each corner,
       written beside the views by the same sessions; the top's tree levels the slices by the mean
   * - ``LEVEL.v``
     - the product's netlist, physical cells included
   * - ``LEVEL.spef``
     - the flow's extraction of the product
   * - ``LEVEL_func.sdc``, ``LEVEL_bist.sdc``, ``LEVEL_shift.sdc``
     - one mode's constraints, written out by the timing tool with the product and its parasitics loaded

Each Liberty view is written in a session with one corner loaded, with propagated clocks, no driving cell on the inputs
and no derate, so that its arcs hold the level's own clock latency and no driver delay. With several corners in one
session every view took the slow clock to output. The SDC files name the reference register of each port budget and need
no project script.

The recipes call ``scripts/handoff.sh``, which can also be run by hand from the repository root with the level, the
product's results folder, the folder of the slice's LEF and Liberty views, the output folder and a work folder for the
logs:

.. code-block:: text

   NUM_CORES=2 scripts/handoff.sh lda_top build/lda_top/results/asap7/lda_top/base build/lda_slice/abstract \
       build/handoff/lda_top build/lda_top

Every step stops the script when it fails. Each timing session runs through the flow's ``run`` target
(``scripts/handoff_views.tcl``) under the flow variant ``handoff`` and must leave a log in
``WORK/logs/asap7/LEVEL/handoff`` with no error and a file that is not empty. The make targets rerun only when the
product, the slice's views, the constraints or these scripts change, and they check that every listed file holds data.

Estimates
---------

The ``fakeregfile_128x64`` macro has only a typical timing view (0.7 V, 25 C), which is used at every corner with a 10%
derate, and its power comes from that view. Every timing figure on a path through a macro, the Liberty views of both
levels at every corner, and every power and drop figure are therefore estimates. The top's Liberty views and its own
sign-off also rest on the slice's views, and are estimates for that reason as well. Flat timing reads the netlists and
extractions of both levels, and only the macro's view makes its figures estimates. The GDS, LEF, netlists, SPEF and SDC
are not estimates.

Figures of the current build
----------------------------

The figures in this section are measured on the clean ``make signoff`` of commit ``0b09df4`` (the run record One
clean make signoff with power and drop), whose sign-off passed at both levels. Its netlists and DEF of both levels are
byte for byte those of the earlier build of commit ``0b4962e`` (the run record Core reset at the first aclk edge, and
input hold margins). ``make handoff`` wrote the hand-off files from this build. Release 1.2 (commit ``9fe44ed``, the run
record Release 1.2) is an earlier clean build, and its figures are given beside where they differ.

.. list-table:: Clock of the top (the final clock report on the flow's extraction)
   :header-rows: 1

   * - Item
     - Slow (ps)
     - Fast (ps)
   * - ``clk`` mean insertion at the top's registers
     - 347.8
     - 235.1
   * - ``clk`` skew at the top's registers
     - 38.6
     - 33.2
   * - ``aclk`` mean less ``clk`` mean
     - +0.2
     - -9.9
   * - the slice's registers' mean latency from its ``clk`` pin (``lda_slice_CORNER.clock``)
     - 192.8
     - 129.2
   * - slices' registers (pin arrival plus that mean) against the top's mean
     - +3.3 to +14.6 (+4.8 to +12.9 in release 1.2)
     - -6.5 to -1.1 (-5.2 to -3.1 in release 1.2)
   * - DMA buffer macro's clock pins against the top's mean
     - -3.8 to -3.7
     - -0.7 to -0.6

The slices' ``clk`` pins see edges of 24 to 27 ps from their feed buffers between the straps, and the DMA buffer
macro's clock pins 32 ps, at the worst corner. The worst register clock slew is 40.5 ps in the flow's report (34.2 ps
at TT in sign-off, at the ``aclk`` register ``core_rst_n``, against 60 ps) and the worst port skew 21.0 ps against
44.5 ps. The slices' pins arrive at 158.3 to 169.6 ps at SS and 99.4 to 104.8 ps at FF, and the eco stage swapped the
feed buffer of ``u_slice3`` to a faster flavour (from +15.1 to +2.9 ps at SS in its own timing).

.. list-table:: Timing of the top
   :header-rows: 1

   * - Check
     - Result
   * - sign-off, ``func`` and ``bist``
     - setup +27.8 ps (SS, +5.7 ps in release 1.2); hold +26.1 ps (SS), +14.2 ps (TT) and +3.2 ps (FF)
   * - sign-off, ``shift``
     - setup +751.1 ps (SS); hold as in ``func``
   * - flat timing, every mode
     - setup +19.7 ps (SS); hold +18.8 ps (SS) and +1.3 ps (FF, from ``u_slice0`` into its spine station); every output
       constrained in every mode
   * - slice input pins
     - every pin within the design's 320 ps limit, which the top's SDC sets since the views give none (worst pin of the
       top 301.3 ps at SS, ``u_slice3/scan_in[1]``)

Sign-off measures power on its workload run at TT, and the static drop (``ir``) from the bumps at the top and from the
slice's supply pins in the slice:

.. list-table:: Power and static drop (sign-off)
   :header-rows: 1

   * - Level
     - Power
     - VDD
     - VSS
     - Limit
   * - ``lda_slice``
     - 59.8 mW (49.6 mW in the macros)
     - 0.570% (3.99 mV at a clock buffer)
     - 0.467% (3.27 mV at a clock leaf buffer)
     - 0.75%
   * - ``lda_top``, each slice at its own run's 59.8 mW
     - 260.0 mW
     - 1.793% (12.5 mV at ``u_slice3``)
     - 2.018% (14.1 mV at a clock leaf buffer; 1.835% in release 1.2, at another one)
     - 2.25%

Both rows are estimates, since the macro's power is only what its typical model states and the workload run has no
cell delays, so glitch power is left out.

The march test over AXI4-Lite passes on all 33 macros in the simulation of the whole design's final netlists (``make
march-netlist``), and ``make handoff`` wrote the ten files of each level from these products, with the slice's three
``.clock`` files besides (in 3 min).

The top routes with one V1 rail cut every 0.18 um, with the feed buffers between two straps. Its detailed route
peaked at 16.0 GB in this build and 16.6 GB in release 1.2, against 24.5 GB in release 1.1, and release 1.2's feed
buffers read at most 5.1 mV of VSS drop against 13.9 mV (the run record Detailed-route memory of the top).
