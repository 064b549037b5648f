Specification
=============

magnolia-lda estimates per-flow latency and loss between the ingress and egress of the four packet pipes of a switch.
Each pipe sends one ingress and one egress digest per packet to its own slice, which counts packets and sums timestamps
in hashed buckets for the open epoch. When an epoch has been retired and its guard for late egress has passed, each
slice pairs its ingress and egress buckets, keeps those that a single flow has hit, and sends loss and delay sums to the
top. The top divides each delay sum by its packet count and streams 64-bit records to the telemetry DMA.

The design has two levels. The slice ``lda_slice`` is hardened once and placed four times (``u_slice0`` to
``u_slice3``), and the top ``lda_top`` holds the spine, the record path and the control. Pipe ``p`` feeds slice ``p``.
The target is ASAP7 at 1.125 GHz at the slow corner (SS, 0.63 V, 100 C), with memory BIST and full scan. The ports,
registers, record formats and orderings are given in the interface specification and are not repeated here.

Data flow
---------

A digest enters at the south edge, is registered there, and is carried north through the spine to one station register
of its pipe. The slice registers it again at its port stage, rebases its time, hashes its flow into one bucket in each
of two rows, and updates both buckets in the update pipelines of its side. Every side, row and epoch parity has its own
``fakeregfile_128x64`` macro (1R1W, 128 words of 64 bits), eight in each slice.

At the end of an epoch's guard the export engine of each slice sweeps the retired parity, writes records into its export
queue and sends them over ``rec_*`` under credits. The records come south through one station into a receive buffer for
each slice. A round-robin arbiter takes one record a cycle into the divider, which computes the mean delay, and the
result is written into the DMA buffer, a 33rd macro, which feeds ``m_axis``. When the arbiter has taken the end markers
of all four slices, a trailer beat closes the export of the epoch.

.. list-table:: Register stages between the top's ports and the slices
   :header-rows: 1

   * - Path
     - Stages
   * - digest port to slice port register
     - south input register, spine station, slice port register
   * - epoch control and BIST command to the slice
     - source register in the south band, spine station, slice port register
   * - core reset to the slice
     - synchronizer in the south band, spine station, then the slice's registers directly
   * - slice record to the receive buffer
     - slice output register, spine station, receive buffer entry
   * - slice status, count pulses and BIST results to the top
     - slice output register, spine station, then the top's logic
   * - credit to the slice
     - receive buffer's credit register, spine station, slice port register

Every slice sees the same number of stages on every path, whether it stands in the lower or the upper pair. Digests and
the epoch control that judges them therefore reach a slice in the same cycle, and a digest is judged with the state that
the epoch timer had when the top port sampled it.

Slice
-----

Port stage
~~~~~~~~~~

The port stage registers the ingress and egress digests and the epoch control from the spine. It applies the acceptance
rule of the interface specification with ``ep_tag``, ``ep_run``, ``ep_late_ok`` and ``ready``, and rebases the time of
each digest against the base of its tag's parity to a 30-bit count of 4 ns units. Each sampled digest gives one pulse on
``cnt_ig_ok``, ``cnt_eg_ok``, ``cnt_ig_drop`` or ``cnt_eg_drop``.

The rebased value is exact modulo 2^30 whatever the base, including a digest stamped a few nanoseconds before its
epoch's start (which rebases to just below 2^30) and a wrap of the time of day. Bucket sums are kept modulo 2^32 and the
delay difference is taken modulo 2^30, which cancels those wraps while a bucket's true delay sum stays below 2^30 units
(4.29 s).

Hash units
~~~~~~~~~~

Four hash units, one for each side and row, map the 16-bit flow index to a 7-bit bucket index with the fixed H3 matrices
of the interface specification. Both sides use the same matrix for a row. A flow therefore hits the same bucket index on
the ingress and the egress side, and the pairing at export needs no search. The hash is a tree of XOR gates in the port
stage's cycle.

Update pipelines
~~~~~~~~~~~~~~~~

Four update pipelines, one for each side and row, read, modify and write the buckets. Each owns the two macros of its
side and row and selects one by bit 0 of the digest's tag.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - the address and parity register drives the macro's read address
   * - D
     - the macro's read data passes the forwarding select and is registered in the read data register
   * - U
     - count, sum, flow and collision flag are updated, with a bypass from U's result register, and the result
       register drives the macro's write port
   * - W
     - the written result is held one more cycle for forwarding

A digest that follows another to the same bucket (same parity and index) takes the earlier result from the source below.
When several earlier digests match, the newest result is taken.

