Interface
=========

This document specifies what is seen at the ports and registers of ``lda_top`` and of the slice partition
``lda_slice``. It is complete enough to verify from. Times are in cycles of ``clk`` (889 ps) unless a port of
``aclk`` is named. An edge means a rising edge of the clock named.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz. ``aclk`` runs at 562.5 MHz from the same source, and each rising edge of ``aclk``
coincides with every other rising edge of ``clk``. Every transfer between the two is a timed synchronous path.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Becomes active
     - Becomes inactive
   * - ``rst_n``
     - ``clk``: slices, spine, epoch timer, record path, counters, BIST controller
     - 32 ``clk`` cycles
     - second ``clk`` edge after ``rst_n`` falls
     - second ``clk`` edge after ``rst_n`` rises
   * - ``aresetn``
     - ``aclk``: register block
     - 8 ``aclk`` cycles
     - second ``aclk`` edge after ``aresetn`` falls
     - second ``aclk`` edge after ``aresetn`` rises

Both inputs are asynchronous and pass through two-stage synchronizers. The minimum lengths cover the synchronizer,
the two spine stations, the slice pipelines and the credit loop. The clock of a domain must run during its reset.

Reset of ``rst_n`` alone:

- Digests are not counted and not accepted while the core reset is active. A digest is counted, as accepted or
  discarded, when the core reset is inactive at the edge at which the port samples it.
- ``epoch_out`` is 0, which is the idle tag after reset. ``m_axis_tvalid`` is low.
- The slices, the record path, the DMA buffer pointers, the counters, the BIST controller and its results return to
  reset. Register values in the register block (``CTRL``, ``EPOCH_NS``, ``GUARD_NS``) are kept.
- ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low while the core reset is active, as seen in
  the ``aclk`` domain, so no register access is accepted while the logic behind it is in reset.
- After release each slice writes zero to its eight macros (128 cycles) and then raises ``ready``. The epoch timer keeps
  the idle tag on ``epoch_out`` for at least ``GUARD_NS`` ns of ``tod_ns`` after release, so that packets stamped
  before the reset have left the switch, and opens the first epoch, with tag 1, only when ``CTRL.ENABLE`` is set and
  every slice is ready.

Reset of ``aresetn`` alone:

- The register block returns to its reset values, ``CTRL.ENABLE`` falls, and the AXI4-Lite outputs are low.
- The cleared enable closes an open epoch by the normal switch to the idle tag. The guard and export of the closed
  epoch run as usual with the lengths copied at its start, and its records and trailer are sent.
- Later digests are discarded. A BIST request that was crossing to ``clk`` when ``aresetn`` fell is lost, and no
  request is seen when it rises.

With both resets, each domain behaves as for its own reset.

Top ports
---------

Every port except the clocks and resets is on the south edge. ``p`` is the pipe, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``aclk``
     - in
     - 1
     -
     - register clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``aresetn``
     - in
     - 1
     -
     - register block reset, active low, asynchronous
   * - ``ig<p>_valid``
     - in
     - 1
     - ``clk``
     - ingress digest valid, no backpressure
   * - ``ig<p>_flow``
     - in
     - 16
     - ``clk``
     - flow index
   * - ``ig<p>_time``
     - in
     - 32
     - ``clk``
     - timestamp in ns
   * - ``ig<p>_epoch``
     - in
     - 2
     - ``clk``
     - epoch tag stamped by the ingress pipe from ``epoch_out``
   * - ``eg<p>_valid``, ``eg<p>_flow``, ``eg<p>_time``, ``eg<p>_epoch``
     - in
     - 1, 16, 32, 2
     - ``clk``
     - egress digest, same fields; the tag is the one stamped at ingress
   * - ``epoch_out``
     - out
     - 2
     - ``clk``
     - tag of the open epoch, or the idle tag
   * - ``tod_ns``
     - in
     - 32
     - ``clk``
     - time of day in ns, wrapping
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - record or trailer
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1, 1
     - ``clk``
     - AXI4-Stream; ``tlast`` marks the trailer
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - AXI4-Stream
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - AXI4-Lite write address
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``aclk``
     - AXI4-Lite write data
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``aclk``
     - AXI4-Lite write response
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - AXI4-Lite read address
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``aclk``
     - AXI4-Lite read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (holds every clock gate open)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 104, 104
     -
     - chains 0 to 23 are the top's own; chains ``24 + 20 s`` to ``43 + 20 s`` are slice ``s``

In functional operation ``scan_en`` and ``test_mode`` are 0.

Digests and epochs
------------------

A digest is sampled at every ``clk`` edge at which its ``valid`` is high. Pipe ``p`` feeds slice ``p``. The ingress
pipe stamps each packet's tag from ``epoch_out``, and the egress digest of the packet carries the same tag.