.. list-table::
   :header-rows: 1

   * - Cycles after the earlier digest
     - Source of the bucket value
   * - 1
     - U's result register, through the bypass at U
   * - 2
     - U's result register, through the forwarding select at D
   * - 3
     - the W register, through the forwarding select at D, because the read and the earlier write share a clock edge
   * - 4 or more
     - the macro

Each pipeline therefore takes one digest every cycle with no stall, a bucket's result feeds the next cycle's update to
the same bucket, and the read data is registered directly behind the forwarding select. The macro model returns the
inverted word when one address is read and written at the same edge, so a missing forward fails in simulation.

Export engine
~~~~~~~~~~~~~

``exp_start`` arrives together with the fall of ``ep_late_ok``. The engine issues its first read
``SWEEP_START_DELAY`` (6) edges after the port register sampled the last digest that the guard accepted, the depth from
that register to W, so that every accepted digest of the retired epoch has been written. It reads index ``i`` of the
four retired macros in one cycle, for ``i`` from 0 to 127, and writes zero to the four words one edge after each read.
The pairing registers of each row compare the ingress and the egress word and form at most one record per row and index
by the rule of the interface specification. The sweep takes 128 cycles plus its pipeline, 132 in all, and stalls in any
cycle in which the export queue lacks room for two records of every index in flight and of the next one. Each stalled
cycle gives one pulse on ``exp_stall``.

Once it has started, the sweep touches only the retired parity, which no accepted digest reaches again before the next
switch, and the update pipelines touch only the open parity. The two never share a macro port.

Export queue
~~~~~~~~~~~~

The export queue is a FIFO of ``EXPORT_QUEUE_DEPTH`` records, drained over ``rec_*`` at up to one beat a cycle while
the slice holds a credit. After the last record the slice sends the end marker as a beat of its own (``rec_last``),
which spends one credit like a record. ``exp_done`` rises once the last zero of the sweep is written.

``EXPORT_QUEUE_DEPTH`` is the slice's sizing parameter. The statement of work plans it at 16 with a range of 8 to 24,
set at the first synthesis to bring the slice nearest its estimate of 22,000 cells. That synthesis gave 16,799 cells at
the depth of 16 and about 460 more for each entry, so the depth is 24, the nearest to the estimate in the range.

Clear
~~~~~

After the core reset and after a BIST run the macros hold unknown data. The slice writes zero to all eight macros
through their write ports, one index a cycle for 128 cycles, and then raises ``ready``. The top opens no epoch until
every slice is ready.

BIST collars
~~~~~~~~~~~~

Each macro has a collar. While ``bist_en`` is high the collar drives the macro's addresses, write data and enables
through the multiplexers that already choose between the update pipeline, the export engine and the clear. It reads
through the read data register with the forwarding select forced to the macro of the parity named in ``bist_cmd``, and
compares the registered word with the expected word one cycle later, outside the update loop. Only the macros of that
parity compare. A mismatch sets the macro's sticky bit in ``bist_fail``.

The collars add no register to the update loop or to the read data path. Their cost on the critical paths is one more
input on the address and write multiplexers and one more term in the forwarding select's decode.

Top
---

Spine stations
~~~~~~~~~~~~~~

The spine runs north between the two slice columns from the south band. Each pipe has one station, a register stage
that drives every input of its slice and captures every output. All four stations are one stage, so the latency is the
same for the four slices. The placer places the station registers with no region to hold them, and some stand between
the south band and their slice pair rather than at its height. The longest hop, from the south band to the upper pair,
is up to about 250 um and has a whole cycle.

Receive buffers and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a receive buffer of eight beats in the south band. A record and an end marker each take one entry. The
buffer returns one credit to the slice for each beat that the arbiter takes, the end marker included, and the slice
starts with eight credits after reset. The credit loop (slice output register, station, buffer write, arbiter, credit
register, station, slice port register, credit counter) is about seven cycles. Eight credits cover it and let a lone
slice send one record every cycle.

Epoch timer
~~~~~~~~~~~

The epoch timer works in the ``clk`` domain on the registered ``tod_ns``. At each switch it records the start time for
the new parity (``ep_base0`` or ``ep_base1``), copies ``EPOCH_NS`` and ``GUARD_NS`` from the register block for the
epoch that starts, drives ``epoch_out`` and ``ep_tag``, and raises ``ep_late_ok`` for the guard. When the guard ends it
pulses ``exp_start`` and lowers ``ep_late_ok``, but not before the arbiter has taken all four end markers of the
previous export. The records of two epochs therefore never interleave. A switch waits until the guard and export of the
previous epoch have finished in every slice, because the new epoch reuses that export's macros, and a switch that waits
is counted as an overrun. It does not wait for the end markers, which hold only the guard's end, an open after the idle
tag and a BIST start. A decision to switch or to end a guard is kept in a flag while it waits, so a step of ``tod_ns``
or a change of ``CTRL.ENABLE`` meanwhile does not undo it.

Clearing ``CTRL.ENABLE`` closes the open epoch by a normal switch to an idle tag that no slice accepts, with its guard
and export as usual. Setting it again opens the tag after the idle one. After the core reset the idle tag is held for at
least ``GUARD_NS`` of ``tod_ns`` before the first epoch opens, so that egress of packets stamped before the reset is not
counted in a new epoch. The exact rules are in the interface specification (Epoch timer).

Arbiter
~~~~~~~

The arbiter takes one record a cycle from the four receive buffers in round-robin order. It takes a record only when the
DMA buffer has room for it and for every record already in the divider, with one entry always kept back for the trailer.
End markers carry nothing into the divider and are taken as soon as they reach a buffer's head, beside a record. The
fourth marker of an export sends one trailer token into the divider, so the trailer follows the last record of the
epoch, and no record of the next export is taken until the trailer has been written.

Divider
~~~~~~~

The divider computes the mean delay, the delay sum divided by the count, as 16 saturating quotient bits. It is a
fixed-latency pipeline of eight stages of two quotient bits with no stall, and the record's other fields and the trailer
token travel along with it.

DMA buffer
~~~~~~~~~~

The DMA buffer is one ``fakeregfile_128x64`` used as a FIFO of 128 beats, with a two-entry output register in front of
``m_axis``. A beat read from the macro waits in the macro's read data register until the output register takes it. The
output register acts as a skid buffer, so ``m_axis_tready`` drives only registers, and ``m_axis_tvalid`` and
``m_axis_tdata`` leave registers. With the trailer entry kept back by the arbiter no beat is lost however long
``m_axis_tready`` stays low. The slices then stall their sweeps on full export queues and the timer counts overruns.

Register block
~~~~~~~~~~~~~~

The register block is an AXI4-Lite slave on ``aclk``. ``CTRL``, ``EPOCH_NS`` and ``GUARD_NS`` are held in the ``aclk``
domain. Status, counters, BIST results and the export cycle counts are held in the ``clk`` domain and are read over the
timed synchronous path as one snapshot taken at the ``aclk`` edge that accepts the read. The digest counters count the
slices' one-cycle pulses in the ``clk`` domain, because an ``aclk`` counter would miss every other pulse at full rate.
``EXPORT_CYCLES`` is measured from ``exp_done`` and ``exp_stall`` by the rule of the interface specification.

``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are gated by the core reset, whose last register is
clocked by ``aclk``, so they are low at every ``aclk`` edge after the one at which it becomes active and no access
reaches logic that is in reset. A ``clk`` register in that path would leave the ready outputs half an ``aclk`` cycle
less their 800 ps budget, 89 ps.

BIST controller
~~~~~~~~~~~~~~~

The BIST controller runs March C- on all 33 macros at once at 1.125 GHz. ``CTRL.BIST_START`` and ``CTRL.ENABLE`` are
decided in one place in the ``clk`` domain. A start is taken only under the conditions of the interface specification
(BIST), and otherwise refused and flagged. When both are requested together BIST goes first, and no epoch opens until
the run and the clear after it have finished.

The controller broadcasts ``bist_cmd`` to the slices through the spine with the same latency for all four, and sends the
expected data with each read. In any cycle it reads and writes different addresses, so a march element with a read and a
write (such as ``r0, w1``) takes one address a cycle, with the write trailing the read by one address. A slice has only
four read data registers for its eight macros, and the march therefore runs twice, once for each parity. The parity bit
of ``bist_cmd`` steers each pipeline's forwarding select to that parity's macro and enables only its comparisons, so
every one of the eight macros is observed. The DMA buffer macro has a collar in the top and is marched with them.
A run takes six elements of 128 addresses for each parity, 1,544 cycles, and the clear of 128 cycles follows.
``BIST_DONE`` and the fail bits are read over AXI4-Lite.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Derivation
   * - ``clk``
     - ``clk``
     - 889 ps
     - 1 / 1.125 GHz, rounded to the picosecond
   * - ``aclk``
     - ``aclk``
     - 1,778 ps
     - ``clk`` divided by two (562.5 MHz) outside the block
   * - both in ``shift``
     - ``clk``, ``aclk``
     - 10 ns
     - scan shift at 100 MHz