Epoch timer
~~~~~~~~~~~

Tags count 0, 1, 2, 3 and wrap. Epoch parity is bit 0 of the tag. The timer works on ``tod_ns`` as sampled at each
edge. It has three phases: idle, open, and the guard after a switch.

- **Open.** Epoch ``E`` opens when ``CTRL.ENABLE`` is set, every slice is ready, no BIST run or clear is in progress,
  and no guard or export is in progress. ``epoch_out`` then changes to the tag after the current one. The start time of
  the epoch is the ``tod_ns`` value sampled one edge before the edge that loads the new tag into ``epoch_out``. ``EPOCH_NS`` and
  ``GUARD_NS`` are copied at that edge and serve epoch ``E`` and the guard after it.
- **Switch.** When ``(tod_ns - start) mod 2^32 >= EPOCH_NS`` (copied value), the timer switches to the next tag, which
  opens epoch ``E+1`` if ``CTRL.ENABLE`` is still set and otherwise is the idle tag. A switch waits until the guard and
  export of the previous epoch are done in every slice. A switch that waits counts one overrun (``OVERRUN_COUNT``).
  Clearing ``CTRL.ENABLE`` switches at once (subject to the same wait) to the idle tag.
- **Guard.** After each switch that closes a real epoch, the retired tag is still accepted until the first edge at
  which ``(tod_ns - switch start) mod 2^32 >= GUARD_NS`` (copied value), where the switch start is the start time
  recorded at the switch. If the arbiter has not yet taken all four end markers of the previous export by then, the
  guard is extended until it has. At the end of the guard the export of the retired epoch starts.
- **Idle.** With the idle tag on ``epoch_out`` no digest is accepted except retired ones during a guard. Setting
  ``CTRL.ENABLE`` again opens the tag after the idle one, never the idle tag itself.

After ``rst_n`` the idle tag is 0 and the first epoch opens tag 1, no sooner than ``GUARD_NS`` ns after release.

Acceptance
~~~~~~~~~~

A digest sampled at a port edge is judged with the timer's state at that same edge:

- accepted if an epoch is open and its tag equals ``epoch_out``;
- accepted if its tag is the retired tag (``epoch_out - 1`` mod 4) and the guard of that epoch is running;
- discarded otherwise, including while a slice is not ready.

Every sampled digest is counted once, in the accepted or the discarded counter of its slice and side. A digest of the
new tag sampled at the first edge after ``epoch_out`` changes is accepted into the new epoch. A retired digest sampled
at the edge at which the guard ends is still accepted; one sampled at the next edge is discarded.

Buckets
~~~~~~~

Each slice keeps, for each side (ingress, egress), row (0, 1) and parity, 128 buckets of 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - count, saturating at 32,767
   * - 46:15
     - sum of rebased times, modulo 2^32
   * - 62:47
     - flow index of the first digest
   * - 63
     - collision flag

The rebased time of a digest is ``((time - base[tag[0]]) mod 2^32) >> 2``, 30 bits, where ``base[p]`` is the start
time of the epoch of parity ``p``.

The bucket of a flow ``f`` in row ``r`` is ``h_r(f)``, the XOR of column ``k`` of matrix ``r`` over every set bit
``k`` of ``f``. Ingress and egress use the same matrix for a row.

.. list-table:: Hash columns (7 bits, hexadecimal), bit 0 of the flow first
   :header-rows: 1

   * - Row
     - Columns for flow bits 0 to 15
   * - 0
     - 53 4A 58 6A 3A 25 5C 32 72 56 2D 03 79 3C 2E 16
   * - 1
     - 5A 6D 22 43 2F 75 16 2E 63 1D 45 46 64 41 2B 52

An accepted digest updates its bucket in both rows of its side and parity:

- an empty bucket (count 0) takes count 1, sum equal to the rebased time, the digest's flow and a clear flag;
- otherwise the count increments unless it is 32,767, the sum adds the rebased time, the flow is kept, and the flag is
  set if the digest's flow differs from the bucket's.

Digests to one bucket in consecutive cycles, or 2, 3 or 4 cycles apart, or in longer chains, give exactly the
result of applying them in order. Each slice takes one ingress and one egress digest every cycle without stalling.

Export
~~~~~~

At the end of the guard each slice sweeps the retired parity's buckets 0 to 127 and writes zero to each one. For each
index and each row, in the order index ascending and row 0 before row 1, the ingress bucket ``I`` and the egress
bucket ``G`` give a record when ``I.count`` is not zero, neither flag is set, and ``G`` is empty or holds ``I``'s
flow. Its fields are:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - flow
     - ``I.flow``
   * - count
     - ``I.count``
   * - loss
     - ``(I.count - G.count) mod 2^15``
   * - delay
     - ``(G.sum - I.sum) mod 2^30``, in units of 4 ns