``clk`` and ``aclk`` come from the same source, and each rising edge of ``aclk`` coincides with every other rising edge
of ``clk``. The two are defined on their ports with a common waveform origin and are not grouped apart, so every
path between them is timed as a synchronous path. The tightest relation is 889 ps in either direction. The two trees are
balanced against each other, because their skew enters every one of these paths. The slice has ``clk`` only. The
AXI4-Lite ports are timed against ``aclk`` at the boundary.

No one-cycle pulse crosses between the domains. A value that crosses is held for at least one ``aclk`` cycle, and the
receiver acts on a change of the value. The BIST start request crosses as a toggle, ``CTRL.ENABLE``, ``EPOCH_NS`` and
``GUARD_NS`` as levels, and counters and status as values sampled at the accepting ``aclk`` edge.

The only asynchronous inputs are ``rst_n`` and ``aresetn``, each bounded by a maximum delay of 889 ps into a two-stage
synchronizer. ``aresetn`` enters ``lda_sync`` on ``aclk``. ``rst_n`` is sampled on ``clk`` and that sample is registered
on ``aclk``, so the core reset changes only at ``aclk`` edges and the register port closes from the edge at which it
becomes active. There is no asynchronous clock domain.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``lda_clock_gate``. The test enable of every gate is tied
to ``test_mode``, which is high throughout shift and capture, and every gate is then open.

The clock must reach the slices' registers and the DMA buffer's clock pins level with the top's registers at the slow
and fast corners, because every spine transfer is timed between them and the port budgets count from the mean arrival
at the registers.

Top clock tree
~~~~~~~~~~~~~~

``clk`` enters on the north edge at the centre of the spine, between the upper slices, and ``aclk`` on the west edge
at the height of the south band. The slices' registers lag their ``clk`` pins by their own tree's latency, 192.8 ps
at SS and 129.2 ps at FF in the mean (151 to 216 ps and 107 to 159 ps from the earliest to the latest register, on
the views of the slice's base route at commit ``cdd5f10``), so each slice's pin must be clocked that much before the top's registers' mean. Both levels'
port budgets count from their registers' mean, so the means, and not the latest registers, are levelled. The slice's
abstract stage measures the mean at each corner and writes it beside the view, since the Liberty gives only the
longest and shortest branch.
The slices' pins all face the spine, so their feed is short: a trunk buffer at the port drives a hub in the spine at
the height of the four pins' centre, and the hub drives a buffer near each slice's pin, so that the pin sees a sharp
edge as the views assume. That buffer stands in the pin's row midway between the nearest VDD and VSS straps that cross
it, 7 to 10 um from the pin, since it draws the largest current of any cell from its rails. The tree builder builds the register trees of both clocks, without the macros' clock pins,
which are taken off the clock nets before it runs. The register tree is built of SLVT buffers and the feeds of RVT
buffers, because the views' latency scales less between the slow and the fast corner than a tree of buffers does and
the slower feeds make up the difference. Delay buffers at the register tree's root then centre the slices' offset
from the registers' mean between the two corners. The DMA buffer's clock pins get a buffer beside them, hung on the
register tree's net within 60 um whose arrival is nearest the registers' mean, and the earlier of ``clk`` and
``aclk`` gets buffers at its root until their mean arrivals, averaged over both corners, meet. These buffers are SLVT
like both trees, so that the two clocks stay level at each corner and not only on average.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. What each does alone and together, and each
minimum low time, are given in the interface specification (Clocks and resets). Functional registers take a synchronous
reset from the synchronizer's output, because the ASAP7 scan flops have no asynchronous reset. A domain's clock must
therefore run during its reset. The ``rst_n`` synchronizer is a ``clk`` register (``core_rst_sync_first_n``) followed
by an ``aclk`` register (``core_rst_n``, the core reset), so that the core reset changes only at ``aclk`` edges, at the
first one after the ``clk`` edge that first samples the pin, and the register port can close at the next one. The
second stage has at least one ``clk`` cycle to resolve, as in a ``clk`` synchronizer, and ``aclk`` must run during
``rst_n`` as well. Datapath registers have no reset and are qualified by valid bits that are
reset.

The core reset reaches the four slices through the spine stations, with the same number of stages as the digests. The
slices therefore enter and leave reset at the same edge, a fixed number of edges after the top's own core logic. The
``aclk`` domain reads the core reset as a level held for at least the core reset's minimum length.

The minimum lengths follow from what each reset must clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Must cover
     - Edges
     - Minimum given
   * - ``rst_n``
     - its synchronizer (a ``clk`` register, then the ``aclk`` register: up to 3), the two register stages to the
       slices (2),
       the slice pipeline from the port register to W that the export waits for (6), and the credit loop (about 7), so
       that a beat or credit in flight when the reset began is flushed at both ends
     - 18 ``clk``
     - 32 ``clk`` cycles
   * - ``aresetn``
     - its synchronizer (2), one edge to clear the channel registers, and one cycle for the crossing values (the enable
       and the BIST request toggle) to settle in the ``clk`` domain
     - 4 ``aclk``
     - 8 ``aclk`` cycles

Test
----

Every register is on a scan chain of ASAP7 scan flops. The chains have at most 300 flops each, and each chain is in one
clock domain. A synchronizer's first stage never ends a chain, because its captured value comes from an asynchronous pin
and would reach a ``scan_out`` port with no retiming. The first stage of ``rst_n``, whose next stage is in the ``aclk``
domain, is moved to the start of its ``clk`` chain where it would come last. Chains are stitched within each floorplan region, and only the
ends of the pipelines' chains cross the slice's corridor.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Capacity at 300 flops
     - Scan flops
   * - ``lda_slice``
     - 20
     - 6,000
     - 4,241
   * - ``lda_top``, own logic
     - 24
     - 7,200
     - 6,017 (6,165 at the first synthesis)

The chain counts follow from the flop counts. The plan's 16 chains for the top's own logic hold 4,800 flops, fewer than
the 6,165 of the first synthesis, so the top has 24 chains with room for the scan flops that timing repair adds. Its
``aclk`` flops form one chain and its ``clk`` flops the other 23. The top brings out 104 chains, its own 24 and 20 from
each slice.

There are three modes. In ``func`` both clocks run at their full rates. ``bist`` differs from ``func`` only by case
analysis on the BIST enable and is timed at 1.125 GHz. In ``shift`` the chains are loaded and unloaded at 10 ns with
``scan_en`` and ``test_mode`` high.

Floorplan
---------

Slice core
~~~~~~~~~~

The slice's core follows from its cell estimate, its macros and its starting utilization of 54%.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um^2)
   * - 4,000 scan flops at 0.36 um^2
     - 1,440
   * - 18,000 other cells at 0.09 um^2
     - 1,620
   * - eight macros of 8.36 x 33.6 um
     - 2,247
   * - total
     - 5,307
   * - core at 54% utilization
     - 9,828

The slice routes only up to M5, which is vertical, and its macros block M1 to M4, so the macros stand in two rows
flush with the north and south core edges (see Slice macros below). Two macros and a band of 14.9 um between them set
the height, 2 x 33.6 + 14.9 = 82.1 um, which is 304 rows of 0.27 um (82.08 um). At 1.5:1 the width is 123.12 um. The
core is therefore 123.12 x 82.08 um (10,106 um^2). The outline adds one row north and south for the outer supply rails,
so it is 123.12 x 82.62 um (10,172 um^2, 1.490:1), within the outline limit of 10,180 um^2.

The synthesized slice, 22,355 cells with 4,241 flops after the scan swap, fills 54.4% of that core with its macros.

Slice macros
~~~~~~~~~~~~

No east-west wire can cross a macro, because the macros block M1 to M4 and M5 is vertical. The eight macros therefore
stand in a grid of two rows and four columns in the western part of the core, with a corridor between the rows. The
north row holds the two ingress pipelines and the south row the two egress pipelines, with hash row 0 to the west and
hash row 1 to the east, so each hash row's ingress channel stands directly above its egress channel. The two epoch
macros of each pipeline face each other across a channel that holds the pipeline's A, D, U and W stages, the western
macro mirrored (MY) so that both pin edges face the channel. The two pipelines of one macro row stand back to back. The
pairing registers of each hash row sit where its two channels meet the corridor, so records rather than raw words cross
the corridor.

The channel width follows from the pipeline's area. A pipeline synthesizes to about 317 um^2. Between two macros with a
halo of 1.0 um each, a 14 um channel leaves 12 x 33.6 = 403 um^2, which a pipeline fills to 79%. At that fill the row-1
pipelines spilled east of their macros at the first placement, and their macro buses went round through the corridor's
mouth. An 18 um channel leaves 16 x 33.6 = 538 um^2, which a pipeline fills to 59%. Each pipeline is fenced in its
channel and each pairing in the corridor, and synthesis keeps these modules so that the fences can find their cells.

The grid is then 4 x 8.36 + 2 x 18 = 69.4 um wide, and the eastern 53.5 um hold the port stage, the hash units, the
export queue, the status and BIST control, and the pin edge.

.. list-table:: Routing through the corridor and the channels
   :header-rows: 1

   * - Region
     - Tracks
     - Nets
   * - corridor, 14.9 um high (55 rows)
     - 330 on M2 (six in each row beside the rail) and 310 on M4, about 500 usable after pin access and vias
     - about 320: two digest buses of 49 bits shared by both rows and the address and accept bits of the four pipelines
       (about 130 west), two records of about 80 bits (east), and about 30 control and status nets
   * - channel, 18 um wide
     - 500 on M3 and 375 on M5, less the M5 straps
     - about 200 along the channel: the digest bus, the address and accept bits, the BIST command and the read data
       that the sweep takes to the pairing registers

The corridor is kept clear of cells except its repeaters and the pairing registers, and uses about two thirds of its
usable tracks at its mouth. The four pipelines hold about 1,200 flops. With other cells in the estimate's ratio of 4.5
to each flop they would fill about 40% of the 2,420 um^2 of their four channels, and the synthesized pipelines fill 59%
of the channels less their halos.

Slice pins
~~~~~~~~~~

All slice ports are on the edge that faces the spine (east at R0), on M2 and M4.

.. list-table:: Slice signal pins on the east edge
   :header-rows: 1

   * - Group
     - Pins
   * - digests
     - 102
   * - epoch control
     - 69
   * - export
     - 79
   * - status
     - 7
   * - BIST
     - 28
   * - test
     - 42
   * - reset
     - 1
   * - clock
     - 1
   * - total
     - 329

On the 82.6 um edge that is one pin every 0.25 um, or one every 0.50 um on each of M2 and M4, which is one pin in about
10 M4 tracks and 11 M2 tracks, under 10% of the tracks of either layer. The digest and export pins (181) stand in the
middle, level with the corridor, with the epoch bases beside them, and the rest of the epoch control, status, BIST and
scan above and below. Held to the middle 30 um, the digest and export pins still leave one pin every 0.33 um on each
layer, about seven tracks.

Top core
~~~~~~~~

The top's core holds the four slices at their outlines, the DMA buffer macro and the top's own logic at a starting
utilization of 52% and 1.3:1. The plan took 10,100 um^2 for each slice and 2,300 um^2 for the top's own logic with the
DMA buffer, which gives (4 x 10,100 + 2,300) / 0.52, about 82,100 um^2, or 327 x 251 um. The top's own logic has since
come to 25,000 cells (see Size), and the floorplan takes the core from the synthesized area.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um^2)
   * - four slices at their outline of 123.12 x 82.62 um
     - 40,689
   * - DMA buffer macro, 8.36 x 33.6 um
     - 281
   * - the top's own 25,000 cells at synthesis, before the scan swap
     - 3,428
   * - total
     - 44,398
   * - core at 52% utilization
     - 85,381