A flow that stands alone in both rows gives two equal records. The sweep reads all four retired macros of a slice in
one cycle and takes about 132 cycles, plus one cycle for each cycle that the export queue is full.

Record stream
-------------

The top divides each record's delay by its count and sends 64-bit records on ``m_axis``.

.. list-table:: Record beat (``m_axis_tlast`` low)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - flow
   * - 47:33
     - count; 32,767 means the bucket saturated, and loss and mean are then not meaningful
   * - 32:18
     - loss
   * - 17:2
     - mean delay in units of 4 ns: ``min(floor(delay / count), 65535)`` when loss is zero and count is below
       32,767, otherwise 0
   * - 1:0
     - slice

.. list-table:: Trailer beat (``m_axis_tlast`` high)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - epoch sequence number: 0 for the first epoch opened after ``rst_n``, one more for each epoch opened
   * - 31:0
     - number of record beats of this epoch

Every export of a real epoch ends with one trailer, also when it has no records. The records of one slice keep their
sweep order. Records of different slices interleave in an order that is free. Every record of epoch ``E`` and its
trailer precede every record of epoch ``E+1``. ``m_axis_tvalid`` stays high with stable data until
``m_axis_tready`` is seen high. The DMA buffer holds 128 beats in its macro, one more at the macro's read port and
two in the output register, and one entry is always kept for the trailer, so no beat is lost or reordered however
long ``m_axis_tready`` is low. While the stream is stalled the slices stall their sweeps and the timer counts
overruns.

Register block
--------------

AXI4-Lite on ``aclk``, 12-bit byte addresses, 32-bit data. One write and one read are accepted at a time. A write
takes effect at the ``aclk`` edge that accepts its data, in the byte lanes whose ``wstrb`` bit is set. A read and a
write of one register accepted at the same edge return the value from before the write. Responses are OKAY, and
SLVERR for an address that holds no register (the write is then ignored and the read returns 0). Address bits 1:0
are ignored. A write to a read-only register is ignored and answered OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``; bit 1 ``BIST_START`` (writing 1 requests a BIST run; reads 0)
   * - 0x004
     - ``EPOCH_NS``
     - RW
     - 1,000,000
     - epoch length in ns
   * - 0x008
     - ``GUARD_NS``
     - RW
     - 2,000
     - guard for late egress in ns
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``READY`` (every slice ready); bit 1 ``BIST_DONE``; bit 2 ``BIST_FAIL`` (any fail bit);
       bit 3 ``BIST_REFUSED``; bit 4 ``BIST_BUSY``; bit 5 ``RUNNING`` (an epoch is open)
   * - 0x010
     - ``BIST_FAIL_LO``
     - RO
     - 0
     - fail bit of macro ``8 s + k`` of slice ``s`` at bit ``8 s + k``
   * - 0x014
     - ``BIST_FAIL_HI``
     - RO
     - 0
     - bit 0: the DMA buffer macro
   * - 0x018
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - switches that waited for an export
   * - 0x01C
     - ``EPOCH_SEQ``
     - RO
     - 0
     - number of epochs opened since ``rst_n``
   * - 0x100 + 0x20 s
     - ``IG_OK(s)``
     - RO
     - 0
     - ingress digests accepted by slice ``s``, wrapping
   * - 0x104 + 0x20 s
     - ``EG_OK(s)``
     - RO
     - 0
     - egress digests accepted
   * - 0x108 + 0x20 s
     - ``IG_DROP(s)``
     - RO
     - 0
     - ingress digests discarded
   * - 0x10C + 0x20 s
     - ``EG_DROP(s)``
     - RO
     - 0
     - egress digests discarded
   * - 0x110 + 0x20 s
     - ``EXPORT_CYCLES(s)``
     - RO
     - 0
     - cycles of the last export sweep of slice ``s``: the cycles that its ``exp_done`` was low, less its
       ``exp_stall`` pulses and less the fixed start delay ``SWEEP_START_DELAY``

``CTRL``, ``EPOCH_NS`` and ``GUARD_NS`` are reset by ``aresetn``. Every other register lives in the ``clk``
domain, is reset by ``rst_n`` and is read as one snapshot of all its bits, taken at the ``aclk`` edge that accepts
the read. A write of ``EPOCH_NS`` or ``GUARD_NS`` that takes effect at the edge of a switch is not seen by
that switch and serves from the next one.

Macro ``k`` of a slice is ``4 side + 2 row + parity``, with side 0 for ingress.

BIST
----