At 1.3:1 that is 333.2 x 256.3 um, which the floorplan puts on the row and track grid at 333.13 x 256.23 um. A margin
of 2.16 um on every side gives an outline of 337.49 x 260.59 um (87,946 um^2), within the outline limit of
88,000 um^2. With the scan flops swapped in, the starting utilization is 52.5%. The area of the top's logic was
measured on the synthesized top of the frozen RTL in the build of commit ``85ad98f``.

Top floorplan
~~~~~~~~~~~~~

The slices take the upper part in two columns. Slices 0 and 2 stand left of the spine in orientation R0, slices 1 and 3
right of it in MY, which turns every slice's pin edge toward the spine. Slices 0 and 1 form the lower pair and 2 and 3
the upper pair. A slice's origin must lie on a multiple of 2.16 um for its M2 and M4 pins to meet the top's tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - spine
     - 86.89 um wide
     - 333.13 - 2 x 123.12, with the slices flush with the west and east core edges
   * - channel between stacked slices
     - 3.78 um (14 rows)
     - the least gap that keeps the lower pair on the 2.16 um grid, under the limit of 12 um. It is a plain channel,
       since no slice has pins on its north or south edge
   * - slice stack
     - 169.02 um
     - 2 x 82.62 + 3.78, with the upper pair within 2.16 um of the north core edge
   * - south band
     - 86.40 um high
     - the rest of the core height below the lower pair, holding the digest input registers, the DMA buffer macro next
       to the ``m_axis`` pins, the receive buffers, arbiter and divider, the epoch timer, the register block and the
       BIST controller

The DMA buffer macro stands upright like the slice macros, so that its M4 pins are reached along M4's preferred
direction. At the lower pair's height about 570 nets run along the spine to and from the upper pair (two pipes'
digests, epoch control, BIST, records, status and scan), against about 1,800 M5 and 1,350 M7 tracks across the spine.

Top pins
~~~~~~~~

Every port except the clocks and resets is on the south edge, in the pipe cluster's pin order for the digests, which the
integration notes give. ``clk`` is on the north edge at the centre of the spine, and ``aclk``, ``rst_n`` and
``aresetn`` are on the west edge.

.. list-table:: Top signal pins
   :header-rows: 1

   * - Group
     - Edge
     - Pins
   * - digests
     - south
     - 408
   * - ``epoch_out``
     - south
     - 2
   * - ``tod_ns``
     - south
     - 32
   * - ``m_axis_*``
     - south
     - 67
   * - ``s_axil_*``
     - south
     - 106
   * - scan and test (104 chains)
     - south
     - 210
   * - ``clk``
     - north
     - 1
   * - ``aclk`` and resets
     - west
     - 3
   * - total
     -
     - 829

The 825 south pins spread over the 333.5 um between points 2 um inside the die's corners, one pin every 0.40 um, or
one every 0.81 um on each of M5 and M7. That is one pin in about 17 M5 tracks or 13 M7 tracks. If the 442 digest,
epoch and time pins were held within the width of the spine, each layer would still carry one pin every 0.39 um, about
eight M5 tracks.

Power
-----

The supply is VDD and VSS. The slice has rails on M1 and M2 and straps on M5, which cross the macros' M4 supply pins,
and its supply pins are on M5. The strap pairs are at a pitch of at most 8 um, so that every macro, 8.36 um wide, is
crossed by at least one VDD and one VSS strap. The top's mesh is on M8 and M9 and reaches the slices' M5 pins and its
own rows through via stacks. Supply bumps at a pitch of at most 40 um are the sources of the drop check, and at least
six bump sites stand over every slice.

The statement of work takes each macro at 3 mW at full rate, which is an estimate. On that basis a slice draws about
46 mW (eight macros at 3 mW and about 22 mW of logic) over 0.0101 mm^2, about 4.6 W/mm^2. The whole top, with four
slices, the DMA buffer macro and about 15 mW of its own logic, draws about 200 mW, or 2.5 W/mm^2 on average. The slices
thus run at about twice the average density.

The static drop limit of 3% per rail is shared out as 0.75% in the slice (4.7 mV) and 2.25% at the top (14.2 mV),
because the drops of the two levels add. The top takes the larger share because its path from the bumps through M8 and
M9 and the via stacks is the longer and carries the current of all four slices, while a slice's path from its M5 pins
to its rails is short. The top's mesh is sized for the slices' density, not for its average.

The macro model draws more than 3 mW at full rate on its own, so the drop check adds no power to it, and each slice
counts in the top's drop at the power of its own sign-off run.

Timing
------

The clock period is 889 ps, with 25 ps setup and 8 ps hold uncertainty. Cells and nets are derated by 5% early and late.
The macros have only a typical view (0.7 V, 25 C), which is used at every corner with a 10% derate. Every figure that
rests on it is an estimate. The values below are read from the slow corner's Liberty.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - scan flop clock to output (``SDFHx1``, 40 ps clock slew, 6 fF), with derate
     - 130 ps
   * - scan flop setup, taken for slower slews
     - 50 ps
   * - macro clock to read data, 218 ps with 10% derate (estimate)
     - 240 ps
   * - macro input setup, 50 ps with 10% derate (estimate)
     - 55 ps

A path between two registers thus has 889 - 130 - 50 - 25 = 684 ps for logic and wire.

.. list-table::
   :header-rows: 1

   * - Path
     - Logic and wire allowed
   * - macro read data through the forwarding select into the read data register (estimate)
     - 889 - 240 - 50 - 25 = 574 ps
   * - address, enable and write data through the collar multiplexers into the macro (estimate)
     - 889 - 130 - 55 - 25 = 679 ps
   * - the update at U (bypass select, 32-bit sum, saturating count, flow compare and result select)
     - 684 ps
   * - the rebasing subtractor (base select and 32-bit subtraction)
     - 684 ps
   * - a divider stage of two quotient bits
     - 684 ps
   * - a transfer between ``aclk`` and ``clk``
     - 684 ps, less the skew between the two trees
   * - the spine hop from the south band to the upper pair's stations, up to about 250 um
     - 684 ps

The macro's inputs also have a hold time of 50 ps (55 ps with derate, an estimate). At the fast corner a scan flop's
clock to output is about 54 ps with derate, less than the 63 ps that the macro's hold and the hold uncertainty need, so
the macro input paths need hold buffering.