Writing ``CTRL.BIST_START`` requests a march of all 33 macros. The request is accepted only when no BIST run or clear
is in progress, no epoch is open, no guard or export is in progress, every slice has finished its export, and the receive buffers, the divider, the DMA
buffer and the output register are empty. Otherwise ``STATUS.BIST_REFUSED`` is set and nothing else changes. An
accepted run clears ``BIST_REFUSED``, ``BIST_DONE`` and the fail bits and sets ``BIST_BUSY``.

The run is March C- with all-zero and all-one words: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
up (r0). The two parities of the slice macros are marched in turn, each with its own comparisons. When the march and
the clear that follows it have finished in every slice, ``BIST_BUSY`` falls and ``BIST_DONE`` rises. A macro whose
read differs from the expected word sets its fail bit. If ``CTRL.ENABLE`` and ``BIST_START`` are written together,
or the enable is set during a run, the run goes first and the epoch opens after it.

Slice ports
-----------

``lda_slice`` has one clock. Every input is registered at the slice's port stage and every output leaves a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer through the spine
   * - ``ig_valid``, ``ig_flow``, ``ig_time``, ``ig_epoch``
     - in
     - 1, 16, 32, 2
     - ingress digest
   * - ``eg_valid``, ``eg_flow``, ``eg_time``, ``eg_epoch``
     - in
     - 1, 16, 32, 2
     - egress digest
   * - ``ep_tag``
     - in
     - 2
     - tag on ``epoch_out``
   * - ``ep_base0``, ``ep_base1``
     - in
     - 32, 32
     - start time of the epoch of each parity
   * - ``ep_run``
     - in
     - 1
     - an epoch is open with tag ``ep_tag``
   * - ``ep_late_ok``
     - in
     - 1
     - the retired tag is accepted (guard)
   * - ``exp_start``
     - in
     - 1
     - one-cycle pulse: start the export of the retired parity
   * - ``rec_valid``
     - out
     - 1
     - a beat: a record, or the end marker when ``rec_last`` is high
   * - ``rec_data``
     - out
     - 76
     - ``{delay[29:0], loss[14:0], count[14:0], flow[15:0]}``; zero with the marker
   * - ``rec_last``
     - out
     - 1
     - end marker of this slice's export, a beat of its own
   * - ``rec_credit``
     - in
     - 1
     - one-cycle pulse: one receive buffer entry freed
   * - ``ready``
     - out
     - 1
     - level: not in reset, clear or BIST
   * - ``exp_done``
     - out
     - 1
     - level: low from ``exp_start`` until the last zero of the sweep is written
   * - ``exp_stall``
     - out
     - 1
     - one pulse for each sweep cycle stalled on a full export queue
   * - ``cnt_ig_ok``, ``cnt_eg_ok``, ``cnt_ig_drop``, ``cnt_eg_drop``
     - out
     - 1 each
     - one pulse for each digest accepted or discarded
   * - ``bist_en``
     - in
     - 1
     - BIST owns the macros
   * - ``bist_cmd``
     - in
     - 19
     - ``{parity, rd_en, rd_addr[6:0], rd_expect, wr_en, wr_addr[6:0], wr_data}``
   * - ``bist_fail``
     - out
     - 8
     - sticky fail bit for each macro, cleared when ``bist_en`` rises
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chains

Each beat on ``rec_*`` spends one credit. The slice starts with eight credits after reset, and the top returns one
for each beat that its arbiter takes from the slice's receive buffer, the end marker included. ``bist_cmd`` words
apply to every macro of the named parity; the write data and the expected read data are a 64-bit word of all
``wr_data`` or all ``rd_expect`` bits. A command never reads and writes one address in the same cycle. After
``bist_en`` falls the slice clears its macros and raises ``ready``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - digests to one bucket 1, 2, 3 or 4 cycles apart, and chains of them
     - as if applied one after another in order of arrival
   * - ingress and egress digests in one cycle
     - independent: they update different macros
   * - a read and a write of one macro address in one cycle
     - happens when a digest follows another to its bucket by three cycles; the read word is replaced by the
       forwarded result from W. The sweep, the clear and BIST never read and write one address in one cycle.
       The macro model returns the inverted word on such a read, so a missing forward shows in simulation
   * - update against export sweep
     - the sweep starts a fixed number of cycles after ``exp_start``, when every accepted digest of the retired epoch
       has been written, and touches only the retired parity, which no accepted digest can reach until the next switch
   * - BIST against traffic
     - a BIST request during an epoch, guard, export or with any record buffered is refused
   * - epoch switch against digests in flight
     - judged with the timer state at the edge at which the port sampled them (see Acceptance)
   * - AXI4-Lite read and write of one register together
     - the read returns the value from before the write
   * - register write meeting the epoch switch
     - the switch copies the value from before the write
   * - ``CTRL.ENABLE`` and ``BIST_START`` written together
     - BIST runs first, then the epoch opens