Top port budgets
~~~~~~~~~~~~~~~~

The top's port budgets are those of the statement of work, counted from the mean clock arrival at the registers. What
they leave inside includes the register's setup or clock to output and the setup uncertainty. Inputs are driven by
``BUFx2_ASAP7_75t_R``. The inputs have their budgets in ``func`` and ``bist``, and ``shift`` holds them still. Every
output has a budget in every mode. What is left inside is given at the functional period of the port's clock, and
at 10 ns for the scan ports in ``shift``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Budget
     - Left inside
     - Load
   * - ``ig*``, ``eg*`` (inputs)
     - ``func``, ``bist``
     - 400 ps
     - 464 ps
     -
   * - ``epoch_out`` (output)
     - all
     - 400 ps
     - 464 ps
     - 4 fF
   * - ``tod_ns`` (input)
     - ``func``, ``bist``
     - 445 ps
     - 419 ps
     -
   * - ``m_axis_tready`` (input)
     - ``func``, ``bist``
     - 480 ps
     - 384 ps
     -
   * - ``m_axis_*`` (outputs)
     - all
     - 480 ps
     - 384 ps
     - 10 fF
   * - ``s_axil_*`` (inputs on ``aclk``, 1,778 ps)
     - ``func``, ``bist``
     - 800 ps
     - 953 ps
     -
   * - ``s_axil_*`` (outputs on ``aclk``)
     - all
     - 800 ps
     - 953 ps
     - 6 fF
   * - ``scan_in``, ``scan_out`` (10 ns)
     - ``shift``
     - 3.0 ns
     - 6.975 ns
     - 4 fF
   * - ``scan_out``
     - ``func``, ``bist``
     - 0 ps, held to one cycle
     - 864 ps
     - 4 fF

Outside ``shift`` nothing samples a chain's end, so ``scan_out`` is only held to one cycle there. The resets have no
budget and are bounded by a maximum delay of 889 ps into their synchronizers.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's port budgets follow from the spine stations. A slice input is driven by a station register and a slice
output is captured by one. Every slice input is registered at the port stage right behind its pin and every output
leaves a register there, so the slice's side of a boundary path needs little more than a buffer and the wire from the
pin edge, and the top's side gets the rest. Both directions are given 350 ps, which covers the station's share below
with 100 ps to spare on inputs and 180 ps on outputs, and leaves the slice 889 - 350 - 25 = 514 ps inside. The budgets
count from the mean clock arrival at the slice's registers, and they are the values that the slice's constraints use.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Station's share
     - Maximum delay
     - Left inside
     - Minimum delay
   * - inputs
     - 250 ps (station clock to output 130 ps, buffer and wire from the station to the pin 80 ps, clock arrival margin
       between the levels 40 ps)
     - 350 ps
     - 514 ps
     - 40 ps
   * - outputs
     - 170 ps (buffer and wire from the pin to the station 80 ps, station setup 50 ps, clock arrival margin 40 ps)
     - 350 ps
     - 514 ps
     - 0 ps

The minimum input delay stays below the station's fastest clock to output, about 54 ps at the fast corner with derate,
and the minimum output delay is 0 ps as at the top. Hold across the boundary is judged in flat timing.

SLVT cells are at most 35% of the cells at each level, counted on each level's final netlist.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (statement of work)
     - Planned size
     - At synthesis
     - Ceiling in the sign-off limits
   * - ``lda_slice``
     - 22,000
     - 22,000
     - 22,355
     - 44,000
   * - ``lda_top``, own logic
     - 15,000
     - 25,000
     - 25,000
     - 30,000

The first synthesis put the top's own logic at 25,000 cells (6,165 flops and 52 clock gates) with every unit at its
specified size, most of it in the four receive buffers (2,496 flops), the divider and the counters. Nothing can be left
out without taking a unit below its specified size, so the planned size of the top's own logic is corrected to 25,000
cells. The estimate of 15,000 stays beside it as the statement of work's figure, and the ceiling of 30,000, twice that
estimate, stands. With four slices the plan gave about 103,000 cells, and the corrected size is about 113,000, with 33
macros.

The ``cells`` figure of the sign-off limits is a ceiling on the synthesized netlist, which synthesis settings alone can
move by half, and not a target. The planned size is held by ``EXPORT_QUEUE_DEPTH``, by the first synthesis count
reported against it, and by the utilization targets of the floorplan, which the target check reports
(``make check-targets-slice`` and ``make check-targets-top``).
